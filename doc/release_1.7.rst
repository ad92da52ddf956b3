Release 1.7
===========

Release 1.7 is commit 681191f, with the layout scripts of commit
1f7174c; its notes and records follow in the next commits. It mends two
faults of release 1.6 in the first cycles after a reset, and both levels
were laid out again by a new run of the flow from the mended RTL.

- A partition takes a frame's flags at the edge after the one that
  samples ``frm_start``, also when the frame must wait for its mask
  after a reset of ``clk``. The mask is taken with them, or, for a frame
  started before the configuration counts as loaded after that reset, at
  the third edge after it does (Interface, Partition port).
- The configuration counts as loaded five ``clk`` edges after its load
  after a reset, once a ``ring_load`` that changed the held
  configuration under that load has been loaded again, so a mix of old
  and new bits never reaches a partition's mask or the top's frame
  length, strobe spacing and trigger latency (Interface, Clocks and
  resets).

The ports of both levels behave as in release 1.5 over every run of the
sign-off benches, with this release's configuration crossing in the
reference, and the sign-off benches are unchanged. The causes, the
directed checks and their results before and after are in
runs/reset_mends.rst.

Sign-off
--------

The partition ``column_readout`` is signed off: SIGNOFF PASS at
4.26 mW against its goal of 8.0 mW. The top ``periphery`` gives SIGNOFF
OPEN on the locked outline goal alone, at 75.91 mW against its goal of
93.0 mW.

.. list-table:: Sign-off, whole runs with ``--record``
   :header-rows: 1

   * - Figure
     - ``column_readout`` 1.6
     - ``column_readout`` 1.7
     - ``periphery`` 1.6
     - ``periphery`` 1.7
   * - verdict
     - PASS
     - PASS
     - OPEN (outline goal)
     - OPEN (outline goal)
   * - setup WNS at ss
     - +0.392 ns
     - +0.314 ns
     - +0.219 ns
     - +0.298 ns
   * - hold WNS
     - +0.124 ns
     - +0.125 ns
     - +0.118 ns
     - +0.098 ns
   * - power under the workload
     - 4.55 mW
     - 4.26 mW
     - 77.25 mW
     - 75.91 mW
   * - cells after synthesis
     - 14,358
     - 14,277
     - 6,872
     - 7,118
   * - cell area
     - 264,679 um2
     - 260,470 um2
     - 201,109 um2
     - 197,600 um2

The partition's mutants check caught 29 of 30 and 20 of 20 with its
directed benches, the top's 26 of 30 and 19 of 20. The new survivor of
both, a fetch unit's flags without their reset, changes no output, since
a fetch unit selects nothing until ``frame_load`` sets its ``active``
register (runs/bench_mutants.rst). Coverage is 100% of lines at both
levels and 98.02% and 98.53% of branches. ``make views`` passes on all
22 views, and ``make views-timing`` fails at the two reset inputs alone,
with 23 ps or less elsewhere, within its tolerance, as in every release.

Layout
------

The layout scripts are those of release 1.6 with two changes. The
partition's registers now lie 2.31 ns behind its clock pin at ss
(2.56 ns in release 1.6), and the top's clock balance, which reads that
figure from the partition's build, counted each delay cell before a
partition pin as 0.20 ns. The cells take 0.153 to 0.156 ns on the new
partition, so the count left ``u_column3`` 0.176 ns early in the clock
report of the first layout, beyond its bound of 0.15 ns; the balance now
counts 0.155 ns a cell. The placement's legalization after its second
repair left one double-column cell 5.4 um beyond its column, over the
floorplan check's 5 um, and double-column cells now return to their
columns after both repairs. On the released layouts the four copies lie
-0.051 to 0.000 ns from the top's mean at ss and -0.022 to +0.010 ns at
ff, the top's group balance places 189 delay cells after the tree and 93
in the ECO, and its clock network takes 6.10 mW. A clean checkout
rebuilds both final DEFs byte for byte (runs/reset_mends.rst).

Open
----

- The top's locked outline goal (signoff/pending), as in every release.
- The Liberty views' reset inputs (``make views-timing``), as in every
  release.
- The top's four-state rounds judge its configuration alone, since its
  slots' latency limit takes ``trigger_latency`` before the
  configuration counts as loaded. No slot can be in use then.
- The reset-start bench runs on the RTL alone, and a flag capture one
  edge early would pass it.
- Everything else listed open at release 1.6 (README, Status).
