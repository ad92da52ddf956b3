Partition sign-off
==================

The partition's layout in build/column_readout was current: every
stage's content stamp matched the RTL (with ``frm_done`` high at the end
of reset and the held register of ``column_config`` kept through a ring
reset) and the flow, which already buffered every port and repaired the
limits with the test ports free of case analysis. The whole sign-off then
ran once on it:

.. code-block:: sh

   signoff run -j 4 signoff/column_readout.toml --out build/signoff_g2/column_readout

It ended SIGNOFF OPEN: 28 checks passed and only ``record`` was open,
since runs/signoff.csv had no row yet. A second whole run with
``--record`` (out build/signoff_g2/column_readout_record) wrote
runs/signoff.csv; its only failure was the pending row for ``record``
itself, under which nothing failed any more, so the row was removed.

.. list-table:: Partition, before and after
   :header-rows: 1

   * - Figure
     - Earlier layout
     - This run
   * - setup WNS, ss_100C_1v60
     - +0.159 ns
     - +0.159 ns
   * - hold WNS, ff_n40C_1v95
     - +0.122 ns
     - +0.122 ns
   * - clock pin slew at tt_025C_1v80
     - 172 ps on 72 of 4724 pins
     - 110 ps
   * - worst slew at ss (clock gates' SCE)
     - 0.976 ns on 68 pins
     - within 0.75 ns
   * - ports without a buffer
     - 1061
     - 0
   * - gatesim, rtl, power, ir
     - failed, layout older than the RTL
     - pass
   * - router violations, DRC
     - 0
     - 0
   * - clock latency, skew
     -
     - 2.41 ns, 156 ps
   * - power, IR drop
     -
     - 9.16 mW, 0.17 mV
   * - cells, cell area, die
     -
     - 14,530 cells, 231,752 um2, 1580 x 261.12 um

The clock-pin slew and the clock gates' SCE slew needed no new setting
in this run: the tree met 150 ps at the typical corner as built, and the
scan enable was already repaired as a signal.

Rebuild with the next RTL
-------------------------

The ring side of ``config_crossing`` then gained a ``running`` flag
(RTL of 06:27), and ``make`` rebuilt the partition. Its whole sign-off
(out build/signoff_g2/column_readout_rebuilt) failed three checks:

.. code-block:: text

   FAIL  crossings  unlisted/func: u_column_config.u_crossing.running (ring_clk) to
                    u_column_config.u_crossing.u_ring_sync.stage (clk)
                    synchroniser/u_ring_reset_sync.release_q: matches no crossing
   FAIL  slack      setup/func/ss_100C_1v60: -0.070128 ns, mtx_window_data[435] to
                    u_window_mux.g_group[3].follow$_DFF_P_/D
   FAIL  record     synth_cells: 14183, recorded as 14530

The flow's own final timing had given that path +0.237 ns, so sign-off's
extraction costs the long matrix input paths 0.31 ns more than the
flow's estimate. The flow now keeps 0.3 ns of setup margin in every
repair of the partition, which took its final estimate to +0.869 ns for
0.6% more cell area. The synchronizer entry of the sign-off
configuration now names the new flag in place of the ring reset
synchronizer's stage, which no longer crosses.

The whole sign-off then ran once more, with ``--record`` (out
build/signoff_g2/column_readout_margin), and gave SIGNOFF PASS: 28
checks passed, and runs/signoff.csv holds its figures.

.. list-table:: Partition, rebuilt
   :header-rows: 1

   * - Figure
     - Rebuilt, margin 0
     - Margin 0.3 ns
   * - setup WNS, ss_100C_1v60
     - -0.070 ns
     - +0.541 ns
   * - hold WNS, ff_n40C_1v95
     - +0.145 ns
     - +0.122 ns
   * - clock pin slew at tt_025C_1v80
     -
     - 105 ps
   * - clock latency, skew
     -
     - 2.20 ns, 201 ps
   * - power, IR drop
     - 9.07 mW
     - 9.13 mW, 0.16 mV
   * - synthesized cells, cell area
     - 14,183, 234,800 um2
     - 14,183, 236,154 um2
   * - router violations, DRC
     - 0
     - 0

The benches ran as the working tree held them at the time, with two
runs more (``boundary``, ``test_mode``) than the committed design
description lists.

The margin at placement then took three inverters of double-columns 26,
29 and 30 up to 930 um into the shared band, which the floorplan check
of CI failed (columns: 3 of 12435 double-column cells more than 5 um
outside their own column). The placement's repair now keeps no margin,
and the clock tree and routing repairs keep 0.3 ns: the check passes,
and the flow's final estimate is +0.723 ns of setup. The whole sign-off
of that build ran with ``--record`` under build/signoff/column_readout,
where the top's levels and LVS checks read it, and gave SIGNOFF PASS:
setup +0.217 ns, hold +0.133 ns, 237,120 um2 of cells, 9.05 mW.


Re-derived matrix budgets
-------------------------

The matrix ports now have 6.6 ns with a minimum of -0.3 ns (inputs) and
5.5 ns with a minimum of -0.8 ns (``mtx_window_sel``), from the top's
measured share (constraints/README.rst, "Partition port budgets").
Synthesis reads the same SDC, so the partition was built again from
synthesis (``make build/column_readout/7_final.gds abstract``, scripts
of commit 706ff6f; the later commits to 1926791 leave its DEF unchanged,
hash 2a1934f7). The views are now timed on the extracted wires read
back from their SPEF: before, they carried no wire parasitics at all,
and gave an insertion of 1.55 ns at ss where the partition's own
sign-off measures 2.35 ns.

``signoff run -j 8 --record signoff/column_readout.toml`` (out
build/signoff/column_readout, 9 min 47 s): SIGNOFF PASS.

.. code-block:: text

   slack      setup/func/ss_100C_1v60 0.2179 ns, mtx_window_data[4] to g_dcol[0].u_fetch.entry_follow[0]$_DFFE_PN0P_/D
              hold/func/ff_n40C_1v95 0.09746 ns, mtx_window_data[276] to u_window_mux.g_group[2].bits[4]$_DFF_P_/D
   clocks     latency 2.02 ns, skew 0.156 ns, port skew 0.098 ns at ss_100C_1v60
   ir         VDD 0.0113 %, VSS 0.0091 % (at most 1)
   power      8.98 mW, workload, tt_025C_1v80
   size       14,510 synthesized cells; placement 250,224 um2 of cells, 65.4 % of the core
   mutants    29 of 30 (96.7 %); coverage lines 100 %, branches 100 %
   drc, lvs   pass; routing 0 violations

The cell area is 5% above the last record (237,120 um2): the hold
padding for the new minimum delays now sits in the partition.

Matrix pins two and one track apart
-----------------------------------

The partition was built again with its matrix pins two and one met2
track apart in turn (25.76 um a double-column, Readout periphery plan,
Floorplan) and with the budgets that leave the top a share on the ring
(65 ns), the scan ports (40% of the clock) and the ``shift`` matrix
ports (11.0 ns with -0.3 ns in, 10.5 ns with -0.8 ns out). The whole
sign-off ran twice on that layout (DEF sha256 dc9da617…). The first
run, out build/so_part, failed only the record:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail wire_length_um: 8.8232e+05, recorded as 9.0224e+05 (within 1.8e+04)
   SIGNOFF FAIL column_readout (not signed off): 28 passed; failed: record; ...

The wire is 2.2% shorter than the recorded figure, outside the record's
tolerance of 18,000 um. The second run, with
``--record`` and out build/signoff/column_readout, wrote the new figures
to runs/signoff.csv and gave SIGNOFF PASS (28 passed, 10 min):

.. code-block:: text

   slack      setup/func/ss_100C_1v60 0.29986 ns, mtx_window_data[438] to u_window_mux.g_group[3].bits[6]$_DFF_P_/D
              hold/func/ff_n40C_1v95 0.11369 ns, mtx_window_data[112] to u_window_mux.g_group[0].bits[0]$_DFF_P_/D
   clocks     latency 2.006 ns, skew 0.239 ns, port skew 0.142 ns at ss_100C_1v60; clock slew 105 ps at tt
   ir         VDD 0.0124 %, VSS 0.0072 % (at most 1)
   power      9.077 mW, workload, tt_025C_1v80
   mutants    29 of 30 (96.7 %), control 20 of 20; coverage lines 100 %, branches 100 %
   SIGNOFF PASS column_readout: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

.. list-table:: Partition, before and after the new pins
   :header-rows: 1

   * - Figure
     - Re-derived matrix budgets
     - Pins two and one track apart
   * - setup WNS, ss_100C_1v60
     - +0.218 ns
     - +0.300 ns
   * - hold WNS, ff_n40C_1v95
     - +0.097 ns
     - +0.114 ns
   * - clock latency, skew, port skew at ss
     - 2.02, 0.156, 0.098 ns
     - 2.006, 0.239, 0.142 ns
   * - power
     - 8.98 mW
     - 9.08 mW
   * - IR drop, VDD
     - 0.0113%
     - 0.0124%
   * - cell area, utilization
     - 250,224 um2, 65.4%
     - 252,052 um2, 65.8%
   * - wire length
     - 902,235 um
     - 882,324 um
   * - synthesized cells
     - 14,510
     - 14,510
   * - mutants caught
     - 29 of 30
     - 29 of 30 (survivor 19, ``~fresh`` stuck at 1 in ``dcol_fetch``)

DRC, LVS, routing (0 violations), antenna, equivalence and the benches
on the RTL and the netlists passed in both runs. The top's ECO counts
the partition's insertion as 2.11 ns at ss, the mean over its 4,656
``clk`` registers in its own extracted timing (Top clock tree,
"Partition clock balance").

Release layout
--------------

With the budgets re-derived from the measured contexts (commit 097497e)
and the route stage's slew repair under 0.65 ns (commit 49482c0), the
partition was built again and signed off with ``--record``. The first
run on the re-derived budgets had failed slew on one pin
(``u_column_config._145_/A2`` 0.7539 ns against 0.75 ns), and a 10% slew
margin alone left it at 0.7875 ns.

.. code-block:: text

   SIGNOFF PASS column_readout: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   figures: ... cell_area_um2=2.5527e+05 power_mw=9.2732 setup_slack_ns=0.228 hold_slack_ns=0.094115

IR is 0.009% against 1%, lines and branches are covered 100%, and the
mutants check caught 29 of 30 and 20 of 20. The survivor, mutant 19, is
caught since commit e6ad825 by a test-mode case of the bench. The mutants
check on that commit (``--only lock,design,bench,coverage,mutants``, out
build/mutants_after) caught 30 of 30 and 20 of 20, with lines and
branches still covered 100% (record Top bench: mutant survivors and bank
read latency, section Partition mutant 19). The layout was not built
again for it.

Release 1.1
-----------

The frame handshake was changed at its cause (record Frame handshake):
``frm_done`` comes straight from the ``idle`` register, and the frame
and cluster ports got budgets of 6.0 ns with a minimum of -0.3 ns. The
partition was synthesized and laid out again from the flow of commit
fa0f37a and signed off with ``--record``. The flow of the release layout,
commit 0aa65ab, builds the same DEF and GDS (sha256 f3875164… and
a9b9c2cd…):

.. code-block:: text

   signoff run -j 6 signoff/column_readout.toml --record --out build/so_part_rec
   SIGNOFF PASS column_readout: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   figures: ... synth_cells=14546 cell_area_um2=2.5221e+05 power_mw=9.075 setup_slack_ns=0.32103 hold_slack_ns=0.095033

.. list-table:: Partition, release 1.0 and 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0 (49482c0)
     - Release 1.1 (fa0f37a)
   * - setup WNS, ss_100C_1v60
     - +0.228 ns
     - +0.321 ns
   * - hold WNS
     - +0.094 ns
     - +0.095 ns
   * - power under the workload
     - 9.27 mW
     - 9.08 mW
   * - cells after synthesis, cell area
     - 14,555, 255,270 um2
     - 14,546, 252,207 um2
   * - mutants, default and control draw
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

The run took 9 min 56 s with six jobs. Lines and branches are covered
100%, and the IR check gives 0.0088% on VDD and 0.0073% on VSS.

Release 1.5
-----------

The gated partition's first layout closed at the global routes
(+0.03 ns) but read -0.142 ns after detailed routing in the flow's
timing, on one path from ``mtx_window_data[430]`` through a
double-column's follow logic to ``u_window_mux.g_group[3].follow``,
whose input arrives through a hold delay cell of 1.18 ns. The partition
now has an ECO stage like the top's, which repairs the routed layout on
its extraction (flow/eco.tcl, with the partition's routed margins in
flow/column_readout.tcl); after it the flow read +0.273 and +0.139 ns.
The floorplan check of the placed partition in CI then found one
double-column inverter 400 um outside its column, where the placement
repair had taken it to drive a net of the shared units, so placement
now returns every double-column cell to its own column before
legalization (58 cells on this layout). On the layout of commit 2b4284a
the flow read +0.312 and +0.137 ns. The whole sign-off with
``--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=4.5523 period_ns=12.475 setup_slack_ns=0.40299 hold_slack_ns=0.12363 ...
   SIGNOFF PASS column_readout: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

.. list-table:: Partition, release 1.4 and 1.5, whole runs with ``--record``
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - verdict
     - OPEN on the power goal
     - PASS
   * - setup WNS, ss_100C_1v60
     - +0.262 ns
     - +0.403 ns
   * - hold WNS
     - +0.116 ns
     - +0.124 ns
   * - power under the workload (tt)
     - 9.68 mW
     - 4.55 mW
   * - static IR drop
     - 0.012%
     - 0.008%
   * - cell area
     - 255,879 um2
     - 264,620 um2
   * - mutants, default and control draw
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20, with the directed bench tests/fetch_state_tb.sv
   * - lines and branches covered
     - 100%, 100%
     - 100%, 97.94%

The first 1.5 run, before the directed bench was listed, caught 29 of
30 and 19 of 20: mutant 29 (an entry gate's test pin stuck at 0) is
caught by the top bench's test-mode case and mutant 97
(``g_dcol[18].u_fetch.chained`` never reset) by ``make port-compare``,
and the directed bench catches both (``make fetch-state``). The two
uncovered branches are the hold branches of the gated mask registers,
which only shift opens without a load.
