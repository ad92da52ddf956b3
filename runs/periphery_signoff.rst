Top sign-off, first run
=======================

The top's first whole sign-off ran on its final layout (floorplan of
periphery_global_route.rst, clock tree of periphery_clock_tree.rst) with
the partition's three timing views:

.. code-block:: sh

   signoff run -j 4 signoff/periphery.toml --out build/signoff_g2/periphery

It was stopped after 22 minutes, with every layout and timing check
done and the bench, coverage, mutants, levels and goals still to come,
so that the partition's sign-off could run where the top's levels and
LVS checks look for it. The lines that fail:

.. code-block:: text

   crossings   unlisted/func: u_top_config.u_config_crossing.running (ring_clk) to
               u_top_config.u_config_crossing.u_ring_sync.stage (clk)
               synchroniser/u_ring_reset_sync.release_q: matches no crossing
   antenna     net20321 on met3 at u_column3/frm_start (ratio 6287.55, at most 4025.60),
               net22719 on met3 at u_column1/scan_in[3] (ratio 581.33, at most 400.00)
   electrical  slew/func/ss_100C_1v60: 13 pins over; worst u_event_builder._1372_/B 0.8848 ns
               port_buffers: 4864 ports meet logic with no buffer or pad between
   slack       hold/func/ff_n40C_1v95: -0.029273 ns, mtx_window_data[1908] to
               u_column3/mtx_window_data[372]; 32 of 9490 endpoints miss, by 0.4479 ns in all
   drc         rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um2' at (2582.54, 31.48)
   lvs         inside/column_readout: nothing shows that this macro is clean

Size, structure, equivalence, rtl, placement, macros, grid, routing,
parasitics, corners, IR drop, power, clocks, sdc, constrained,
exceptions and gatesim passed. Setup is +0.392 ns.

The crossing is the ring side's new running flag of ``config_crossing``
(as in the partition), and its entry now replaces the ring reset
synchronizer's. A run of that check alone afterwards (``--only
crossings``, out build/signoff_g2/periphery_crossings) passed both items
and left a third: ``ring_rst_n`` and ``rst_n`` reach the partitions'
pins, which it counts as resets that reach no flip-flop, since the
partitions are timed by their views. The antennas sit on long met3 nets into partition pins,
which the flow's own check after routing passed (0 net violations), so
the flow's diode repair and sign-off's check disagree about the
partition's pins. The DRC marker lies in the read channel under bank 3,
where the met4 straps meet the bank's supply ring. The LVS error and the
levels check need the partition's whole sign-off under build/signoff,
which ran after this run was stopped. Slack and the unbuffered matrix
ports are discussed in periphery_clock_tree.rst.

Last build
----------

After the partition's last build and the new leaf setting
(periphery_clock_tree.rst), ``signoff run -j 4 signoff/periphery.toml
--only slack,electrical,antenna,drc,clocks,routing`` (out
build/signoff_g2/periphery_final) passed antenna, drc, clocks and
routing. Hold got worse: -0.096 ns at ff_n40C_1v95 on 1282 ends (-28.5 ns
in all), -0.097 ns at tt_025C_1v80 and -0.054 ns at ss_100C_1v60, all at
the partitions' matrix inputs (worst ``mtx_window_data[1946]`` to
``u_column3/mtx_window_data[410]``); setup passes. Ten pins are over the
slew limit (0.901 ns at ``antbuf25471/A``), and the 4864 matrix ports
still have no buffer.


Whole run on the buffered floorplan
-----------------------------------

The die grew to 6400 x 806.68 um for five rows north of the partitions'
halo, where every matrix port gets a buffer and hold repair its delay
cells. A repair stage on the routed layout (``flow/eco.tcl``) mends
hold and limits on extracted wires, the global routes are repaired with
30% of slew margin, and the flow now extracts each corner with the
kit's rules for it, after which its own timing agrees with sign-off's
within 0.1 ns (before, its extraction of two corners in one session
read hold at ff 0.2 ns worse). The layout is that of commit 8d6e68b.

.. code-block:: sh

   signoff run -j 8 --record signoff/periphery.toml --out build/signoff/periphery

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           drop/VDD 1.4509 % (at most 2), 26.1 mV at g_bank[3].u_ram.u_sram
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      all 86.667 % (at least 85), 26 of 30 caught
   PASS  coverage     lines 100 %, branches 99.69 %
   PASS  levels       build/signoff/column_readout/report.json says PASS
   SIGNOFF PASS periphery: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - setup WNS, ss_100C_1v60
     - +0.392 ns
     - +0.328 ns
   * - hold WNS, any corner
     - -0.096 ns (1,282 ends at ff)
     - +0.101 ns
   * - slew misses at ss
     - 10
     - 0
   * - matrix ports without a buffer
     - 4864
     - 0
   * - IR drop VDD, partitions drawing their power
     - 1.26%, partitions at 0 W
     - 1.45%
   * - mutants caught
     - 25 of 30
     - 26 of 30
   * - clock skew, sign-off's figure
     - 0.525 ns
     - 0.304 ns

The run took 11 minutes with eight jobs. Sign-off passes, but the review
of this floorplan found that the north rows' cells spend more of the
matrix ports' time than the partition's budgets leave to the top, that
the supply pins are not on the south edge alone, and that the clock is
still the stock tree (doc/design_review.rst rows 29 to 32, and rows of
signoff/pending). Flat timing across both levels misses setup by
0.161 ns at ss (periphery_flat_timing.rst).

H-tree, corrected views and re-derived budgets
----------------------------------------------

On the layout of commit 1926791: the partition closed at its new matrix
budgets with views timed on extracted wires, the H-tree to the partition
clock pins (periphery_clock_tree.rst), supply pins on the south edge
alone, repeaters at most 800 um apart, diodes at 32 partition input pins
on nets over 100 um and the routed repair under a 0.6 ns slew limit.

A first whole run on the layout before the last two changes (commit
c06629a) failed two checks:

.. code-block:: text

   electrical  slew/func/ss_100C_1v60: 1 pins over; worst u_event_builder._1347_/B 0.7843 ns (at most 0.75)
   antenna     net25322 on met2 at u_column1/scan_in[3] (ratio 757.59, at most 400.00)

The slew is a 1,560 um wire from a repeater beside the east return half
(``load_slew26813``, x = 4930 um) to the event builder; the routed
repair had taken 8% of slew margin where 40% was asked. The antenna is a
long met2 wire into a partition pin whose view gives its gate area from
met3 up, which the router's own check passed.

``signoff run -j 8 --record signoff/periphery.toml`` on commit 1926791
(out build/signoff/periphery, 15 min 5 s): SIGNOFF PASS.

.. code-block:: text

   slack       setup/func/ss_100C_1v60 0.46095 ns, mtx_window_data[1751] to u_column3/mtx_window_data[215]
               hold/func/ff_n40C_1v95 0.14539 ns, u_event_builder.input_stamp[0] to u_event_builder.u_queue.g_entry[13].value[0]
   electrical  0 pins over; worst slew g_bank[2].u_ram.u_sram/addr1[6] 0.4302 ns (at most 0.75); 0 ports unbuffered
   antenna     0 nets break an antenna rule
   clocks      latency 6.57 ns, skew 0.422 ns, port skew 0.135 ns at ss_100C_1v60; clock slew 95 ps at tt
   ir          VDD 0.930 %, VSS 0.925 % (at most 2), fed from 237 met4 pin shapes each on the south edge
   power       128.6 mW (119.5 mW in the SRAMs), workload, tt_025C_1v80
   placement   185,010 um2 of cells, 80.4 % (sign-off's figure, macros included)
   mutants     26 of 30 (86.7 %), control 19 of 20; coverage lines 100 %, branches 99.7 %
   drc, lvs, routing, levels, crossings, gatesim: pass

The IR figure is now that of the planned south feed (0.93% against 1.45%
from the side pins before).

Mutants left
------------

The recorded run's mutants check caught 26 of 30 on the default draw
(86.7%, bar 85%) and 19 of 20 on the control draw. Each survivor has
since been traced (record Top bench: mutant survivors and bank read
latency), and a run of the mutants check on the current bench catches 27
of 30 and 19 of 20:

- 30, a clock gate's ``test_enable`` stuck at 0 at entry 2 of
  ``u_column0.g_dcol[9].u_fetch``: caught by the columns test, which now
  opens the gates while double-columns wait with their windows fetched
  ahead;
- 10, ``g_bank[3].u_read.loaded`` stuck at 1 in the word gate's enable:
  equivalent from reset, since the word register holds only when it
  already holds 0;
- 28, ``u_column2.g_dcol[10].u_fetch.flags`` never reset: equivalent from
  reset, since nothing is fetched before ``frame_load`` loads the flags;
- 11, ``u_column0.u_cluster_encoder.needs_next`` stuck at 0: the encoder
  never waits for a next window at the top, whose lanes are always ready,
  and the partition's bench does not catch it either;
- 97 (control draw), ``u_column1.g_dcol[2].u_fetch.buffer_empty`` stuck
  at 0 in the fetch's direct path: it changes only the order between
  double-columns and the readout time, both free in the specification.

SRAM inputs under the antenna rule
----------------------------------

The design review found the SRAM's 59 inputs outside every antenna
check, since the kit's LEF gives them no gate area (row 35). The flow
and sign-off now read a run-time copy with 0.06 um2 on each input
(build/kit). On the first trial with it, sign-off's antenna check failed
on the one net the router's repair had left:

.. code-block:: text

   antenna  net29499 on via4 at g_bank[1].u_ram.u_sram/csb1 (ratio 10.67, at most 6.00)

That net came from the routed repair's rebuffering and crossed bank 1 on
met5. Every block input on a net over 100 um now gets a diode, at
routing and again after the routed repair (82 at routing). A whole run
on the layout of commit ee86bcb then failed LVS only: the GDS had been
streamed with the relative path of the LEF copy, which the DEF reader
took from the DEF's folder, so the SRAMs became dummy macros (16 cells
off their places). With absolute paths (commit 174a03d, the same DEF):

``signoff run -j 8 --record signoff/periphery.toml`` (out
build/signoff/periphery, 15 min): SIGNOFF PASS.

.. code-block:: text

   slack       setup/func/ss_100C_1v60 0.44494 ns, mtx_window_data[1751] to u_column3/mtx_window_data[215]
               hold/func/ff_n40C_1v95 0.10363 ns, scan_in[23] to u_event_builder.u_formatter.g_word[3].value[15]/SCD
   antenna     0 nets break an antenna rule, SRAM inputs included
   electrical  0 pins over; worst slew g_bank[4].u_ram.u_sram/addr1[0] 0.4623 ns; 0 ports unbuffered
   clocks      latency 6.54 ns, skew 0.437 ns, port skew 0.142 ns at ss_100C_1v60
   ir          VDD 0.931 %, VSS 0.925 % (at most 2), south edge only
   power       128.6 mW (119.5 mW in the SRAMs)
   placement   186,022 um2 of cells, 80.4 %
   mutants     26 of 30 (86.7 %), control 19 of 20; coverage lines 100 %, branches 99.7 %
   drc, lvs, routing, levels, crossings, gatesim: pass

Released layout
---------------

The released layout is the 768.40 um outline with the 30 um read
channel and the partition clock balance (Top outline; Top clock tree,
"Partition clock balance"), built by the flow of commit 0dcfeb1 (DEF
md5 e3f2fae2…, sha256 1d52c03c…, a copy in build/z4/periphery), with
the partition of Partition sign-off, "Matrix pins two and one track
apart". The whole sign-off ran once on it with ``--record`` (out
build/signoff/periphery, about 18 minutes):

.. code-block:: text

   ERROR placement    3 of 4 items passed, 73 s
           error legal: check_placement gave no verdict; see .../signoff/periphery/placement/legal.log
   PASS  slack        42 of 42 items passed, 87 s
   PASS  ir           2 of 2 items passed, 507 s
   PASS  mutants      2 of 2 items passed, 1058 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 4.9178e+06 (at most 4.529e+06) [open: 8.6% over: 6400 x 768.40 um ...]
   SIGNOFF FAIL periphery (not signed off): 28 passed; failed: placement; open: goals; not applicable: frozen, rebuilt, faults, record

Every other check passed. The goal is the pending outline row. The
placement check's legality item stopped without a verdict: its log ends
``RESULT 1 vector::_M_range_check: __n (which is 281) >= this->size()
(which is 184)``. The same error ended that item on trial y1 of the
792.88 um outline, while the layouts before the fenced port buffer rows
passed it, which points to the fence region of those rows rather than
to a misplaced cell. A later change of the final stage drops the fence
from the written layout. No sign-off has run on a layout with that
change.

.. code-block:: text

   slack       setup/func/ss_100C_1v60 0.14057 ns, trg_bunch_reset to u_frame_control.g_slot[0].u_slot.u_entry_gate.u_cell/GATE
               hold/func/ff_n40C_1v95 0.135 ns, u_frame_control.g_slot[0].u_slot.count[5] to u_frame_control.g_slot[3].u_slot.count[10]/SCD
   electrical  0 pins over; worst slew g_bank[4].u_ram.u_sram/addr1[8] 0.5369 ns (at most 0.75)
   antenna     0 nets break an antenna rule
   clocks      latency 5.67 ns, skew 0.778 ns, port skew 0.278 ns (at most 0.5) at ss_100C_1v60; clock slew 89 ps at tt
   ir          VDD 0.958 %, VSS 1.003 % (at most 2), 18.0 mV at u_column3, fed from 237 met4 pin shapes each
   power       128.8 mW (119.9 mW in the SRAMs), workload, tt_025C_1v80
   placement   199,807 um2 of cells, 84.3 % (sign-off's figure, macros included)
   mutants     27 of 30 (90 %), control 19 of 20; coverage lines 100 %, branches 99.69 %
   drc, lvs, routing (0 violations), levels, crossings, gatesim, bench: pass

.. list-table:: Top, the last recorded run and the released layout
   :header-rows: 1

   * - Figure
     - SRAM inputs under the antenna rule (174a03d)
     - Released layout
   * - die
     - 6400 x 806.68 um
     - 6400 x 768.40 um
   * - setup WNS, ss_100C_1v60
     - +0.445 ns
     - +0.141 ns
   * - hold WNS, any corner
     - +0.104 ns
     - +0.135 ns
   * - clock latency, skew, port skew at ss
     - 6.54, 0.437, 0.142 ns
     - 5.67, 0.778, 0.278 ns
   * - IR drop VDD, VSS
     - 0.931%, 0.925%
     - 0.958%, 1.003%
   * - power (SRAMs)
     - 128.6 mW (119.5 mW)
     - 128.8 mW (119.9 mW)
   * - cell area
     - 186,022 um2
     - 199,807 um2
   * - wire length
     - 1,965,850 um
     - 2,059,552 um
   * - mutants caught
     - 26 of 30
     - 27 of 30
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL on the placement check's legality item, goals open

The worst setup path now starts at ``trg_bunch_reset`` in the centre,
not at a matrix input. The skew of 0.778 ns is that of all the top's
clock sinks. The clock report gives 0.824 ns among the top's registers
alone (Clock arrivals between the levels, "Released layout and the
partition clock balance"). The record wrote the new figures to
runs/signoff.csv. Not run on this layout: the hand-off views, which
were built from an earlier layout.

Release layout
--------------

The partition's budgets were re-derived from its measured contexts
(frame start 8.5 ns, scan half the cycle, ring 25 ns in shift), its
route stage now repairs slew under 0.65 ns after sign-off read a 0.754 ns
edge, and the final stage drops the port rows' fence, on whose region
OpenROAD's placement check had stopped without a verdict. Both levels
were built again from the scripts of commit 49482c0 and signed off with
``--record``:

.. code-block:: text

   SIGNOFF PASS column_readout: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   figures: ... power_mw=9.2732 setup_slack_ns=0.228 hold_slack_ns=0.094115
   OPEN  goals        1 of 2 items passed
           fail die_area_um2: 4.9178e+06 (at most 4.529e+06) [open: 8.6% over ...]
   SIGNOFF OPEN periphery (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   figures: ... cell_area_um2=1.9066e+05 power_mw=129.12 setup_slack_ns=0.42355 hold_slack_ns=0.13478

The placement check now passes. The ECO added one delay cell before each
partition clock pin (build/periphery/6_eco.log) and its first routing
round ended with no violation and no antenna net. IR is 0.97% on VDD
and 1.02% on VSS against 2%, and the mutants check caught 27 of 30 on
the default draw and 19 of 20 on the control draw. Flat timing on this
layout passes (func setup +0.119 ns at ss, hold +0.132 ns at ff). The
figures of the sections above come from the layout before this
rebuild.

Release 1.1
-----------

The frame handshake was changed at its cause (record Frame handshake),
the top's taps and clock groups are balanced with delay cells, the
partitions' clock pins take their taps through delay cells of their
own, and the ECO finishes the route before it extracts (Plan, Clock
structure). Both levels were built from the flow of commit 0aa65ab; the
partition is the one recorded in runs/column_readout_signoff.rst
(same DEF and GDS by sha256). The top's whole sign-off ran with
``--record``:

.. code-block:: text

   signoff run -j 6 signoff/periphery.toml --record --out build/so_top_rec
   OPEN  goals        1 of 2 items passed
           fail die_area_um2: 4.9178e+06 (at most 4.529e+06) [open: 8.6% over ...]
   SIGNOFF OPEN periphery (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   figures: ... synth_cells=6717 cell_area_um2=1.9373e+05 power_mw=129.33 setup_slack_ns=0.23253 hold_slack_ns=0.12896

.. list-table:: Top, release 1.0 and 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0 (49482c0)
     - Release 1.1 (0aa65ab)
   * - setup WNS, ss_100C_1v60
     - +0.424 ns
     - +0.233 ns
   * - hold WNS
     - +0.135 ns
     - +0.129 ns
   * - power under the workload (tt)
     - 129.1 mW
     - 129.3 mW
   * - static IR drop, VDD and VSS
     - 0.97%, 1.02%
     - 0.95%, 1.00%
   * - cell area
     - 190,664 um2
     - 193,730 um2
   * - mutants, default and control draw
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (the same survivors 10, 11, 28 and 97)
   * - lines and branches covered
     - 100%, 99.7%
     - 100%, 99.69%

The run took 17 min 37 s with six jobs. DRC, LVS, antenna (0 nets),
routing and electrical pass; the worst slew is 0.540 ns at SRAM address
pins against 0.75 ns. The setup margin fell by 0.19 ns: the clock path
that a partition now shares with the top's registers ends at its tap,
so the derates cost 0.34 to 0.37 ns on the worst paths between the
levels, against 0.24 to 0.28 ns before (``make clock-report``). A first
whole run on the layout one commit before 0aa65ab, where the frame
registers beside the outer partitions had been clocked from the
centre's tap, failed slack at -0.131 ns on 17 matrix inputs of
``u_column1`` and was stopped after its slack check; that layout's
top registers stood at 7.8 ns at ss against 6.0 ns now.

Release 1.5
-----------

The top takes the four gated partitions and gates of its own (plan,
"Gates of registers that hold"). The first whole run with ``--record``
on the 1.5 layout failed electrical alone: the ``test_mode`` net into
``g_bank[4].u_ram.u_write_gate.u_cell/SCE`` and the diode beside it
read 0.762 ns of slew at ss against 0.75 ns, in both modes.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 67 s
           fail slew/func/ss_100C_1v60: 3 pins over; worst g_bank[4].u_ram.u_write_gate.u_cell/SCE 0.762 ns (at most 0.75), ANTENNA_68/DIODE 0.762 ns (at most 0.75)

A ``buf_2`` repeater drove 422 um of wire to that pin. The routed
repair keeps the constraints' case analysis, which holds ``test_mode``
and ``scan_en`` constant, so the nets behind them get no slew repair
there, while sign-off holds every net to the limit. The ECO stage now
repairs once more, with the test ports free, the nets over 0.68 ns
(flow/eco.tcl): it found one, buffered it and resized two cells, and the
flow's slack did not move (+0.203 and +0.128 ns). A first try with the
routed repair's 40% slew margin instead reached the scan enable's whole
tree and lost 0.77 ns of setup, so it was not kept. The final check
of repeater spacing then found two nets over 800 um after the ECO's
antenna rounds, and the ECO stage now also buffers those (runs:
Repeater spacing). The partition was then placed again with its cells
held to their columns (runs: Partition sign-off), and the top built on
it. The recorded run, on the layout of commit 2b4284a:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 65 s
   PASS  slack        42 of 42 items passed, 64 s
   PASS  mutants      2 of 2 items passed, 666 s
   OPEN  goals        2 of 3 items passed, 0 s
   figures: ... power_mw=77.522 period_ns=12.475 setup_slack_ns=0.32323 hold_slack_ns=0.11597 ...
   SIGNOFF OPEN periphery (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

.. list-table:: Top, release 1.4 and 1.5, whole runs with ``--record``
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - setup WNS, ss_100C_1v60
     - +0.330 ns
     - +0.323 ns
   * - hold WNS
     - +0.135 ns
     - +0.116 ns
   * - power under the workload (tt)
     - 99.42 mW
     - 77.52 mW
   * - static IR drop, VDD and VSS
     - 0.90%, 0.95%
     - 0.52%, 0.54%
   * - cell area
     - 200,451 um2
     - 201,810 um2
   * - mutants, default and control draw
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (survivors 10, 11, 29 and 96)
   * - lines and branches covered
     - 100%, 99.69%
     - 100%, 98.20%

The five branches newly left uncovered are the hold branches of
registers behind the gates of release 1.5 (rtl/column_config.v line 50,
rtl/config_crossing.v line 84, rtl/event_builder.v line 118,
rtl/event_formatter.v line 235 and rtl/frame_control.v line 232): a
gate opens without its load or count only in shift or in reset, which
the bench never drives with the register's condition low. The sixth,
rtl/cluster_port.v line 47, was uncovered in release 1.4 too.
