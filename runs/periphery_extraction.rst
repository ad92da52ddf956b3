Top input paths in flat timing and at sign-off
==============================================

On the released 1.5 layouts (commit 860ada2, layout scripts 2b4284a,
top DEF sha256 5ac4b898…), flat timing fails ``func`` setup at
ss_100C_1v60 on four top input paths, while sign-off times the same top
at +0.323 ns. The four paths end at the enables of the entry gates of
frame slots 0 and 2 (from ``trg_bunch_reset``) and at bits 15 and 14 of
``u_event_builder.u_formatter.stat_events`` (from ``evt_ready``), which
``u_events_gate`` clocks.

Runs
----

Every session was OpenSTA on one thread at ss_100C_1v60, with the
kit's ss Liberty, the SRAM's typical view, constraints/periphery_func.sdc
read after the parasitics and the clocks propagated. Four sessions read
the top's netlist build/periphery/7_final.v:

* flat with the flow's SPEFs of both levels, as scripts/flat_timing.tcl
  reads them (partition netlist under ``u_column0`` to ``u_column3``,
  SPEFs with ``-keep_capacitive_coupling``);
* flat with sign-off's SPEFs of both levels
  (build/signoff/periphery/parasitics and
  build/signoff/column_readout/parasitics);
* the partition by its Liberty view (build/column_readout/column_readout_ss.lib),
  as sign-off times it, with the flow's top SPEF;
* the same with sign-off's top SPEF.

scripts/flat_timing.sh's own session for ``func`` at ss, written outside
build/, gave the recorded figure again:

.. code-block:: text

   flat timing periphery func ss_100C_1v60: setup -0.096 ns, hold +0.370 ns, 0 drivers unannotated and 0 partly, besides 0 ties and 1455 outputs that drive nothing

Where the difference lies
-------------------------

Each input delay counts from the register clock pin nearest the mean
clock arrival of the design's registers (``at_mean_arrival clk``). Flat,
the mean covers 21,110 registers, of which 18,776 are the partitions'.
The partitions' registers are clocked 0.448 ns after the top's own (mean
6.222 against 5.774 ns with the flow's SPEFs), so the mean moves to
6.173 ns. The pin nearest that mean lies in ``u_column1``, and its late
arrival of 6.481 ns starts every input path. Sign-off links the
partitions as macros, which the mean leaves out. Its reference is
``u_event_builder.u_formatter.g_word[2].value[4]`` at 6.120 ns, so its
input paths start 0.361 ns earlier.

.. code-block:: text

   flat, flow SPEFs     register clock pins counted for the mean: 21110
                        top registers 2334, mean 5.774 ns
                        partition registers 18776, mean 6.222 ns
                        (clk ^) r 5.864:6.481    u_column1/g_dcol[1].u_fetch.g_entry[0].entry[20]$_DFF_P_/CLK
   sign-off             6.8000   12.9197 v input external delay

The clock arrival at the capturing gate and the gate's setup time are
the same in all four sessions to within 0.02 ns. The rest of the
difference is extraction, which slows the data path by 0.04 ns on the
trigger paths and by 0.21 ns on the ``evt_ready`` path, a chain of 17
small cells.

.. list-table:: Setup at ss_100C_1v60 (ns). Start is the reference pin's late clock arrival, where the 6.8 ns or 4.4 ns input delay begins. Data runs from the port to the end pin.
   :header-rows: 1

   * - End, timing
     - Start
     - Data
     - Arrival
     - Clock at gate
     - Setup
     - Required
     - Slack
   * - slot 0 gate, flat, flow SPEFs
     - 6.481
     - 2.635
     - 15.916
     - 4.181
     - 0.436
     - 15.820
     - -0.096
   * - slot 0 gate, flat, sign-off SPEFs
     - 6.475
     - 2.595
     - 15.870
     - 4.200
     - 0.436
     - 15.839
     - -0.032
   * - slot 0 gate, views, flow SPEF
     - 6.059
     - 2.634
     - 15.493
     - 4.181
     - 0.436
     - 15.820
     - +0.327
   * - slot 0 gate, sign-off's report
     - 6.120
     - 2.596
     - 15.515
     - 4.200
     - 0.436
     - 15.839
     - +0.323
   * - slot 2 gate, flat, flow SPEFs
     - 6.481
     - 2.848
     - 16.129
     - 4.393
     - 0.428
     - 16.039
     - -0.089
   * - slot 2 gate, flat, sign-off SPEFs
     - 6.475
     - 2.809
     - 16.084
     - 4.409
     - 0.429
     - 16.055
     - -0.029
   * - slot 2 gate, views, flow SPEF
     - 6.059
     - 2.847
     - 15.706
     - 4.393
     - 0.428
     - 16.039
     - +0.334
   * - slot 2 gate, sign-off's report
     - 6.120
     - 2.810
     - 15.729
     - 4.409
     - 0.429
     - 16.055
     - +0.326
   * - ``stat_events[15]``, flat, flow SPEFs
     - 6.481
     - 5.949
     - 16.830
     - 5.402
     - 0.669
     - 16.808
     - -0.022
   * - ``stat_events[15]``, flat, sign-off SPEFs
     - 6.475
     - 5.737
     - 16.612
     - 5.423
     - 0.668
     - 16.830
     - +0.218
   * - ``stat_events[15]``, views, flow SPEF
     - 6.059
     - 5.949
     - 16.408
     - 5.402
     - 0.669
     - 16.808
     - +0.400
   * - ``stat_events[15]``, views, sign-off SPEF
     - 6.112
     - 5.738
     - 16.250
     - 5.423
     - 0.668
     - 16.830
     - +0.580
   * - ``stat_events[14]``, flat, flow SPEFs
     - 6.481
     - 5.947
     - 16.828
     - 5.402
     - 0.663
     - 16.814
     - -0.014
   * - ``stat_events[14]``, flat, sign-off SPEFs
     - 6.475
     - 5.734
     - 16.609
     - 5.423
     - 0.662
     - 16.835
     - +0.226
   * - ``stat_events[14]``, views, flow SPEF
     - 6.059
     - 5.946
     - 16.405
     - 5.402
     - 0.663
     - 16.814
     - +0.409
   * - ``stat_events[14]``, views, sign-off SPEF
     - 6.112
     - 5.735
     - 16.247
     - 5.423
     - 0.662
     - 16.835
     - +0.589

Sign-off's sta.tsv gives +0.573 and +0.581 ns for the two
``stat_events`` bits. The views sessions in OpenSTA count the four
partition clock pins in the mean, which sign-off leaves out, and so
start 0.008 ns earlier than sign-off. For slot 0, the 0.419 ns between
flat timing and sign-off splits into 0.361 ns of reference pin, 0.039 ns
of data path and 0.019 ns of clock path.

Extraction
----------

Both extractions use the kit's rules for the corner
(rules.openrcx.sky130A.max.calibre at ss and min.calibre at ff, from
``corner_rules`` in flow/setup.tcl), so the corner and the rule file are
not the cause. They differ in two ways:

* Via resistance. flow/final.tcl sources the platform's setRC.tcl before
  extraction, and the database already holds its values, so the flow
  extracts with mcon 9.25, via 4.5, via2 3.37, via3 0.377 and via4
  0.0058 ohm. Sign-off uses the kit's nominal technology LEF at every
  corner (9.3, 4.5, 3.41, 3.41 and 0.38 ohm). Via3 and via4 are 9 and 65
  times too low.
* Capacitance. The router's extraction engine places 0.2 to 1.4 fF more
  ground capacitance on a short net than sign-off's extraction does with
  the same rules file (``u_event_builder.u_formatter._0378_``: 1.50
  against 0.98 fF, with 1.06 against 0.44 fF on its wire nodes). On long
  nets the difference is small in either direction. The top totals
  421.9 pF against 419.9 pF. The partition, made up mostly of short nets,
  totals 204.2 pF against 183.4 pF.

Wire delays on these paths are at most 0.014 ns in either extraction.
The extra capacitance acts through the driving cells, each up to
0.026 ns slower.

.. list-table:: Nets where the two extractions differ, ss_100C_1v60 (R summed over the net's resistors, C total with coupling, cell delay of the net's driver)
   :header-rows: 1

   * - Net (driver)
     - R flow, sign-off (ohm)
     - C flow, sign-off (fF)
     - Driver delay flow, sign-off (ns)
   * - ``trg_bunch_reset`` (port)
     - 30.0, 30.0
     - 2.19, 1.89
     - 0.029, 0.028
   * - ``net26103`` (buf_12)
     - 285.1, 315.4
     - 51.10, 52.62
     - 0.261, 0.261
   * - ``u_frame_control._0040_`` (nand2_4)
     - 73.0, 76.5
     - 2.78, 2.06
     - 0.114, 0.111
   * - ``u_frame_control._0077_`` (nand3_1)
     - 56.9, 58.2
     - 2.90, 2.56
     - 0.283, 0.275
   * - ``net38868`` (buf_2)
     - 78.7, 82.8
     - 3.95, 3.29
     - 0.300, 0.294
   * - ``g_slot[0].u_slot._004_`` (or3_1)
     - 26.0, 27.1
     - 1.04, 0.84
     - 0.775, 0.769
   * - ``g_slot[2].u_slot._057_`` (or2_4)
     - 476.4, 492.7
     - 31.48, 28.44
     - 0.628, 0.620
   * - ``evt_ready`` (port)
     - 56.4, 64.0
     - 18.12, 18.91
     - 0.084, 0.087
   * - ``u_formatter._0378_`` (nor2_1)
     - 54.7, 57.9
     - 1.50, 0.98
     - 0.324, 0.311
   * - ``u_formatter._0384_`` (nand2_1)
     - 79.5, 82.3
     - 5.04, 3.69
     - 0.317, 0.293
   * - ``u_formatter._0392_`` (nand2_1)
     - 175.4, 181.2
     - 12.29, 10.50
     - 0.363, 0.337
   * - ``u_formatter._0394_`` (nor2_1)
     - 59.6, 62.4
     - 1.45, 0.99
     - 0.388, 0.365

The top was extracted again by the router from build/periphery/7_final.odb,
with the ss rules, once with the via resistances as the database holds
them and once with the kit's nominal values. The first gave the flow's
SPEF exactly (421.945 pF, 3,239 kohm summed). The second changed no
capacitance and raised the summed resistance to 3,285 kohm, against
sign-off's 3,366 kohm. Flat timing on the second moved each of the four
paths by at most 0.002 ns.

Cause and correction
--------------------

The flat check fails because of the partitions' clock offset, seen
through the mean-arrival reference of the port budgets. Extraction is
not the cause. The partitions' registers run 0.448 ns behind the top's.
They make up 89% of the registers, so flat timing starts every top input
0.36 ns later than sign-off, which leaves them out. With sign-off's own
SPEFs the flat check still fails (-0.032 ns). With the partitions timed
by their views and the flow's SPEF, the same paths pass at +0.327 ns.
The flat figure follows from the open clock offset of the partitions
(the top's balance counts 2.42 ns of their 2.68 ns insertion) and will
move with it. A correction belongs to that item, not to the extraction.

By the kit's rules, the flow's extraction has the right corner and rule
file but the wrong via resistance. The via resistance is worth at most
0.002 ns on these paths. To match the kit and sign-off, flow/final.tcl
should set the cut layers' resistance after line 32
(``source $platform/setRC.tcl``) and before the extraction at line 34.
The values are those of the kit's sky130_fd_sc_hd__nom.tlef (mcon 9.3,
via 4.5, via2 3.41, via3 3.41, via4 0.38 ohm), for example
``[[ord::get_db_tech] findLayer via3] setResistance 3.41``.
flow/views.tcl (line 7) and flow/abstract.tcl (line 57) source the same
file before their extractions.

The larger extraction difference is in capacitance, and it comes from
the extraction engine, not from a file of the flow. It accounts for
0.06 ns of the trigger paths and 0.24 ns of the ``evt_ready`` paths.
Sign-off's extraction is the engine for which these OpenRCX rules are
written, so its figures are taken as the kit's. scripts/flat_timing.tcl
already accepts other SPEFs (``FLAT_TOP_SPEF`` and
``FLAT_PARTITION_SPEF``) and can read sign-off's.

Not checked
-----------

Neither extraction was compared against a field solver or Magic, so
the claim that sign-off's capacitance is the right one rests on the
rules' format alone. The ff corner and ``shift`` mode were not
compared. No flow stage was run again, and the flow's own timing
(7_final.log, +0.32 ns on the slot 0 gate with the partitions' views)
was only read.

Release 1.6
-----------

Every extraction of the flow (ECO, final, views, abstract) now sets the
kit's nominal cut resistances before it runs, the figures that sign-off
sets (flow/setup.tcl, ``load_wire_rc``); the estimates of the placement,
tree and route stages keep the platform's, since with the kit's the tree
builder gave one tap's tree of the top 1 ns more latency than the other
three on the same placement. The capacitance difference stays, and the
flow closes on its own, slower figure (plan, Timing budgets).

The partitions' registers now lie within 0.06 ns of the top's mean
(plan, Clock structure), so flat timing no longer starts the inputs
from a late partition register. On the released 1.6 layouts (layout
scripts of commit 27b381e), scripts/flat_timing.sh in ``make checks`` of
the clean-checkout ``make signoff`` gives:

.. code-block:: text

   flat timing periphery func ss_100C_1v60: setup +0.420 ns, hold +0.354 ns
   flat timing periphery func ff_n40C_1v95: setup +3.745 ns, hold +0.120 ns
   flat timing periphery shift ss_100C_1v60: setup +8.086 ns, hold +0.354 ns
   flat timing periphery shift ff_n40C_1v95: setup +9.445 ns, hold +0.120 ns
