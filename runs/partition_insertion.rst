Partition clock insertion, 2.42 and 2.68 ns
============================================

The top's partition balance counts 2.42 ns of ``clk`` insertion at ss,
measured by the clock report on the first gated partition, while the
released 1.5 partition measures 2.68 ns in the same report. The partition
alone gives 2.396 and 2.601 ns (registers minus the clock pin's loads), so
0.205 ns of the difference lies inside the partition. The cause is the
tree builder's choice of tree on two placements that differ by a few
microns, and not routing, the ECO stage or a changed setting.

Layouts
-------

The 2.42 ns report (build/clock_report_15.log) was written before commit
3713aa9, but the partition that it read had been built with the ECO stage
already in the working tree (the flow log of 22:57 runs ``6_eco`` on the
partition). The partition was rebuilt at 3713aa9 from the 1.5 netlist
(``make build/column_readout/7_final.v``, 4 threads), and the clock
report's partition section came out identical to that log: clock pin load
0.041 ns, registers 2.437 ns, insertion 2.396 ns. The released partition
is the layout of 2b4284a (build/column_readout, dated 00:56). Between the
two, 182aee3 touches only the top and eb6fa12 leaves the partition byte
for byte the same, so 2b4284a is the only change to the partition's
layout.

Clock levels
------------

The tables list the cells from the ``clk`` pin to the registers, level by
level, for the 4,621 registers behind clock gates. Arrivals are midway
between the early and late arrival at ss with the constraints' derates, as
in the clock report, on 7_final.v with 7_final_ss_100C_1v60.spef. A row
counts every cell at that level on a path to a gated register, so the
gates appear at several levels.

.. list-table:: First gated partition (3713aa9), gated registers
   :header-rows: 1

   * - Level
     - Cells
     - Types
     - Mean fanout
     - Output (ns)
   * - 1
     - 1
     - clkbuf_16
     - 3.0
     - 0.436
   * - 2
     - 3
     - clkbuf_16 2, clkbuf_4 1
     - 4.7
     - 0.922
   * - 3
     - 14
     - clkbuf_16 6, clkbuf_8 4, clkbuf_4 3, gate 1
     - 2.6
     - 1.340
   * - 4
     - 37
     - clkbuf_16 17, clkbuf_8 10, gates 9, clkbuf_4 1
     - 5.8
     - 1.694
   * - 5
     - 208
     - gates 196, clkbuf_16 10, clkbuf_8 2
     - 1.2
     - 2.072
   * - 6
     - 256
     - clkbuf_16 179, clkbuf_8 71, clkbuf_4 6
     - 18.0
     - 2.434
   * - registers
     - 4621
     - 4607 at level 7, 14 at level 8
     -
     - 2.436

.. list-table:: Released partition (2b4284a), gated registers
   :header-rows: 1

   * - Level
     - Cells
     - Types
     - Mean fanout
     - Output (ns)
   * - 1
     - 1
     - clkbuf_16
     - 3.0
     - 0.625
   * - 2
     - 3
     - clkbuf_16 3
     - 2.7
     - 1.065
   * - 3
     - 8
     - clkbuf_16 4, clkbuf_4 2, clkbuf_8 1, gate 1
     - 2.1
     - 1.387
   * - 4
     - 17
     - clkbuf_16 7, clkbuf_8 5, clkbuf_4 5
     - 2.3
     - 1.674
   * - 5
     - 39
     - clkbuf_16 15, clkbuf_8 14, gates 9, clkbuf_4 1
     - 5.5
     - 2.023
   * - 6
     - 210
     - gates 196, clkbuf_16 9, clkbuf_4 3, clkbuf_8 2
     - 1.3
     - 2.392
   * - 7
     - 254
     - clkbuf_16 180, clkbuf_8 72, clkbuf_4 2
     - 18.1
     - 2.740
   * - registers
     - 4621
     - 4603 at level 8, 18 at level 7
     -
     - 2.745

The 73 free registers follow the same pattern: six buffers in the first
gated partition (2.506 ns), seven in the released one (2.735 ns). Below
the gates nothing changed. The gates' stage takes 0.37 ns and the leaf
buffers, which drive 18 registers each on average, 0.35 ns in both
layouts. The released tree has one more level above the gates, and its
levels 2 to 4 drive 2 to 3 loads each, so the extra level is delay rather
than distribution. Its root buffer stands at (778, 188) um, 188 um north of
the ``clk`` pin at (766, 0), where the first gated tree had it beside the
pin at (765, 5). The pin's wire then needed an antenna diode in routing,
which is the second load that the clock report counts at the pin (0.144
against 0.041 ns). The slower input edge raises the root's stage from 0.396
to 0.481 ns.

.. list-table:: Insertion of ``clk`` at ss, partition alone (ns)
   :header-rows: 1

   * - Layout
     - After the tree (placement parasitics)
     - Routed, after the ECO stage
     - Routing and ECO
   * - First gated (3713aa9)
     - 2.297
     - 2.396
     - 0.099
   * - Released (2b4284a)
     - 2.476
     - 2.601
     - 0.125

The tree step already holds 0.179 of the 0.205 ns. The tree builder's own
report agrees (2282 to 2420 ps against 2536 to 2674 ps), and the tree has
the same structure after routing, with no repair buffers on clock nets.

Cause
-----

The placement step of 2b4284a returned 58 double-column cells to their
columns, and legalization then shifted 141 cells in all, 31 of them
registers by at most 9.6 um (mean 1.8 um). The clock tree step was run
again on the released placement with parts of it put back to the first
gated one, with the flow's settings (``-max_skew 0.3``):

.. list-table:: Tree builder latency at the tree step (ps)
   :header-rows: 1

   * - Placement
     - Latency
   * - released, as built
     - 2535.9 to 2673.8
   * - released, all 141 cells as in 3713aa9
     - 2282.0 to 2420.4
   * - released, the 31 registers as in 3713aa9
     - 2282.0 to 2420.4
   * - released, the 110 other cells as in 3713aa9
     - 2536.2 to 2672.8
   * - 3713aa9, with the inverter moved 400 um as in 2b4284a
     - 2282.0 to 2420.4
   * - released, no skew bound
     - 2303.1 to 2430.3
   * - released, skew bound 0.2 ns
     - 2536.0 to 2673.8
   * - released, skew bound 0.4 ns
     - 2442.8 to 2664.0
   * - released, clusters of 20 sinks within 60 um
     - 2409.5 to 2637.7

A shift of a few microns in 31 registers turns the builder from a tree with
four levels above the gates to one with five, with its root moved away
from the pin. The 400 um inverter that the step was written for has no
effect on the tree. The skew bound has no steady effect either, and 0.2,
0.3 and 0.4 ns give 2.54, 2.54 and 2.44 ns. The top's settings already
note that the tree moves far with small changes of the placement. The
partition does the same, by 0.25 ns.

Without the skew bound, the released placement was built through to
7_final at 2b4284a. The insertion is 2.410 ns alone, with register spread
0.227 ns (0.223 released). The root buffer is back beside the pin and no
diode is placed. The flow's timing ends at +0.326 ns setup and +0.123 ns
hold.

Lowering the insertion
----------------------

The first gated tree is close to the least that this structure allows.
The gate and its leaf buffer take 0.72 ns. The 206 gates and 73 free
registers spread over the 1,571 um of the strip. On the top, a buffer
that drove two 800 um runs left a 0.755 ns edge, so reaching them from the
south pin takes four levels. At 0.32 to 0.48 ns for each of
these levels, the insertion is 2.3 to 2.4 ns routed. A tree planned from
the sink spread would fix these four levels:

* a root beside the pin;
* a buffer for each half of the strip, on the middle row;
* eight taps at a 197 um pitch, each above four double-columns;
* one clkbuf_16 for each group of gates and free registers of a
  double-column, which has 6 to 7 gates within 49 um.

The tree builder then builds only below the gates. This holds the
insertion at about 2.40 ns, 0.2 ns below the release, and the top's
balance figure no longer moves when a few registers shift.

Two trials on the released placement instead built only a trunk (root,
two halves, four or eight taps on buf_16) and left the tree builder below
the taps. They measured 2.717 and 2.587 ns at placement with a register
spread of 0.66 and 0.88 ns, because the builder added three to five levels
below each tap before the gates. A trunk must therefore end at the gates'
own drivers. Going below about 2.3 ns would take a level fewer, such as
gates that drive their registers without a leaf buffer, which was not
tried.

Not run
-------

No trial ran the top, the ff corner or sign-off. The planned tree with
drivers for each double-column was not built, so its figure is an
estimate from the stage delays above. The build without the skew bound
reached 7_final only and was timed by the flow alone. ``ring_clk`` did not
change (2.016 and 1.999 ns alone).

Release 1.6
-----------

Release 1.6 keeps the partition's tree, and the top follows the
insertion that the partition's build measures (``make insertion``,
flow/insertion.tcl): the register mean behind the pin at ss on the
routed layout and its extraction, for two pin edges, between which the
top takes the edge at its own pin. On the 1.6 partition (layout scripts
of commit 27b381e):

.. code-block:: text

   insertion: clk 4694 registers, pin edge 0.100 ns, insertion 2.563 ns
   insertion: clk 4694 registers, pin edge 0.450 ns, insertion 2.714 ns

The tree stage gives 341 ``clk`` buffers as in 1.5, with the same
latencies, since the partition's placement and tree stages are those of
1.5. A tree planned from the sink spread, as above, was not built, so
the insertion stays about 0.2 ns above what such a tree should reach, at
a cost in the partition's clock power that was not measured. Placed
again, the partition moves the top's balance with it instead of
leaving the top balanced to a stale figure.


Release 1.7
-----------

The mended partition, with 39 registers more, was laid out by a new run
of the flow, whose placement now also returns double-column cells to
their columns after its second repair:

.. code-block:: text

   insertion: clk 4733 registers, pin edge 0.100 ns, insertion 2.310 ns
   insertion: clk 4733 registers, pin edge 0.450 ns, insertion 2.461 ns

The tree stage gave 381 ``clk`` buffers (341 in release 1.6). The top's
balance follows the new figure from the partition's build, and counts
each delay cell before a partition pin as the 0.155 ns that it takes
(doc/release_1.7.rst, Layout).
