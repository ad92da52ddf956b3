Top ECO: the bunch_reset flag in spare cells
=============================================

Release 1.3 sets bit 15 of header 1 (``bunch_reset``) as a metal-only
change of the release 1.2 top. Its function, patch and bench are in the
record Bunch reset flag of header 1, function. This record covers the
layout: ``make final-periphery_eco`` takes build/periphery/7_final.odb
of the 1.2 layout (layout scripts of commit 4b9cd3c), wires spare
cells of the formatter's and the event builder's groups as
eco/bunch_reset.tcl lists them, and routes the nets whose pins change
on met1 to met3 with every other wire held. The partitions are not
touched.

Patch
-----

The formatter's group (Readout periphery plan, Spare cells) holds all
but one gate of the function. The NOR2 of the flag register's next
state comes from the event builder's group, about 230 um away, so three
wires run between the groups. Each is driven by a buffer or an
inverter: with the OAI21 and the NOR2 driving them directly, the first
whole sign-off of the ECO failed ``electrical`` on 1.176 and 0.888 ns
of slew at ss against 0.75 ns. ``trg_bunch_reset`` is taken from an
inverted copy beside frame control (0.79 ns of setup to spare through
it). Its true copies either run on met4 or feed the crossing time
counter, which has 0.13 ns to spare in the flow's timing, and an
earlier version of the patch that loaded the latter with the formatter's
wire took it to -0.26 ns.

.. list-table:: Spare cells used (eco_patch.out of the ECO build)
   :header-rows: 1

   * - Spare
     - Function
     - Layout pins joined, nearest and farthest
   * - ``spare_event_formatter_nor2``
     - ``beat`` is HEADER1 (bits 1 and 0 low)
     - 18 pins, 9 to 30 um
   * - ``spare_event_formatter_nand2``
     - with ``advance``
     - 8 pins, 10 to 28 um
   * - ``spare_event_formatter_oai21``
     - header 1 load, with ``active`` and ``beat[2]`` low (B1 high)
     - 4 pins, 16 to 23 um
   * - ``spare_event_formatter_mux2``
     - flag = seen or ``trg_bunch_reset``
     - spares only
   * - ``spare_event_formatter_aoi21``, ``_inv0``
     - ``evt_data[15]`` next value, the 1.2 value or the flag
     - 20 and 28 um
   * - ``spare_event_formatter_inv1``
     - flag inverted, to the event builder's group
     - spares only
   * - ``spare_event_formatter_buf``
     - header 1 load, to the event builder's group
     - spares only
   * - ``spare_event_formatter_flop0``
     - ``bunch_reset_seen``, reset with ``evt_data[15]``
     - 21 pins of its reset net, 9 to 122 um
   * - ``spare_event_builder_buf``
     - inverted ``trg_bunch_reset`` from frame control
     - 2 pins, 115 and 118 um
   * - ``spare_event_builder_nor2``, ``_inv0``, ``_inv1``
     - next state of the flag register, and its drive back
     - spares only

The tie cell's high output of the formatter's group gives the constant
1. No cell is added, removed, moved or resized, and fill is unchanged.

Nets
----

Of the 23 nets routed again, 14 are new, 7 existing nets gain or lose a
pin (``beat[0]``, ``beat[1]``, ``_0014_``, ``_0019_``, ``_0340_``, the
reset net of the formatter's registers and the inverted
``trg_bunch_reset``), and the tie nets of the two groups lose loads. The
sign-off configuration's goal ``nets_rerouted`` allows these 23.
scripts/eco_report.py compares the nets of both DEFs: every net outside
the patch is unchanged, and the 23 use li1, mcon, met1, via, met2,
via2 and met3.

Routing
-------

The stage's route is one pass. In a session of its own read from the
patched DEF, the 25,569 other nets become special nets with their wires
as special wiring, and the 23 nets are routed globally and in detail
between met1 and met3 (0 violations, a few seconds). Special nets lose
their nondefault rules, so each shape of the 903 held nets with a rule
(the clock tree's and the trunk's) also becomes an obstruction, bloated
by the rule's spacing less the layer's own (28,273 obstructions), and
the router keeps the layer's spacing from it. Its report then lists
67,059 violations between held shapes and these obstructions, which the
stage leaves out, and none that touches a changed net. After the splice
the stage checks every shape of the 23 nets against every wire of a
ruled net on its layer, edge to edge (scripts/check_eco_spacing.tcl):
"eco spacing: 23 changed nets, 1274 shapes, against 29143 shapes of 903
nets with a nondefault rule", PASS. The route before commit 78555b6,
without the obstructions, gave 29 pairs closer than the rule, such as
``eco_header_load`` 0.26 um from ``clk_balance32230`` on met2 against
0.64 um. Their routes are
spliced into the patched DEF, which the final stage reads. The stage
stops on a patch net with wires on met4, met5, via3 or via4, and on a
new route there. The first stop was seen when the patch took
``trg_bunch_reset`` from a net that runs on met4
(``make check-eco-patch-cases`` keeps that case).

The masks that change are li1, mcon, met1, via, met2, via2 and met3.
Pin access to the kit's cells is made on li1 through mcon, so a
metal-only change of this kit renews those two besides met1 to met3.
via3, met4, via4 and met5 are unchanged, as are all base layers, which
sign-off's ``frozen`` check confirms against the 1.2 DEF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 top
     - ECO top
     - Run
   * - setup at ss_100C_1v60
     - +0.169 ns
     - +0.167 ns
     - whole sign-off of each configuration
   * - hold (ff_n40C_1v95)
     - +0.115 ns
     - +0.116 ns
     - whole sign-off of each configuration
   * - flat timing, func, setup at ss and hold at ff
     - +0.210 and +0.116 ns
     - +0.209 and +0.116 ns
     - ``make checks``, ``make eco-checks``
   * - power under the workload
     - 131.7 mW
     - 131.7 mW
     - whole sign-off of each configuration
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
     - ``frozen``
   * - nets rerouted
     - 
     - 23
     - ``frozen``
   * - verdict
     - SIGNOFF OPEN, outline goal alone, 29 checks passing
     - SIGNOFF OPEN, outline goal alone, 30 checks passing (``frozen`` too)
     - whole sign-off of each configuration, with ``--record``

The ECO-column figures come from the layout of the ECO stage of commit
78555b6 (final DEF sha256 21211e98…), whose route keeps the clock nets'
rules; its netlist is byte for byte that of the first ECO layout
(a8546369…), which gave setup +0.169 ns and hold +0.115 ns. The figures
of the first layout's whole sign-off are those of the clean-checkout
run in runs/release_signoff.rst.

The ECO's sign-off compares the final netlist with the patched RTL's
synthesized netlist (``equiv``) and with the patched RTL (``rtl``), and
runs the patched bench (``bench``, ``gatesim``, ``mutants``); all pass.
The patched bench also passed all 12 runs on the ECO's routed netlists
with the partitions' (``make eco-bench-netlist
NETLIST=build/periphery_eco/7_final.v``: 12 passed, 0 failed, on the
netlist that both ECO layouts share), and
``make eco-checks`` and ``make eco-views-timing`` ran on the ECO layout
with the same results as on the 1.2 layout: every check passes, and the
Liberty comparison fails on the reset ports alone, as listed for 1.1.
