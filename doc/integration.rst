Integration notes
=================

The top block ``periphery`` is the readout periphery of the 256 x 512
pixel sensor. It is a hard block of 6400 x 768.40 um in sky130hd that
sits between the pixel matrix to the north and the serializer and pads
to the south. It contains four placed copies of the partition
``column_readout`` (``u_column0`` to ``u_column3``, west to east) and
eight SRAM banks. The chip sees only the top. The partition's pins and
views are given as well, for an integration that keeps the hierarchy.

Release 1.2 adds spare cells to the base layers of both levels,
release 1.3 changes the top's metal only, and release 1.4 takes the
``bunch_reset`` flag into the RTL and clocks each SRAM port only at its
accesses (`What was run`_ below). Release 1.5 gates the registers that
hold, and release 1.6 balances the top's clock against the partition's
measured insertion and puts the top's synchronized reset on a trunk;
the power figures of `Power feed`_ are those of release 1.6.
Their pins, outlines, scan chains and clock structure are those of
release 1.1, with one more buffer in each side of the clock trunk.
Unless a section names another layout, the figures in this manual come
from the layout of release 1.1, which the flow of commit 0aa65ab built
for both levels on 2026-12-24 (the top's final DEF sha256 5cdf781f…
and database c222fd7a…, the partition's final DEF f3875164… and
database e19c302a…, which the flow of commit fa0f37a built alike).
Behaviour at the ports is specified in the Interface, and the
floorplan, clocking and budgets are derived in the Readout periphery
plan.

Block
-----

.. list-table:: Outline and layers
   :header-rows: 1

   * - Figure
     - ``periphery``
     - ``column_readout``
   * - size
     - 6400 x 768.40 um (4,917,760 um2)
     - 1580 x 261.12 um
   * - placement
     - R0, north edge against the matrix
     - R0 in the top, origin at x = 1599.88j + 10.12 um, y = 497.08 um
   * - signal routing
     - met1 to met5
     - met1 to met4
   * - supply grid
     - met1 rails, met4 and met5 straps
     - met1 rails, met4 straps
   * - obstruction in the LEF
     - nwell, pwell, li1 and met1 to met5 over the whole outline
     - nwell, pwell, li1 and met1 to met4 over the whole outline

The block must be placed in R0. The matrix bus is in the matrix's
column order with double-column 0 at the west end, so a mirrored block
would reverse it against the matrix. The chip cannot route over the
block on any layer. Note that 224 of the top's met4 ``VSS`` straps
start 0.24 um below the south edge, so the LEF's obstruction reaches
down to y = -0.24 um.

Inside, the partitions form a row at y = 497.08 to 758.2 um, the
eight banks a row at y = 30 to 446.54 um, and the central units sit in
the gap between banks 3 and 4 (x = 2922.38 to 3477.6 um), next to the
south-centre pins. Two fenced rows of port buffers lie in the 10.2 um
north band above the partitions, one buffer under each matrix pin
(Readout periphery plan, Floorplan). Frame control's start and done
registers for each partition are placed in the row under that
partition's frame pins.

Pins
----

The pin positions were read from the final DEF of the release 1.1
layout by a short query of its PINS section.
Every position is the centre of the pin.
Signal pins on met2 are 0.14 um wide and 0.5 um deep, and lie on the
met2 tracks (offset 0.23 um, pitch 0.46 um). The ring pins on met3 are
0.3 um wide and 0.8 um deep. The top has 4,956 signal pins.

.. list-table:: Pins of ``periphery`` by edge
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Layer
     - Order and pitch
     - Position (um)
   * - matrix bus
     - ``mtx_window_sel[767:0]``, ``mtx_region_flag[2047:0]``,
       ``mtx_window_data[2047:0]`` (4,864)
     - north
     - met2
     - One group of 38 pins for each double-column d, west to east from
       d = 0. Within a group ``mtx_window_sel[6d]`` to ``[6d+5]``, then
       ``mtx_region_flag[16d]`` to ``[16d+15]``, then
       ``mtx_window_data[16d]`` to ``[16d+15]``, on met2 tracks two and
       one track apart in turn (0.92 and 0.46 um, starting with 0.92 um).
     - The first pin of group d lies at 50d + 11.65 to 50d + 12.45 and
       the last 25.76 um east of it. All groups lie within x = 12.19 to
       6387.79.
   * - strobe
     - ``mtx_strobe``
     - north
     - met2
     - alone, in the channel between ``u_column1`` and ``u_column2``
     - x = 3199.99
   * - scan of ``u_columnj``
     - ``scan_in[5j+4:5j]``
     - south
     - met2
     - 1.84 um, bit 5j+4 westmost, below the copy's own scan pins
     - x = 754.17 + 1599.88j to 761.53 + 1599.88j
   * - scan of ``u_columnj``
     - ``scan_out[5j+4:5j]``
     - south
     - met2
     - 1.84 um, bit 5j+4 westmost
     - x = 838.81 + 1599.88j to 846.17 + 1599.88j
   * - south centre
     - ``scan_in[24:20]``, ``scan_en``, ``test_mode``,
       ``trg_bunch_reset``, ``trg_valid``, ``trg_stamp[11:0]``,
       ``ring_rst_n``, ``rst_n``, ``clk``, ``ring_clk``, ``evt_ready``,
       ``evt_valid``, ``evt_data[15:0]``, ``scan_out[24:20]`` (48)
     - south
     - met2
     - 1.84 um, in the order listed from west to east, buses with the
       high bit westmost
     - x = 3156.75 to 3243.23 (``clk`` at 3199.07, ``ring_clk`` at
       3200.91)
   * - ring in
     - ``ring_in``, ``ring_load``
     - west
     - met3
     - 1.36 um, ``ring_in`` lower
     - y = 627.98 and 629.34
   * - ring out
     - ``ring_out``
     - east
     - met3
     -
     - y = 627.98
   * - supply
     - ``VDD``, ``VSS``, 237 shapes each
     - south
     - met4
     - see `Power feed`_
     - x = 2.3 to 6397.7

Inside the top, each partition's matrix pins lie on met2 directly below
the top's, at the same x. The partition's own pins are listed below for
hierarchical use, with x from the partition's origin.

.. list-table:: Pins of ``column_readout`` by edge
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Layer
     - Position (um)
   * - matrix bus
     - ``mtx_window_sel[191:0]``, ``mtx_region_flag[511:0]``,
       ``mtx_window_data[511:0]``, same order as the top's
     - north
     - met2
     - x = 2.07 to 1578.03, two and one track apart in turn
   * - ports to the top
     - ``scan_in[4:0]``, ``scan_en``, ``test_mode``, ``ring_load``,
       ``ring_rst_n``, ``rst_n``, ``frm_start``, ``frm_done``, ``clk``,
       ``ring_clk``, ``clu_valid``, ``clu_ready``, ``clu_data[29:0]``,
       ``scan_out[4:0]``, in that order from west to east, buses with
       the high bit westmost
     - south
     - met2
     - x = 744.05 to 836.05, 1.84 um pitch
   * - ring
     - ``ring_in``
     - west
     - met3
     - y = 130.22
   * - ring
     - ``ring_out``
     - east
     - met3
     - y = 130.22
   * - supply
     - ``VDD``, ``VSS``
     - whole height
     - met4
     - straps 1.6 um wide at 49.68 um, each strap a pin

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - 12.475 ns (80.16 MHz)
     - 50 ns (20 MHz)
     - everything but the configuration ring
   * - ``ring_clk``
     - 100 ns (10 MHz)
     - 50 ns (20 MHz)
     - configuration ring

The two clocks are asynchronous to each other, and both enter at the
south centre. The bunch clock (40.08 MHz) is not a port. Within the
block ``clk`` runs as a trunk of buffers from its pin to four taps, one
below each partition. Each tap drives a tree of the top's registers,
clock gates and SRAM clock pins nearest to it, and the partition's
clock pin outside that tree. Delay cells after the taps and before the
top's clock gates even out the top's registers. A chain of
``sky130_fd_sc_hd__clkbuf_2`` cells before each partition clock pin
then brings the partition's registers to the top's mean arrival
(Readout periphery plan, Clock structure). On the release 1.1 layout
these chains hold 8, 9, 8 and 8 cells for ``u_column0`` to
``u_column3``. The ECO adds the last of them on the extracted routes
and rounds their number down, because the matrix inputs leave less
room for hold than for setup in their contexts.

Every port budget counts from the arrival of the port's clock at the
top's own registers, not from the clock pin. The constraints take as
their reference the top register whose arrival is nearest the mean of
all the top's registers (clock gates and macros left out). Max delays
count from its late arrival and min delays from its early one
(Partition port budgets in every placed context, What is compared). The
mean arrivals of the top's registers below are therefore the insertion
that the budgets of `Port timing`_ count from.

.. list-table:: Clock arrival from the clock pin in ns, release 1.1 layout
   :header-rows: 1

   * - Clock
     - Group
     - Pins
     - ss_100C_1v60 mean
     - ss spread
     - ff_n40C_1v95 mean
     - ff spread
   * - ``clk``
     - top registers, the budgets' reference
     - 2268
     - 6.004
     - 0.274
     - 2.100
     - 0.094
   * - ``clk``
     - top clock gates
     - 60
     - 4.936
     - 0.863
     - 1.732
     - 0.328
   * - ``clk``
     - SRAM clock pins (estimate)
     - 16
     - 6.000
     - 0.265
     - 2.096
     - 0.107
   * - ``clk``
     - partition clock pins
     - 4
     - 3.895 to 4.003
     -
     - 1.347 to 1.375
     -
   * - ``clk``
     - partition registers
     - 18624
     - 5.917
     - 0.298
     - 2.088
     - 0.095
   * - ``ring_clk``
     - top registers, the budgets' reference
     - 179
     - 4.588
     - 0.056
     - 1.639
     - 0.013
   * - ``ring_clk``
     - partition registers
     - 276
     - 4.548
     - 0.072
     - 1.651
     - 0.023

The figures come from the clock report (``make clock-report``) on the
release 1.1 layout, which times the top with the partition linked under
each copy and both levels' SPEF at each corner, coupling capacitors
kept. Each is midway between the early and late arrival. Because the
ECO rounds the partitions' delay cells down, their registers lie 0.03
to 0.14 ns ahead of the top's mean at ss and up to 0.03 ns ahead at
ff. Sign-off's clocks check on the same layout gives a port skew of
0.139 ns at ss_100C_1v60 against its 0.5 ns limit. The report times
``func`` at ss and ff only, so the typical corner and ``shift`` are not
covered.

The matrix and the serializer must clock their registers at the
periphery's ports with the same insertion, so that their edge reaches
those registers about 6.00 ns (ss) and 2.10 ns (ff) after the edge at
the ``clk`` pin. Any difference from that, and their own skew, is paid
from their share of the budget. A matrix clocked at the pin's edge
instead would see ``mtx_window_sel`` settle up to 13.48 ns after its
edge at ss (12.475 - 5.0 + 6.00 ns), after its next edge. The flags and
window data that it launched would change up to 6.0 ns earlier than
the budgets allow, which breaks hold at the periphery's input
registers. Note that the insertion changes by 3.9 ns between the
corners, so a fixed delay cannot match it at both. The matching delay
must scale with the corner as a tree of the same cells does.

Port timing
-----------

The budgets below are those of the top's constraints for each mode, and
the top's sign-off holds the block to them. Every input is driven by a
``sky130_fd_sc_hd__buf_4`` and every output drives 10 fF, with a
transition limit of 0.75 ns. Setup is closed at ss_100C_1v60 and hold
at ss_100C_1v60 and ff_n40C_1v95, with 5% on-chip variation, 0.4 ns of
setup and 50 ps of hold uncertainty.

.. list-table:: Port budgets of ``periphery``, counted from the reference arrival of the port's clock
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - ``func`` max
     - ``func`` min
     - ``shift`` max and min
   * - ``mtx_region_flag``, ``mtx_window_data``
     - in
     - ``clk``
     - 5.6 ns
     - 0 ns
     - 10 ns, 0 ns
   * - ``mtx_window_sel``, ``mtx_strobe``
     - out
     - ``clk``
     - 5.0 ns
     - 0 ns
     - 10 ns, 0 ns
   * - ``trg_valid``, ``trg_stamp``, ``trg_bunch_reset``
     - in
     - ``clk``
     - 6.8 ns
     - 0 ns
     - 10 ns, 0 ns
   * - ``evt_ready``
     - in
     - ``clk``
     - 4.4 ns
     - 0 ns
     - 10 ns, 0 ns
   * - ``evt_valid``, ``evt_data``
     - out
     - ``clk``
     - 4.4 ns
     - 0 ns
     - 10 ns, 0 ns
   * - ``ring_in``, ``ring_load``
     - in
     - ``ring_clk``
     - 50 ns
     - 0 ns
     - 10 ns, 0 ns
   * - ``ring_out``
     - out
     - ``ring_clk``
     - 50 ns
     - 0 ns
     - 10 ns, 0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` of ``clk``
       chains
     - in, out
     - ``clk``
     - 2.495 ns (20%)
     - 0 ns
     - 10 ns, 0 ns
   * - ``scan_in``, ``scan_out`` of chains 4, 9, 14, 19 and 24
     - in, out
     - ``ring_clk``
     - 20 ns (20%)
     - 0 ns
     - 10 ns, 0 ns
   * - ``rst_n``, ``ring_rst_n``
     - in
     - none
     - 10 ns to every clear pin
     - no hold check
     - held at 1

An input budget is the time that the neighbour may take from its clock
edge to the periphery's pin, and an output budget the time that the
neighbour needs from the pin to its own capture edge. Hence the matrix
has 5.6 ns for its clock-to-output and the long column lines of the
flags and window data, and 5.0 ns for the window select and strobe
wires and its setup. The pad logic has 6.8 ns for the trigger and
stamp, and the abutting serializer 4.4 ns in each direction of the
event link. The ring ports have half of the 100 ns ring cycle. In
``shift`` both clocks run at 20 MHz and every port has 10 ns, the ring
ports included. The scan ports have 20% of their chain's clock in
``func`` as well.

In ``func`` the constraints hold ``scan_en`` and ``test_mode`` at 0, and
in ``shift`` they hold both at 1 together with ``rst_n`` and
``ring_rst_n``.

The hand-off Liberty model of the top counts the clock insertion into
every arc, so a chip-level timer that reads it times these ports from
the ``clk`` pin. The model cannot carry the bound on the two reset
inputs, which must be timed by flat timing instead (see `Timing
models`_).

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously
and released through a two-stage synchronizer in that domain, at both
levels. Both clocks must run while a reset is held, because the
minimum length counts their cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low
     - Ports usable from
   * - ``rst_n``
     - ``clk``
     - 500 ns (41 ``clk`` cycles)
     - the third rising ``clk`` edge after ``rst_n`` rises
   * - ``ring_rst_n``
     - ``ring_clk``
     - 500 ns (5 ring cycles)
     - the fourth rising ``ring_clk`` edge after ``ring_rst_n`` rises

The logic leaves reset at the second rising edge of its clock after the
reset input rises, and its ports accept a transfer from the next edge.
The ring is used from the fourth edge, because the top and the
partitions synchronize the reset separately and can leave reset one
edge apart. Shorter pulses than 500 ns are not supported. While a
domain is in reset ``evt_valid``, ``mtx_strobe`` and ``ring_out`` are
low, and ``trg_valid``, ``trg_bunch_reset``, ``ring_load`` and
``ring_in`` are ignored (Interface, Clocks and resets).

At power-up the chip holds both resets low for at least 500 ns with
both clocks running and ``scan_en`` and ``test_mode`` at 0, and releases
them in either order. After either reset ends, the ``clk`` domain loads
the configuration held in the ring once, and opens no frame until that
load is done. The ring is then programmed (see `Configuration ring`_),
and ``trg_bunch_reset`` is sent at the start of the orbit. No frame
opens before the first bunch reset after ``rst_n``, so a trigger that
comes earlier gets an empty event flagged ``no_frame``.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n``
     - every frame, slot, queued trigger, partly sent event and status
       counter, and the bunch count's synchronization
     - the configuration held in the ring, which is loaded into the
       ``clk`` domain again once the reset ends
   * - ``ring_rst_n``
     - the ring's shift registers, its held configuration and its
       status copies
     - the ``clk`` domain's configuration while the ring is in reset,
       and every frame and event in progress

An event that is on the link when ``rst_n`` falls is cut off where it
stands, so the serializer must treat a reset as the end of the link's
stream. After a ring reset ends, the ``clk`` domain takes the ring's
reset values as after a ``ring_load``.

Configuration ring
------------------

The ring is one shift register of 212 bits from ``ring_in`` on the
west edge through ``u_column0``, ``u_column1``, the top's segment,
``u_column2`` and ``u_column3`` to ``ring_out`` on the east edge. At each
rising ``ring_clk`` edge with ``ring_load`` low it moves one place
towards ``ring_out``, so the bit sent first lands in RING[0] after 212
shifts. At an edge with ``ring_load`` high it does not shift, every
configuration field is copied to its held register, and every status
field is loaded with its counter.

To program the block, the host shifts in all 212 bits and then holds
``ring_load`` high for one ring cycle. A held field reaches the ``clk``
domain within 1 us of the load edge. To read the status, the host
loads once and then shifts 212 bits out of ``ring_out``. Reading
shifts the whole ring, so the host shifts the configuration back in as
the status comes out. The segments, the fields of the top's segment
and their reset values are specified in the Interface (Configuration
ring).

Scan chains
-----------

The top has 25 scan chains and 21,347 scan flip-flops. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]``. Chains 5j to 5j+4 are those of
``u_columnj``, and chains 20 to 24 the top's own. No chain mixes the two clock domains,
and the SRAM banks are in no chain. Neither are the spare flip-flops
(38 in each partition and 34 at the top, Readout periphery plan, Spare
cells): each holds 0, since its reset is tied low, and its output is
open. The lengths are those that the
placement stage of each level reports on the release 1.1 layout (its
``scan:`` lines in build/periphery/4_place.log and
build/column_readout/4_place.log).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 5j to 5j+3 (j = 0 to 3)
     - ``clk``
     - 1164
   * - 5j+4 (4, 9, 14, 19)
     - ``ring_clk``
     - 69
   * - 20 to 23
     - ``clk``
     - 567
   * - 24
     - ``ring_clk``
     - 179

To shift, the tester sets ``scan_en`` and ``test_mode`` to 1, holds
``rst_n`` and ``ring_rst_n`` high and runs both clocks at 20 MHz.
``test_mode`` opens the clock gates and bypasses the reset
synchronizers. The chains pass between gated and ungated clocks without
lock-up latches, and hold between them is covered by the ``shift``
mode's timing. A shift simulation of the routed netlists passed on all
25 chains of the build of commit 8442b54 (Scan shift on the bench's
sequential models, Results). It has not been run on the release 1.1
netlists, and capture with ``scan_en`` low has not been simulated.

Power feed
----------

The supply enters on the south edge alone. Each of ``VDD`` and ``VSS``
has 237 pin shapes on met4, 2 um deep, wherever a met4 strap meets the
south edge. The chip must connect every shape, because the IR analysis
feeds the supply at all of them.

.. list-table:: Supply pins on the south edge
   :header-rows: 1

   * - Shapes per net
     - Width
     - Position (um)
   * - 232
     - 3 um
     - pairs at a 27.6 um pitch, ``VSS`` from x = 10.3 to 6385.9 and
       ``VDD`` 4.6 um east of each
   * - 3
     - 6 um
     - one pair at each channel between partitions (``VDD`` at
       x = 1603.86, 3203.74 and 4803.62, ``VSS`` at 1596.26, 3196.14 and
       4796.02)
   * - 2
     - 2.6 um
     - one pair at each die edge (``VDD`` at 5.7 and 6397.7, ``VSS``
       at 2.3 and 6394.3)

Sign-off's power figures under the sustained workload at tt_025C_1v80
on the release 1.6 layouts are these (runs/signoff.csv; ``make
power-breakdown``; runs: Power):

.. list-table:: Power under the workload, release 1.6
   :header-rows: 1

   * - Part
     - Power
   * - ``column_readout``, its own run, each copy
     - 4.55 mW
   * - four partitions
     - 18.21 mW
   * - eight SRAMs, the view's clock edges
     - 1.73 mW
   * - eight SRAMs, the fixed 6 mW each of the locked limits
     - 48.00 mW
   * - the top's own cells
     - 9.32 mW
   * - ``periphery`` as signed off, which is the block's total
     - 77.25 mW

The top's figure counts each partition at its own run's power, so it is
already the block's total; the four partitions are not added to it
again. At 1.8 V the total is a supply current of about 43 mA. Registers
that hold are clocked through gates at both levels from release 1.5 on
(plan, Gates of registers that hold), which took the partition from
9.68 to 4.55 mW and the block from 99.42 to 77.52 mW; release 1.6 is at
77.25 mW.

Each SRAM port is clocked only at its accesses, at the edge after each
run of accesses and during reset. The banks' figures rest on the
macro's typical view, which charges the same energy at every clock edge
whether the port is selected or not. The saving from the gates is
therefore that view's estimate: by the macro's netlist a deselected
edge costs less than a selected one, and the macro's own draw while it
is deselected is not modelled at all. The fixed 6 mW that the limits
add for each SRAM stands in the power figure and in the IR analysis
whatever the macro does, and the IR analysis counts each partition at
its own run's power.
The limit of 3% is shared between the levels because their drops add.

.. list-table:: Static IR drop against each level's share, release 1.4
   :header-rows: 1

   * - Level
     - Share
     - Measured
   * - ``column_readout``, from its met4 pins
     - 1.0% (18 mV)
     - 0.0093% (VDD), 0.0116% (VSS)
   * - ``periphery``, from the south pins to every cell, SRAM and
       partition pin
     - 2.0% (36 mV)
     - 0.896% (VDD), 0.951% (VSS), estimate
   * - both
     - 3.0% (54 mV)
     - 0.905% (VDD), 0.962% (VSS), estimate

SRAM view
---------

The banks are ``sky130_sram_2kbyte_1rw1r_32x512_8``, whose only
Liberty view is typical (TT, 1.8 V, 25 C). Timing at ss and ff uses
that view with its cell delays derated by 10% instead of the 5% that
holds elsewhere. Its address and mask pins are held to the 0.75 ns
transition limit in place of the view's 0.04 ns, which no cell meets.
The layout and sign-off read a copy of its LEF in which each input has
a gate area of 0.06 um2, so that the antenna rule covers those pins.

The following figures rest on that view and are therefore estimates:

- slack on every path into or out of a bank, at every corner
- the clock arrivals at the SRAM clock pins
- the top's hand-off Liberty arcs that pass through the banks at ss and
  ff
- the power in the SRAMs, the supply current and the top's IR drop

The top's own sign-off also times the partitions by their timing
views, so its slack on paths into the partitions rests on their
abstract. Flat timing of both levels does not.

Partition port budgets
----------------------

The partition is signed off once against its own budgets, which are
derived from the worst of its four placed contexts (Constraints,
Partition port budgets). ``make port-budgets`` times every partition
port in each placed copy and mode against those budgets, and writes
the delays that each copy's context gives as constraints of their own.

The frame ports, like the cluster ports, meet a register of the top
beside the partition's pins, since frame control keeps one start and
one done register for each partition in the row under its frame pins.
Their budgets are half of the cycle (6.0 ns, minimum -0.3 ns).

On the release 1.1 layout (``scripts/port_budgets.sh``) every copy
meets every budget in both modes. The least margins in ``func`` are
given below, and ``shift`` gives the same least margins or larger ones.

.. list-table:: Least margin over the four copies in ``func``, release 1.1 layout, in ns
   :header-rows: 1

   * - Group
     - Max
     - Port and copy
     - Min
     - Port and copy
   * - matrix
     - +0.319
     - ``mtx_window_data[295]``, ``u_column0``
     - +0.119
     - ``mtx_window_data[99]``, ``u_column2``
   * - cluster
     - +3.930
     - ``clu_valid``, ``u_column3``
     - +0.282
     - ``clu_data[15]``, ``u_column1``
   * - frame
     - +4.750
     - ``frm_start``, ``u_column1``
     - +0.308
     - ``frm_done``, ``u_column1``
   * - ring
     - +2.162
     - ``ring_load``, ``u_column3``
     - +0.066
     - ``ring_in``, ``u_column0``
   * - scan
     - +0.746
     - ``scan_in[2]``, ``u_column2``
     - +0.156
     - ``scan_in[4]``, ``u_column0``
   * - resets
     - +2.149
     - ``rst_n``, ``u_column0``
     - no hold check
     -

The tables included below were generated on the layout of commit
fa0f37a, before the change of the clock trunk in commit 0aa65ab, and
every copy passes there as well. The constraints of each copy's
context in constraints/contexts/ come from the same run.

.. include:: generated/context_budgets.rst

Hand-off views
--------------

``make -j3 views`` builds the views of both levels from their final
layouts into build/views/periphery/ and build/views/column_readout/, and
then checks them for completeness. It never starts a layout stage.
``make final-periphery`` rebuilds the layout first where its inputs
changed. ``make check-views-cases`` runs the check on spoiled copies.

.. list-table:: Views of ``periphery``
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - periphery.gds
     - the final layout with the partitions and SRAMs merged, the file
       that sign-off's LVS reads
   * - LEF
     - periphery.lef
     - abstract of the final database
   * - Liberty
     - periphery_ss.lib, periphery_tt.lib, periphery_ff.lib
     - timing model of the final database at each corner, with the
       clock insertion in every arc
   * - netlist
     - periphery.v
     - the final netlist
   * - SPEF
     - periphery_ss.spef, periphery_tt.spef, periphery_ff.spef
     - the extraction that the model's session read at that corner
   * - SDC
     - periphery_func.sdc, periphery_shift.sdc
     - each mode's constraints as the timer writes them on the built
       clock tree

The partition's views have the same names under its own folder. On
the release 1.1 layout ``make views`` built all 22 views of both levels,
and every one passed the check (the top's netlist with 4,956 ports and
19,649 instances, the partition's with 1,269 ports and 22,542
instances). No sign-off run has read the views.

Timing models
~~~~~~~~~~~~~

``make views-timing`` times each level's Liberty model, in a wrapper
with ideal wires, against the level's netlists and SPEF at ss and ff
under the functional constraints, and compares the worst slack at every
port for input setup and hold and for maximum and minimum output
delay (Hand-off views, Models against the layout, and Release 1.1 for
this layout). A model that is more optimistic than 25 ps at ss or
15 ps at ff fails. On the release 1.1 layout it gave the following,
in ns:

.. list-table:: Liberty models against the layout, release 1.1 layout
   :header-rows: 1

   * - Level and corner
     - Largest optimism outside the reset ports
     - ``rst_n`` and ``ring_rst_n`` rise, optimism
     - Result
   * - ``periphery`` ss
     - +0.011 (``mtx_window_data[806]``, input setup)
     - +5.696, +4.492
     - FAIL on the reset ports
   * - ``periphery`` ff
     - +0.002 (``scan_in[9]``, input setup)
     - +1.978, +1.600
     - FAIL on the reset ports
   * - ``column_readout`` ss
     - +0.006 (``frm_start``, input setup)
     - +2.247, +1.642
     - FAIL on the reset ports
   * - ``column_readout`` ff
     - +0.001 (``mtx_window_data[294]``, input setup)
     - +0.798, +0.582
     - FAIL on the reset ports

At every level and corner the falling edges of both reset inputs are
timed in the layout and have no arc in the model. Every other class
passes.

Matrix ports. At every matrix port the top's model agrees with flat
timing of both levels within 11 ps of optimism at ss and 1 ps at ff,
and it is pessimistic by up to 92 ps (hold of
``mtx_window_data[916]`` at ss). Flat timing that links the partition
netlists and reads each partition's SPEF under its instance must keep
the coupling capacitors as read (``read_spef
-keep_capacitive_coupling`` in OpenSTA). If they are grounded while
each file is read, the coupling at every partition port node is lost
(up to 3.65 fF on a net), and the matrix paths come out up to about
50 ps optimistic for setup. The project's flat timing, port budget
check and clock report read the SPEF in this way.

Reset ports. Both levels bound ``rst_n`` and ``ring_rst_n`` with
``set_max_delay 10 -ignore_clock_latency`` and cut their hold checks.
A Liberty model folds the clock insertion into every check arc, so it
cannot carry this bound. Its recovery arcs come out 0.58 to 5.70 ns
optimistic, as the table shows, and the assertion paths through the
reset synchronizer's test-mode bypass have no arc at all. An integrator
must ignore the models' checks on both reset inputs and time them
against the 10 ns bound by flat timing with the netlists and SPEF of
both levels. On the release 1.1 layout the top's reset paths meet the
bound with at least 2.149 ns of slack at ss (``rst_n`` rise).

What was run
------------

.. list-table:: Runs on the release 1.1 layout
   :header-rows: 1

   * - Run
     - Result
     - Record
   * - whole sign-off of ``column_readout`` with ``--record``
     - SIGNOFF PASS on every check, setup +0.321 ns at ss, hold
       +0.095 ns, 9.08 mW, mutants 30 of 30 and 20 of 20
     - Partition sign-off, Release 1.1
   * - whole sign-off of ``periphery`` with ``--record``
     - SIGNOFF OPEN: 29 checks pass (setup +0.233 ns at ss, hold
       +0.129 ns, mutants 27 of 30 and 19 of 20), and the outline goal
       is open
     - Top sign-off, first run, Release 1.1
   * - flat timing of both levels (``scripts/flat_timing.sh``)
     - PASS, ``func`` setup +0.273 ns at ss and hold +0.136 ns at ff,
       ``shift`` setup +8.106 ns and hold +0.136 ns
     - not recorded in runs/
   * - clock arrivals by group (``make clock-report``)
     - reported, no limit
     - `Clocks`_ above
   * - partition ports in every placed context
       (``scripts/port_budgets.sh``)
     - PASS in both modes, least margin +0.319 ns (max, on the matrix
       inputs) and +0.066 ns (min, on ``ring_in``)
     - `Partition port budgets`_ above
   * - floorplan check (scripts/check_floorplan) on the placed, ECO and
       final DEFs
     - placed and ECO DEFs: pass on every item. Final DEF: pass but the
       three utilization items, which count the fill cells
     - not recorded in runs/
   * - hand-off views (``make views``)
     - PASS, all 22 views of both levels
     - Hand-off views, Release 1.1
   * - models against the layout (``make views-timing``)
     - FAIL on the reset ports alone, at both levels and corners. Every
       other port within 11 ps of optimism.
     - Hand-off views, Release 1.1

.. list-table:: Runs on the release 1.6 layouts
   :header-rows: 1

   * - Run
     - Result
   * - whole sign-off of ``column_readout`` with ``--record``
     - SIGNOFF PASS, 28 checks pass, setup +0.392 ns at ss, hold
       +0.124 ns, 4.55 mW, mutants 30 of 30 and 20 of 20
   * - whole sign-off of ``periphery`` with ``--record``
     - SIGNOFF OPEN on the outline goal alone, 29 checks pass (setup
       +0.219 ns, hold +0.118 ns, reset recovery +5.01 ns, 77.25 mW,
       mutants 26 of 30 and 19 of 20)
   * - clean-checkout ``make signoff``
     - exit 0 in 61 min 9 s; both DEFs byte for byte those of the
       recorded runs; every check of ``make checks`` passes, flat timing
       ``func`` setup +0.420 ns at ss and hold +0.120 ns at ff, the
       partitions' registers within 0.07 ns of the top's mean at ss and
       ff, ports of both levels equal release 1.5's over every bench run
   * - ``signoff run --release``
     - partition SIGNOFF PASS; top FAIL on the outline goal alone
   * - ``make views``, ``make views-timing`` and ``make bank-timing``
     - every view passes; the models fail on the reset ports alone and
       are within 15 ps elsewhere; bank paths as in runs: Power

.. list-table:: Runs on the release 1.5 layouts
   :header-rows: 1

   * - Run
     - Result
   * - whole sign-off of ``column_readout`` with ``--record``
     - SIGNOFF PASS, 28 checks pass, setup +0.403 ns at ss, hold
       +0.124 ns, 4.55 mW, mutants 30 of 30 and 20 of 20
   * - whole sign-off of ``periphery`` with ``--record``
     - SIGNOFF OPEN on the outline goal alone, 29 checks pass (setup
       +0.323 ns, hold +0.116 ns, 77.52 mW, mutants 27 of 30 and 19 of 20)
   * - ``make checks`` in the clean-checkout ``make signoff``
     - fails on flat timing (``func`` setup -0.096 ns at ss on four top
       input paths, hold +0.117 ns at ff) and on ``u_column0``'s matrix
       input hold budget (0.056 ns over); read latency 5 cycles from
       every bank, write latency 3; ports of both levels equal release
       1.4's over every bench run; gated clock edges within their bound
       on the RTL and the routed partition
   * - ``make views`` and ``make views-timing``, on the layouts of
       layout scripts 182aee3, before the last two steps
     - every view passes; the models fail on the reset ports alone, as
       in release 1.4, and are within 9 ps elsewhere

.. list-table:: Runs on the release 1.4 layouts
   :header-rows: 1

   * - Run
     - Result
   * - whole sign-off of ``column_readout`` with ``--record``
     - SIGNOFF OPEN on its power goal alone (9.68 mW against 9.39 mW),
       27 checks pass, setup +0.262 ns at ss, hold +0.116 ns, mutants 30
       of 30 and 20 of 20
   * - whole sign-off of ``periphery`` with ``--record``
     - SIGNOFF OPEN on the outline and power goals (99.42 mW against
       60 mW) and on the partition's open verdict, 28 checks pass (setup
       +0.330 ns, hold +0.135 ns, mutants 27 of 30 and 19 of 20)
   * - ``make checks``
     - every check passes; flat timing ``func`` setup +0.269 ns at ss,
       hold +0.133 ns at ff; read latency 5 cycles from every bank,
       write latency 3; bank clock bench PASS on the RTL and the routed
       netlist, with both spoiled cases failing; 25 chains shift; the
       metal-ECO stages and their cases pass on the exercise change
   * - ``make views`` and ``make views-timing``
     - views PASS, all 22 views of both levels; the models fail on the
       reset ports alone, at both levels and corners, and every other
       port is within 12 ps of optimism

.. list-table:: Runs on the release 1.2 layout (layout scripts of commit 4b9cd3c) and the 1.3 ECO layout (ECO stage of commit 78555b6)
   :header-rows: 1

   * - Run
     - Result
   * - whole sign-off of ``column_readout`` with ``--record``
     - SIGNOFF PASS on every check, setup +0.338 ns at ss, hold
       +0.103 ns, 9.39 mW, mutants 30 of 30 and 20 of 20
   * - whole sign-off of ``periphery`` with ``--record``
     - SIGNOFF OPEN on the outline goal alone, 29 checks pass (setup
       +0.169 ns, hold +0.115 ns, 131.7 mW, mutants 27 of 30 and 19 of 20)
   * - whole sign-off of the ECO (signoff/periphery_eco.toml) with
       ``--record``
     - SIGNOFF OPEN on the outline goal alone, 30 checks pass with
       ``frozen`` (setup +0.167 ns, hold +0.116 ns)
   * - ``make checks`` (1.2) and ``make eco-checks`` (ECO)
     - every check passes; flat timing ``func`` setup +0.210 and
       +0.209 ns at ss, hold +0.116 ns at ff; read latency 5 cycles from
       every bank; 25 chains shift, with the 186 spare flip-flops of
       the netlist outside them
   * - ``make views`` and ``make views-timing`` (1.2),
       ``make eco-views-timing`` (ECO)
     - views PASS; the models fail on the reset ports alone, as for 1.1,
       and every other port is within 15 ps of optimism at ss

The spare cells stand in the groups that the plan lists (Readout
periphery plan, Spare cells). Their flip-flops hold 0 and their gates'
inputs are tied low, so they draw leakage alone, and they are on no
scan chain. Release 1.3 used 13 of them at the top for the
``bunch_reset`` flag; release 1.4 has the flag in the RTL, with its
register on a chain, and uses no spare cell. An integrator of 1.3 takes
the top's GDS, netlist and views from the ECO build of commit 20286e8.

The top's die of 4,917,760 um2 is 8.6% above its goal of
4,529,024 um2, for the reason derived in the plan (Readout periphery
plan, Outline at RTL freeze), and the goal stays listed as pending.

The clean-checkout ``make signoff`` of release 1.3 (commit 20286e8)
rebuilt both levels of release 1.2 and the ECO byte for byte, gave the
three verdicts above and passed ``make checks`` and ``make eco-checks``
(runs/release_signoff.rst).

The clean-checkout ``make signoff`` of release 1.1 rebuilt both levels
byte for byte and ran every check of ``make checks`` on them: the scan
shift through every chain, the four-state simulation, the read-path
bench on the RTL and the netlists (5 cycles from every bank), the event
model check, the depth-1 run, flat timing and the port budgets all pass
(runs/release_signoff.rst).

Not run on the release 1.1 layout: the clock report at the typical
corner and in ``shift``, a
capture simulation of the scan chains, the models against the layout
in ``shift`` and at the typical corner, and any sign-off run on the
views. The chip-level context has not been simulated or timed, since no
run has placed the block beside a matrix, serializer or pad model. The
neighbours' clock insertion of `Clocks`_ is a requirement on them that
no check of this project covers.
