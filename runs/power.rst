Bank clock gates and power
==========================

Sign-off gave the release 1.2 top 131.7 mW under the workload at
tt_025C_1v80. Its power groups, split by scripts/power_groups.py from
the run's report and instance table, show where it went:

.. list-table:: Top power by group, sign-off runs with ``--record``
   :header-rows: 1

   * - Group
     - Release 1.2
     - Release 1.4
   * - SRAM clock edges, by the macro's view
     - 35.56 mW
     - 1.73 mW
   * - SRAM fixed figure, 6 mW for each of 8 macros (locked limits)
     - 48.00 mW
     - 48.00 mW
   * - partitions, four at their own run's power
     - 37.57 mW (9.39 each)
     - 38.73 mW (9.68 each)
   * - clock network
     - 7.17 mW
     - 7.47 mW
   * - registers
     - 2.17 mW
     - 2.22 mW
   * - combinational logic
     - 1.23 mW
     - 1.27 mW
   * - total
     - 131.70 mW
     - 99.42 mW

The SRAM's view puts internal power on ``clk0`` and ``clk1`` alone,
13.808 pJ at each rise and each fall whatever ``csb`` and ``web`` are,
so each port cost 2.214 mW at every cycle, idle or not. Over the
workload's 12,515 cycles the banks' write ports take 281 to 333 accesses
and the read ports 179 to 197 (tests/run_bank_clocks.sh), under 3% of
the cycles.

Gates
-----

Each port got a clock gate whose enable is the inverse of its ``csb``.
A first layout with that enable alone gave 98.5 mW at sign-off, with
the SRAM edges at 0.85 mW. The design review then found that a macro
keeps its last row's word line on while its clock stays low, and that a
reset no longer deselected the macros (rows 53 and 54). Each gate
therefore also passes the edge after each run of accesses and every
edge of a reset, through a closing register. In the workload every
access stands alone, so a port is clocked twice for each access, plus 62
edges of the two resets:

.. code-block:: text

   bank  port   accesses  closing  reset   clocked  extra  missed  unclosed
      0  write        333      333     62       728      0       0         0
      0  read         197      197     62       456      0       0         0
      ...
      7  read         179      179     62       420      0       0         0
   all eight banks: every cycle 35.420 mW, gated 1.585 mW, floor 0.705 mW
   bank clocks: PASS, 12515 cycles, every port clocked at its accesses, the edge after each run and in reset (at most 0 extra edges)

The floor is the view's power if only the access edges were clocked.
The bench gives the same counts on the routed 1.4 netlist, and fails on
its two spoiled cases: bank 3's write gate held open (11,812 extra
edges, 2.864 mW for the eight banks) and bank 5's read closing register
held low (189 runs left selected).

No mutant of sign-off's draw fell in the gating logic; its survivors
are the four of release 1.3 (10, 11, 28 and 97 in runs/bench_mutants.rst).
A mutant that holds a gate open changes no function, so the locked
bench cannot catch it; the open-gate case of the bank clock bench is
the run that does.

Bank timing
-----------

scripts/bank_timing.tcl times the bank paths in flat timing of the
extracted top (func, both corners), on the 1.2 layout and on the 1.4
layout:

.. list-table:: Worst slack of the bank paths
   :header-rows: 1

   * - Path
     - 1.2, ss
     - 1.2, ff
     - 1.4, ss
     - 1.4, ff
   * - SRAM ``dout1`` to the half-cycle data register, setup
     - +4.019 ns
     - +4.905 ns
     - +4.160 ns
     - +4.951 ns
   * - SRAM inputs, setup
     - +3.466 ns
     - +9.217 ns
     - +3.562 ns
     - +9.262 ns
   * - SRAM inputs, hold
     - +0.513 ns
     - +0.172 ns
     - +0.392 ns
     - +0.138 ns
   * - gate enables, setup
     - none
     - none
     - +4.500 ns
     - +9.591 ns
   * - gate enables, hold
     - none
     - none
     - +1.315 ns
     - +0.407 ns

The read data figures rest on the macro's typical view, whose
``dout1`` arcs start at the falling edge; they are that view's
estimates. Read latency stays 5 cycles for every bank and write latency
3 (tests/run_read_path.sh).

Attempts at the goal
--------------------

The top's goal of 60 mW cannot be met while the locked limits add 48 mW
for the SRAMs whatever they do and the top counts each partition at its
own run's power: those two make 86.7 mW before any edge of an SRAM or
any of the top's own cells. Three attempts were made.

- The SRAM ports' gates, kept: 131.7 to 99.42 mW.
- Up to eight tap delay cells in place of four. Two taps stayed 0.47
  and 0.65 ns early with four, and the group balance spent 527
  ``clkbuf_1`` cells on their groups (1.09 mW, against 241 cells in
  release 1.2). With eight the tree stage needed 187 group cells, but
  setup fell to +0.015 ns after the tree and the routed balance in the
  ECO stage stopped on a net without a driver, so the change was
  dropped. On the final layout the group balance holds 267 cells.
- Sink clusters of at most 30 within 80 um in the partition's tree, to
  cut its 394 buffers: the tree builder made 643, and the change was
  dropped.

The partition's power rose from 9.39 to 9.68 mW. Its logic is unchanged,
but its spare flip-flops now go in at the size that the flow lists
(design review row 48), and on that placement the tree builder made a
tree one level deeper, 394 buffers against 362 (clock network 4.58 mW
against 4.29; registers 4.43 mW and logic 0.67 mW as before). The
27 control registers of each of the 32 fetch units (864 in all) sit on
the ungated tree and take an edge every cycle while their unit waits,
and they with the tree's buffers above them are the cause that its
breakdown points to. Gating
them is a change of the fetch logic, left for a later release. Both
goals stay open in signoff/pending.
