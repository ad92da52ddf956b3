Reset recovery at bank 0 with the partition's measured insertion
=================================================================

The top's synchronized reset (``u_reset_sync``, two flops and the scan
bypass multiplexer) drives 1,657 loads of the top's own logic across
the 6.4 mm width: every bank's write, read and closing registers, the
lanes, frame control, the event builder and reset terms in their
logic. The partitions take ``rst_n`` from the port. Release must reach
every load within one ``clk`` cycle, so the recovery check from
``u_reset_sync.release_q`` to each clear or preset pin is a
single-cycle check of 12.475 ns at ss.

A top built with ``partition_clock_insertion`` at the partition's
measured 2.68 ns, in place of 2.42 ns, missed that check at
``g_bank[0].u_write.write_n`` (SET_B) by 0.79 ns. All builds below ran
from commit 0b75f9c with the released partition (DEF sha256 888462ad)
and the released top's synthesis, by ``make build/periphery/7_final.gds``
in a build folder of its own, each in about 3.5 minutes:

* released 2.42: the layout of release 1.5 in build/periphery;
* 2.68: the release's scripts with ``partition_clock_insertion 2.68``;
* 2.68 with trunk: as 2.68, with the reset trunk of the fix below;
* 2.42 with trunk: as the release, with the reset trunk.

Slacks are from the timer on each stage's database with the flow's own
ss SPEF (6_eco, 7_final), with an extraction by the kit's max rules
(6_route), or with placement estimates (5_cts).

Failing path
------------

.. code-block:: text

   Startpoint: u_reset_sync.release_q$_DFF_PN0_ (clk)
   Endpoint: g_bank[0].u_write.write_n$_DFF_PN1_ (recovery check against rising-edge clock clk)
   g_bank[0].u_write.write_n$_DFF_PN1_/SET_B (sky130_fd_sc_hd__sdfstp_1)   17.80   18.59   -0.79 (VIOLATED)
   g_bank[0].u_ram.w_closing$_DFF_PN1_/SET_B (sky130_fd_sc_hd__sdfstp_1)   17.97   18.59   -0.63 (VIOLATED)

.. list-table:: Worst recovery path to bank 0 at 7_final, ss, ns
   :header-rows: 1

   * - Part of the path
     - released 2.42
     - 2.68
     - 2.68 with trunk
   * - launch clock at ``release_q``
     - 6.073
     - 6.073
     - 6.141
   * - clock to output and bypass multiplexer
     - 1.130
     - 0.949
     - 1.067
   * - reset network, multiplexer to SET_B
     - 9.178
     - 11.571
     - 4.256
   * - buffers on that network
     - 24
     - 32
     - 12
   * - data arrival
     - 16.381
     - 18.593
     - 11.464
   * - capture clock at ``write_n``
     - 5.496
     - 5.379
     - 5.591
   * - library recovery time
     - 0.297
     - 0.286
     - 0.293
   * - slack
     - +1.551
     - -0.790
     - +6.557

The clocks account for 0.117 ns of the 2.34 ns lost between the
released top and the 2.68 top (the launch is the same, the capture
0.117 ns earlier), and the reset network for 2.39 ns.

Reset network
-------------

The synchronizer sits in the centre region at (3433, 426) um, and
``write_n`` of bank 0 at (13.6, 347) um beside the bank's outer pins,
3.42 mm to the west. Nothing in the flow builds the reset net. Placement's
slew and wire length repair strings its loads along one chain: down
from the synchronizer to the rows at the south edge (y = 4 to 12 um),
west along them to x = 300 um and north to the bank, each buffer
driving the next one and up to 22 loads besides. The release's chain
to bank 0 has 24 buffers (9 of them buf_12) on nets of 5.0 mm of routed
wire, the 2.68 top's 32 buffers on 4.7 mm, mostly buf_2 and buf_4 with
three clkbuf_1.

.. list-table:: Reset network at 7_final
   :header-rows: 1

   * - Figure
     - released 2.42
     - 2.68
     - 2.68 with trunk
   * - buffers in the network
     - 279
     - 326
     - 209
   * - routed wire of the network
     - 37.6 mm
     - 40.1 mm
     - 37.6 mm
   * - cells to bank 0, 1, 2, 3
     - 25, 21, 20, 9
     - 33, 31, 29, 13
     - 13, 10, 10, 6
   * - cells to bank 4, 5, 6, 7
     - 5, 14, 18, 24
     - 7, 25, 23, 38
     - 7, 10, 11, 13

The cell counts run from the bypass multiplexer to ``write_n``, both
included.

.. list-table:: Recovery slack at ``write_n`` (SET_B) of each bank, 7_final, ss, ns
   :header-rows: 1

   * - Bank
     - released 2.42
     - 2.68
     - 2.68 with trunk
     - 2.42 with trunk
   * - 0
     - +1.551
     - -0.790
     - +6.557
     - +5.890
   * - 1
     - +4.993
     - +3.660
     - +7.479
     - +7.132
   * - 2
     - +5.223
     - +4.048
     - +7.478
     - +7.132
   * - 3
     - +7.686
     - +7.150
     - +8.290
     - +8.290
   * - 4
     - +10.007
     - +9.876
     - +8.302
     - +8.291
   * - 5
     - +6.737
     - +4.412
     - +7.297
     - +6.641
   * - 6
     - +4.933
     - +4.510
     - +6.894
     - +6.223
   * - 7
     - +3.549
     - +0.675
     - +6.771
     - +7.537

Each bank's ``u_ram.w_closing`` shares its net with ``write_n`` and
lies within 0.23 ns of it (-0.626 ns at bank 0 of the 2.68 top).

What moved between the tops
---------------------------

The clock tree step gave the partitions' clock pins 2, 2, 2 and 3 delay
cells with 2.68 ns against 4, 3, 4 and 4 with 2.42 ns. The taps and the
top's groups got the same cells in both (198 delay cells, group means
5.447 to 5.687 ns). After the tree the two tops differed only in those
five cells and the legalization around them, and bank 0 had +3.287 and
+2.967 ns of recovery slack, on chains of 19 buffers, most of them the
same cells.

.. list-table:: Recovery slack at bank 0 by stage, ss, ns
   :header-rows: 1

   * - Stage
     - released 2.42
     - 2.68
     - 2.68 with trunk
   * - 5_cts
     - +3.287
     - +2.967
     - +7.676
   * - 6_route
     - +1.586
     - -0.005
     - +6.535
   * - 6_eco
     - +1.572
     - -0.769
     - +6.567
   * - 7_final
     - +1.551
     - -0.790
     - +6.557

At the route stage the repair before detailed routing sizes all cells
together for slack and area and rebuilds the buffer trees (1,300
buffers removed and 805 inserted in the release, 853 and 625 in the
2.68 top). The recovery path was not that repair's worst endpoint in
either top, and the chain came out with buf_12 in the release and with buf_4, buf_2 and
clkbuf_1 in the 2.68 top: 9.15 against 10.77 ns. The first extraction
of the routed 2.68 layout read -0.040 ns (the ECO's ``Routed: setup
slack -0.040``).

At the ECO both tops gave the synchronizer's leaf group one clkbuf_1
(+0.16 ns of launch), and the routed group balance added 105 and 117
cells. The partitions took no cell in either. The routed timing repair
of the 2.68 top started on ``write_n`` (its table reads -0.832 ns there
against its 0.25 ns margin) and sized 23 cells, but it undid both
rounds after routing them (setup -0.240 and -0.237 ns) and then its
buffers against crosstalk (-0.931 ns), so it left the layout as routed.
The slew repair that follows it (limit 0.68 ns, test ports free of case
analysis) inserted 14 buffers in 12 nets, 4 of them in the chain to
bank 0 (``load_slew39829``, ``39833``, ``39834``, ``39836``), and sized
3 chain buffers down (two buf_4 to clkbuf_1, one buf_4 to buf_2). The
chain grew by 0.78 ns to 11.55 ns. No timing repair runs after that
step, so 6_eco closed at -0.769 ns and 7_final at -0.790 ns.

Cause
-----

The miss does not come from the clock balance. The synchronized reset
has no designed distribution, and its delay to the end banks, 9 to
11.5 ns of a 12.475 ns cycle, is a by-product of the repairs. Any small
change of the placement, such as five fewer delay cells before the
partitions, gives a different chain, here 2.4 ns longer. The last change
to the chain is made by the ECO's slew repair after the last timing
repair, and is never timed before the database is written.

Fix
---

The reset now runs on a trunk that the flow builds after placement
and keeps from the repairs (flow/reset_trunk.tcl, called from
flow/place.tcl, set in flow/periphery.tcl by ``reset_trunk``).
``build_reset_trunk`` finds the synchronizer's output gate by the
pattern ``^u_reset_sync\.``, collects the loads below synthesis's
inverter pairs (and stops on a load of the wrong polarity), and removes
those inverters. It then places a buf_16 root beside the synchronizer
and a buf_16 every 700 um west and east along the channel above the
bank row (y = 465.12 um), each feeding a buf_16 tap one row below. Each
load takes the tap nearest to it. The root, the trunk buffers and their
nets are don't-touch, and the taps' nets are left to the slew repair.
The 700 um pitch keeps every trunk net inside the 760 um bound of the
long net split, which stops on a don't-touch load (an 800 um pitch
failed at 6_route with ``RSZ-3017 ... reset_trunk_2 is under
dont_touch``).

.. code-block:: text

   reset trunk: tap 4 at x = 3150.0 um, 1310 loads
   reset trunk: tap 0 at x = 350.0 um, 37 loads
   reset trunk: tap 8 at x = 5950.0 um, 37 loads
   reset trunk: 1657 loads from u_reset_sync._01_, 4 cells of synthesis removed, root at x = 3438.8 um, y = 465.12 um

.. list-table:: Flow's own figures at 7_final, ss and ff, ns
   :header-rows: 1

   * - Build
     - worst setup
     - worst hold
     - bank 0 recovery
   * - released 2.42
     - +0.277
     - +0.127
     - +1.551
   * - 2.68
     - -0.790
     - +0.111
     - -0.790
   * - 2.68 with trunk
     - +0.258
     - +0.062
     - +6.557
   * - 2.42 with trunk
     - +0.220
     - +0.092
     - +5.890

The trunk's inputs see 0.23 to 0.43 ns of slew at ss, and the
floorplan check passes on the 2.68 layout with the trunk. With the
trunk the recovery slack at every bank is 5.9 ns or more with either
insertion figure, so the partitions can be balanced to their measured
2.68 ns. In the 2.68 top with the trunk, the ECO's balance leaves the
partitions' registers 0.09 to 0.29 ns after the top's mean on the
extraction that it reads (6.216 to 6.412 against 6.122 ns).

The fix changes no RTL and no constraint. The recovery check stays a
single-cycle check, because release in one cycle at every register is
what lets a port accept a transfer in the first cycle after reset. A
multicycle path or a synchronizer for each bank would let registers
leave reset in different cycles.

Not checked
-----------

Sign-off was not run on either trunk layout, nor flat timing with the
partitions or the ff corner's removal checks beyond the flow's own
reports. The worst hold of the 2.68 layout with the trunk is 0.062 ns at
``evt_data[0]`` against the released 0.127 ns, in the flow's extraction,
and is not explained here. The ECO's slew repair and long net split
still run after its last timing repair and can lengthen any other
path unseen until 7_final. Two reset trunk builds do not show how far
the taps' local trees vary from layout to layout.

Release 1.6
-----------

The fix went into release 1.6 with three changes found on its first
layouts. Kept, two trunk nets drew the routed repair's warning that
neighbours could move them by 0.64 and 0.67 of the supply, which it
cannot mend on a kept net, and with the nets kept and spaced the route
stage stopped on a buffer before a kept load (``RSZ-3017``). The trunk
nets now take the clock trunk's spacing and are left to the repairs,
while the root, trunk and tap cells stay kept, since placement had sized
the unkept taps down to clkbuf_1 to buf_4. At a 700 um pitch the repairs
then put three or four buffers on each trunk net (about 1.3 ns a stage),
and bank 0 kept 2.06 ns of recovery. At 350 um they add none, and a
stage takes about 0.37 ns.

.. list-table:: Worst set or reset pin of each bank, 1.6 layouts (layout scripts of commit 27b381e), ss, ns
   :header-rows: 1

   * - Bank
     - Recovery slack
     - Pin
   * - 0
     - +5.755
     - ``u_read.loaded``
   * - 1
     - +5.966
     - ``u_read.word[16]``
   * - 2
     - +6.694
     - ``u_read.word[1]``
   * - 3
     - +6.429
     - ``u_read.word[29]``
   * - 4
     - +7.647
     - ``u_read.word[12]``
   * - 5
     - +7.120
     - ``u_read.selected``
   * - 6
     - +5.332
     - ``u_ram.r_closing``
   * - 7
     - +4.989
     - ``u_read.word[5]``

These come from an OpenSTA session on build/periphery/7_final.v with
the partitions' ss views, the SRAM's view and the flow's ss SPEF under
constraints/periphery_func.sdc, reading each bank's 37 set and reset
pins. The route and ECO logs of that layout hold no warning of a net
that neighbours could flip. The partitions' registers lie within
0.07 ns of the top's mean (plan, Clock structure).

