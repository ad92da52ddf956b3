Runs
====

Each run that decided something has a row here and a record beside this
file. Setup is the worst slack at ss_100C_1v60 and hold the worst at any
corner, from sign-off where the stage is sign-off and from the flow's
own timing otherwise. Overflow counts tracks over the global router's
adjusted capacity; cell area leaves out macros, taps and fill.
runs/signoff.csv holds the figures of the last recorded sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
   * - column_readout_signoff
     - column_readout
     - sign-off, open on record only
     - +0.159 ns
     - 0
     - +0.122 ns
     - not kept
     - 0
     - 231,752 um2
   * - column_readout_signoff, rebuilt
     - column_readout
     - sign-off, failed slack and crossings
     - -0.070 ns
     - -0.070 ns
     - +0.145 ns
     - 755, within free tracks
     - 0
     - 234,800 um2
   * - column_readout_signoff, setup margin 0.3 ns
     - column_readout
     - SIGNOFF PASS, recorded
     - +0.541 ns
     - 0
     - +0.122 ns
     - 726, within free tracks
     - 0
     - 236,154 um2
   * - column_readout_signoff, no margin at placement
     - column_readout
     - SIGNOFF PASS, recorded
     - +0.217 ns
     - 0
     - +0.133 ns
     - not kept
     - 0
     - 237,120 um2
   * - periphery_global_route, trial floorplan
     - periphery
     - detailed route, stopped
     - +0.495 ns placed
     - 0
     - -0.265 ns after the tree
     - 8,263
     - 5 when stopped
     - 130,897 um2 placed
   * - periphery_global_route, this floorplan
     - periphery
     - detailed route
     - +0.540 ns placed, +0.138 ns routed
     - 0 placed
     - -0.267 ns routed
     - 12, within free tracks
     - 0
     - 133,469 um2 placed

   * - periphery_clock_tree, clustered leaves
     - periphery
     - detailed route
     - +0.540 ns placed, +0.152 ns routed
     - 0 placed
     - -0.202 ns routed
     - 44, within free tracks
     - 0
     - 158,427 um2 routed

   * - periphery_signoff, first whole run (stopped)
     - periphery
     - sign-off, layout and timing checks
     - +0.392 ns
     - 0
     - -0.029 ns (32 ends, -0.448 ns)
     - 44, within free tracks
     - 1
     - 158,427 um2 routed

   * - periphery_clock_tree, leaves of 20 within 60 um
     - periphery
     - detailed route, sign-off timing
     - +1.246 ns final stage
     - 0
     - -0.096 ns at sign-off (1282 ends, -28.5 ns)
     - 32, within free tracks
     - 0 router violations
     - 154,173 um2 routed
   * - periphery_flat_timing, both levels flat
     - periphery with four column_readout
     - flat timing on the routed top
     - +0.286 ns
     - 0
     - -0.036 ns at ff_n40C_1v95
     - not applicable
     - not applicable
     - not applicable
   * - periphery_signoff, buffered floorplan
     - periphery
     - SIGNOFF PASS, recorded
     - +0.328 ns
     - 0
     - +0.101 ns
     - not kept
     - 0
     - 192,875 um2
   * - periphery_clock_tree, H-tree trial
     - periphery
     - final, flow timing
     - -0.001 ns
     - -0.001 ns
     - +0.133 ns
     - not kept
     - 0 router violations
     - not kept

   * - column_readout_signoff, re-derived matrix budgets
     - column_readout
     - SIGNOFF PASS, recorded
     - +0.218 ns
     - 0
     - +0.097 ns
     - not kept
     - 0
     - 250,224 um2
   * - periphery_clock_tree, H-tree to the partitions
     - periphery
     - after the tree, flow timing (trial)
     - -0.074 ns
     - not kept
     - +0.150 ns
     - not applicable
     - not applicable
     - not kept
   * - periphery_signoff, H-tree and south supply pins
     - periphery
     - SIGNOFF PASS, recorded
     - +0.461 ns
     - 0
     - +0.145 ns
     - not kept
     - 0
     - 185,010 um2
   * - periphery_signoff, SRAM inputs under the antenna rule
     - periphery
     - SIGNOFF PASS, recorded
     - +0.445 ns
     - 0
     - +0.104 ns
     - not kept
     - 0
     - 186,022 um2
   * - periphery_flat_timing, H-tree and corrected views
     - periphery with four column_readout
     - flat timing on the routed top
     - +0.321 ns
     - 0
     - +0.097 ns at ff_n40C_1v95
     - not applicable
     - not applicable
     - not applicable
   * - periphery_outline, attempt 1, north band (792.88 um)
     - periphery
     - detailed route, flow timing
     - +0.126 ns on the global routes
     - 0
     - +0.136 ns on the global routes
     - 30, within free tracks
     - 0 router violations
     - 186,550 um2 routed
   * - periphery_outline, attempt 2, channels of 50 and 25 um (762.96 um)
     - periphery
     - final, flow timing
     - +0.230 ns final stage
     - 0
     - +0.150 ns final stage
     - 4,381, within free tracks
     - 0 router violations after the repair stage
     - 192,764 um2 routed
   * - periphery_outline, attempt 2 with long-net buffers
     - periphery
     - final, flow timing
     - +0.209 ns final stage
     - 0
     - +0.151 ns final stage
     - 4,381, within free tracks
     - 0 router violations
     - 193,267 um2 routed
   * - periphery_outline, attempt 3, channels of 32 and 22 um (743.92 um)
     - periphery
     - global route, failed
     - 0.000 ns after the tree
     - 0 after the tree
     - +0.150 ns after the tree
     - 11,517, 29 edges short of free tracks
     - not reached
     - 177,446 um2 after the tree
   * - periphery_outline, attempt 3 with bank_write beside its bank
     - periphery
     - global route, failed
     - +0.199 ns after the tree
     - 0 after the tree
     - +0.150 ns after the tree
     - 15,413, 1,154 edges short of free tracks
     - not reached
     - 179,052 um2 after the tree
   * - column_readout_signoff, matrix pins two and one track apart
     - column_readout
     - sign-off, open on the wire length record only
     - +0.300 ns
     - 0
     - +0.114 ns
     - not kept
     - 0
     - 252,052 um2
   * - column_readout_signoff, the same with ``--record``
     - column_readout
     - SIGNOFF PASS, recorded
     - +0.300 ns
     - 0
     - +0.114 ns
     - not kept
     - 0
     - 252,052 um2
   * - periphery_outline, attempt 2 with the clock trunk (762.96 um, z1)
     - periphery
     - ECO, stopped at extraction
     - +0.049 ns after the tree
     - 0 after the tree
     - +0.150 ns after the tree
     - not kept
     - 1 router violation and 8 antenna nets after three rounds
     - not kept
   * - periphery_clock_tree, 768.40 um without the partition clock balance (z2)
     - periphery
     - final, sign-off slack only
     - -0.073 ns at sign-off
     - -0.082 ns
     - +0.145 ns
     - not kept
     - 0 router violations
     - not kept
   * - periphery_clock_tree, balance at 2.35 ns of insertion (z3)
     - periphery
     - final, sign-off slack only
     - -0.026 ns at sign-off
     - -0.026 ns
     - +0.141 ns
     - not kept
     - 0 router violations
     - not kept
   * - periphery_clock_tree, balance at 2.11 ns (z4, the released DEF)
     - periphery
     - final, sign-off antenna, electrical and slack
     - +0.141 ns at sign-off
     - 0
     - +0.135 ns
     - 613 at the route stage
     - 0 router violations
     - not kept
   * - periphery_signoff, released layout (768.40 um)
     - periphery
     - sign-off, failed on the placement check's legality item, goals open, recorded
     - +0.141 ns
     - 0
     - +0.135 ns
     - 613 at the route stage
     - 0
     - 199,807 um2
   * - periphery_eco_route, route finished before the clock balance
     - periphery
     - ECO, identical DEF to the released layout's
     - +0.510 ns (flow)
     - 0
     - +0.132 ns (flow)
     - not rerun
     - 0 router violations, 0 antenna nets
     - 190,664 um2
   * - periphery_clock_tree, tap and group balance (commit 6996922)
     - periphery
     - final, sign-off slack, electrical and clocks
     - +0.326 ns at sign-off
     - 0
     - +0.077 ns
     - not kept
     - 0 router violations
     - not kept
   * - frame_handshake, frame registers beside the partitions' pins (layout of 0aa65ab)
     - both
     - flat timing and port budgets on the final layout
     - +0.273 ns (flat)
     - 0
     - +0.136 ns (flat, ff)
     - not kept
     - 0
     - not kept
   * - power, first gated layout (enable from csb alone)
     - periphery
     - sign-off, open on goals, partition's record stale
     - +0.272 ns
     - 0
     - +0.116 ns
     - not kept
     - 0
     - 197,640 um2
   * - power, eight tap delay cells
     - periphery
     - ECO stage stopped in the routed clock balance
     - +0.015 ns (flow, after the tree)
     - 0
     - +0.150 ns (flow)
     - not kept
     - not reached
     - not kept
   * - power, closing registers, before the hole rule
     - periphery
     - sign-off, failed on DRC m4.7 (one met4 hole of 0.16 um2)
     - +0.330 ns
     - 0
     - +0.135 ns
     - not kept
     - 1 (m4.7)
     - 200,451 um2
   * - column_readout_signoff, release 1.4
     - column_readout
     - sign-off, open on the power goal, recorded
     - +0.262 ns
     - 0
     - +0.116 ns
     - not kept
     - 0
     - 255,879 um2
   * - periphery_signoff, release 1.4
     - periphery
     - sign-off, open on the outline and power goals, recorded
     - +0.330 ns
     - 0
     - +0.135 ns
     - not kept
     - 0
     - 200,451 um2
   * - column_readout, gated partition, first flow without a routed repair
     - column_readout
     - final, flow's timing
     - -0.142 ns (flow)
     - -0.142 ns
     - +0.138 ns (flow)
     - not kept
     - 0 router violations
     - not kept
   * - periphery_signoff, release 1.5, before the routed repair of case-held nets
     - periphery
     - sign-off, failed electrical (test_mode net into a clock gate's test pin, 0.762 ns)
     - +0.194 ns
     - 0
     - +0.125 ns
     - not kept
     - 0
     - 201,283 um2
   * - column_readout_signoff, release 1.5
     - column_readout
     - sign-off, PASS, recorded
     - +0.403 ns
     - 0
     - +0.124 ns
     - not kept
     - 0
     - 264,620 um2
   * - periphery_signoff, release 1.5
     - periphery
     - sign-off, open on the outline goal, recorded
     - +0.323 ns
     - 0
     - +0.116 ns
     - not kept
     - 0
     - 201,810 um2
   * - column_readout_signoff, release 1.6
     - column_readout
     - SIGNOFF PASS, recorded
     - +0.392 ns
     - 0
     - +0.124 ns
     - not kept
     - 0
     - 264,679 um2
   * - periphery_signoff, release 1.6
     - periphery
     - sign-off, open on the outline goal, recorded
     - +0.219 ns
     - 0
     - +0.118 ns
     - not kept
     - 0
     - 201,109 um2
   * - periphery_outline, attempt 4, matrix ports without buffers (768.40 um)
     - periphery
     - sign-off electrical and slack, failed port buffers
     - +0.408 ns
     - 0
     - +0.127 ns
     - 8,539, within free tracks
     - 0 router violations
     - 182,608 um2
   * - periphery_outline, attempt 4, centre gap of 233 um (768.40 um)
     - periphery
     - route stage, failed in repair (rows full)
     - +0.073 ns after the tree
     - 0 after the tree
     - +0.150 ns after the tree
     - 3,695, within free tracks
     - not reached
     - not kept
   * - periphery_outline, attempt 4, north band of 7.14 um (767.38 um)
     - periphery
     - sign-off without the levels, LVS short of the partition's run
     - +0.330 ns
     - 0
     - +0.130 ns
     - 6,869, within free tracks
     - 0
     - 199,934 um2
   * - reset_mends, top balance at 0.20 ns a delay cell
     - periphery
     - flow and make checks; clock report failed at -0.176 ns
     - +0.261 ns flow
     - 0
     - +0.107 ns flow
     - not kept
     - 0 router violations
     - not kept
   * - reset_mends, balance at 0.155 ns, before the placement step
     - both levels
     - sign-off with --record (superseded); CI failed the placed partition's columns
     - partition +0.457 ns, top +0.216 ns
     - 0
     - partition +0.094 ns, top +0.127 ns
     - not kept
     - 0
     - 262,940 and 204,972 um2
   * - column_readout_signoff, release 1.7
     - column_readout
     - SIGNOFF PASS, recorded
     - +0.314 ns
     - 0
     - +0.125 ns
     - not kept
     - 0
     - 260,470 um2
   * - periphery_signoff, release 1.7
     - periphery
     - sign-off, open on the outline goal, recorded
     - +0.298 ns
     - 0
     - +0.098 ns
     - not kept
     - 0
     - 197,600 um2

Records:

- column_readout_signoff.rst
- periphery_global_route.rst
- periphery_clock_tree.rst
- periphery_signoff.rst
- periphery_flat_timing.rst
- periphery_clock_report.rst
- port_budgets.rst
- scan_shift.rst
- periphery_outline.rst
- bench_mutants.rst
- handoff_views.rst
- repeater_spacing.rst
- periphery_eco_route.rst
- frame_handshake.rst
- power.rst
- partition_insertion.rst
- reset_recovery.rst
- periphery_extraction.rst
- reset_mends.rst
