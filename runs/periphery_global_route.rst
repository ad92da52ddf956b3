Top global route
================

The first floorplan of the top (write channel 40 um, read channel 25 um,
read repeaters in the outer gaps between the pairs) placed well but did
not route. With the netlist of the full RTL, the global route of the
placed database with its clock tree ran 8,263 tracks over capacity with
the upper layers kept on their tracks, and the flow's route step, which
may put met3 to met5 off their tracks as a last resort, still ended its
first global route 6,712 tracks over. The detailed router then worked
for over 80 minutes of processor time and was stopped with 5 violations
left.

Cause
-----

Every ``bank_write`` takes all four lanes, so the 128 lane wires and the
16 allocation wires run the whole width of the die beside the write
ports of the eight banks. The track budget of the plan counted the met5
tracks over the bank row and the partition row for them, but a wire can
reach met5 over a macro only through met4, and met4 is blocked over the
banks and the partitions. Those tracks are usable only from the gaps
between the banks, which every bank's write unit would need for all 144
wires. In practice the buses stay in the channel, on met1 and met3.

.. list-table:: Trial floorplan, tracks over capacity by layer
   :header-rows: 1

   * - met1
     - met2
     - met3
     - met4
     - met5
     - total
   * - 5,715
     - 125
     - 1,090
     - 37
     - 1,296
     - 8,263

Three smaller causes added to it:

- A 6.9 um gcell holds two met5 tracks, and the 5% adjustment on met5
  rounded that down to one, which halved met5 over the whole die.
- The east half's read repeaters sat between banks 1 and 2 and between
  banks 5 and 6. The odd bank of a pair merges the pair's data and lies
  east of its partner, so the data of banks 2 and 3 ran west to the
  repeater and the return ran east again, with three buses under bank 3.
- The centre region reached into the write channel, and 173 cells of the
  frame control sat in the path of the lane buses.

Fix
---

The write channel is 70 um and the read channel 35 um, so the die is
6400 x 787.68 um (8.1:1) instead of 6400 x 748.24 um. The met5
adjustment is 0. The west half's repeaters sit at the centre gap's west
edge, where both of its pairs' data arrive heading east, and the east
half's stay in the outer gap between banks 5 and 6, which measured best
for that half. The central units stay below the write channel, and the
placement density of the top is 0.25, since the top's cells fill only
about 13% of their room. The met5 pair in the write channel moved to the
middle of the wider channel, on its tracks.

Restricting the long nets to met3 to met5 or met4 to met5 with
``set_net_routing`` made the overflow worse in both trials (238 and 131
tracks against 75 without), since the buses then lose met1 in the
channel, so the layers are left to the router.

The steps below were measured on a netlist with a stand-in event
builder, before the real one landed, and so add up only roughly.

.. list-table:: Steps, tracks over capacity after the clock tree
   :header-rows: 1

   * - Step
     - Overflow
   * - trial floorplan
     - 5,888
   * - met5 adjustment 0
     - 4,820
   * - write channel 60 um
     - 1,444
   * - read repeaters moved
     - 1,040
   * - read channel 35 um, placement density 0.35
     - 153
   * - write channel 70 um
     - 75
   * - central units below the write channel
     - 33
   * - placement density 0.25
     - 14

Result
------

.. list-table:: Before and after, full RTL
   :header-rows: 1

   * - Figure
     - Trial floorplan
     - This floorplan
   * - die
     - 6400 x 748.24 um
     - 6400 x 787.68 um
   * - placed cells (area, taps aside)
     - 8,831 (130,897 um2)
     - 9,195 (133,469 um2)
   * - placed setup WNS at ss_100C_1v60
     - +0.495 ns
     - +0.540 ns
   * - hold WNS after the clock tree
     - -0.265 ns
     - -0.168 ns
   * - global route, tracks kept (over adjusted capacity)
     - 8,263
     - 12, every one within the free tracks
   * - flow's first global route
     - 6,712
     - 111, every one within the free tracks
   * - detailed route violations
     - 5 when stopped
     - 0
   * - setup and hold WNS on the global routes, after repair
     - +0.181 ns, -0.414 ns
     - +0.138 ns, -0.267 ns

The figures come from ``make route-periphery`` (the stage logs under
build/periphery), and the two global routes with tracks kept from
``scripts/global_route_map.tcl`` on each floorplan's ``5_cts.odb``. The
trial floorplan was built from the flow scripts before this change with
the same netlist and the partition's views of that time; this floorplan
uses the views of the partition built with 0.3 ns of setup margin
(column_readout_signoff.rst).

The congestion maps (doc/images/periphery_congestion_trial.png before,
doc/images/periphery_congestion.png after, ``make
doc/images/periphery_congestion.png``) shade each gcell by its guides'
use of its tracks on the fullest layer, grey where a macro blocks met1 to
met4, and mark in red the gcells that the report lists over capacity.
The remaining 12 lie at the lanes' pin columns under each partition's
cluster port, where the lane registers, their clock gates and the clock
tree buffers meet, and at the read channel under bank 4.

Open
----

- With the stock clock tree of that build (periphery_clock_tree.rst has
  the tree that followed), hold misses by 0.267 ns at the route stage, at the partitions' matrix
  pins, whose nets are left unbuffered on purpose, so repair can do
  nothing there. The top's tree brings the partitions' clock pins too
  late against the top's mean arrival: on
  ``u_column2/mtx_window_data[374]`` the partition's clock pin sees
  5.34 ns at ss_100C_1v60 against a mean of 6.26 ns, and its hold arc of
  1.07 ns leaves -0.19 ns (-0.11 ns at ff_n40C_1v95; placement parasitics
  on the routed database). The same matrix ports also set the worst
  setup (``mtx_window_data[435]``) and the worst output hold
  (``mtx_window_sel``), so the partitions' clocks cannot simply be moved
  earlier: moving each partition's clock pin one tree level up mended
  this hold and broke setup at ``mtx_window_data[435]`` by 0.20 ns and
  output hold by 0.19 ns. The stock tree has a latency of 4.9 to 6.7 ns
  and a skew of 1.74 ns among the top's registers at ss_100C_1v60, far
  over the 0.5 ns that the partitions' port budgets allow for the spread
  between their clock and the top's mean. The planned H-tree is not
  built yet.
- The synthesized top misses its clock by nothing on
  ``trg_bunch_reset`` to ``u_frame_control.crossing_time``: the input is
  used in the cycle it arrives, after its 6.8 ns budget.
- The top's own cells are about 6,700 against the 14,000 estimated, so
  standard cells fill 12.9% of the free core against the 45% target. The
  die cannot shrink: its width is the matrix's and its height that of the
  partitions, the banks and the channels.
- Sign-off has not run on the top.
