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
qualified by a synchronized load toggle. It is loaded once more after
either reset ends, and counts as loaded five edges later, when a
toggle that moved under that load has loaded it again. Status crosses from ``clk`` to ``ring_clk`` by a request and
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
     - west half at the centre gap's west edge, east half in the outer
       gap between banks 5 and 6
   * - 2
     - SRAM address capture, and the bank's select flag in ``bank_read``
     - bank
   * - 3
     - ``bank_read`` data register
     - read channel, beside the bank's read pins
   * - 4
     - return repeater in ``read_return`` (OR of its four banks)
     - beside the address repeater
   * - 5
     - event builder data register
     - centre

Every bank's read passes the same registers, so the latency does not
depend on distance. The farthest bank, bank 0, lies 2.9 mm from the
event builder (2,858 um from the request register to its port 1 address
pins). The repeaters are not halfway. In the west half both pairs' data
head east, so its repeaters sit at the centre gap's west edge
(x = 2946 um). In the east half they sit in the outer gap between banks
5 and 6 (x = 4915 um), since at the centre three buses would run under
bank 4. The stages are therefore unequal, as measured on the final
layout (distance along x and y between the centres of the register
groups, and to the banks' port 1 address pins on the pair gap side):

.. list-table:: Read path stage lengths on the final layout
   :header-rows: 1

   * - Stage
     - West half (banks 0 to 3)
     - East half (banks 4 to 7)
   * - request register to address repeater (edges 0 to 1)
     - 0.48 mm
     - 1.58 mm
   * - address repeater to the bank's address pins (1 to 2)
     - 0.87 to 2.40 mm
     - 0.94 to 1.01 mm
   * - ``bank_read`` data register to return repeater (3 to 4)
     - 0.46 to 2.60 mm
     - 0.44 to 1.13 mm
   * - return repeater to event builder data register (4 to 5)
     - 0.42 mm
     - 1.67 mm

The longest stages, from the west repeater to banks 0 and 1 and from
bank 0's data register back, are driven through buffers at most 800 um
apart (flow/periphery.tcl), ten buffers and inverters on the address to
banks 0 and 1. The banks return read data after the falling edge, which
leaves the data register at the macro about half a cycle for the access
and the local wire.

Floorplan
---------

The width is set by the matrix: 128 double-columns at 50 um make
6400 um. The partitions are 1580 um wide and placed in R0 at
y = 497.08 um and x = 1599.88j + 10.12 um (10.12, 1610.00, 3209.88 and
4809.76 um). Each origin is the nominal 1600j + 10 moved onto the top's
met2, met3 and met4 tracks (a 0.92 um grid), so that the partitions'
pins and straps line up with the top's. This leaves 10.12 um at the west
edge, 10.24 um at the east edge and 19.88 um channels between
partitions.

The north edge carries 38 matrix signals per double-column (16 flags,
16 window bits and 6 select bits), 4864 pins over 6.4 mm, or 1.32 um a
pin on average. The pins are not spread evenly. Each double-column's 38
pins sit on met2 tracks two and one track apart in turn (0.92 and
0.46 um, starting with 0.92 um), 25.76 um from first to last, and the
groups repeat at the matrix's 50 um pitch with 23.92 to 24.38 um free
between them. The wider steps leave a free met2 track beside every
other pin for the wires between the top pins, their port buffers and
the partition pins. On consecutive tracks the 38 wires down to the
buffers and the 38 wires on to the partition pins had only the group's
37 tracks, and the detailed route failed there. In the partition a
group is centred 14.77 to 15.21 um east of the double-column's west
edge (50d + 15 um, rounded to the track grid), so the last group ends
at 1578.03 um, inside the 1580 um partition. Each partition's 1216 pins
lie on met2 along its north edge, in column order, at the same offsets
in every instance, and the top's 4864 north pins lie straight above
them, at the same x to the nanometre, which puts each group's centre
24.53 to 25.33 um east of the double-column's edge on the die. Within a
double-column the order is select, flags, window data, each with its
bits ascending from west to east. ``mtx_strobe`` leaves from the centre
channel (x = 3200 um).

.. list-table:: Outline, north to south
   :header-rows: 1

   * - Band
     - Height
   * - north band (3.4 um gap, two port buffer rows, 1.36 um margin)
     - 10.2 um
   * - partition row
     - 261.12 um
   * - write channel
     - 50.54 um
   * - bank row
     - 416.54 um
   * - read channel
     - 30 um
   * - die
     - 768.40 um

The die is 6400 x 768.40 um, a strip of 8.3:1. The banks stand at
y = 30 um and the partitions at y = 497.08 um. The partitions are placed
3.4 um below a boundary of the 2.72 um row grid, at the first such point
50 um above the banks, which makes the write channel 50.54 um. Since the
partition is 96 rows high, its north edge also lies 3.4 um below a row
boundary, where the port buffer rows begin.

Two rows north of the partitions (y = 761.6 to 767.04 um) hold a buffer
for each matrix port, directly under its pin, so that no port meets a
partition pin unbuffered. The 4865 buffers (buf_1, 1.38 um), one for
each matrix port and one for ``mtx_strobe``, take 6,714 um of the
12,800 um of row, or 52%. The flow places each buffer under its own
pin, the two rows taken in turn, holds it there and fences the two rows
as an exclusive region. Where a tap or the buffer before it in the row
takes the sites under a pin, the buffer stands on the next free sites to
the east. The rows start 3.4 um above the partitions, because with a row
rail 0.68 um above the partition pins the router could not reach the
pins, and the core ends 1.36 um below the north edge.

The north band admits these cells and no others:

* the port buffers, each centred on its pin or at most 1.38 um (three
  sites) east of it, and never west of it;
* the taps of the two rows;
* slew and load buffers, rebuffering inverters and antenna diodes that
  repair adds on the nets leading from a matrix port through buffers
  and inverters;
* fill cells of the final stage.

Repair cells are admitted because they stand beside the port buffer
whose net they repair, and moving them out of the band would lengthen
that net. The hold padding at the partitions' matrix inputs sits inside
the partition (see `Timing budgets`_), so the band holds no delay
cells. scripts/check_floorplan counts the band's cells by kind and
fails on any other cell, on a matrix port without a buffer in the band
and on a buffer outside its reach. On the released layout the band
holds 4,865 port buffers, 464 taps and, after the ECO, five slew
buffers, and 2,428 of the port buffers stand east of their pin.

The write channel is 50.54 um and the read channel 30 um, sized on the
track budget, because the lane buses cannot use met5 over the macros
(see `Track budget`_). The
partition height follows from 50% utilization of its cells with their
scan twins (see `Outline at RTL freeze`_): a core of 1570.8 x 250.24 um,
or 261.12 um of partition with its margins. The first estimate was
14,000 cells at 12.5 um2, or 225 um.

.. list-table:: Bank row, west to east (x in um)
   :header-rows: 1

   * - Item
     - Width
   * - edge gap
     - 29.9
   * - banks 0 and 1, 50.14 um apart
     - 1416.34
   * - outer gap
     - 59.8
   * - banks 2 and 3, 50.14 um apart
     - 1416.34
   * - centre gap (x = 2922.38 to 3477.6)
     - 555.22
   * - banks 4 and 5, 50.14 um apart
     - 1416.34
   * - outer gap
     - 59.8
   * - banks 6 and 7, 50.14 um apart
     - 1416.34
   * - edge gap
     - 29.92

The floorplan script asks for gaps of 30, 50, 60, 50 and 555.2 um and
puts each bank's west edge on the 0.46 um site grid, which gives the
figures above (banks at x = 29.9, 763.14, 1506.04, 2239.28, 3477.6,
4210.84, 4953.74 and 5686.98 um).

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
pair gap on met4. ``bank_write`` sits in the write channel and the outer
gap (75% of its cell area in the write channel on the layout of commit
174a03d). ``bank_read`` sits in the read channel under its bank's data
pins, since the load limit of those pins leaves it no room in the pair
gap. The odd bank's unit ORs in its partner's data. The frame control,
event builder and top configuration sit in the centre gap and the read
channel below it, next to the south-centre pins. Each lane sits under
its partition's south edge.

Frame control keeps one start register and one done register for each
partition. Before global placement both are fixed in the row under the
partition's frame pins, at the first free sites east of the pin
(place_partition_registers in flow/setup.tcl). The 2.4 to 2.9 mm from
the centre to the outer partitions then lies between two of the top's
own registers, with the whole cycle, and the partition's frame budgets
cover only the few microns to those registers (Timing budgets).

The centre gap holds 555.22 x 416.54 um, about 231,000 um2. At 45%
utilization that takes about 104,000 um2 of cells, or some 8,300 cells
at the average size. On the placed layout of the 762.96 um outline the
rows outside the macros, the partition row and their halos cover
654,000 um2, of which 619,000 um2 lie in the centre gap, the channels
and the pair and outer gaps and 35,000 um2 in the port buffer rows. The
619,000 um2 hold about 22,000 cells at 45%. The cells of each unit are
counted at the first synthesis (runs/) and the placed utilization of
the centre region is measured by scripts/check_floorplan.

The top's 45% is read as standard-cell area over the core less the
macros, the partitions and their halos, since the macros alone fill
80% of the die. Halos are 10 um around each bank. Placement is blocked
across the whole width from 5 um below the partitions to 3.4 um above
them (y = 492.08 to 761.6 um), so the channels between partitions hold
no cells.

Track budget
------------

Over the partitions and the banks only met5 is free for the top's
signals. In the channels met1 and met3 run east-west. Every vertical
cut that passes through a bank has the same tracks. The plan took the
cut through bank 1 at x = 1400 um as the fullest, because both buses of
a lane cross it. On the layout of commit 174a03d the cuts through banks
3 to 5 carried more (241 to 271 nets against 197 to 227 through bank
1), because the west half's return repeater sits at the centre gap, so
the data of the pair of banks 0 and 1 and of bank 2 cross bank 3, and
lane 1's and partition 1's own wires meet there. Two choices keep the
cuts in budget. The allocation is not broadcast as a bank and address
for each lane. Instead the frame control sends the lane valids, the
frame's word base and its slot (17 wires), and each ``bank_write``
works out which lane's word is its own. The read data of the two banks
of a pair are ORed in the pair gap, so one 32-bit bus a pair goes to
the return repeater. The scan ports of each partition lie on the south
edge below it.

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

The layout of commit 174a03d, 806.68 um high, had 205 nets across the
cut at x = 1400 um below the partition row, counted from its final DEF
and traced through the repeaters to the register that drives each: 119
of lane data (30 wires a lane, since the partition index is a
constant), 16 of allocation, 12 of read request, 32 of the pair's read
return, 10 of frame, reset and test controls, 7 of clock tree and 9 of
bank 1's own write unit. The busiest cut through a bank, at
x = 2350 um under bank 3, had 271: 125 of lane data, 17 of allocation,
12 of read request, 66 of read data (the return of banks 0 and 1 and
bank 2's data on its way to bank 3's unit), 30 of partition 1's cluster
port and scan, 13 of controls and 8 of clock tree. These counts stand
until the final layout of the present outline is counted.

.. list-table:: Tracks across a cut through a bank, channels as built
   :header-rows: 1

   * - Layer and band
     - Tracks
   * - met1, write channel (50.54 um at 0.34 um, less 26 beside the row rails)
     - 123
   * - met3, write channel (at 0.68 um)
     - 74
   * - met5, write channel (15 at 3.4 um, less 4 under the three straps)
     - 11
   * - met1, read channel (30 um, less 15 beside the row rails)
     - 73
   * - met3, read channel
     - 44
   * - met5, read channel (9, less 2 under the straps)
     - 7
   * - total in the channels
     - 332

A row rail takes the met1 track on each side of it. The halos above
and below the banks hold no rows, so their met1 tracks are all free. The first floorplan counted
met5 over the bank row and the partition row as well, but a wire reaches
met5 over a macro only through met4, which the banks and the partitions
block. Those tracks are usable only from the gaps between the banks,
which every bank's write unit would need for all its wires, so the lane
buses and the read return stay in the channels. On the layout of commit
174a03d the router did take some allocation and read request wires up
to met5 over the banks through met4 in the gaps (5 to 40 nets over the
middle of each bank, 13 over bank 1 at x = 1400 um).

With the first channels of 40 and 25 um the global route ran 8,263
tracks over capacity (run record Top global route). Channels of 70.02
and 35 um had 429 tracks at the same cut and routed with room to spare.
Channels of 50.1 and 25 um were then sized on the busiest cut, 271 nets
on 312 tracks (87%), and reached the detailed route (run record Top
outline). That sizing added the two channels at one cut and never
checked the read channel at its own busiest cut. On the routed
762.96 um layout the read channel carried 90 nets on its 105 tracks at
x = 4,610 um and 95 at x = 4,093 um, six more nets ran on met5 within
21 um of bank 5's south edge, and the route left met5 shorts over
bank 5 that further routing rounds did not clear. The busiest cut of
that layout, at x = 2,324 um, carried 282 nets: 170 in the write
channel, 85 in the read channel and 27 on met5 over bank 3.

The read channel is therefore built 30 um wide. Each channel is counted
at its own busiest cut of the 762.96 um layout: the write channel has
170 nets on 208 tracks (82%) and the read channel 95 nets on 124 tracks
(77%). The route of the released layout ends without violations or
antenna nets (run record Top outline). Channels of 32 and 22 um that
counted on met5 over the bank row did not pass global route.

Power
-----

The partition has met1 rails and met4 straps 1.6 um wide at a
49.68 um pitch (31 for VDD, 32 for VSS, over its whole height), and
each strap is also its supply pin. The top adds met4 straps in its gaps
and channels and met5 straps across the whole die, which drop onto the
partitions' met4 straps and the SRAMs' met4 rings. On the released layout (768.40 um) the
top's met4 has 232 pairs of 3 um straps at a 27.6 um pitch, cut around
the banks and the partitions, a 6 um pair at each channel between
partitions (x = 1600, 3200 and 4800 um) and a 2.6 um pair at each die
edge. Met5 has 26 straps 1.6 um wide, listed below from its final DEF.
The grid's straps alternate VSS and VDD 34 um apart on the met5 tracks
(VSS at y = 18.7 + 68k um, VDD at 52.7 + 68k um).

.. list-table:: Met5 straps of the released layout by band
   :header-rows: 1

   * - Band
     - VDD (y in um)
     - VSS (y in um)
   * - read channel
     - 8.5
     - 18.7
   * - bank row
     - 52.7 to 392.7, six
     - 86.7 to 426.7, six
   * - write channel
     - 460.7, 476.9
     - 494.7
   * - partition row
     - 528.7, 596.7, 664.7, 732.7
     - 562.7, 630.7, 698.7
   * - north band
     - 759.9
     - 766.7

The pair asked for 20.4 um apart in the write channel (at 456.5 um,
for the met4 pieces there) is built as its upper strap alone, a VDD
strap at 476.9 um that lies off the met5 track grid and covers two
tracks. Since the partitions moved up by 5.44 um, the VSS strap at
494.7 um now falls in the write channel.

The supply enters on the south edge from the pads, and the top's supply
pins are on the south edge alone. flow/pdn.tcl removes the grid's own
pins and writes a met4 pin 2 um deep wherever a met4 strap meets the
south edge: 237 pin shapes each for VDD and VSS (232 of 3 um, three of
6 um and two of 2.6 um). The IR analysis feeds the supply there.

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

Measured in the top's sign-off run on the released layout (run record
Top sign-off, "Released layout"), fed from the south pins alone: 0.96%
(VDD) and 1.00% (VSS) at the top, and 0.012% in the partition's own
run.

Under the workload the top's figure is the block's total, since it
counts each partition at its own run's power. In release 1.2 the
SRAMs' clock edges took 35.6 mW of its 131.7 mW, because the macro's
view charges every edge alike and each port was clocked at every cycle
while it is accessed in under 3% of them. Release 1.4 clocks each port
at its accesses and the edges that deselect it (Clock structure), which leaves the fixed 6 mW per
SRAM of the limits and the four partitions as most of the figure (runs:
Bank clock gates and power).

The 60 mW goal of release 1.4 left out the 48 mW that sign-off adds for
the SRAMs, and it did not count the partitions, which the top's figure
includes. It lay below the block's floor of 86.7 mW, so it was a wrong
goal and not a design miss. Release 1.5 sets the goals from the terms
that the design can move: the partition at most 8.0 mW, and the top at
most 93.0 mW, which is 48 mW for the SRAMs, 32.0 mW for four partitions
at their goal and 13.0 mW for the top's own cells and SRAM edges
(12.69 mW in release 1.4). The gates of registers that hold (Clock
structure) bring the partition to 4.55 mW and the top to 77.52 mW, with
11.31 mW of its own cells and SRAM edges (runs: Power, registers that
hold).

Clock structure
---------------

``clk`` enters at the south centre and is distributed as an H-tree from
its pin. The root lies in the write channel, midway between the bank row
and the partitions, and drives a buffer for each direction beside it.
Each of these drives 800 um of wire to a buffer midway, which drives the
next 800 um to a half, and each half drives a buffer for each of its two
800 um runs to the taps. One buffer over the whole 1,600 um to a half
left 0.756 ns of slew there at sign-off, against the 0.75 ns limit. The taps stand
below the four partitions' clock pins, and every position is taken from
the floorplan (flow/clock_trunk.tcl). The trunk uses buf_16 cells and
is routed on met5 along the channel. From the pin to a tap's output it
takes 2.25 to 2.49 ns at ss_100C_1v60.

Each tap drives the top's registers, clock gates and SRAM clock pins
nearest to it, a unit of the floorplan (a lane, a bank's write or read
unit, a return half, the centre) going to one tap as a whole. The frame
registers fixed beside the partitions (Floorplan) are the exception and
take the tap nearest to them: counted with the centre, they stretched
the centre's tap tree across the die and moved the top's registers from
about 5.5 to 7.8 ns at ss. The tree builder builds the trees behind the
clock gates first and then the four trees below the taps.

The tree builder holds its skew bound within each tap's tree alone, and
matches the trees behind the clock gates to the rest only at a few
depths. Without further steps the four trees ended up to 0.37 ns apart at
ss on the placement of release 1.0, and the gated groups below one tap
0.36 ns apart, so the top's
registers spread about twice the 0.3 ns bound. The tree stage therefore
evens them out after the tree (flow/clock_trunk.tcl). Each early tap
gets ``sky130_fd_sc_hd__clkbuf_2`` cells between the tap and its tree
until its registers' mean is within half a cell of the latest tap's.
Then each group that one cell can move (the registers behind one clock
gate, or the ungated sinks of one driver) is raised towards the 90th
percentile of the group means with ``sky130_fd_sc_hd__clkbuf_1`` cells
before its gate or driver. Routing moves the groups by different
amounts, so the ECO stage raises them once more on its extraction,
before the partition balance below, with one cell for each 0.18 ns of
shortfall. The cells are kept don't-touch through the later repairs.

The partitions' clock pins are kept off the taps' nets while the trees
are built. Left on them, the tree builder hung each pin anywhere from the
top of its tap's tree to a leaf, up to 0.63 ns behind the top's mean
register, where a delay cell cannot help. After the tree each pin takes
its tap through a chain of ``sky130_fd_sc_hd__clkbuf_2`` delay cells
that brings its registers to the mean of the top's registers at ss. A
partition's registers count at the arrival at its clock pin plus the
partition's own insertion, which the partition's build measures on its
routed layout with its own extraction (``make insertion``,
flow/insertion.tcl): the mean of its ``clk`` registers behind the pin at
ss, for pin edges of 0.15 and 0.45 ns, between which the top takes the
edge at its own pin. The top's scripts hold no figure of their own, so a
partition that is placed again moves the top's balance with it. All
arrivals are taken midway between the early and the late arrival at ss
alone, as the clock report takes them, since the late arrival alone
counts the 5% derate of the top's 5.7 ns tree against the partition.

After the tree the count is rounded down and kept at one cell or more,
because routing put the partitions' registers 0.11 to 0.28 ns later
against the top's than the estimated wires did. In the ECO, on the
extracted wires, a chain gains or loses cells to the nearest count but
never loses its last one: that removal puts the pin on the tap's own
net, which is routed again, and moved one copy by 0.5 ns at once. The
cell before the pin then takes the size from clkbuf_1 to clkbuf_8 that
the timer finds nearest the target, within the pin edges that the
insertion was measured at. A clkbuf_2 takes about 0.2 ns at ss. The
global routes read the top's tree up to 0.4 ns slower than the
extraction does, so the route stage repairs no hold across the
partition pins and leaves it to the ECO, after the balance on extracted
wires. The price is a clock path that a partition shares with the top's
registers only down to its tap: the derates cost 0.34 to 0.37 ns at ss
on the worst paths between the levels, against 0.24 to 0.28 ns in
release 1.0, whose partition pins sat two or three cells down their
taps' trees.

Until release 1.5 the top's scripts held a typed insertion. Release 1.5
counted 2.42 ns, measured on the first layout of the gated partition,
against the 2.68 ns of its released partition, so the partitions'
registers lay 0.445 ns after the top's mean at ss and 0.150 ns at ff.
The partition's tree had grown a level above its gates when the 1.5
placement step moved 31 registers by a few microns (runs: Partition
clock insertion). A top built with 2.68 ns lost 0.79 ns of reset
recovery at bank 0, from a reset net that had no distribution of its
own (Reset distribution, runs: Reset recovery at bank 0).

.. list-table:: Partition clock balance of release 1.6, ``clk`` register means in ns (``make clock-report``, layout of the release)
   :header-rows: 1

   * - Group
     - ss_100C_1v60
     - ff_n40C_1v95
   * - top registers
     - 6.014
     - 2.111
   * - ``u_column0`` registers, from the top's mean
     - 6.054, +0.041
     - 2.124, +0.013
   * - ``u_column1`` registers, from the top's mean
     - 5.992, -0.022
     - 2.113, +0.002
   * - ``u_column2`` registers, from the top's mean
     - 5.979, -0.035
     - 2.100, -0.011
   * - ``u_column3`` registers, from the top's mean
     - 5.945, -0.069
     - 2.087, -0.025
   * - SRAM clock pins, from the top's mean
     - +0.017
     - +0.006

Each chain took two cells after the tree. In the ECO ``u_column2`` and
``u_column3`` lost one, and the cell before the pin was then sized to
clkbuf_2, clkbuf_4, clkbuf_2 and clkbuf_2 for ``u_column0`` to
``u_column3``. The copies' insertion in place follows their pins'
edges, 2.62 to 2.68 ns at ss. ``make clock-report`` fails where a copy
lies more than 0.15 ns from the top's mean at either corner.

.. list-table:: ``clk`` arrival by group, layout of commit 0aa65ab, means and spread (``make clock-report``)
   :header-rows: 1

   * - Group
     - ss_100C_1v60
     - ff_n40C_1v95
   * - top registers
     - 6.00 ns (0.27 ns)
     - 2.10 ns (0.09 ns)
   * - top clock gates
     - 4.94 ns (0.86 ns)
     - 1.73 ns (0.33 ns)
   * - SRAM clock pins
     - 6.00 ns (0.27 ns)
     - 2.10 ns (0.11 ns)
   * - partition registers, means of the four copies
     - 5.86 to 5.97 ns
     - 2.07 to 2.10 ns
   * - partition registers, spread within a copy
     - 0.19 ns
     - 0.07 ns

The clock gates lead their registers by design. With the tap and group
balance the top's registers spread 0.27 ns at ss (5.88 to 6.16 ns) and
0.09 ns at ff, within the 0.3 ns that the flow asks of the tree, against
0.67 and 0.21 ns without it on the placement of release 1.0 (runs: Top
clock tree, "Tap and group balance"). The partitions' registers lie
0.09 ns before the top's at ss and 0.01 ns at ff, and the four copies
within 0.11 ns of each other. The port budgets count from the top
registers' mean (Interface, "Clock insertion"). ``ring_clk`` has its own
balanced tree at each level, with its partition registers 0.04 ns ahead
of the top's at ss on that layout and 0.19 ns ahead on the release 1.5
layout, whose partition has the held mask's gate in its ``ring_clk``
tree; on the released layout they lie 0.07 ns ahead. The top's
registers spread 0.25 ns at ss there (``make clock-report``).

The banks are not clocked at the taps directly: an SRAM has no
insertion of its own, so on a bare tap it would be clocked about 2 ns
ahead of the registers that feed and read it. In the tree below its tap
it gets the top registers' latency.

Each SRAM port has a clock gate of its own in ``bank_ram``
(``u_write_gate`` on ``clk0``, ``u_read_gate`` on ``clk1``), since the
macro's view charges the same energy for every clock edge whether the
port is selected or not. The enable is the inverse of the port's
``csb``, which is itself a register output (``write_n`` in
``bank_write``, ``select_n`` in ``read_return``), ORed with a closing
register that holds the previous edge's request. The gate's latch is
open while the clock is low, so it takes the request in the cycle before
the access and passes the edge at which the macro samples ``csb`` low.
The macro clears its own select register only at a rising edge, and
its word line stays on while its clock is low, so a port that stopped
after its last access would keep that row open until its next access.
The closing register therefore passes one more edge after the last
access of each run, at which the macro takes ``csb`` high. It is set
by the bank's reset, so both gates are open during a reset and the
macros are deselected by it, also after power-up and after a scan
test. A port is thus clocked at its accesses, at the edge after each
run of accesses and during reset, up to the third edge after ``rst_n``
rises (two in the reset synchronizer, one in the closing register),
and at no other edge. That is the bound that the bank clock bench
holds (tests/run_bank_clocks.sh). The latencies below do not change,
since the access edges are the same.

The enable reaches the gate over the wire that already carries ``csb``
to the macro. The gate's clock pin is earlier than the macro's by the
gate's own delay and the short tree behind it, so the enable has that
much less time than ``csb`` itself; bank timing on the final layout
(scripts/bank_timing.tcl) gives both. Each gate and its closing
register are placed in a region within 30 um of the port's clock pin
(``gate_patterns`` in flow/periphery.tcl). The tree builder builds the
short tree behind each gate first and counts it in the latency of the
branch above, and the group balance treats the SRAM pin behind its gate
like the registers behind any other gate (its group is placed at the
gate's clock pin). In test mode the gates are open, like every other
clock gate, so the macros see every edge in shift and capture, as they
did before the gates. The run record "Top clock tree"
gives the trials that led here (branch buffers for the top's sinks at
the taps, the halves or the root's side buffers kept the partitions'
copies together but left the top's registers 0.3 to 1.9 ns away from
them), and ``make clock-report`` gives the arrivals by group on the
final layout.

Gates of registers that hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register on the free clock takes the energy of every edge whether
its value moves or not. From release 1.5 each group of registers that
holds for most of the workload's cycles is clocked through a gate whose
enable is true in every cycle in which one of its registers can change,
and in reset. The registers keep their own next-state logic, so in a
cycle with the gate open they take what they took before, and in one
with the gate closed they would have taken their own value. The gates
therefore change no value at any port or register in any cycle.

.. list-table:: Gated register groups of release 1.5
   :header-rows: 1

   * - Group
     - Gate
     - Registers
     - Enable, besides reset
   * - fetch control, each double-column
     - ``g_dcol[k].u_fetch.u_control_gate``
     - 27 (window select, fresh, select and capture valid, capture
       index, buffer pointers and count, follow flags, chained)
     - frame load, window issued, selected or captured, window sent
   * - token chain
     - ``u_token_chain.u_token_gate``
     - 65 (owner, grant, grant valid)
     - the owner can move (it does not hold and a request is up), or
       the grant changes
   * - partition mask, ``clk`` side
     - ``u_column_config.u_crossing.u_data_gate``
     - 32
     - load of the held mask
   * - partition mask, ``ring_clk`` side
     - ``u_column_config.u_held_gate``
     - 32
     - ring load, or the first ring edge after a ring reset (no reset term)
   * - top configuration, ``clk`` side
     - ``u_top_config.u_config_crossing.u_data_gate``
     - 35
     - load of the held configuration
   * - frame slot age limit, each slot
     - ``u_frame_control.g_slot[s].u_slot.u_limit_gate``
     - 12
     - the sum of frame length and trigger latency differs from the limit
   * - overflow count
     - ``u_frame_control.u_overflow_gate``
     - 16
     - an overflowed frame completes below saturation
   * - dropped trigger count
     - ``u_event_builder.u_drop_gate``
     - 16
     - a trigger is dropped below saturation
   * - queued counts of the four slots
     - ``u_event_builder.u_named_gate``
     - 20
     - a push that finds its slot, or a pop of a matched head
   * - sent event count
     - ``u_event_builder.u_formatter.u_events_gate``
     - 16
     - a trailer waits on the link (it is counted when taken)

Every enable is built from registers, from logic that already feeds
the group's own next state and from the domain's synchronized reset.
Some add a little to that logic (the age limit's 12-bit compare, the
token chain's exclusive OR), and the gate's clock pin is ahead of its
registers by the gate and the short tree behind it, so the enable must
meet the latch's setup at that earlier edge. Sign-off times these paths
at both corners like any other. The token chain's enable leaves
out the round-robin pick: when the owner holds or no request is up the
next owner is the owner, and the grant, which always equals the owner
while ``grant_valid`` is set and is zero otherwise, can then change only
with ``grant_valid``.

No enable at the top comes from an input port without a register
between. The gate's clock pin is ahead of its registers, and that lead
comes out of the port's input budget: in the flat timing of release 1.5
(runs/release_signoff.rst) the paths from ``trg_bunch_reset`` into two
slots' entry gate enables missed setup at ss. Two more paths from
``evt_ready`` missed there, into bits 15 and 14 of the sent event count
through its carry, which keeps its logic, since a registered count
would move the status by a cycle. All four missed because flat timing
started the inputs from a partition register 0.36 ns late (runs: Top
input paths in flat timing and at sign-off). ``make gate-enables``
lists any gate of the synthesized top whose enable a port drives and
fails on it. Release 1.6 therefore
gives three gates a registered superset of their condition. Each slot's
entry gate opens when a frame can open into the slot at the next
crossing, while the slot is strobed and at its completion, where
``trg_bunch_reset`` had reached the open, extend and restart terms. The
sent event count's gate opens while a trailer waits on the link, and
the event header's gate (``u_event_builder.u_formatter.u_active_gate``)
while a descriptor waits with no event active, where ``evt_ready`` had
reached both. The entry fields and the count keep their exact
conditions in their next state, and the header fields take the waiting
descriptor, which does not change until it is sent. The top
configuration's held copy, whose enable is ``ring_load``, is on the free
``ring_clk`` with that enable on its data.

A reset held low from power-up has no falling edge. Behind a closed gate
a register would then take its reset value only by the level of its
reset pin, which the simulator does not model for a process that never
wakes, so the fetch units in the RTL started without a token owner. Each
gate of the ``clk`` domain is therefore also open while its domain is in
reset, up to the second edge after ``rst_n`` rises, where the reset
synchronizer releases the domain. The held mask has no reset and takes
its value at the first ring edge after a ring reset through its enable.

The groups left on the free clock change in most cycles of the
workload (window multiplexer, cluster encoder and port data, which the
stream moves at every word), are synchronizer or reset flip-flops that
must stay plain, or are fewer than eight registers per enable, where a
gate saves less than its own edge costs. The cluster port's nine
control registers hold in 99.7% of the cycles but their next state
includes the 32 double-columns' idle AND, which the port registers
because it is long. Its enable would carry that path to a gate whose
clock is early, for 0.03 mW, so it was not gated. The top's frame
control keeps its bunch and crossing counters on the free clock, since
they move at every bunch crossing.

Each gated group's edges over the workload are counted by the gate
edge bench (tests/run_gate_edges.sh) on the RTL and on the routed
netlist. The bound that it holds: a fetch unit and the token chain take
no edge at which none of their registers changes, apart from one per
frame load (where ``fresh`` or the owner may keep its value) and the
two edges after each release of the ``clk`` reset. The partition's
``clk``-side mask takes at most two edges after a reset (its pending load
and the ring's start toggle), one per ring load and the two release
edges. The held mask takes one edge per ``ring_clk`` cycle with
``ring_load`` high, one for the first edge after a ring reset and one more.
Any edge beyond this, and any register change without an edge, fails
the bench. A gate that stays closed when it should open shows there
only as a missing change, so the bench does not judge exactness; the
comparisons of both levels' ports with the previous release (release
1.5) over every bench run do (``make port-compare`` and
``make port-compare-top``). At the top (``make gate-edges-top``) the
slots' age limits and the overflow and dropped trigger counts take no
idle edge besides the two release edges, the queued counts one more per
trigger, the sent event count one more per cycle in which a trailer
waits on the link untaken, and the configuration data is bounded like
the partition's. The entry and header gates have no reset term, and
each slot's entry fields take at most one idle edge per strobe edge,
frame and bunch reset of the run (the ports do not show a frame's slot),
the event header at most one per trigger and one per cycle in which a
trailer waits.

The partition's tree is built by the tree builder for all of its sinks,
the gates included, with the trees behind the gates counted in the
latency of the branch above. Against release 1.4:

.. list-table:: Partition clock tree, 1.4 to 1.6
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
     - 1.6
   * - ``clk`` registers
     - 4,694
     - 4,694
     - 4,694
   * - ``clk`` gates
     - 172
     - 207
     - 207
   * - ``clk`` tree buffers
     - 394
     - 341
     - 341
   * - ``clk`` tree depth, buffers from the pin
     - 6 to 7
     - 6 to 7
     - 6 to 7
   * - ``clk`` insertion at ss, register mean behind the pin loads (flat timing)
     - 2.25 ns
     - 2.68 ns
     - 2.58 to 2.68 ns
   * - ``clk`` insertion at ss behind the pin alone, at pin edges of 0.10 and 0.45 ns (``make insertion``)
     -
     -
     - 2.563, 2.714 ns
   * - ``ring_clk`` tree buffers and depth
     - 17, 4
     - 33, 6 to 7
     - 33, 6 to 7

The tree builder's figures come from the tree stage's log of each
layout, the insertion from ``make clock-report`` on the extracted
levels. The insertion grew by 0.43 ns because 864 more registers are
now behind gates, whose latch and short trees add a stage to their
branches, and the tree builder balances the free registers to them.
Release 1.5's top balance counted 2.42 ns of it (Clock structure).
The 1.6 partition has the same tree, and its placement and tree stages
are those of 1.5; its routed layout differs by the ECO's repairs on the
kit's via resistance. In place the insertion follows the edge at the
pin, which the top's delay cell sets. The held
mask's gate splits the partition's ``ring_clk`` sinks, and its tree came
out deeper (33 buffers), which costs little at 10 MHz.

Reset distribution
------------------

The top's synchronized ``clk`` reset (``u_reset_sync``) reaches 1,657
registers across the 6.4 mm width: every bank's write, read and closing
registers, the lanes, frame control and the event builder. All of them
must leave reset in the same cycle, so its release is a single-cycle
recovery check of 12.475 ns at ss. The partitions take ``rst_n`` from
the port and have their own synchronizers.

The flow builds the distribution after placement (flow/reset_trunk.tcl).
A ``sky130_fd_sc_hd__buf_16`` root stands beside the synchronizer, and a
buf_16 every 350 um west and east along the channel above the bank row,
each driving a buf_16 tap one row below, which takes the loads nearest
to it. The root, trunk and tap cells are kept from the repairs, and the
trunk nets take the clock trunk's spacing. The nets stay open to the
repairs, which build the loads' trees below the taps. Until release 1.5
the repairs strung the loads on one chain of 24 to 33 buffers, 9 to
11.5 ns to the end banks, which any small change of the placement
rebuilt differently. A top balanced to its partitions' measured
insertion lost 0.79 ns of recovery at bank 0 that way (runs: Reset
recovery at bank 0). With kept trunk nets the routed repair warned of
neighbours that could flip them, and could not mend them. At a 700 um
pitch it put three or four buffers on each trunk net, and at 350 um
none, so each trunk stage takes about 0.37 ns at ss.

Timing budgets
--------------

Setup is closed at ss_100C_1v60 and hold at ss_100C_1v60 and
ff_n40C_1v95, with 5% on-chip variation, 0.4 ns setup and 50 ps hold
uncertainty. The SRAMs have a typical view only and are derated by 10%.
The partition's port budgets are derived from its four placed contexts
(Constraints, Partition port budgets), and each leaves the top a share
for its own wires and cells. In ``func`` the matrix inputs have 6.6 ns
with a minimum of -0.3 ns and ``mtx_window_sel`` 5.5 ns with a minimum
of -0.8 ns, so that the top keeps 1.0 ns and 0.5 ns of the cycle, and
the hold padding that the top's clock skew calls for sits inside the
partition. The ring ports have 65 ns, 15 ns more than the top's own
ring budget, for the top's configuration logic and the repeaters across
the die (up to 8.6 ns at ss to ``u_column3``). The scan ports have 40%
of the clock (4.99 ns on ``clk``, 40 ns on ``ring_clk``), twice the
top's own 20%, for the wires from the south pins (up to 1.9 ns at ss).
In ``shift`` the matrix ports keep the top the same share as in
``func`` (11.0 ns in and 10.5 ns out, with the same minimums), the
cluster and frame ports have 10 ns, and the ring and scan ports have
20 ns, 10 ns more than the top's own budget. scripts/port_budgets.sh
measures the top's shares on the routed layout.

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

The flow extracts every corner with the kit's OpenRCX rules for it
(maximum at ss, minimum at ff), as sign-off does, and with the cut
resistances of the kit's technology LEF. The platform's wire settings,
which the estimates keep, give via3 and via4 a ninth and a sixtieth of
those. The two extractions still differ in capacitance: the router's
engine puts 0.2 to 1.4 fF more on a short net than sign-off's with the
same rules, which makes each small driving cell up to 0.026 ns slower
(0.21 ns over the 17 cells from ``evt_ready`` in release 1.5). The flow
closes on its own figure, which is the slower one, and sign-off judges
(runs: Top input paths in flat timing and at sign-off).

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
     - 768.40 um
   * - utilization measured on the placed layout
     - 50.7% before repair, 62.0% with tree, repair and taps
     - 14.7% of the netlist's cells, 21.1% with every placed cell
       (floorplan check of the released layout's placed DEF)

The partition's height follows from its area alone. The top's does not,
because its width is the matrix's 6400 um and two rows of hard blocks
span it: the partition row with its halo (271.12 um) and the bank row
with its halo (436.54 um). The gaps of the bank row alone (about
775 x 416 um free) hold more than the 233,318 um2 that 45% asks, so the
targets give a die of 707.66 um, a strip of 9.0:1, with no channels.
That is the locked outline goal of 4,529,024 um2. A 10:1 strip (640 um)
is lower than the two block rows and cannot be built.

The die is built 768.40 um high (4,917,760 um2, 8.6% over the goal),
60.74 um above the targets, because the track budget needs a write
channel of 50.54 um and a read channel of 30 um and the matrix ports'
buffers need a north band of 10.2 um. Three outlines were tried and
judged at global route. Two fenced port buffer rows in a north band of
10.2 um brought the die from 806.68 to 792.88 um, and channels sized on
the busiest cut then gave 762.96 um. Narrower channels that counted on
met5 over the bank row (743.92 um) failed global route. The 762.96 um
outline passed global route, but its 25 um read channel left met5
shorts over bank 5 once the clock trunk was in place, so the read
channel was widened to 30 um (see `Track budget`_). The run record Top
outline gives their figures.

A fourth attempt changed the crossbar instead of the floorplan. Each
partition writes first to the two banks beneath it and spills to its
neighbours' banks over links on met5, so that the channels carry only
each bank's own pins. It was counted before any RTL and does not fit
(run record Top outline, "Attempt 4"). Each pair's lane and write units
must stand in the gap under its partition's south pins, which leaves no
gap between two pairs wider than 233 um. The event builder, frame
control and top configuration would fill the centre gap to 73% against
the floorplan check's 55%, and on the released netlist in a 233 um
centre gap the route stage's repair overfilled its rows. Sign-off wants
a buffer at every matrix port, so the two rows of port buffers stay, and
with the banks' own pins they fit the 30 um that the goal leaves only on
the most favourable choices at once. The cut over bank 1 would carry 107
wires where met5 offers 93 usable tracks. The outline goal stays listed
as pending with this cause.

Scan
----

Every flip-flop is replaced by its scan twin after the floorplan, and
the chains are stitched by location after the first global placement.
The partition has four ``clk`` chains and one ``ring_clk`` chain; the top
has its own four ``clk`` chains and one ``ring_clk`` chain beside the
partitions' twenty, 25 in all. Shift runs at 20 MHz.

The clock gates of release 1.4 and earlier take ``scan_en | test_mode``
(the partition) or ``test_mode`` (the top) on their test pin, so they
are open in shift and in capture. Their registers have no hold logic of
their own (a buffer entry takes the window data at every edge of its
gate), so the test-mode behaviour that the Interface specifies (region
flags taken at every edge, a waiting double-column's buffer loaded at
every edge) rests on those gates being open; with ``scan_en`` alone on
every gate, the top's testbench failed in its test-mode case on exactly
that. The gates of release 1.5 are exact, so their registers behave in
test mode as they did on the free clock whatever their gate does, and
their test pin is ``scan_en`` alone: they are open in shift, and in
capture they follow their enables, which the capture therefore
observes. In release 1.5 the partition's ports equalled release 1.4's
over every bench run, the test-mode run included. In release 1.6 the
frame slots' entry gates also take ``scan_en`` alone, since their fields
keep their exact conditions behind the registered window, and the event
header's gate keeps ``test_mode``, since its fields load early, so its
enable is not observed in capture. The other older gates' enables, the
SRAM gates' among them, are still not covered by the chains.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later
change of function costs the metal masks alone. They are grouped beside
the logic that a change is most likely to reach, about 1% of each
level's logic cells (taps, fill, port buffers and the clock tree not
counted). Every group holds the same eleven cells: two inverters, a
NAND2, a NOR2, an AOI21, an OAI21, a MUX2, an XOR2, a buffer and two
flip-flops with asynchronous reset. A tie cell beside each group holds
every input low, the flip-flops' resets too, and the outputs are left
open. The tie cell's high output is free for a change that needs a
constant 1.

The groups are inserted after global placement, at the cell of their
unit nearest the unit's centre, and legalized with the rest. The gates
and tie cells are marked dont_touch so that repair neither sizes nor
removes them. The flip-flops are clocked from the start, so that a
change never adds a sink to the clock tree, by the clock of the logic
beside them: ``clk`` in every group but the top's configuration group,
which stands beside both sides of the ring's crossings in
``u_top_config`` and so has one flip-flop on ``ring_clk`` and one on
``clk``. They are left free of dont_touch, which
the tree builder refuses on a sink, so the flow inserts them at the
size that repair would leave them at, ``sky130_fd_sc_hd__dfrtp_1``.
They are on no scan chain.

At the top, the groups follow the event path and each bank. The formatter,
the event builder and the trigger queue each have one, frame control one
beside each partition's start and done registers, the write allocator
and the configuration logic one, and every bank one. These seventeen
places set the top's share above 1%. In the partition, the token chain,
the cluster encoder and the cluster port each have one, and one more
stands at every second double-column along the fetch logic.

The tables are written from the final layout by scripts/spare_table.tcl
(``make spare-tables``), here from that of release 1.6. The centre is
that of the group's cells, the spread is the largest distance between
two of them, and the flip-flops' clock is traced from their clock pins
through the tree to its port. The top's groups make 1.42% of its logic
cells in release 1.6 (1.39% in release 1.4).

.. include:: generated/spare_groups_periphery.rst

.. include:: generated/spare_groups_column_readout.rst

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
partition row, the bank row, the channels that the track budget needs
and the port buffer rows fix the height. Its cells therefore filled
about 13% of the area left by the macros, partitions and halos on the
806.68 um outline, against the 45% planned, and the centre gap holds
the central units with room to spare.
