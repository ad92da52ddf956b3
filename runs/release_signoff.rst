Release sign-off from a clean checkout
======================================

Release 1.7
-----------

The layouts of release 1.7 were rebuilt from a clean checkout, but the
whole ``make signoff`` was not run from one for this release.
``make build/periphery/7_final.gds`` on a fresh clone of commit 1f7174c
(the layout scripts of release 1.7) with an empty build/ took 4 min 24 s
from synthesis to both GDS files, and both final DEFs came out byte for
byte those of the recorded runs (sha256 6165b30c… for the partition,
a41d96e1… for the top). CI (.ci/run on a fresh clone with an empty
HOME) passed on commit ece124a in 9 min 14 s.

``signoff run --release`` then ran on each level from the working build
of the recorded runs, each into a folder of its own, the partition
first:

.. code-block:: text

   SIGNOFF PASS column_readout: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL periphery (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The partition passes the release bars. The top fails them on the
locked outline goal alone, which stays in signoff/pending.

Release 1.6
-----------

``make signoff`` ran once on a fresh clone of commit e95e747 (release
1.6, layout scripts of commit 27b381e) with an empty build/, outside CI.
It built both levels from the RTL to GDS, ran the sign-off command on
both, then ``make checks``, which now also runs the top's gate edge
bench with its cases, the search for gate enables driven by a port and
the clock report with its bound and case. It took 61 min 9 s on this
machine and ended with exit 0. The two final DEFs came out byte for
byte those of the recorded runs (sha256 4a645946… for the partition,
67fb9d96… for the top).

.. code-block:: text

   SIGNOFF PASS column_readout: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN periphery (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults

The record check passed on both (partition setup +0.392 ns, hold
+0.124 ns, 4.55 mW; top +0.219 ns, +0.118 ns, 77.25 mW). The top is open
on its locked outline goal alone. The lock check does not apply in a
clone outside the project's working folder; the release bars below ran
with it.

Every check of ``make checks`` passed, each spoiled case failing as it
must:

.. code-block:: text

   flat timing periphery func ss_100C_1v60: setup +0.420 ns, hold +0.354 ns, ...
   flat timing periphery func ff_n40C_1v95: setup +3.745 ns, hold +0.120 ns, ...
   context budgets: PASS
   port compare: PASS, 12 runs, 486544 cycles equal (432577 clk, 53967 ring_clk)
   top port compare: PASS, 12 runs, 369765 cycles equal (328757 clk, 41008 ring_clk)
   top gate edges: PASS, 14 groups within their bounds over 12431 cycles, no register change without an edge; the netlist counts equal the RTL counts
   gate enables: PASS, none of 86 top clock gates has an enable that an input port drives without a register between
   clock report: done
   floorplan check of periphery (build/periphery/7_final.def): pass

The clock report put the partitions' registers -0.069 to +0.041 ns from
the top's mean at ss and -0.025 to +0.013 ns at ff, within its bound of
0.15 ns.

The same run on a fresh clone of commit 33d9bbd, which adds to release
1.6 only the port comparison's rebuild on a changed case script and the
record of the fourth outline attempt, took 73 min 14 s while another
job shared the machine, ended with exit 0, and gave the same verdicts
and byte-identical final DEFs (4a645946…, 67fb9d96…).

Release bars, 1.6
-----------------

``signoff run --release`` ran on each level from the working build of
the same commit, whose DEFs are those of the clean run, each into a
folder of its own, the partition first:

.. code-block:: text

   SIGNOFF PASS column_readout: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL periphery (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The partition passes the release bars. The top fails them on the
locked outline goal alone, which stays in signoff/pending.

Release 1.5
-----------

``make signoff`` ran once on a fresh clone of commit 860ada2 (release
1.5, layout scripts of commit 2b4284a) with an empty build/, outside CI,
beside a CI run of the same commit. It built both levels from the RTL to
GDS, ran the sign-off command on both, then ``make checks``, which now
also runs the port comparisons with release 1.4, the gated clock edge
bench on the routed partition and the fetch-state bench, each with its
spoiled cases. It took 66 min 16 s on this machine and ended with exit 2, from
``make checks``. The two
final DEFs came out byte for byte those of the recorded runs (sha256
888462ad… for the partition, 5ac4b898… for the top).

.. code-block:: text

   SIGNOFF PASS column_readout: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN periphery (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults

The record check passed on both (partition setup +0.403 ns, hold
+0.124 ns, 4.55 mW; top +0.323 ns, +0.116 ns, 77.52 mW). The top is open
on its locked outline goal alone.

``make checks`` failed on two of its checks, both on the top's layout:

.. code-block:: text

   flat timing periphery func ss_100C_1v60: setup -0.096 ns, hold +0.370 ns, ...
   context budgets: FAIL, func u_column0 matrix -min: over the budget on 980 ports, worst mtx_region_flag[124] at ss_100C_1v60 (context -0.356 ns, budget -0.300 ns, margin -0.056)

Flat timing with the flow's extraction of both levels finds four top
input paths short of setup at ss, by up to 0.096 ns: ``trg_bunch_reset``
into the enables of two frame slots' entry gates and ``evt_ready`` into
the sent-event count. Sign-off's own extraction times the same top at
+0.323 ns. The context budget miss is the partitions' clock offset: the
top's balance counts 2.42 ns of the released partition's 2.68 ns of
insertion, so the partitions' registers lie 0.445 ns after the top's
mean at ss, and the earliest matrix inputs of ``u_column0`` arrive
0.056 ns before the partition's hold budget allows. Both stay open
(README, Open). Every other check passed: scan shift of all 5 and 25
chains, the four-state runs, read latency 5 cycles from every bank and
write latency 3, the bank clock bench on the RTL and the netlist, both
port comparisons with release 1.4 and the gate edge and fetch-state
benches with their cases.

Release bars, 1.5
-----------------

``signoff run --release`` ran on each level from the working build of
the same commit, whose DEFs are those of the clean run, each into a
folder of its own, the partition first:

.. code-block:: text

   SIGNOFF PASS column_readout: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL periphery (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The partition passes the release bars. The top fails them on its
outline goal alone (``fail die_area_um2: 4.9178e+06 (at most
4.529e+06)``), the row that signoff/pending lists; the lock, record and
levels checks pass. The partition's run took 7 min 30 s.

Release 1.4
-----------

``make signoff`` ran once on a fresh clone of commit cac8715 (release
1.4) with an empty build/, outside CI. It built both levels from the
RTL to GDS, ran the sign-off command on both, then ``make checks``: the
benches and checks of earlier releases, the bank clock bench on the RTL
and the routed netlist with its two spoiled cases, and the metal-ECO
stages on the exercise change with their spoiled cases. It took 49 min
48 s on this machine and ended with exit 0. The two final DEFs came out
byte for byte those of the recorded runs (sha256 9adbd80e… for the
partition, cf00e831… for the top).

.. code-block:: text

   SIGNOFF OPEN column_readout (not signed off): 27 passed; open: goals; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN periphery (not signed off): 28 passed; open: levels, goals; not applicable: lock, frozen, rebuilt, faults

The clone has no locked limits beside it, so the lock check does not
apply there. The record check passed on both (partition setup
+0.262 ns, hold +0.116 ns, 9.68 mW; top +0.330 ns, +0.135 ns,
99.42 mW). The partition is open on its power goal, the top on the
outline and power goals and on the partition's open verdict, each a row
of signoff/pending. In ``make checks`` flat timing gave ``func`` setup
+0.269 ns at ss and hold +0.133 ns at ff, every bank read in 5 cycles
and wrote in 3, all 25 chains shifted, and the bank clock bench passed
on the RTL and the netlist.

Release bars, 1.4
-----------------

``signoff run --release`` ran on each level from the working build of
commit cac8715, whose DEFs are those of the clean run, each into a
folder of its own, the partition first:

.. code-block:: text

   SIGNOFF FAIL column_readout (not signed off): 28 passed; failed: goals; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL periphery (not signed off): 29 passed; failed: levels, goals; not applicable: frozen, rebuilt, faults

Nothing may be open under the release bars. The partition fails them on
its power goal alone (``fail power_mw: 9.6813 (at most 9.39)``), and the
top on its outline and power goals (``fail die_area_um2: 4.9178e+06``,
``fail power_mw: 99.42 (at most 60)``) and on the levels check, which
reads the partition's failed release run. The lock and record checks
pass at both levels. The partition's run took about 14 minutes and the
top's about 18.

Release 1.3
-----------

``make signoff`` ran once on a fresh clone of commit 20286e8 (release
1.3) with an empty build/, outside CI. It built release 1.2 (layout
scripts of commit 4b9cd3c) from the RTL to GDS at both levels, then the
1.3 ECO on the 1.2 top (ECO stage of commit 78555b6, whose route keeps
the clock nets' nondefault spacing), ran the sign-off command on the
three configurations, then ``make checks`` on the 1.2 layout and ``make
eco-checks`` on the ECO layout, the scan-list and ECO-spacing cases
included. It took 69 min 41 s on this machine and ended with exit 0.
The three final DEFs came out byte for byte those of the recorded runs
(sha256 9b3a75a2… for the partition, 9d01e777… for the 1.2 top,
21211e98… for the ECO).

.. code-block:: text

   SIGNOFF PASS column_readout: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN periphery (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF OPEN periphery_eco (not signed off): 30 passed; open: goals; not applicable: lock, rebuilt, faults

The clone has no locked limits beside it, so the lock check does not
apply there; the record check passed on each configuration (partition
setup +0.338 ns, hold +0.103 ns, 9.39 mW; top +0.169 ns, +0.115 ns,
131.7 mW; ECO +0.167 ns, +0.116 ns, 131.71 mW, 0 cells added, removed,
moved or resized, 23 nets rerouted).

.. list-table:: The project's own checks in the same run, ``make checks`` on the 1.2 layout and ``make eco-checks`` on the ECO layout
   :header-rows: 1

   * - Check
     - 1.2
     - 1.3 ECO
   * - top bench with the event model
     - PASS, 11 of 11 tests, 0 disagreements
     - PASS, 12 of 12 tests (``bunch_reset`` included), 0 disagreements
   * - depth-1 drain, encoder waits, read path (5 cycles from every
       bank, 3 of write latency), four-state (RTL and netlists), port
       budgets in every placed copy
     - PASS
     - PASS
   * - scan shift, 5 and 25 chains
     - PASS, 186 unused spare flip-flops outside the chains
     - PASS, 185 unused spares and the used spare
       ``spare_event_formatter_flop0`` outside the chains, the latter
       named in tests/cases/scan/unscanned_registers.txt
   * - flat timing, ``func`` setup at ss and hold at ff; ``shift``
     - +0.210 and +0.116 ns; +8.167 and +0.116 ns
     - +0.209 and +0.116 ns; +8.167 and +0.116 ns
   * - repeater spacing on the final top, and its spoiled case
     - PASS, 0 of 23,902 signal nets over 800 um; the case fails (903 um)
     - PASS, 0 of 23,916; the case fails (903 um)
   * - scan-list cases (the ECO netlist against the 1.2 list, the 1.2
       netlist against the patched list)
     - 
     - both fail as required
   * - ECO spacing case (a changed net moved beside a clock wire)
     - 
     - fails as required (0.39 um from ``ring_clk`` on met2)

Release bars, 1.3
~~~~~~~~~~~~~~~~~

``signoff run --release`` ran on the ECO configuration in the working
build of commit 20286e8, which is the clean run's build folder (same
DEFs), into a folder of its own:

.. code-block:: text

   SIGNOFF FAIL periphery_eco (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

It fails the release bars on the outline goal alone (``fail
die_area_um2: 4.9178e+06 (at most 4.529e+06)``), the row that
signoff/pending lists for the top; the lock, frozen and record checks
pass. The run took 13 min 0 s with eight jobs.

Release 1.2, and the first ECO layout
-------------------------------------

``make signoff`` ran once on a fresh clone of commit 2842b83 with an
empty build/, outside CI. It built release 1.2 (layout scripts of commit
4b9cd3c) from the RTL to GDS at both levels, then the 1.3 ECO on the
1.2 top (ECO stage and patch of commit 4b2ba14), ran the sign-off
command on the three configurations, and then ``make checks`` on the
1.2 layout and ``make eco-checks`` on the ECO layout. It took 70 min
41 s on this machine and ended with exit 0. The three final DEFs came
out byte for byte those of the recorded runs (sha256 9b3a75a2… for the
partition, 9d01e777… for the 1.2 top, a8546369… for that ECO).

.. code-block:: text

   SIGNOFF PASS column_readout: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN periphery (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF OPEN periphery_eco (not signed off): 30 passed; open: goals; not applicable: lock, rebuilt, faults

Each level reproduced the figures of its recorded run (partition setup
+0.338 ns, hold +0.103 ns, 9.39 mW; top setup +0.169 ns, hold +0.115 ns,
131.7 mW; ECO the same, with 0 cells added, removed, moved or resized
and 23 nets rerouted), so the record check passed on each.

.. list-table:: The project's own checks in the same run, on the 1.2 layout and on the ECO layout
   :header-rows: 1

   * - Check
     - Result
   * - depth-1 drain bench
     - PASS, one word every two cycles at depth 1, every cycle at depth 2
   * - encoder waits over the top bench's runs
     - PASS
   * - event model against the top bench, 11 tests
     - PASS, 0 disagreements (one frame fetched in test mode left out of the order check)
   * - read path, RTL and routed netlists
     - PASS, 5 cycles from every bank, 3 cycles of write latency
   * - scan shift
     - PASS, partition 5 chains, top 25 chains (21,347 registers in
       chains, 186 spare flip-flops outside them)
   * - four-state reset run
     - PASS at both levels, RTL and netlists
   * - flat timing across both levels
     - PASS, ``func`` setup +0.210 ns at ss, hold +0.116 ns at ff;
       ``shift`` setup +8.167 ns, hold +0.116 ns
   * - partition port budgets in every placed context
     - PASS in all four copies and both modes
   * - repeater spacing on the final top, and its spoiled case
     - PASS, 0 of 23,902 signal nets over 800 um on the 1.2 top and 0 of
       23,916 on the ECO top; the spoiled case fails as required (one
       net of 903 um)

Release bars, 1.2
~~~~~~~~~~~~~~~~~

``signoff run --release`` ran on each level of release 1.2 in the
working build of commit 7b9982a, whose partition and top DEFs are those
of the clean run (same sha256), each into a folder of its own:

.. code-block:: text

   SIGNOFF PASS column_readout: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL periphery (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The top fails the release bars on its outline goal alone (``fail
die_area_um2: 4.9178e+06 (at most 4.529e+06)``), the row that
signoff/pending lists; every other check passes, the lock and record
checks included. The runs took 8 min 53 s and 13 min 35 s with eight
jobs.


Release 1.1
-----------

``make signoff`` ran once on a fresh clone of commit 359289b (release
1.1, whose layout scripts are those of commit 0aa65ab) with an empty
build/, outside CI. It rebuilt both levels from the RTL to GDS, ran the
sign-off command on each and then the project's own checks (``make
checks``). It took 40 min 54 s on this machine, with a CI run of the same
commit beside it for the first ten minutes, and ended with exit 0. Both
levels' final DEFs came out byte for byte those of the recorded runs
(sha256 f3875164… for the partition, 5cdf781f… for the top).

.. code-block:: text

   SIGNOFF PASS column_readout: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   figures: ... synth_cells=14546 cell_area_um2=2.5221e+05 power_mw=9.075 setup_slack_ns=0.32103 hold_slack_ns=0.095033
   OPEN  goals        1 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF OPEN periphery (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults
   figures: ... synth_cells=6717 cell_area_um2=1.9373e+05 power_mw=129.33 setup_slack_ns=0.23253 hold_slack_ns=0.12896

Both levels reproduced the figures of the recorded runs, so the record
check passed on each. The lock check has nothing to compare in a clone
and is not applicable there.

.. list-table:: The project's own checks in the same run
   :header-rows: 1

   * - Check
     - Result
   * - depth-1 drain bench
     - PASS, one word every two cycles at depth 1, every cycle at depth 2
   * - event model against the top bench, 11 tests
     - PASS, 0 disagreements (one frame fetched in test mode left out of the order check)
   * - read path, RTL and routed netlists
     - PASS, 5 cycles from every bank, 3 cycles of write latency
   * - scan shift
     - PASS, partition 5 chains, top 25 chains (21,347 registers)
   * - four-state reset run
     - PASS at both levels, RTL and netlists
   * - flat timing across both levels
     - PASS, ``func`` setup +0.273 ns at ss, hold +0.136 ns at ff;
       ``shift`` setup +8.106 ns, hold +0.136 ns
   * - partition port budgets in every placed context
     - PASS in all four copies and both modes

.. code-block:: text

   read latency bank 0: 5 cycles
   ...
   read latency bank 7: 5 cycles
   READ PATH PASS
   flat timing periphery: PASS
   context budgets: PASS
   port budgets: PASS

The design is not signed off: the top's outline goal stays in
signoff/pending, and it is the only item that the top leaves open.

Release bars, 1.1
~~~~~~~~~~~~~~~~~

``signoff run --release``, where nothing may stand open, ran on the
partition in the working build of commit 359289b, whose partition DEF and
GDS are those of the clean run (same sha256), and on the top in the
clean clone after ``make signoff``:

.. code-block:: text

   SIGNOFF PASS column_readout: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL periphery (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults

The top fails the release bars on its outline goal alone (``fail
die_area_um2: 4.9178e+06 (at most 4.529e+06)``), the row that
signoff/pending lists; every other check passes, the record check
included. The top's run took 18 min 24 s with six jobs.

Release 1.0
-----------

``make signoff`` ran once on a fresh clone of commit 8a7ae9a (release
1.0) with an empty build/, outside CI. It rebuilt both levels from
the RTL to GDS, ran the sign-off command on each and then the project's
own checks (``make checks``). It took 2,037 s (34 min) on this machine,
with a CI run of the same commit beside it for part of the time.

.. code-block:: text

   SIGNOFF PASS column_readout: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   figures: ... cell_area_um2=2.5527e+05 power_mw=9.2732 setup_slack_ns=0.228 hold_slack_ns=0.094115
   OPEN  goals        1 of 2 items passed
           fail die_area_um2: 4.9178e+06 (at most 4.529e+06) [open: 8.6% over ...]
   SIGNOFF OPEN periphery (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults
   figures: ... cell_area_um2=1.9066e+05 power_mw=129.12 setup_slack_ns=0.42355 hold_slack_ns=0.13478

Both levels reproduced the figures of the recorded runs (runs/signoff.csv),
so the record check passed on each. The lock check had nothing to compare
in the clone and is not applicable there.

.. list-table:: The project's own checks in the same run
   :header-rows: 1

   * - Check
     - Result
   * - depth-1 drain bench
     - PASS, one word every two cycles at depth 1, every cycle at depth 2
   * - event model against the top bench, 11 tests
     - PASS, 0 disagreements (one frame fetched in test mode left out of the order check)
   * - read path, RTL and routed netlists
     - PASS, 5 cycles from every bank, 3 cycles of write latency
   * - scan shift
     - PASS, partition 5 chains, top 25 chains
   * - four-state reset run
     - PASS at both levels, RTL and netlists
   * - flat timing across both levels
     - PASS, func setup +0.119 ns at ss, hold +0.132 ns at ff
   * - partition port budgets in every placed context
     - FAIL, ``frm_done`` of ``u_column0`` and ``u_column3`` over the 5.0 ns
       output budget by 0.398 and 0.185 ns at ss (signoff/pending)

``make checks`` therefore ended with exit 2, and ``make signoff`` with it.
The design is not signed off: the top's outline goal and the
``frm_done`` context budget stay in signoff/pending.

Release bars, 1.0
~~~~~~~~~~~~~~~~~

``signoff run --release`` ran on each level in the same clone after
``make signoff``, where nothing may stand open:

.. code-block:: text

   SIGNOFF PASS column_readout: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL periphery (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults

The top fails the release bars on its outline goal alone, the row that
signoff/pending lists.
