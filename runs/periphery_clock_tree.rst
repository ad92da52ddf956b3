Top clock tree
==============

Once the top routed, its clock tree was the largest fault left. The
stock tree of ``clk`` ran from 4.94 to 6.68 ns at ss_100C_1v60, with
1.74 ns of skew among the top's registers, and hold missed by 0.168 ns
after it (TNS -81.5 ns). The partitions' matrix ports take the misses
that repair cannot mend, since their nets are left unbuffered.

The tree options were tried on the same placed database
(build/periphery/4_place.odb), each with the flow's clock tree step and
its repair:

.. list-table:: Clock tree trials, ss_100C_1v60 latency and the step's own timing
   :header-rows: 1

   * - Options
     - Latency
     - Setup WNS
     - Hold WNS
     - Hold TNS
   * - stock
     - 4.94 to 6.68 ns
     - +0.026 ns
     - -0.168 ns
     - -81.5 ns
   * - ``-clone_clock_gates``
     - 5.49 to 7.22 ns
     - +0.001 ns
     - -0.115 ns
     - -88.0 ns
   * - ``-distance_between_buffers 300``
     - 6.27 to 7.89 ns
     - +0.019 ns
     - -0.290 ns
     - -287.3 ns
   * - ``-sink_clustering_size 16 -sink_clustering_max_diameter 50``
     - 2.76 to 4.57 ns
     - +0.388 ns
     - -0.015 ns
     - -0.103 ns

The flow now builds the top's tree with leaves of at most 16 registers
within 50 um. On the build before the partition's setup margin, moving
each partition's clock pin one, two or three levels up the stock tree
was also tried. It mended hold at the matrix inputs (+0.11, +0.33 and
+0.72 ns on ``u_column0/mtx_window_data[410]``), but setup at
``mtx_window_data[435]`` fell to -0.20, -0.40 and -0.79 ns and hold at
the ``mtx_window_sel`` outputs to -0.19, -0.26 and -0.39 ns, so it was
dropped.

.. list-table:: Top through detailed route (``make route-periphery``)
   :header-rows: 1

   * - Figure
     - Stock tree
     - Clustered leaves
   * - setup WNS after the tree
     - +0.026 ns
     - +0.388 ns
   * - hold WNS after the tree
     - -0.168 ns
     - -0.015 ns
   * - setup and hold WNS on the global routes, after repair
     - +0.138 ns, -0.267 ns
     - +0.152 ns, -0.202 ns
   * - global route, tracks kept (over adjusted capacity)
     - 12
     - 44, every one within the free tracks
   * - detailed route violations
     - 0
     - 0
   * - cells after routing (area, taps aside)
     -
     - 12,418 (158,427 um2)

Sign-off on the routed top
--------------------------

``signoff run -j 4 signoff/periphery.toml --only slack,electrical,clocks``
(out build/signoff_g2/periphery_timing), on the final layout with
extracted wires and the partition's three views:

.. code-block:: text

   slack       setup +0.392 ns; hold/func/ff_n40C_1v95: -0.029273 ns, mtx_window_data[1908]
               to u_column3/mtx_window_data[372]; 32 of 9490 endpoints miss, by 0.4479 ns in all
   electrical  slew/func/ss_100C_1v60: 13 pins over; worst u_event_builder._1372_/B 0.8848 ns
               port_buffers: 4864 ports meet logic with no buffer or pad between
   clocks      passes

A repair with 20% of slew and capacitance margin, to answer the 13 slew
misses, moved the placement enough that the tree came out at 5.96 to
7.61 ns and hold after it at -0.254 ns, so it was dropped. That the
stock tree moves so far with a small change of the placement is one
more reason for a built H-tree.

Partition views of the last build
---------------------------------

The partition was built once more, with its setup margin kept out of
its placement (column_readout_signoff.rst), and the top with its new
views. With leaves of 16 within 50 um the tree then came out at 5.01 to
6.77 ns, hold after it at -0.126 ns (TNS -85.1 ns) and at -0.700 ns in
the final stage's own timing. Five leaf settings were tried on that
placement:

.. list-table:: Leaf trials on the last placement, after the tree
   :header-rows: 1

   * - Leaves
     - Latency at ss_100C_1v60
     - Setup WNS
     - Hold WNS
   * - 16 within 50 um
     - 5.01 to 6.77 ns
     - +0.224 ns
     - -0.126 ns
   * - 12 within 40 um
     - 4.67 to 6.38 ns
     -
     -
   * - 20 within 60 um
     - 2.94 to 4.63 ns
     - +0.035 ns
     - -0.036 ns
   * - 16 within 40 um
     - 4.40 to 6.18 ns
     -
     -
   * - 10 within 30 um
     - 4.56 to 6.34 ns
     -
     -

The flow now uses 20 within 60 um. ``make final-periphery`` then gives
placed setup +0.920 ns, hold -0.036 ns after the tree (TNS -0.54 ns), 38
tracks over the adjusted capacity in the route step (all within free
tracks), no detailed routing violation, and +1.246 ns of setup and
-0.220 ns of hold in the final stage's own timing (TNS -60.4 ns). The
congestion map counts 32 tracks over, all within free tracks. That the
tree swings between 3 and 5 ns of latency with the leaf setting and the
placement is the strongest reason for the planned H-tree.

Open
----

The hold misses that stay are at the partitions' matrix ports. On the
routed database with placement parasitics, the worst matrix input holds
by -0.030 ns and the worst ``mtx_window_sel`` output by -0.019 ns at
ff_n40C_1v95 (+0.076 and +0.100 ns at ss_100C_1v60), while their setup
slack is +0.82 and +5.6 ns. The two holds pull the partitions' clock in
opposite directions and add up to less than zero, so no shift of the
partitions' clock pins can close both. The partition is closed against
minimum delays of 0 at its matrix ports, measured from its own mean
clock arrival; at the top the same ports see the top's mean through
several nanoseconds of tree that the two ends do not share, and the 5%
derate on that part takes more than the partition's hold margin. A
minimum input and output delay of about -0.15 ns on the partition's
matrix ports (the locked limits allow any value up to 0) would give it
that margin, at the cost of hold buffers inside the partition, where its
setup slack on those ports allows it. That is a change of the
partition's budgets and was not made here.

The 4864 matrix ports meet the partitions' pins with no buffer, since
the north margin of 5 um holds no rows. The partitions' budgets allow a
buffer on that wire (Constraints, "Partition port budgets"), and a buffer would also
add to both matrix holds above. Two rows above the partitions' halo need
a north margin of 14.28 um, but in a trial the row cut around the
partitions removed every row above them, so the rows would have to be
made there by the floorplan itself; that was not done.

The plan's H-tree is not built, and the skew among the top's registers
is 1.81 ns with clustered leaves.

H-tree trial
------------

``flow/clock_trunk.tcl`` builds the planned trunk: a root buffer at
x = 3200 um on y = 489 um in the write channel, fed from the south pin,
then clkbuf_16 hops of 800 um to halves at x = 1600 and 4800 and taps
at x = 800, 2400, 4000 and 5600. Each tap takes the clock sinks of its
quarter, and the tree builder builds below the taps, below the 62 clock
gates and on ``ring_clk``. It runs with ``CLOCK_TRUNK=1`` on the placed
database of commit 8d6e68b (BUILD=build/htree3).

.. list-table:: ss_100C_1v60
   :header-rows: 1

   * - Figure
     - Stock tree
     - Trunk, gated trees built with the taps'
     - Trunk, gated trees built first
   * - arrival at the four taps
     -
     - 2.70 to 2.78 ns
     - 2.70 to 2.78 ns
   * - register latency after the tree
     - 2.95 to 4.80 ns
     - 1.20 to 7.05 ns
     - 1.35 to 6.22 ns
   * - setup WNS after the tree (flow)
     - +0.395 ns
     - -0.603 ns
     - +0.172 ns
   * - setup WNS, routed and repaired (flow)
     - +0.328 ns (sign-off)
     -
     - -0.001 ns
   * - flat timing setup, func
     - -0.161 ns
     -
     - -0.899 ns

The trunk itself is balanced within 80 ps, but the trees below the
gates add 0.7 to 1.0 ns that the taps' trees do not fully take up, and
the whole trunk costs 2.7 ns of latency before the taps. The stock tree
stays in the flow until the gated branches are balanced.

H-tree to the partitions
------------------------

The partition's views had carried no wire parasitics, so their clock
insertion (1.55 ns at ss) was 0.8 ns short of the partition's own
sign-off (2.35 ns), and the stock tree clocked the partitions' registers
about 0.6 ns after the top's (runs/periphery_clock_report.rst). With the
views corrected (commit 2cbef84), trials on one placed database of the
top, figures at ss_100C_1v60 from placement parasitics after the tree:

.. list-table::
   :header-rows: 1

   * - Tree
     - Top clk registers
     - Partition clock pins
     - SRAM clock pins
     - Setup after the tree
   * - stock
     - 6.84 to 7.17 ns
     - 4.64 to 4.73 ns
     - 6.98 to 7.16 ns
     - -0.188 ns
   * - trunk to the partition pins, gated trees built with the rest
     - 6.01 to 7.76 ns
     - 3.72 ns
     - 5.99 to 6.13 ns
     - -1.026 ns
   * - trunk to the partition pins, gated trees built first
     - 5.19 to 5.42 ns
     - 2.82 ns
     - 5.24 to 5.45 ns
     - -0.074 ns

With the stock tree the partitions' pins are reached late through the
top's tree, and everything else waits for their 2.2 ns of insertion.
The flow now builds the last: the trunk (root at x = 3200, halves,
taps at x = 800, 2400, 4000 and 5600 on y = 489 um) drives the four
partition pins alone, the trees behind the 62 clock gates are built
first, and the tree builder then clocks the port's other sinks and
balances the trunk's root, with the latency behind it, against them.
Trunk nets named like their buffers had no parasitics in the timer; they
now have names of their own.

On the final layout (commit 1926791), ``make clock-report``, from the
routed netlists and each corner's SPEF, ss_100C_1v60:

.. code-block:: text

   top registers            2265   5.891   6.300   6.475  spread 0.584
   top clock gates            60   4.933   5.229   5.665
   SRAM clock pins            16   5.932   6.100   6.374
   u_column0..3 clock pins         4.154 to 4.166
   partition registers     18624   6.048   6.120   6.220  spread 0.172
   partition registers - top registers   -0.180
   partition registers, u_column0 - u_column3   0.013
   partition insertion        1.960 to 1.961

At ff_n40C_1v95 the top's registers average 2.273 ns and the
partitions' 2.213 to 2.218 ns. The partitions are within 13 ps of each
other. The trunk's latency (the port to the partitions' pins, 4.16 ns)
is what sets the whole tree's; a faster trunk would shorten every path's
unshared clock and its derate, and was not tried.

Trunk from the port, with the top's tree below the taps
-------------------------------------------------------

On the layout of commit aa9ee87 the trunk hung on a leaf of the tree
builder's tree: ``clk`` passed five clock cells (2.05 ns at
ss_100C_1v60) before it reached the trunk's root, and the trunk's four
stages took 2.07 ns more, so the partitions' clock pins were reached at
4.14 ns and their registers at 6.10 ns. The tree builder then matched
the top's registers to them through up to 19 clock cells from the port.
On the worst paths between the levels the last common cell was
``clkbuf_leaf_0_clk`` (2.05 ns), so each side carried about 4 ns of
clock of its own, with the 5% derates on it.

The trunk now starts at the port (flow/clock_trunk.tcl). Every position
is taken from the floorplan by query: the taps at the x of the four
partitions' clock pins, the halves midway between two taps, the root
midway between the halves, all on the middle of the channel between
the top of the bank row and the bottom of the partitions (y = 484.16 um
on this floorplan). The root and each half drive a buffer for each
direction beside them, so that every run of wire (1,600 um from the
root to a half, 800 um from a half to a tap) has a driver of its own,
and the trunk uses buf_16. The trunk's nets get a rule with double
spacing on met3 and met4, and the router laid them on met5 along the
channel (788 to 807 um of met5 on each quarter net, 1,577 and 1,593 um
on the two side nets) and on met4 for the rise from the south pin
(481 um).

Each tap drives its partition's clock pin and the top's sinks nearest
to it, where a unit of the floorplan (a lane, a bank's write or read
unit, a return half, the centre) goes as a whole to the tap nearest its
mean place. The tree builder builds below the four taps, after the trees
behind the clock gates as before, and balances the partitions' insertion
from their views against the top's own sinks.

Trials, all from one placed database of that flow, at the tree stage
with placement parasitics (the partitions' registers counted as their
pin plus 1.96 ns), and the flow's own timing after the tree:

.. list-table:: Trunk trials after the tree, ss_100C_1v60
   :header-rows: 1

   * - Trunk and where the top's sinks hang
     - Partition pins
     - Top registers, mean (spread)
     - Partitions - top
     - Setup, hold
   * - clkbuf_16 trunk, root driving both halves, top on the taps
     - 3.27 to 3.73 ns
     - 5.56 ns (0.80)
     - -0.03 ns
     - +0.264, +0.150 ns
   * - the same, top on the root
     - 3.54 to 3.58 ns
     - 5.66 ns (0.29)
     - -0.14 ns
     - +0.205, +0.150 ns
   * - buf_16 trunk, a buffer for each direction at the root; top on a branch buffer at each half
     - 2.16 ns
     - 5.99 ns (0.93)
     - -1.88 ns
     - -1.327 ns setup
   * - top on a branch buffer behind each tap
     - 2.16 ns
     - 5.04 ns (0.65)
     - -0.92 ns
     - -0.254 ns setup
   * - top on a branch buffer beside each tap, on the half's net
     - 2.18 ns
     - 4.88 ns (0.66)
     - -0.73 ns
     - -0.074 ns setup
   * - top on a branch buffer at each quarter, on the root's side buffers
     - 2.40 ns
     - 4.63 ns (0.87)
     - -0.26 ns
     - +0.077, +0.150 ns
   * - top on the taps, each sink to its nearest tap
     - 2.80 to 3.20 ns
     - 5.08 ns (0.75)
     - -0.04 ns
     - +0.373, +0.150 ns
   * - top on the taps, each unit to one tap
     - 3.08 to 3.27 ns
     - 5.20 ns (0.34)
     - -0.07 ns
     - +0.394, +0.150 ns

With the partitions on bare taps (the branch buffer trials) the four
copies are clocked alike, but the top's tree needs 2.6 to 2.8 ns below
its branch, because its registers are matched to the trees behind the
clock gates. The top's registers then lag the partitions unless they
leave the trunk early, which puts most of the latency outside the
common part. With the top's sinks on the taps the tree builder places
each partition pin two or three cells below its tap, about 1 ns deep,
and a path between a lane and its partition shares the clock down to
the first or second cell below the tap. Splitting sink by sink put half
of the centre's units on each inner tap, and setup then missed by
0.131 ns at the final stage inside ``u_frame_control``. Keeping units
whole cured that and halved the spread of the top's registers.

Six trials went through routing to the final stage (make clock-report
on each, ss_100C_1v60):

.. list-table:: Routed trials, ss_100C_1v60
   :header-rows: 1

   * - Trial
     - Top registers, mean (spread)
     - Partitions - top
     - Partition copies apart
     - Final stage setup, hold
   * - branch beside each tap
     - 5.212 ns (0.717)
     - -0.712 ns
     - 0.051 ns
     - -0.058, +0.145 ns
   * - branch at each quarter on the side buffers
     - 4.869 ns (0.934)
     - -0.110 ns
     - 0.016 ns
     - +0.062, +0.131 ns
   * - taps, sink by sink
     - 5.480 ns (0.730)
     - -0.044 ns
     - 0.379 ns
     - -0.131, +0.144 ns
   * - taps, units whole, trunk wire at double width and spacing
     - 5.590 ns (0.333)
     - -0.077 ns
     - 0.218 ns
     - +0.465, +0.094 ns
   * - taps, units whole, double spacing, each half driving two runs
     - 5.533 ns (0.296)
     - -0.050 ns
     - 0.141 ns
     - +0.520, +0.148 ns
   * - the same with a buffer for each run at the halves (the flow)
     - 5.403 ns (0.330)
     - -0.076 ns
     - 0.209 ns
     - +0.291, +0.096 ns

The fifth failed sign-off's electrical check (``signoff run --only
slack,electrical``): each half drove 0.33 pF, and the taps' inputs read
0.7551 and 0.7548 ns of slew against the 0.75 ns limit. The buffers at
the halves cured it (electrical passes), and they also shortened the
trunk. From the root's input to a tap's output the trunk now takes
1.97 ns at ss (root 0.30, side 0.57, half 0.39, quarter 0.39, tap
0.33 ns, early arrivals on the hold path of
``g_lane[2].u_lane.word[19]``), against 2.07 ns before. The largest
buffers of the library take 0.4 to 0.6 ns into a 1,600 um run of met5
at the slow corner, so about 2 ns is what this wire allows with these
cells. What moved most is that the trunk no longer waits behind the
tree builder's tree: the taps' outputs are reached at 2.25 ns (early)
and 2.49 ns (late), against about 3.6 and 3.9 ns before. The width
rule was dropped because the trial with double width reached only
+0.203 ns of setup at the final stage once the halves had their
buffers.

Every trial used the same partition views and netlist, those whose
hashes the partition's final stamp lists. build/column_readout was
rebuilt while the trials ran, so the last trials and all the checks
below read a copy of them in build/hE/part_old. The layout of commit aa9ee87 was
built on the same views. Figures of the layout (build/hE/best2):

.. code-block:: text

   flow, final stage    setup +0.291 ns, hold +0.096 ns, 0 routing violations
   sign-off, --only slack,electrical
                        slack PASS, setup +0.342 ns (mtx_window_data into u_column0), hold +0.137 ns
                        electrical PASS
   flat timing          func ss setup +0.362 ns, hold +0.580 ns; func ff hold +0.148 ns; PASS
   port budgets         PASS, least margin +0.076 ns (mtx_window_sel[688], output max, ss)

On the layout before, the same commands gave sign-off setup +0.445 ns
and hold +0.104 ns, flat setup +0.360 ns and hold +0.047 ns (ff), and a
least port margin of +0.241 ns. Setup at sign-off and the port margins
lost about 0.1 ns to the partitions' copies, which now lie up to
0.209 ns apart at ss (0.006 ns before), because each tap's tree places
its partition pin at its own depth. The flat hold margin gained
0.10 ns.

The trees below the taps still pad the ungated registers to the gated
ones and to the partitions' insertion: 171 of their 340 nets drive a
single cell, and the clock of ``g_lane[2].u_lane.word[19]`` passes
three such buffers in a row (``clkbuf_2_1_0``, ``clkbuf_3_4_0`` and
``clkbuf_4_5_0`` of ``clk_tap_2_net``). They lie below the part that
the two levels share.

Not run on it: the whole sign-off (routing, DRC, LVS, antenna, IR and
the clocks check). The global router reported that it laid upper layers
off their tracks (GRT-9013), and 28.4% of the detailed wire lies off
the tracks (DRT-9921), against none on the layout before. Trials with either
rule saw this on some layouts and not on others. The
detailed router found no violation, but the layout has not been through
sign-off's DRC and routing checks.

Partition clock balance
-----------------------

On the routed 762.96 um layout with the trunk (OpenSTA at ss on
OpenROAD's extraction with the flow's rules, no derates) the top's
registers averaged 5.555 ns, and the partition clock pins saw 3.186,
3.019, 3.450 and 3.222 ns (Design review, row 42). The tree builder
counts a partition pin at the insertion of its timing view, and the
top's deeper tree gains more delay on its routed wires than its
estimate, so the partitions' registers stood up to 0.66 ns ahead of the
top's mean at ss. That offset is taken from the 1.0 ns that the matrix
inputs leave the top. On the 768.40 um outline without a balance,
``mtx_window_data[611]`` into ``u_column1/mtx_window_data[99]`` missed
setup at sign-off (z2 below).

The ECO stage now balances the partition clocks on the extracted routes
before its routing rounds (``balance_partition_clocks``, run from
flow/eco.tcl). It counts each partition's registers at the arrival at
its clock pin plus the partition's own insertion, and inserts
``sky130_fd_sc_hd__clkbuf_2`` delay cells (0.20 ns each at ss on the
routed layout) before the pin until that count comes within half a cell
of the top registers' mean arrival. The insertion was first taken as
2.35 ns, which left three partitions 0.22 to 0.26 ns early. It is now
2.11 ns, the mean register latency of the partition's final netlist on
its own extraction (2.114 ns over 4,656 ``clk`` registers, Design
review, row 42). The routed
repair also aims at 0.25 ns of setup margin, because its quick
extraction read setup up to 0.22 ns better than the final one.

The ECO log of the released layout (build/z4/periphery/6_eco.log, with
the same lines as the rebuild by the flow of commit 0dcfeb1):

.. code-block:: text

   clock balance: u_column0 2 delay cells, registers at 5.355 ns against the top's mean 5.716 ns before them
   clock balance: u_column1 3 delay cells, registers at 5.054 ns against the top's mean 5.716 ns before them
   clock balance: u_column2 0 delay cells, registers at 5.867 ns against the top's mean 5.716 ns before them
   clock balance: u_column3 2 delay cells, registers at 5.309 ns against the top's mean 5.716 ns before them
   routing round 1: 0 violations, 0 antenna nets

Sign-off's antenna, electrical and slack checks (``signoff run --only
antenna,electrical,slack``) on three builds of the 768.40 um outline:

.. list-table:: Sign-off slack with and without the balance, 768.40 um outline
   :header-rows: 1

   * - Build
     - Insertion counted
     - Delay cells (``u_column0`` to ``u_column3``)
     - Setup WNS, ss_100C_1v60
     - Hold WNS
   * - z2
     - no balance
     - none
     - -0.073 ns (``mtx_window_data[611]`` to ``u_column1``)
     - +0.145 ns
   * - z3
     - 2.35 ns
     - 1, 2, 0, 1
     - -0.026 ns (same path)
     - +0.141 ns
   * - z4, the released DEF
     - 2.11 ns
     - 2, 3, 0, 2
     - +0.141 ns
     - +0.135 ns

The step only adds delay, so ``u_column2``, whose registers already lag
the top's mean by 0.15 ns, gets no cell.

Tap and group balance
---------------------

On the build of commit faa7d2b (build/, the same flow as the released
layout but not its DEF), ``make clock-report`` put the top's ``clk``
registers at 5.087 to 5.753 ns at ss_100C_1v60, a spread of 0.665 ns
against the tree's 0.3 ns bound. The released DEF spreads 0.824 ns. To
find where the spread comes from, scripts/clock_groups.tcl (now part of
``make clock-report``) walks the clock network of the final netlist
from each tap's output in OpenSTA, with the final SPEF and propagated
clocks, and gives every sink its tap, its clock gate and its unit.
Arrivals are midway between the early and the late arrival, as in the
clock report. The walk was seen to fail on a build folder without files
(``missing .../periphery/7_final.v``) and, while the timing was not yet
updated in it, on the first tap (``clk does not reach clk_tap_0/X``).
The figures before come from a copy of the final netlist and SPEF of
commit faa7d2b kept in the build folder (``BUILD=build/before_build``).

.. list-table:: ``clk`` arrival by group, final layout, ss_100C_1v60, ns
   :header-rows: 1

   * - Group
     - Sinks
     - Before: min, mean, max (spread)
     - After: min, mean, max (spread)
   * - top registers
     - 2265
     - 5.087, 5.314, 5.753 (0.665)
     - 5.688, 5.827, 5.985 (0.297)
   * - SRAM ``clk0`` and ``clk1``
     - 16
     - 5.062, 5.314, 5.568 (0.506)
     - 5.693, 5.827, 5.890 (0.197)
   * - registers behind clock gates
     - 1819
     - 5.105, 5.341, 5.753 (0.648)
     - 5.688, 5.825, 5.985 (0.297)
   * - ungated registers
     - 446
     - 5.087, 5.206, 5.568 (0.481)
     - 5.710, 5.834, 5.973 (0.263)
   * - centre
     - 1313
     - 5.105, 5.242, 5.471 (0.367)
     - 5.704, 5.825, 5.958 (0.254)
   * - lanes
     - 248
     - 5.210, 5.491, 5.753 (0.543)
     - 5.688, 5.864, 5.982 (0.294)
   * - bank write units
     - 336
     - 5.087, 5.374, 5.573 (0.486)
     - 5.717, 5.794, 5.932 (0.215)
   * - bank read units
     - 272
     - 5.124, 5.422, 5.667 (0.543)
     - 5.715, 5.836, 5.985 (0.271)
   * - return halves
     - 96
     - 5.181, 5.336, 5.498 (0.317)
     - 5.716, 5.846, 5.896 (0.180)
   * - registers below tap 0
     - 256
     - 5.478, 5.619, 5.753 (0.274)
     - 5.716, 5.808, 5.982 (0.267)
   * - registers below tap 1
     - 220
     - 5.391, 5.482, 5.533 (0.142)
     - 5.716, 5.864, 5.932 (0.216)
   * - registers below tap 2 (the centre)
     - 1485
     - 5.105, 5.252, 5.504 (0.400)
     - 5.704, 5.825, 5.973 (0.269)
   * - registers below tap 3
     - 304
     - 5.087, 5.243, 5.381 (0.293)
     - 5.688, 5.828, 5.985 (0.297)
   * - tap outputs
     - 4
     - 2.249, 2.284, 2.305 (0.056)
     - 2.204, 2.236, 2.292 (0.088)

The trunk is not the cause, since its four taps are reached within
56 ps. Nor are the SRAMs, whose clock pins lie within the registers of their own
tap, or the ECO's delay cells, which sit before the partitions' clock
pins and on no path to a top register. Two causes remain, both from how
the tree builder is asked to build:

- The four tap trees are built as separate nets, and the bound holds
  within each alone. Their register means lie 0.37 ns apart (5.235 ns
  below tap 3 to 5.609 ns below tap 0). The tree builder's own report
  at the tree stage gives each tap tree 198 to 334 ps of skew and counts
  about 1.27 ns over all ``clk`` registers, derates included, as within
  the bound. On the tree stage's placement parasitics the tap means
  were already 5.004 to 5.352 ns.
- The trees behind the 60 clock gates are built first and the trees
  above them balanced to them coarsely. Below tap 2 the groups of its
  37 gates lie at 5.117 to 5.473 ns, while its 407 ungated registers
  sit at 5.19 ns (standard deviation 0.03 ns). Each gate's own tree
  takes 0.76 to 1.34 ns, and the gate clock pins above them are matched
  at only a few depths.

On the tree stage's estimate the registers spread 0.545 ns (4.875 to
5.420 ns). Routing and the repairs after the tree added 0.12 ns, which
was not split further. The tree stage's figures in this section come
from the same walk, run once by hand in a session of the layout tool on
5_cts.odb with placement parasitics, and that session is not kept.

The tree stage now evens out both (flow/clock_trunk.tcl, called from
flow/cts.tcl after the tree). First each tap whose registers lie early
against the latest tap gets ``sky130_fd_sc_hd__clkbuf_2`` cells between
the tap and its tree, one at a time, until it is within half a cell.
Then every group of sinks that a delay cell can move alone (the
registers behind one clock gate, or the ungated sinks of one driver, 221
groups) is raised towards the 90th percentile of the group means with
``sky130_fd_sc_hd__clkbuf_1`` cells before the gate or driver, in rounds
on placement parasitics. The groups above the percentile are left. With
the tree stage's balance alone (run 1 below) the spread fell only to
0.518 ns, because routing then moved the tap means by different amounts
(about 0.03 to 0.39 ns) against the estimate. The ECO therefore evens
out the groups once more on its extraction, before the partition
balance, inserting at once one cell for each 0.18 ns of shortfall, the
median delay of such a cell on the routed layout. Every cell is set
don't-touch, so the repairs after it keep it.

.. code-block:: text

   clock balance: clk_tap_1 1 delay cells, registers at 5.379 ns, 5.586 ns after, latest tap 5.640 ns
   clock balance: clk_tap_2 2 delay cells, registers at 5.259 ns, 5.628 ns after, latest tap 5.640 ns
   clock balance: clk_tap_3 2 delay cells, registers at 5.316 ns, 5.683 ns after, latest tap 5.640 ns
   clock balance: 186 delay cells, group means 5.616 to 5.835 ns
   clock balance: 156 delay cells of 0.180 ns against 6.079 ns, group means 5.730 to 6.257 ns before
   clock balance: u_column0 3 delay cells, registers at 5.397 ns against the top's mean 6.034 ns before them

Each run below was ``make build/periphery/7_final.gds`` in build/, from
the same placement (4_place.def md5 3d2e0392…, unchanged by each run),
followed by ``make clock-report`` and ``scripts/flat_timing.sh``.

.. list-table:: Runs of the balance, ``clk`` top registers and the final stage's own timing
   :header-rows: 1

   * - Run
     - Spread ss
     - Spread ff
     - Final setup, hold
   * - before (commit faa7d2b)
     - 0.665 ns
     - 0.208 ns
     - +0.403, +0.132 ns
   * - 1: tree stage only
     - 0.518 ns
     - 0.173 ns
     - +0.197, +0.118 ns
   * - 2: and the ECO at 0.15 ns a cell
     - 0.334 ns
     - 0.137 ns
     - +0.301, +0.087 ns
   * - 3: and the ECO at 0.18 ns a cell (commit 6996922)
     - 0.297 ns
     - 0.130 ns
     - +0.267, +0.077 ns

.. list-table:: Before and after, run 3
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - top registers, spread ss (ff)
     - 0.665 ns (0.208 ns)
     - 0.297 ns (0.130 ns)
   * - top registers, mean ss (ff)
     - 5.314 ns (1.886 ns)
     - 5.827 ns (2.060 ns)
   * - SRAM clock pins, spread ss (ff)
     - 0.506 ns (0.166 ns)
     - 0.197 ns (0.101 ns)
   * - partition registers - top registers, ss
     - +0.309 ns
     - +0.259 ns
   * - partition copies apart, ss
     - 0.193 ns
     - 0.126 ns
   * - derate cost on the worst setup path between the levels, ss
     - 0.488 ns
     - 0.535 ns
   * - derate cost on the worst hold paths between the levels, ss
     - 0.272 and 0.275 ns
     - 0.304 and 0.291 ns
   * - final stage setup, hold
     - +0.403, +0.132 ns
     - +0.267, +0.077 ns
   * - flat timing ``func``: setup ss, hold ss, hold ff
     - +0.119, +0.454, +0.132 ns
     - +0.104, +0.356, +0.082 ns
   * - delay cells on ``clk`` (partition delay cells)
     - none (4)
     - 5 clkbuf_2 and 342 clkbuf_1 (10)
   * - design area in the final log
     - 4,129,729 um2
     - 4,135,141 um2

The price is latency and hold. Every top register is now clocked
0.51 ns later at ss, and the added cells carry the 5% derates on paths
between groups, which costs 0.02 to 0.05 ns more on the worst paths
between the levels. The worst flat setup path is the same before and
after (``trg_bunch_reset`` into the enable of a slot's entry gate in
``u_frame_control``) and lost 0.015 ns. The flow's hold margin fell by
0.055 ns and flat hold at ff by 0.050 ns, both still met.

``signoff run -j 4 signoff/periphery.toml --only slack,electrical,clocks``
on the layout of commit 6996922 (10 min, a rebuild at that commit gave
the same DEF, md5 e3ba8f82…):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   setup/func/ss_100C_1v60   0.32551 ns, trg_bunch_reset to u_frame_control.g_slot[0].u_slot.u_entry_gate.u_cell/GATE
   hold/func/ff_n40C_1v95    0.076995 ns, g_lane[0].u_lane.word[4]$_DFF_P_/Q to g_lane[0].u_lane.held[4]$_DFF_P_/SCD
   port_skew/func/ss_100C_1v60/clk   0.17676 ns (at most 0.5), 0 of 405 port registers over

The released DEF had setup +0.141 ns, hold +0.135 ns and a port skew of
0.278 ns at the same checks. The layout before the change in build/ was
not signed off, so the hold margin that sign-off saw lost to the
balance is known from the flow and flat timing only. Not run on the new
layout: the rest of the sign-off (routing, DRC, LVS, antenna, IR and
power) and the port budgets.
