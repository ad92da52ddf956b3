Readout periphery plan
======================

The periphery reads the hits of a 256 x 512 pixel matrix one frame at a
time, turns them into 32-bit cluster words, keeps each frame in eight
SRAM banks until its trigger decision, and sends the frames that a
trigger selects as events over a 16-bit link. It is built in sky130hd
(``sky130_fd_sc_hd``) at 80.16 MHz and sits between the pixel matrix to
the north and the serializer and pads to the south.

The design has two levels. The partition ``column_readout`` serves 32
double-columns. It is hardened once and placed four times at the top as
``u_column0`` to ``u_column3``, west to east. The top ``periphery``
holds the four partitions, the eight banks, the write crossbar, the
frame control, the event builder and the top's segment of the
configuration ring. The ports, registers and behaviour are specified in
doc/interface.rst.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - 12.475 ns
     - 50 ns
     - everything but the configuration ring
   * - ``ring_clk``
     - 100 ns
     - 50 ns
     - configuration ring, asynchronous to ``clk``

There is no divided clock. The bunch-crossing rate (40.08 MHz) is an
enable that is true in the first of every two ``clk`` cycles, with its
phase set by ``trg_bunch_reset``.

Each domain has its own reset, asserted asynchronously and released
through a two-flop synchronizer in that domain. Both levels synchronize
both resets themselves, so the raw resets are the only ones that cross
the partition boundary.

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are
1: every flip-flop is a scan flip-flop, the clock gates are open and the
reset synchronizers are bypassed. Chains never mix the two domains.

Configuration crosses from ``ring_clk`` to ``clk`` as held data,
qualified by a synchronized load toggle and by one load after either
reset ends. Status crosses from ``clk`` to ``ring_clk`` by a request and
acknowledge pair. Clock gates (``sky130_fd_sc_hd__sdlclkp``),
synchronizers, reset synchronizers and the SRAMs are instantiated
behind the wrappers ``clock_gate``, ``sync_cell``, ``reset_sync`` and
``bank_ram``.

Data flow
---------

Each double-column has a fetch unit that registers its 16 region flags
at ``frm_start``, skips empty regions with a priority encoder and
prefetches up to ``PREFETCH_DEPTH`` windows. A token chain grants one
double-column a cycle. The window multiplexer brings the granted head
window to the cluster encoder, which emits one word a cycle through a
skid-buffered valid/ready port. The prefetch loop is closed at the
capture edge: a window captured for the double-column that holds the
grant enters the multiplexer at once, so its buffer entry and the
select register turn over in the same cycle. A double-column therefore
delivers min(1, D/2) windows a cycle for a depth D.

At the top each partition's port feeds a lane register. The frame
control numbers the words of a frame in order of arrival and spreads
them over the eight banks, word k to bank k mod 8 at address
slot x 128 + k/8, so the up to four words of one cycle always go to
four different banks. The event builder matches triggers against the
slots, reads word k back from the same place, and formats events on the
link at one half-word a cycle.

Latency
-------

.. list-table:: Write path, cluster port to SRAM (at most 4 cycles)
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - lane register takes the transfer
     - under the partition's south edge
   * - 1
     - allocation (bank, address), data held in the lane
     - centre
   * - 2
     - ``bank_write`` register
     - write channel, beside the bank's write pins
   * - 3
     - SRAM input register (write at the falling edge)
     - bank

.. list-table:: Read path, request to event builder (5 cycles for every bank)
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - request register in ``event_builder``
     - centre
   * - 1
     - address repeater in ``read_return``
     - halfway to the outer banks
   * - 2
     - SRAM address capture, and the bank's select flag in ``bank_read``
     - bank
   * - 3
     - ``bank_read`` data register
     - read channel, beside the bank's read pins
   * - 4
     - return repeater in ``read_return`` (OR of its four banks)
     - halfway back
   * - 5
     - event builder data register
     - centre

Every bank's read passes the same registers, so the latency does not
depend on distance. The farthest bank lies about 2.9 mm from the event
builder, so each repeater stage spans about 1.5 mm. The banks return
read data after the falling edge, which leaves the data register at the
macro about half a cycle for the access and the local wire.

Floorplan
---------

The width is set by the matrix: 128 double-columns at 50 um make
6400 um. The partitions are 1580 um wide, placed at x = 1600j + 10 in
R0, which leaves 10 um at each die edge and 20 um channels between
partitions.

The north edge carries 38 matrix signals per double-column (16 flags,
16 window bits and 6 select bits): 4864 pins over 6.4 mm, 1.32 um a pin,
or 2.9 met2 tracks at the 0.46 um pitch. Each partition's 1216 pins lie
on met2 along its north edge, in column order, at the same offsets in
every instance, and the top's north pins lie directly above them.
Within a double-column the order is select, flags, window data, each
with its bits ascending from west to east. ``mtx_strobe`` leaves from
the centre channel.

.. list-table:: Outline, north to south
   :header-rows: 1

   * - Band
     - Height
   * - port buffer rows, over the partitions' 5 um halo
     - 24 um
   * - partition row
     - 261.12 um
   * - write channel
     - 70 um
   * - bank row
     - 416.54 um
   * - read channel
     - 35 um
   * - die
     - 806.66 um, 806.68 um on the row grid

The die is 6400 x 806.68 um, a strip of 7.9:1. Five rows north of the
partitions' halo (y = 788.8 to 802.4 um) hold a buffer for each matrix
port and the delay cells that hold at the partitions' matrix inputs
needs, so that no port meets a partition pin unbuffered. The 4864 port
buffers (buf_1, 1.38 um) take 6,712 um of the 31,000 um of row. On the
routed top the rows hold 7,306 cells: the port buffers, some resized to
delay buffers, and the buffers and delay cells of hold repair. The channels are wider
than first planned (40 and 25 um) because the lane buses cannot use
met5 over the macros (see `Track budget`_). The partition height
follows from 50% utilization of its cells after the scan flip-flops are
swapped in: the synthesized netlist (14,530 cells at a prefetch depth
of 4) takes 194,946 um2 with scan, which at 50% needs a core of
1570.8 x 250.24 um, or 261.12 um of partition with its margins. The
first estimate was 14,000 cells at 12.5 um2, or 225 um. The outline is
derived again at RTL freeze from the synthesized cell area.

.. list-table:: Bank row, west to east (x in um)
   :header-rows: 1

   * - Item
     - Width
   * - edge gap
     - 30
   * - banks 0 and 1, 50 um apart
     - 1416.2
   * - outer gap
     - 60
   * - banks 2 and 3, 50 um apart
     - 1416.2
   * - centre gap (x = 2922.4 to 3477.6)
     - 555.2
   * - banks 4 and 5
     - 1416.2
   * - outer gap
     - 60
   * - banks 6 and 7
     - 1416.2
   * - edge gap
     - 30

Bank 2j is placed in MX, so that its write data faces north and its
read data south, and bank 2j+1 in R180, its mirror.

.. list-table:: Bank pins by side, for a bank in MX (R180 mirrors east and west)
   :header-rows: 1

   * - Pins
     - Side
   * - ``din0``, ``wmask0``, ``addr0[1:0]``, ``addr1[8:7]``
     - north, into the write channel
   * - ``addr0[8:2]``, ``csb0``, ``web0``, ``clk0``
     - outer side, 231 to 376 um above the south edge
   * - ``addr1[6:2]``, ``csb1``
     - pair gap side
   * - ``dout1``, ``addr1[1:0]``, ``clk1``
     - south, into the read channel

Port 0's address and control face the outer gap, which is the 30 um die
edge gap for banks 0 and 7 and the centre gap for banks 3 and 4. The
slot bits of port 1's address (``addr1[8:7]``) face north and reach the
pair gap on met4. ``bank_write`` sits in the write channel and the outer gap,
``bank_read`` in the read channel and the pair gap. The frame control,
event builder and top configuration sit in the centre gap and the read
channel below it, next to the south-centre pins. Each lane sits under
its partition's south edge.

The centre gap holds 555 x 417 um, about 231,000 um2. At 45%
utilization that takes about 104,000 um2 of cells, or some 8,300 cells
at the average size. All the top's standing area (centre gap, write and
read channels, pair and outer gaps) comes to about 800,000 um2, which
holds about 29,000 cells at 45%. The cells of each unit are counted at
the first synthesis (runs/) and the placed utilization of the centre
region is measured by scripts/check_floorplan.

The top's 45% is read as standard-cell area over the core less the
macros, the partitions and their halos, since the macros alone fill
about 73% of the die. Halos are 10 um around each bank and 5 um around
each partition.

Track budget
------------

Over the partitions and the banks only met5 is free for the top's
signals. In the channels met3 runs east-west. Every vertical cut that
passes through a bank has the same tracks; the cut through bank 1 at
x = 1400 um carries the most wires, because both buses of a lane cross
it. Two choices keep it in budget. The allocation is not broadcast as
a bank and address for each lane; instead the frame control sends the
lane valids, the frame's word base and its slot (17 wires), and each
``bank_write`` works out which lane's word is its own. The read data
of the two banks of a pair are ORed in the pair gap, so one 32-bit bus
a pair goes to the return repeater. The scan ports of each partition
lie on the south edge below it.

.. list-table:: Wires across the cut at x = 1400 um
   :header-rows: 1

   * - Group
     - Wires
   * - lane data of lane 0 to banks 2 to 7
     - 32
   * - lane data of lanes 1 to 3 to banks 0 and 1
     - 96
   * - allocation (lane valids, word base, slot, frame open)
     - 17
   * - read request to banks 0 and 1 (valid, bank, address)
     - 13
   * - read return of the pair of banks 0 and 1
     - 32
   * - frame start and done, resets, test controls, ring load of partition 0
     - 8
   * - clock trunks (``clk``, ``ring_clk``)
     - 2
   * - total
     - 200

.. list-table:: Tracks across the same cut
   :header-rows: 1

   * - Layer and band
     - Tracks
   * - met1 and met3, write channel (70 um at 0.34 and 0.68 um, less rails)
     - about 250
   * - met3, read channel (35 um)
     - 51
   * - total in the channels
     - about 300

The first floorplan counted met5 over the bank row and the partition
row as well, but a wire reaches met5 over a macro only through met4,
which the banks and the partitions block. Those tracks are usable only
from the gaps between the banks, which every bank's write unit would
need for all its wires, so the buses stay in the channels. With the
first channels of 40 and 25 um the global route ran 8,263 tracks over
capacity (runs/periphery_global_route.rst). With 70 and 35 um the cut is
used to about 67%, and the route ends 52 tracks over the adjusted
capacity, all within free tracks. The met5 power straps are limited to
the pairs that the IR budget needs and are placed on the met5 track
grid.

Power
-----

The partition has met1 rails and met4 straps, with its supply pins on
met4. The top adds met4 straps in its gaps and channels and met5 straps
across the whole die, which drop onto the partitions' met4 straps and
the SRAMs' met4 rings. The supply enters on the south edge from the
pads, and the IR analysis feeds it there.

.. list-table:: Static IR drop budget
   :header-rows: 1

   * - Level
     - Share
     - At 1.8 V
   * - partition, from its met4 pins
     - 1.0%
     - 18 mV
   * - top, from the south edge to every cell, SRAM and partition pin
     - 2.0%
     - 36 mV
   * - total
     - 3.0%
     - 54 mV

The two shares add because the partition's own drop starts at its
supply pins, where the top's ends. The top's analysis counts each SRAM
at 6 mW and each partition at the power measured in its own sign-off
run under the sustained workload, drawn at its met4 supply pins, so the
current that reaches the north row through the bank row's met4 gaps is
included. The met5 strap pitch is chosen from that run.

Clock structure
---------------

``clk`` enters at the south centre and is distributed as an H-tree to
the partitions: a root buffer at x = 3200 um in the write channel
(y = 489 um), hops of 800 um to halves at x = 1600 and 4800, and taps at
x = 800, 2400, 4000 and 5600, each beside a partition's clock pin
(flow/clock_trunk.tcl). Each partition builds its own tree below its
pin; its registers lie about 2.0 ns (ss_100C_1v60) behind the pin, as
its timing view states. The taps drive the partition pins alone. The
top's registers, its clock gates and the SRAMs' clock pins take the
tree builder's tree from the same port, which balances the trunk's
root, with the trunk and the partitions' insertion behind it, against
them. ``ring_clk`` has its own balanced tree at each level.

The banks do not hang on the taps as first planned: an SRAM has no
insertion of its own, so on a tap it would be clocked about 2 ns ahead
of the registers that feed and read it, and the latency it needs is the
top registers', which the tree builder gives it. Two trials showed the
alternatives. With every sink of a quarter on its tap, the trees behind
the 62 clock gates were not balanced against the taps (latency 1.35 to
6.22 ns, flat setup -0.899 ns). With the stock tree alone, the
partitions' pins were reached late through the top's tree, and with
the partitions' real insertion in their views every register ran at
about 7 ns. runs/periphery_clock_tree.rst gives the figures, and
scripts/clock_report.sh gives the arrivals by group on the final layout.

Timing budgets
--------------

Setup is closed at ss_100C_1v60 and hold at ss_100C_1v60 and
ff_n40C_1v95, with 5% on-chip variation, 0.4 ns setup and 50 ps hold
uncertainty. The SRAMs have a typical view only and are derated by 10%.
The partition's port budgets are derived from its four placed contexts
in constraints/README.rst: the matrix inputs have 6.6 ns with a minimum
of -0.3 ns and ``mtx_window_sel`` 5.5 ns with a minimum of -0.8 ns, so
that the top keeps 1.0 ns and 0.5 ns of the cycle, and the hold
padding that the top's clock skew calls for sits inside the partition.
scripts/port_budgets.sh measures the top's shares on the routed layout.

.. list-table:: Port budgets of the top in ``func``
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``mtx_region_flag``, ``mtx_window_data``
     - 5.6 ns
     -
   * - ``mtx_window_sel``, ``mtx_strobe``
     -
     - 5.0 ns
   * - ``trg_valid``, ``trg_stamp``, ``trg_bunch_reset``
     - 6.8 ns
     -
   * - ``evt_ready``; ``evt_valid``, ``evt_data``
     - 4.4 ns
     - 4.4 ns
   * - ``ring_in``, ``ring_load``; ``ring_out``
     - 50 ns
     - 50 ns
   * - ``scan_in``; ``scan_out``
     - 20% of the clock
     - 20% of the clock

In ``shift`` every port's budget is 20% of the 50 ns shift clock,
10 ns, the ring ports included, since a 50 ns budget at a 50 ns clock
leaves no time for the register. The 6.8 ns trigger input leaves about
5 ns, so triggers are registered at the port and matched in the next
cycle.

Outline at RTL freeze
---------------------

The RTL is frozen at commit 215146f, the last change to rtl/. The
outline below is derived from the netlists synthesized from it, with
every register counted at its scan twin's area (flow/floorplan.tcl
prints these areas).

.. list-table:: Outline from the utilization targets
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - cell area with scan twins
     - 195,016 um2
     - 104,993 um2 of own logic
   * - utilization target
     - 50%
     - 45% of the core less macros, partitions and halos
   * - area the target needs
     - 390,032 um2
     - 233,318 um2
   * - height it gives
     - 250.24 um of core (92 rows at 1570.8 um), 261.12 um with margins
     - 707.66 um (see below)
   * - height built
     - 261.12 um
     - 806.68 um
   * - utilization measured on the placed layout
     - 50.7% before repair, 62.0% with tree, repair and taps
     - 11.2% before repair, 15.8% after

The partition's height follows from its area alone. The top's does not,
because its width is the matrix's 6400 um and two rows of hard blocks
span it: the partition row with its halo (271.12 um) and the bank row
with its halo (436.54 um). The gaps of the bank row alone (about
775 x 416 um free) hold more than the 233,318 um2 that 45% asks, so the
targets give a die of 707.66 um, a strip of 9.0:1, with no channels. A
10:1 strip (640 um) is lower than the two block rows and cannot be
built. The die is 99 um higher than the targets give, because the
track budget needs a 70 um write channel and a 35 um read channel, and
the port buffers need their rows, so the top's cells fill about a
sixth of the free core.

Scan
----

Every flip-flop is replaced by its scan twin after the floorplan, and
the chains are stitched by location after the first global placement.
The partition has four ``clk`` chains and one ``ring_clk`` chain; the top
has its own four ``clk`` chains and one ``ring_clk`` chain beside the
partitions' twenty, 25 in all. Shift runs at 20 MHz.

Size
----

The plan put about 14,000 cells in each partition and 14,000 in the
top's own logic, with ``PREFETCH_DEPTH`` chosen at the first synthesis,
within 2 to 4, to come nearest. At depth 1 a dense double-column drains
at one word every two cycles, below the rate the specification needs.

.. list-table:: Cells at the first synthesis (slow corner, before scan)
   :header-rows: 1

   * - Level or unit
     - Cells
   * - partition, depth 2
     - 11,074
   * - partition, depth 3
     - 12,813
   * - partition, depth 4 (chosen)
     - 14,163
   * - top's own logic
     - 6,798
   * - of which ``frame_control`` and ``event_builder``
     - 1,774 and 2,239

Depth 4 comes nearest the planned size, and is the default of
``PREFETCH_DEPTH``. The top's own logic is half the estimate, so the
planned size of the top is corrected to about 7,000 cells. Its height is
not set by its utilization: the matrix fixes the width, and the
partition row, the bank row and the channels that the track budget
needs fix the height. Its cells therefore fill about 13% of the area
left by the macros, partitions and halos, against the 45% planned, and
the centre gap holds the central units with room to spare.
