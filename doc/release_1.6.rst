Release 1.6
===========

Release 1.6 is commit e95e747, with the layout scripts of commit
27b381e; its notes and records follow in the next commits. It is a
base-layer respin of both levels with no new function. The top's clock
balance takes the partition's insertion from the partition's own build,
the top's synchronized reset runs on a planned trunk, and no clock gate
of the top takes its enable from an input port. The ports of both
levels behave as in release 1.5, cycle for cycle. The sign-off benches
are those of release 1.5 unchanged, and the power goals stay.

The partition ``column_readout`` is signed off: SIGNOFF PASS at
4.55 mW against its goal of 8.0 mW. The top ``periphery`` gives SIGNOFF
OPEN on the locked outline goal alone, at 77.25 mW against its goal of
93.0 mW. Every check of ``make checks`` passes on the 1.6 layouts, and
the clean-checkout ``make signoff`` exits 0 (runs/release_signoff.rst).

Causes
------

Release 1.5 left two of the project's own checks failing on the top.
Their causes are recorded in runs/ before any change was made:

- The partition's insertion. The top's balance counted a typed 2.42 ns,
  measured on the first gated partition, against the released
  partition's 2.68 ns, so the partitions' registers lay 0.445 ns after
  the top's mean at ss. The 1.5 placement step had moved 31 registers
  by a few microns, and the tree builder then built one more level above
  the partition's gates (runs: Partition clock insertion).
- The reset recovery. A top balanced to 2.68 ns lost 0.79 ns of reset
  recovery at bank 0 because the synchronized reset had no
  distribution of its own. The repairs strung its 1,657 loads on one
  chain, which a small change of placement made 2.4 ns longer (runs:
  Reset recovery at bank 0).
- The flat timing miss. Flat timing starts the input paths from the
  register nearest the mean clock arrival, which the late partitions
  moved 0.36 ns later than sign-off's reference. The rest was
  extraction: the router's engine puts more capacitance on short nets
  than sign-off's with the same rules, and the flow took the platform's
  via3 and via4 resistances, a ninth and a sixtieth of the kit's (runs:
  Top input paths in flat timing and at sign-off).

Clock balance
-------------

``make insertion`` measures the partition's register mean behind its
clock pin on its routed layout at ss, for pin edges of 0.10 and
0.45 ns, and the top's floorplan depends on that file, so no insertion
is typed into the top's scripts. The balance takes every arrival midway
between early and late at ss. After the tree each partition pin has a
chain of at least two delay cells; the ECO adds or removes cells on the
extracted wires, routes and extracts the changed chains, and then sizes
the cell before each pin. On the released layouts the four copies'
registers lie -0.069 to +0.041 ns from the top's mean at ss and
-0.025 to +0.013 ns at ff (0.445 and 0.150 ns in release 1.5), and
``make clock-report`` now fails beyond 0.15 ns in any copy (plan,
Clock structure). Flat timing and the partition's budgets in all four
contexts pass in both modes.

Reset distribution
------------------

The top's synchronized reset runs on a trunk of buf_16 cells every
350 um along the channel above the bank row, each with a buf_16 tap
that takes the loads nearest to it (plan, Reset distribution).
Sign-off's recovery check gives 5.01 ns or more at ss, at bank 7, and
the flow's extraction 4.99 ns or more at every bank, against 1.55 ns at
bank 0 of the 1.5 layout in the flow's extraction (runs: Reset recovery
at bank 0).

Gate enables
------------

``make gate-enables`` traces each top gate's enable back to registers
and fails on an input port; it found 7 of 87 gates on the 1.5 netlist
and none of 86 on 1.6. The frame slots' entry gates, the sent event
count's gate and the event header's gate now open on registered
supersets of their conditions, which the registers keep exactly, and
the top configuration's held copy is loaded through its data enable on
the free ``ring_clk``. The entry gates take ``scan_en`` on their test
pin. ``make port-compare`` and ``make port-compare-top`` compare both
levels' ports with release 1.5 over every bench run (486,544 and
369,765 cycles, all equal), and each fails on a case that moves one
output by a cycle. The top's gated groups have an edge bound of their
own (``make gate-edges-top``), on the RTL and the routed netlist, which
fails with a gate held open.

Extraction
----------

Every extraction of the flow now takes the kit's cut resistances, as
sign-off's does. The capacitance difference stays, and the flow closes
on its own, slower figure (plan, Timing budgets).

Sign-off
--------

.. list-table:: Sign-off, whole runs with ``--record``
   :header-rows: 1

   * - Figure
     - ``column_readout`` 1.5
     - ``column_readout`` 1.6
     - ``periphery`` 1.5
     - ``periphery`` 1.6
   * - verdict
     - PASS
     - PASS
     - OPEN (outline goal)
     - OPEN (outline goal)
   * - setup WNS at ss
     - +0.403 ns
     - +0.392 ns
     - +0.323 ns
     - +0.219 ns
   * - hold WNS
     - +0.124 ns
     - +0.124 ns
     - +0.116 ns
     - +0.118 ns
   * - reset recovery at ss
     -
     -
     - not recorded
     - +5.01 ns (bank 7)
   * - power under the workload
     - 4.55 mW
     - 4.55 mW
     - 77.52 mW
     - 77.25 mW
   * - static IR drop
     - 0.008%
     - 0.008%
     - 0.52%, 0.54%
     - 0.52%, 0.54%
   * - line and branch coverage
     - 100%, 97.94%
     - 100%, 97.94%
     - 100%, 98.20%
     - 100%, 98.51%
   * - mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20

The top's new survivor, mutant 17, loads slot 2's open time at the
wrong edges; the locked bench passes it, and the comparison with
release 1.5 fails it in all twelve runs, as a case of ``make
port-compare-top-cases`` (runs/bench_mutants.rst). The partition's
layout differs from 1.5 only by the ECO's repairs on the kit's via
resistance. ``make views`` passes on all 22 views, and ``make
views-timing`` fails at the two reset inputs alone, as in every release
(runs/handoff_views.rst).

Review
------

One fresh review of the changed plan (clock balance, reset
distribution, enables, extraction) gave rows 76 to 85 of
doc/design_review.rst. Its two serious rows are closed: the reset trunk
nets that neighbours could flip (row 77) and the missing bound on the
partitions' clock offset (row 79). Row 64 is closed by the clock report
above.

Open
----

- The top's locked outline goal (signoff/pending), as in every release.
- The Liberty views' reset inputs (``make views-timing``), as in every
  release.
- Top mutants 10, 11, 29 and 96, argued in runs/bench_mutants.rst, and
  17, which the port comparison catches.
- Design review rows 58 to 60, 82 to 84: the older gates' enables, the
  event header's among them, are not observed by scan, the top's gate
  edge bound is loose for the slots' entry gates, and no check proves
  that each new enable contains its exact condition.
- The partition's held configuration gate takes its enable from the
  ``ring_load`` pin, which the top drives from its port on the 100 ns
  ``ring_clk``.
- No sequential proof against release 1.5.
- The partition's tree keeps its 1.5 form; a tree planned from its sink
  spread, about 0.2 ns shorter by estimate, was not built (runs:
  Partition clock insertion).
