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

On the release 1.6 layouts (layout scripts of commit 27b381e, ``make
bank-timing``) the worst slacks are, at ss and ff: read data setup
+4.048 and +4.924 ns, SRAM inputs setup +3.426 and +9.141 ns, SRAM
inputs hold +0.354 and +0.120 ns, gate enables setup +5.085 and
+9.726 ns, gate enables hold +1.278 and +0.380 ns. ``make
power-breakdown`` on the same layouts splits the top's 77.255 mW by
unit to 77.256 mW, with 2,498 registers traced.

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

Registers that hold (release 1.5)
---------------------------------

Release 1.4 left the partition at 9.68 mW, against 9.39 mW in release
1.2, and the top's goal of 60 mW below the 86.7 mW that the fixed SRAM
figure and the four partitions make on their own. Before any change of
the logic, each level's sign-off power was split by unit, kind and
register group (``make power-breakdown``, scripts/power_breakdown.py,
which traces every register's clock pin back to its gate or clock port),
and the workload run of the 1.4 RTL gave the share of cycles in which
each group changes (``make register-activity-14`` and, by vector,
``make register-activity-vectors-14``).

.. list-table:: Partition register groups, release 1.4 sign-off run and workload (2,172 ``clk`` cycles)
   :header-rows: 1

   * - Group
     - Clock
     - Registers
     - Power
     - Cycles with a change
   * - fetch control registers, 32 units
     - free
     - 864
     - 3.213 mW
     - 3.3% per unit (94.4% for any unit)
   * - fetch buffer entries
     - gated
     - 2,816
     - 0.096 mW
     - 2.9% per unit
   * - fetch region flags
     - gated
     - 512
     - 0.008 mW
     - one cycle
   * - token chain
     - free
     - 65
     - 0.246 mW
     - 1.5%
   * - window multiplexer, valid bits
     - free
     - 5
     - 0.019 mW
     - 0.4%
   * - window multiplexer, group and output data
     - gated
     - 132
     - 0.175 mW
     - 94.3%
   * - cluster encoder, pointers and counts
     - free
     - 12
     - 0.063 mW
     - 94.4%
   * - cluster encoder, entries and current window
     - gated
     - 140
     - 0.179 mW
     - 94.3%
   * - cluster port, control
     - free
     - 9
     - 0.034 mW
     - 0.3%
   * - cluster port, output and skid
     - gated
     - 60
     - 0.096 mW
     - 94.3% and none
   * - configuration, ``clk`` side (mask 32, crossing 7)
     - free
     - 39
     - 0.132 mW
     - 0.2%
   * - configuration, ``ring_clk`` side (segment 32, held 32, 3 more)
     - free ``ring_clk``
     - 67
     - 0.036 mW
     - 98.5% of 271 ``ring_clk`` cycles (held mask 0.4%)
   * - reset synchronizers
     - free
     - 4
     - 0.010 mW
     - under 1%
   * - spare flip-flops
     - free
     - 38
     - 0.123 mW
     - none

The partition's 9.68 mW were 4.18 mW of clock tree (411 buffers), 3.78 mW
in the fetch units, 0.32 mW in the cluster encoder, 0.25 mW in the
token chain, 0.23 mW in the window multiplexer, 0.17 mW in the
configuration, 0.14 mW in the cluster port, 0.12 mW of spares and
0.48 mW of repair, hold and port buffers. The fetch control registers
alone cost a third of it while each unit changes them in one cycle of
thirty, and the token chain and the configuration's mask hold for
nearly every cycle too. These are the groups that release 1.5 gates
(plan, "Gates of registers that hold"). The groups that the stream
moves at every word stay on the free clock, as do the cluster port's
control registers, whose enable would carry the long idle AND to an
early gate for 0.03 mW.

.. list-table:: Top free-clock vectors by power spent on edges at which they hold, release 1.4 (12,431 ``clk`` cycles)
   :header-rows: 1

   * - Vector
     - Flip-flops
     - Power
     - Cycles with a change
   * - frame slots' age limit (4 slots)
     - 48
     - 0.182 mW
     - 0.1%
   * - top configuration data
     - 35
     - 0.130 mW
     - none
   * - event builder's queued counts (4 slots)
     - 20
     - 0.076 mW
     - 0.6%
   * - overflow count
     - 16
     - 0.061 mW
     - none
   * - dropped trigger count
     - 16
     - 0.061 mW
     - none
   * - frame strobe spacing counter
     - 16
     - 0.060 mW
     - none
   * - sent event count
     - 16
     - 0.061 mW
     - 0.5%
   * - link data register
     - 16
     - 0.071 mW
     - 26.3%
   * - crossing time and bunch counters
     - 28
     - 0.119 mW
     - 50%

At the top the limit, configuration, queued-count and status-counter
vectors (151 flip-flops, 0.57 mW) were gated. The strobe spacing
counter holds in this workload only because its strobe comes rarely;
it counts down at every bunch crossing while a strobe is spaced, so its
gate would follow the crossing enable and was left out. The crossing
and bunch counters move at every bunch crossing.

Release 1.5 gates the groups in the plan's table "Gated register groups
of release 1.5". Each gate's registers keep their own next-state logic,
so the ports must not change by a cycle, and ``make port-compare`` and
``make port-compare-top`` compare both levels' ports with release 1.4
over every run of their benches (486,544 and 369,765 cycles, all
equal). The gate edge bench (``make gate-edges-netlist``) gives the new
groups' edges over the workload on the RTL and on the routed partition,
with equal counts:

.. code-block:: text

   group           registers  cycles   edges  changing   idle  bound  missed
   fetch[0]               27    2172      73        71      2      3       0
   fetch[1] .. [31]       27    2172      73        71      2      3       0
   token_chain            65    2172      36        33      3      3       0
   config_data            32    2172       4         0      4      4       0
   held_mask              32     270       1         1      0      2       0
   register clock edges: 65464 gated, 2095932 ungated (3.1%)
   gate edges: PASS, 35 groups within their bounds over 2172 cycles, no register change without an edge; the netlist counts equal the RTL counts

Held open, the control gate of double-column 7 gives 2,101 idle edges
against a bound of 3, and the bench fails (``make gate-edges-cases``).

In release 1.6 no top gate takes its enable from an input port (plan,
"Gates of registers that hold"). The slots' entry gates open through
each strobe, which doubles their edges over the workload (RTL, ``make
gate-edges-top``: 1,332 against 666 on the 1.5 RTL, for 60 registers a
slot), the sent event count and the event header keep their edge counts
(58 and 56, since the workload's link takes every trailer at once), and
the top configuration's held copy (35 flip-flops) is on the free
``ring_clk``.

.. list-table:: Power by kind, whole sign-off runs with ``--record`` (``make power-breakdown``)
   :header-rows: 1

   * - Kind
     - Partition 1.4
     - Partition 1.5
     - Top 1.4
     - Top 1.5
   * - registers on a gated clock
     - 0.554 mW (3,660)
     - 0.775 mW (4,653)
     - 0.256 mW (1,903)
     - 0.262 mW (2,054)
   * - registers on the free clock
     - 3.874 mW (1,103)
     - 0.298 mW (110)
     - 1.967 mW (595)
     - 1.399 mW (444)
   * - clock gates
     - 0.402 mW (172)
     - 0.496 mW (207)
     - 0.185 mW (78)
     - 0.207 mW (87)
   * - clock tree buffers
     - 4.177 mW (411)
     - 2.295 mW (374)
     - 7.289 mW (1,608)
     - 6.503 mW (1,482)
   * - logic
     - 0.674 mW
     - 0.689 mW
     - 1.271 mW
     - 1.214 mW
   * - SRAM edges, SRAM fixed figure and partitions
     -
     -
     - 88.451 mW
     - 67.936 mW
   * - total
     - 9.681 mW
     - 4.552 mW
     - 99.419 mW
     - 77.522 mW

In the partition the fetch control registers fell from 3.213 to
0.212 mW, the token chain from 0.246 to 0.010 mW and the configuration
from 0.173 to 0.058 mW, and the tree below the gates toggles only with
them, which took the clock buffers from 4.18 to 2.30 mW. The 35 new
gates cost 0.09 mW. The top's own cells and SRAM edges came to
11.31 mW, against 12.69 mW in release 1.4: 1.73 mW of SRAM edges,
6.71 mW of clock network, 1.66 mW of registers and 1.21 mW of logic
(``make power-groups``). Its group balance holds fewer delay cells: 198 cells after
the tree and 105 in the ECO, against 267 and 192.
Both goals of the release are met at the first attempt: the partition at
4.55 mW against 8.0 mW, the top at 77.52 mW against 93.0 mW.

The bank paths on the 1.5 layout of layout scripts 182aee3, one ECO
step and one placement step before the released layout, on which
``make bank-timing`` was not run again, against 1.4:

.. list-table:: Worst slack of the bank paths, 1.4 and 1.5
   :header-rows: 1

   * - Path
     - 1.4, ss
     - 1.4, ff
     - 1.5, ss
     - 1.5, ff
   * - SRAM ``dout1`` to the half-cycle data register, setup
     - +4.160 ns
     - +4.951 ns
     - +4.238 ns
     - +4.981 ns
   * - SRAM inputs, setup
     - +3.562 ns
     - +9.262 ns
     - +4.618 ns
     - +9.596 ns
   * - SRAM inputs, hold
     - +0.392 ns
     - +0.138 ns
     - +0.421 ns
     - +0.146 ns
   * - gate enables, setup
     - +4.500 ns
     - +9.591 ns
     - +4.921 ns
     - +9.656 ns
   * - gate enables, hold
     - +1.315 ns
     - +0.407 ns
     - +1.505 ns
     - +0.468 ns
