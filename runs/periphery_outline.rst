Top outline
===========

The locked outline goal of the top is a die area of at most
4,529,024 um2, which at the matrix's 6400 um width allows 707.66 um of
height. That is the bank row with its halo (436.54 um) and the partition
row with its halo (271.12 um) alone, with no room for channels or for
the matrix ports' buffers. The layout of commit 174a03d, which passed
sign-off, was 806.68 um high. Three floorplans were tried to come
closer, each judged at global route. The second was carried. Once the
clock trunk from the port was in place its 25 um read channel no longer
routed, so the read channel was widened to 30 um. The released die is
6400 x 768.40 um (4,917,760 um2, 8.6% over the goal). A fourth attempt
changed the crossbar so that the channels would carry only each bank's
own pins, and was counted before any RTL. It does not fit either, so
the outline stays listed in signoff/pending with the cause below.

All trials were built with the flow scripts of commit 32b2f92 and the
settings given for each, on the netlists synthesized from the RTL frozen
at commit 215146f and on the partition built with its new matrix pins.
The stage logs are under build/t1, build/t2, build/t2r, build/t3 and
build/t4 (``periphery/4_place.log`` to ``periphery/7_final.log``). The
congestion maps come from ``scripts/global_route_map.tcl`` and
``scripts/congestion_image.py`` on each trial's ``5_cts.odb``.

Cause
-----

The height is fixed by two rows of hard blocks and by what must run
between and beside them. Every ``bank_write`` takes all four lanes, so
the lane buses and the allocation run the whole width in the write
channel, and the pair data and the return buses in the read channel. A
wire can reach met5 over a macro only through met4, which the banks and
the partitions block, so the channels carry these buses on their own
met1 and met3 tracks. North of the partitions, each of the 4864 matrix
ports needs a buffer between its pin and the partition pin below it. The
goal leaves no height for either.

Attempt 1, the north band
-------------------------

The channels were kept at 70 and 35 um. The 4864 matrix port buffers
(buf_1, 1.38 um) need 6,712 um of row, so two rows of 6400 um hold them
at 52%, with the buffer of ``mtx_strobe`` as the 4865th. The flow puts
each buffer directly under its own pin, taking the two rows in turn,
holds it in place and fences the two rows as an exclusive region, so
that no other cell and no repair buffer is placed there. The cut of
rows around the partitions also removes the rows above them when fewer
than five fit, so the floorplan script makes those two rows and their
taps again.

The partition's matrix pins then limited the band. With two rows and
the 38 pins of a double-column on consecutive met2 tracks (0.46 um,
17.02 um a group), the detailed route ended with 1,116 violations along
the partitions' north edge (build/a1), because 38 wires from the top
pins down to the buffers and 38 from the buffers down to the partition
pins compete for the group's 37 met2 tracks. A third row made it 2,823
(build/a1b). A row rail 0.68 um above the partition pins hemmed the
pins in. Pins 0.92 um apart ran the last group of each partition past
its east edge, with 608 violations there (build/a1c).

The partition pins are now two and one track apart in turn (0.92 and
0.46 um, 25.76 um a group), still centred 15 um into each double-column,
so the last group ends 1.97 um inside the 1580 um partition and a free
met2 track lies beside every other pin. The rows start 3.4 um above the
partitions and the core ends 1.36 um below the north edge, which makes
a north band of 10.2 um and a die of 792.88 um.

Attempt 2, the channels from the track budget
---------------------------------------------

The busiest vertical cut, at x = 2350 um under bank 3, carried 271 nets
on the layout of commit 174a03d. A write channel of 50 um and a read
channel of 25 um were chosen from a quick count of about 317 tracks
across that cut (85% used). Counted on the layout with the row rails
and the straps, the channels hold 312 tracks there, so the cut is 87%
used (Readout periphery plan, Track budget). The partitions stand
3.4 um below a row boundary, which makes the write channel 50.1 um. The
met5 pair in the write channel moved to the channel's middle (asked for
at y = 456.5 um). The north band is that of attempt 1, and the die is
762.96 um.

The route stage's detailed route left 2 met5 shorts over bank 5 after
15 rounds, which the routing of the repair stage on the routed layout
cleared. The final stage's own timing listed 3 pins at 0.94 ns of slew
against the 0.75 ns limit. The run was repeated from the same clock tree
database with a buffer partway on every net whose driver lies more than
800 um from a load (t2r). That added 94 and 32 buffers in two rounds,
and the final stage then listed no slew misses. Two nets stayed just
over the bound, so the split now acts on every load beyond 95% of it.

Attempt 3, the channels counting met5 over the bank row
-------------------------------------------------------

Channels of 32 and 22 um with a 5 um bank halo (34.06 um of write
channel on the row grid) give a die of 743.92 um. About 110 met5 tracks
over the 416.54 um bank row (122 less the straps) are reachable through
met4 in the gaps between banks, and counted with the channels they
cover the 271 nets with about 45 um of channel. The global route
failed. Met5 over a bank is reachable only at the mouths of the gaps,
and the router reported 286 nets that must pass the write channel over
bank 6, where it counted 215 tracks. The write channel over each bank's
``din0`` and ``wmask0`` pins and the read channel under banks 2 to 5
overflowed. A variant with each ``bank_write`` in the pair and outer gaps beside its
bank instead of over its data pins (t4) did worse.

Attempt 2 with the clock trunk, and the 30 um read channel
-----------------------------------------------------------

The 762.96 um outline was built again with the clock trunk from the
port and the top's tree below its taps (build/z1). Its route stage left
three met5 shorts over bank 5 (x = 4,610 to 4,700 um, y = 38.3 to
46.7 um), all on nets of the east half's read channel, and the ECO's
routing rounds did not clear them:

.. code-block:: text

   routing round 1: 1 violations, 5 antenna nets
   routing round 2: 1 violations, 5 antenna nets
   routing round 3: 1 violations, 8 antenna nets

Extraction then refused the layout, because ``net32450`` and
``net35338`` touched the metal of other nets, and the run stopped in
the ECO. At x = 4,610 um the read channel carried 90 nets on its 105
tracks, and six more ran on met5 within 21 um of bank 5's south edge
(Design review, row 40). The first attempt 2 had routed because the
former clock tree left those tracks free.

The read channel is now 30 um. The floorplan rule puts the banks at
y = 30 um and the partitions 3.4 um below the first row boundary 50 um
above them, at y = 497.08 um, so the write channel becomes 50.54 um and
the die 768.40 um. On that outline the route closes in the ECO's first
round. The matrix input ``mtx_window_data[611]`` into ``u_column1``
then missed setup at sign-off until the partitions' clocks were
balanced against the top's registers (Top clock tree, "Partition clock
balance"). Sign-off ran with ``--only antenna,electrical,slack`` on
each trial:

.. list-table:: 768.40 um trials
   :header-rows: 1

   * - Trial
     - Partition clock balance
     - Final stage setup, hold
     - Sign-off setup, hold
   * - z2
     - none
     - +0.035, +0.147 ns
     - -0.073, +0.145 ns (``mtx_window_data[611]`` to ``u_column1``)
   * - z3
     - 2.35 ns insertion, 1, 2, 0 and 1 cells
     - +0.072, +0.148 ns
     - -0.026, +0.141 ns (same path)
   * - z4
     - 2.11 ns insertion, 2, 3, 0 and 2 cells
     - +0.150, +0.149 ns
     - +0.141, +0.135 ns

The flow of commit 0dcfeb1 built z4 again in build/periphery, to the
same DEF (md5 e3f2fae2…). Its ECO log ends the route in one round, and
the final stage's timing follows:

.. code-block:: text

   routing round 1: 0 violations, 0 antenna nets
   worst slack max 0.150
   worst slack min 0.149

Attempt 4, the crossbar along the bank row
------------------------------------------

The first three attempts moved the floorplan of one netlist. Their
height was set by what that netlist sends along the channels: every
``bank_write`` takes all four lanes, so the lane buses and the
allocation run the whole width in the write channel (170 nets at its
busiest cut on the 762.96 um layout), and the pairs' read returns run
the whole width in the read channel (95 nets). The fourth attempt
changes the microarchitecture so that the channels carry little more
than each bank's own pins, and it was planned and counted before any
RTL. It stopped there, because no floorplan of it fits the goal. The
design and its scripts are those of release 1.6.

The plan
~~~~~~~~

- Local-first write allocation. Partition p's words go to the pair of
  banks beneath it (2p and 2p+1), whose write units, lane and a copy of
  the allocator stand in the gap under the partition's south pins. A
  partition whose pair is full spills to the nearest pair that is not,
  over links between neighbouring pair gaps on met5 over the banks. Each
  copy of the allocator works out every word's bank and address from
  the four lane valids, as the write units of release 1.6 do from the
  broadcast, so the links carry the partition's 30 data bits alone.
- Read-back in the order in which the pairs filled, so that each
  double-column's words keep their order: a pair fills before any pair
  that its partition spills into.
- Reads through port 1 from the gaps between pairs, one request bus and
  one ORed 32-bit return a half, on met5 over the partition row, which
  the channels between partitions reach.
- Banks turned over against release 1.6 (bank 2j in R180, bank 2j+1 in
  MX), so that port 0's side pins and its north pins (``addr0[1:0]``,
  ``wmask0``, ``din0``, 80.24 to 295.8 um from the bank's edge) face
  the pair gap, and port 1's side and south pins face the gaps between
  pairs.
- No north band: the matrix ports meet the partition pins at the north
  edge.

The facts that fix the heights
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The goal leaves 30.00 um beyond the partition row (261.12 um, the
partition at its own outline goal) and the bank row (416.54 um, the
macro's height).

*The north band.* Sign-off's electrical check asks for a buffer or pad
at every port that switches, and a partition pin is neither. A layout
placed and routed on the released floorplan and power grid, with the
4864 matrix nets held without buffers from the top pin to the partition
pin (flow of commit ec1fbc5 with that change, built in a copy of this
checkout, sign-off run ``--only electrical,slack``), routed without
violations and met timing, with +0.346 ns of hold at the partitions'
matrix inputs at ff (+0.416 ns with the port buffers), but the check
failed:

.. code-block:: text

   fail port_buffers: 4864 ports meet logic with no buffer or pad between:
        mtx_region_flag[0], mtx_region_flag[1000], ... and 4859 more

So every matrix port keeps its buffer north of the partitions. The
matrix inputs' hold needs nothing from them: the partition takes inputs
that change 0.3 ns before its clock (Constraints, "Partition port
budgets"), and the hold padding lies inside the partition. The 4865
buffers need 6,714 um of row at 1.38 um each (an inverter is no
narrower), more than one 6,400 um row, so the band holds two rows,
5.44 um. Released, the band is 10.2 um, because rows 0.68 um above the
partition pins kept the router from the pins (attempt 1) and 3.4 um
worked. A band of 7.14 um, with its rows 1.36 um above the partition
pins and 0.34 um below the north edge, was built from the released
netlists for this attempt (flow of commit ec1fbc5 with those two
settings, in a copy of this checkout). Its detailed route went from
5,041 violations in the first round to none after the sixth, the
floorplan check passed, and sign-off's placement, routing, antenna, DRC,
slack and electrical checks passed on it (setup +0.330 ns, hold
+0.130 ns). Gaps below 1.36 um were not tried.

*The write channel.* Within 80 um of the pair gap a bank's
``addr0[1:0]``, ``wmask0`` and ``din0`` pins put 38 wires across the
channel. At 85% they need 45 tracks. A channel without rows has
``floor(h/0.34)`` met1, ``floor(h/0.68)`` met3 and ``floor(h/3.4)`` met5
tracks across h um, which gives 45 tracks at h = 9.86 um. That holds
only while every south pin of the partition stands over its pair gap.
The pins span 92.14 um, and a pair gap narrower than that (66.5 um
below) leaves seven pins on each side over a bank, whose wires join the
38 in the channel: 45 wires, 53 tracks, h = 11.56 um.

*The read channel.* The ``dout1`` pins lie 152.7 to 539.6 um from the
read unit's gap. The SRAM's Liberty allows 0.02756 pF on each (its
typical view, the only one the kit has, so this is an estimate), and
the kit's LEF gives 0.085 fF/um for met1 and 0.086 fF/um for met3
before coupling, so an unbuffered pin reaches about 300 um. The far
pins therefore need a row of buffers under them. With ``clk1`` and
``addr1[1:0]`` (28.9 to 90.8 um from the gap) 35 wires cross the channel
at the gap, which need 42 tracks. One row at the south edge, 8.5 um
below the banks, takes 8 met1 tracks and the track beside each rail,
so 11.22 um gives 23 met1, 16 met3 and 3 met5 tracks, 42 in all. With
the plan's 10 um bank halo the row moves down by 1.5 um and the channel
becomes 12.72 um.

.. list-table:: Attempt 4, outline north to south before any wire passes a bank
   :header-rows: 1

   * - Band
     - Two rows alone, pair gaps as wide as the pins, 8.5 um halo
     - Thinnest band routed, 66.5 um pair gaps, 10 um halo
     - Released band, 66.5 um pair gaps, 10 um halo
   * - north band
     - 5.44 um
     - 7.14 um
     - 10.20 um
   * - partition row
     - 261.12 um
     - 261.12 um
     - 261.12 um
   * - write channel
     - 9.86 um
     - 11.56 um
     - 11.56 um
   * - bank row
     - 416.54 um
     - 416.54 um
     - 416.54 um
   * - read channel
     - 11.22 um
     - 12.72 um
     - 12.72 um
   * - die
     - 704.18 um
     - 709.08 um
     - 712.14 um

Only the most favourable choices at every band at once leave room below
the goal, 3.48 um for the gap to the partition pins, the margin to the
north edge and every wire that does not end at the bank beside it. With
the thinnest band that routed, the die is 709.08 um before any wire
passes a bank in the channels.

Track budget at the busiest cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The busiest cut lies over bank 1 (and, mirrored, over bank 6), between
the first pair gap and the gap beside partition 1. Over the banks only
met5 is free: 122 tracks across 416.54 um, 110 beside the twelve straps
of the released grid, of which 85% is 93. Everything that must cross
the cut was counted from the planned ports, since no netlist was made.

.. list-table:: Wires across the cut over bank 1
   :header-rows: 1

   * - Group
     - Wires
   * - spill links between pairs 0 and 1, 30 bits each way
     - 60
   * - bank 0's read data into the west half's return
     - 32
   * - lane valids and the frame's slot and opening, to every copy of
       the allocator
     - 7
   * - ``frm_start`` and ``frm_done`` of partition 0
     - 2
   * - ``ring_load`` to partitions 1 to 3
     - 1
   * - ``clk`` and ``ring_clk`` trunks, reset trunk
     - 3
   * - the top's scan chains
     - 2
   * - total, with partition 0's resets, test controls and bank 0's
       request brought in from the west edge
     - 107

The west edge channel (10.12 um, about 25 met2 and met4 tracks beside
the edge straps) takes bank 0's request and partition 0's controls, but
not its read data as well. The configuration ring crosses from partition
0 to partition 1 between them, not over the bank. The 107 wires meet 93
usable tracks of met5 over the bank (115%), and the channels have no
track to spare at these heights. Links of 15 bits each way, which would
halve the rate of a spilling partition and make the top hold words back
at the partitions' ports, bring the cut to 77 wires (70% of met5). The
throughput goal at the event link would not suffer, since the link
drains a frame at half a word a cycle, but the second half of a spilled
word would have to go straight into the SRAM to keep the write within
four cycles.

The centre gap
~~~~~~~~~~~~~~

The pair gaps stand under the partitions' south pins, 1599.88 um apart,
so every gap between two pairs is 1599.88 - 2 x 683.1 - w = 233.68 - w
um wide for pair gaps of w um. A pair gap holds a lane (1,699 um2 on
the released layout), two write units (about 2,000 um2 each), a copy of
the allocator (3,422 um2) and the link ends, about 10,600 um2, which at
the 45% target fills 56.5 um of a 416.54 um gap, 66.5 um with 5 um
halos. That leaves a centre gap of 167.2 um. With the pair units at 70%
and each pair gap moved to the end of its partition's 92 um pin span,
the centre gap grows to 233 um, its most.

The central units stay together: the event builder (35,505 um2 on the
released layout), the frame control without its allocator (21,293 um2),
the top configuration (10,131 um2), the reset synchronizers, the pair
counts and fill order of the four slots (about 3,000 um2) and the read
units of banks 3 and 4 (about 3,000 um2), 73,090 um2 in all. They cannot
be split between gaps, since the slot interface between the event
builder and the frame control is 160 wires (``slot_state`` to
``slot_release`` in rtl/periphery.v) and the configuration and status
between the top configuration and the centre 85 more, while the other
gaps are reached only over met5, 69 tracks over a partition and 93
usable over a bank. The floorplan check bounds the centre region, gap
and read channel below it, at 55% (the 45% target and the 10% allowed
for repair). The widest centre gap, 233 x 427.76 um or 99,668 um2, would
hold the central units at 73%. The bound asks for 311 um of gap.

Whether the units still place and route there was tried on the
released netlist. The bank row was rebuilt with a centre gap of 233 um
(``bank_gaps {110.55 50.0 140.55 50.0 233.0 50.0 140.55 50.0}``, the
322.2 um taken from the centre given to the edges and the outer gaps)
and the central units' region narrowed with it, flow of commit ec1fbc5
in a copy of this checkout. The channels stayed at 50.54 and 30 um, so
the units had more room to route than attempt 4 would give them.
Placement and the clock tree passed, but the centre region was 74.9%
full after placement and 86.3% after the tree, and the gap's rows 96%.
The route stage's first global route ran 3,695 tracks over on 2,201
gcell edges, against 458 on 421 with the 555.2 um gap, 1,293 of the
1,771 gcells over capacity lying in the centre gap. Its slew repair
then found 15,386 violations (939 on the released layout), mostly on
the central units' nets, and ran out of rows:

.. code-block:: text

   [WARNING RSZ-9906] The changed cells are left to detailed_placement:
     Utilization greater than 100%, impossible to legalize: 3928 sites short.
   [ERROR RSZ-3006] insertBufferBeforeLoads: Failed to insert buffer before
     loads for net spare_event_formatter_low: spare_event_formatter_nor2 is under dont_touch

After the tree the gap held 68,592 um2 of the central units, 8,775 um2
of clock tree, 7,457 um2 of repair buffers, 2,141 um2 of the banks'
write units and 1,674 um2 of the west read return. The map shades the
centre gap solid red:

.. image:: ../doc/images/periphery_congestion_attempt4_centre.png
   :width: 100%

Variants
~~~~~~~~

Reading through port 0, whose ``dout0`` pins lie beside ``din0`` on the
north edge, removes the read channel. With the released band, a
17.76 um north channel with one buffer row for ``dout0`` and a 2.04 um
strip to tie port 1 off, the die is exactly 707.66 um, and the cut over
bank 1 carries 106 wires on 116 usable tracks. Each bank then has a
single port for reads and writes, so a read takes a bank's write in
that cycle, and a pair's own word must go to the partner bank, with its
bank kept for read-back, or wait in its lane. Rebuilding the partition
with 3.4 um margins instead of its 5.44 um would make it 257.04 um high
and leave 2.8 um of the outline sum with the released band. Neither was
built, since neither widens the centre gap.

Result of attempt 4
~~~~~~~~~~~~~~~~~~~

The centre gap decides. The pair gaps must stand under the partitions'
pins to keep the lanes out of the write channel, and between two of
them no gap can be wider than 233 um. The released netlist's central
units did not route in a 233 um centre gap even with the released
channels: the route stage's repair overfilled the gap's rows. The other
two limits fail on the design's present choices and pass only on the
most favourable ones: the outline sum with a band thinner than any that
routed, pair gaps as wide as the partition's pins and halos cut below
10 um (or reads through port 0), and the cut over bank 1 with 15-bit
spill links that halve a spilling partition's rate. No floorplan of
this architecture fits the goal, so no RTL was written, and the die
stays 768.40 um, 8.6% over the goal. The outline stays listed in
signoff/pending with this cause.

Result
------

.. list-table:: Before and after (flow's own timing unless marked)
   :header-rows: 1

   * - Figure
     - Before (174a03d)
     - Attempt 1 (t1)
     - Attempt 2 (t2, t2r)
     - Attempt 3 (t3)
     - Released (z4)
   * - die height
     - 806.68 um
     - 792.88 um
     - 762.96 um
     - 743.92 um
     - 768.40 um
   * - north band, partition row
     - 24, 261.12 um
     - 10.2, 261.12 um
     - 10.2, 261.12 um
     - 10.2, 261.12 um
     - 10.2, 261.12 um
   * - write channel, bank row, read channel
     - 70.02, 416.54, 35 um
     - 70.02, 416.54, 35 um
     - 50.1, 416.54, 25 um
     - 34.06, 416.54, 22 um
     - 50.54, 416.54, 30 um
   * - route stage's global route, tracks over on gcell edges
     - 10 on 10
     - 30 on 30
     - 4,381 on 3,625
     - 11,517, failed
     - 613 (final congestion report)
   * - gcell edges short of free tracks
     - 0
     - 0
     - 0
     - 29
     - 0
   * - global route with tracks kept (the map)
     - not run
     - 79 on 76, none short
     - 5,798 on 4,313, none short
     - 10,805, 85 edges short
     - not run
   * - detailed route violations
     - 0
     - 0
     - 2, then 0 after the repair stage
     - not reached
     - 0, and 0 after the ECO's first round
   * - setup and hold WNS after the repair on the global routes
     - +0.411, +0.138 ns
     - +0.126, +0.136 ns
     - +0.211, +0.099 ns
     - 0.000, +0.150 ns after the tree
     - -2.458, +0.114 ns
   * - setup and hold WNS at the final stage
     - +0.269, +0.103 ns
     - not run
     - +0.230, +0.150 ns
     - not reached
     - +0.150, +0.149 ns
   * - the same with the long-net buffers (t2r)
     -
     -
     - +0.209, +0.151 ns
     -
     - in the flow
   * - setup and hold WNS at sign-off
     - +0.445, +0.104 ns (SIGNOFF PASS)
     - not run
     - not run
     - not run
     - +0.141, +0.135 ns (whole run, placement check without a verdict)
   * - cell area (taps and fill aside)
     - 186,022 um2
     - 186,550 um2 routed
     - 192,764 um2 (t2r 193,267 um2)
     - 177,446 um2 after the tree
     - 199,807 um2 (sign-off)

The released layout's route stage times its global routes with the
clock trunk priced on its own layers and before the partition clock
balance, and reads setup at -2.458 ns there. The ECO's timing on the
extracted routes gives +0.537 and +0.149 ns, and the final stage
+0.150 and +0.149 ns.

The variant t4 ran 15,413 tracks over with 1,154 edges short of free
tracks and also stopped at global route. The before column is the build
of the flow of commit 174a03d in build/periphery, whose global route map
was not run.

Lines from the logs
-------------------

Attempt 2, placement and the route stage's global route
(build/t2/periphery, ``4_place.log`` and ``6_route.log``):

.. code-block:: text

   ports: 4865 port buffers in 2 rows under their pins
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   ---------------------------------------------------------------------------------------
   met1            203538        113991           56.00%             5 /  0 / 2786
   met2            154602         49835           32.23%             0 /  3 / 261
   met3            161063         91870           57.04%             2 /  0 / 1319
   met4            119474         22082           18.48%             0 /  1 / 15
   met5            180570         29486           16.33%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total           819247        307264           37.51%             7 /  4 / 4381

The same run with the long-net buffers (build/t2r/periphery), then the
floorplan check on its final DEF:

.. code-block:: text

   long nets: round 1, 94 buffers
   long nets: round 2, 32 buffers
   long nets: round 3, 0 buffers
   worst slack max 0.209
   worst slack min 0.151
   floorplan wire_length    FAIL  2 of 24118 signal nets with a load more than 800 um from the driver {net36933 801 um} {net31258 800 um}, clock nets left out (15 over)

Attempt 3 (build/t3/periphery/6_route.log):

.. code-block:: text

   met1            170373        100779           59.15%             7 /  0 / 8611
   met2            128972         58706           45.52%             0 /  6 / 842
   met3            138221         82633           59.78%             2 /  0 / 1968
   met4             99717         20940           21.00%             0 /  2 / 96
   met5            179720         57336           31.90%             0 /  0 /  0
   Total           717003        320394           44.69%             9 /  8 / 11517
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Congestion maps
---------------

Each map shades a gcell by its guides' use of its tracks on the fullest
layer, grey where a macro blocks met1 to met4, and marks in red the
gcells over capacity. In attempt 1 a few red gcells lie in the write
channel under the partitions, at the lanes' pin columns. In attempt 2
they line the write channel over the banks' data pins and the read
channel under banks 2 to 5, every one within free tracks. In attempt 3
the same places are solid red.

.. image:: ../doc/images/periphery_congestion_attempt1.png
   :width: 100%

.. image:: ../doc/images/periphery_congestion_attempt2.png
   :width: 100%

.. image:: ../doc/images/periphery_congestion_attempt3.png
   :width: 100%

Open
----

- The goal of 707.66 um leaves nothing for the channels and the port
  buffer rows, and the north band alone needs 10.2 um for a buffer at
  each matrix port. Attempt 4 was counted and never built: its figures
  rest on the released layout's areas and on the planned ports, not on
  a netlist of its own. The released height is 768.40 um, 8.6% over the
  goal, and it stays listed in signoff/pending. The 762.96 um of
  attempt 2 did not route once the clock trunk was in place.
- A north band of 7.14 um routed and passed the sign-off checks that it
  was given on the released netlists (Attempt 4). The released layout
  keeps 10.2 um. With the thinner band's gap the partitions move up to
  the next row boundary, so that layout is only 1.02 um lower
  (767.38 um). With the partitions one row lower and a 49.86 um write
  channel the die would be 764.66 um, 8.1% over the goal; that was not
  built.
- The trials of the three attempts ran the flow's own timing only.
  Sign-off, flat timing, the port budgets and the IR analysis were not
  run on any of them. The trials at 768.40 um ran sign-off's antenna,
  electrical and slack checks only, and the released layout the whole
  sign-off (Top sign-off, first run, "Released layout").
- Attempt 3 and its variant t4 stopped at global route, so their timing
  after routing is unknown.
- The met5 pair asked for in the write channel at 456.5 um is built as
  its upper strap alone (y = 476.9 um) on the released layout, and the
  port buffer rows hold the strap at y = 766.7 um (Readout periphery
  plan, Power).
- The fenced port buffer rows of the released layout hold, besides the
  4,865 port buffers and 464 taps, eleven cells that the repairs put
  there: three slew buffers, six inverters of rebuffering and two
  diodes (a count of the final DEF's components in y = 761.6 to
  767.04 um). Design review row 44 stays open.
- The floorplan check on the released layout's placed DEF gives 14.7%
  utilization of the free core by the netlist's cells and 21.1% with
  every placed cell, against the 45% target, which passes its bound of
  at most 47%. On the final DEF it reports no signal net with a load
  more than 800 um from its driver.
