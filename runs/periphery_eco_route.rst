Top ECO route order and port band
=================================

Both runs read the released 768.40 um layout, built by the flow of
commit faa7d2b (build/periphery/6_route.odb and the ECO, final and
placed layouts made from it).

ECO route order
---------------

The ECO's clock balance extracted the routed layout before its routing
rounds, so a route stage that left shorts stopped the ECO in extraction,
and the rounds went on to the timing report whatever they left. The ECO
now checks the route as the route stage left it (round 0) and runs up
to three rounds of antenna repair and detailed routing before its first
extraction. After the routed repair and the block pin diodes it runs
the rounds again from round 1, because the new cells have no wires yet.
When the last round leaves a violation or an antenna net, the stage
stops with an error and a non-zero exit.

The changed ECO was run on the released layout's route with the
command of its make recipe. The worktree's sources are newer than the
databases, so ``make build/periphery/6_eco.odb`` would have redone every
stage from synthesis. The run took 20 s of wall time on 4 threads.

.. code-block:: text

   routing route round 0: 0 violations, 0 antenna nets
   routing repair round 1: 0 violations, 0 antenna nets
   worst slack max 0.510
   worst slack min 0.132
   tns max 0.000
   tns min 0.000

.. list-table:: ECO of the released layout, flow's own timing on its extraction
   :header-rows: 1

   * - Figure
     - Before (released ECO)
     - After (this change)
   * - setup WNS at ss
     - +0.510 ns
     - +0.510 ns
   * - hold WNS
     - +0.132 ns
     - +0.132 ns
   * - TNS, setup and hold
     - 0
     - 0
   * - router violations, antenna nets after the last round
     - 0, 0
     - 0, 0
   * - slew over the routed repair's 0.6 ns aim
     - 2 pins of the clock trunk, 0.64 ns
     - the same 2 pins, 0.64 ns
   * - cell area (macros, taps and fill left out)
     - 190,664 um2
     - 190,664 um2

The clock balance added one delay cell before each partition clock pin
in both runs, and the routed repair made the same changes. The route
stage left no violation, so round 0 passed and the order changed
nothing. The written DEF is identical to the released ECO's (sha256
0768ba5a...).

The error path was run with ``make check-eco-cases``. The case
tests/cases/eco/routed_faults.tcl takes the 181 diodes out of the routed
top and moves the first buffer by the south pins two rows up onto the
wires there. The ECO then runs with ``ROUTE_ROUNDS=0``, which the flow
never sets, and must stop in round 0 of the route step.

.. code-block:: text

   $ make check-eco-cases
   routing route round 0: 198 violations, 19 antenna nets
   routing route: 198 violations and 19 antenna nets left after round 0 of 0 (build/periphery/eco_case_routed_faults/6_eco_route_drc.rpt, build/periphery/eco_case_routed_faults/6_eco_route_antenna.rpt)

The ECO exited with status 1 and wrote no 6_eco database. With the
default three rounds the same spoiled route stopped in round 1, where
the router found no access to the moved buffer's input pin. That is an
illegal placement, which routing cannot mend, so it also exits
non-zero, but not through the rounds' own error.

Port band
---------

The fenced band (y = 761.60 to 767.04 um) held, besides the port
buffers and taps, five ``buf_2`` slew buffers from the repair after
placement, on the nets from ``mtx_`` ports to the partitions. The plan
now admits the port buffers, the taps, repair buffers, inverters and
antenna diodes on those nets, and fill cells. scripts/check_floorplan
counts the band's cells by kind and fails on any other cell, on a port
without a buffer, and on a buffer west of its pin or more than 1.38 um
east of it.

.. list-table:: Band of the released layout by the floorplan check
   :header-rows: 1

   * - Layout
     - Port buffers
     - Taps
     - Repair buffers
     - Fill
     - Other
   * - 4_place.def
     - 4,865
     - 464
     - 0
     - 0
     - 0
   * - 6_eco.def
     - 4,865
     - 464
     - 5
     - 0
     - 0
   * - 7_final.def
     - 4,865
     - 464
     - 5
     - 2,209
     - 0

No inverter or diode lies in the band. Of the 4,865 port buffers,
2,437 are centred on their pin and 790, 803 and 835 stand 0.46, 0.92
and 1.38 um east of it. ``port_band`` and ``port_buffers`` pass on all
three layouts.

The top's own spoiled cases run with
``make check-floorplan-cases-periphery`` on the placed top. Each fails
its own item.

.. code-block:: text

   floorplan port_band      FAIL  rows y = 761.60 to 767.04 um hold 4865 port buffer, 464 tap, 0 repair buffer, 0 repair inverter, 0 diode, 0 fill, 1 other {u_event_builder._0849_ (sky130_fd_sc_hd__or4_1)}
   floorplan port_buffers   FAIL  4865 of 4865 matrix port buffers in the band, 1 west of their pin or more than 1.38 um east of it {input22896 1.84 um}, 0 ports without a buffer

Not run or not passing
----------------------

No sign-off ran on the new ECO's output, because its DEF is identical
to the released one, whose sign-off stands (run record Top sign-off).
Round 0 uses the router's rule check, which counts shorts and spacing
but not opens. An open left by the route stage is therefore not caught
before extraction. The whole floorplan check still fails two items
that this change does not touch. On 4_place.def, ``wire_length`` counts
``clk`` and ``ring_clk`` (3,606 and 2,920 um) as signal nets before the
clock tree. On 7_final.def the utilization items count the fill cells.
The top's band cases are not in CI, which places no top.
