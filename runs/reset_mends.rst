Frame flags and configuration load after a reset
================================================

Two faults of release 1.6 showed only in the first cycles after a reset.
Both are mended in the RTL of release 1.7, and both levels were laid
out again by a new run of the flow.

Frame flags
-----------

A partition registered ``region_flag & enable`` into each fetch unit at
``frame_load``, and ``cluster_port`` held a start in ``start_waiting``
until the mask's first load after a ``clk`` reset had been seen. A frame
started in the first cycle after a reset of ``clk`` alone therefore took
its flags at the eighth edge after ``rst_n`` rose (the synchronized ring
state at edge 4, the load at 5, ``configured`` at 6, ``frame_load`` at 7),
and one started while the ring was still in reset took them only after
the ring's first load, some 110 cycles later. By then the matrix showed
other flags, and windows of regions whose flag had been clear were read.

``frm_start`` is now registered twice over: ``flag_load`` follows it
alone, and every fetch unit takes the raw flags at that edge, while
``frame_load`` still waits for the mask and takes each unit's enable bit
into a one-bit ``active`` register, which gates the windows left to
select. A disabled double-column keeps its flags but selects nothing.
Synthesis gives the partition 14,277 cells against 14,358 in release
1.6, since the gates that masked the flags are gone.

Configuration load after a reset
--------------------------------

``config_crossing`` loaded ``held`` once as soon as the synchronized
ring state was seen after a reset, with no tie to the ring side, and
raised ``loaded`` at once. A ``ring_load`` whose held change fell within
the 10 ns ring-to-``clk`` bound before that edge left a mix of old and
new bits in force until the toggle's own load, two to four edges later:
in a partition's mask, and at the top in ``frame_length``,
``strobe_spacing`` and ``trigger_latency``.

The toggle of such a load reaches the synchronizer's first stage by the
next ``clk`` edge, within the same bound, and is taken there at the
following edge if that first sample resolves to the old value. Its own
load then comes at the fifth edge after the load after the reset at the
latest, and ``loaded`` now rises at that edge. A first version of the
mend compared the toggle with its reset value after the reset, so a
toggle that had stood at 1 loaded ``held`` once more one edge after the
load after the reset, again with nothing to show it settled; the
four-state round below with the ring load at that edge found the mask
unknown for one sample while ``loaded`` was high. The load after a reset
now takes the synchronized toggle as seen.

Tests
-----

.. list-table:: Directed checks, before and after the mends
   :header-rows: 1

   * - Check
     - RTL of release 1.6
     - Release 1.7
   * - four-state, toggle high, ring load before the load after the reset
     - FAIL at both levels
     - PASS, RTL and netlist
   * - four-state, toggle low, the same
     - FAIL at both levels
     - PASS, RTL and netlist
   * - four-state, toggle high, ring load one edge later
     - FAIL at both levels
     - PASS, RTL and netlist
   * - reset-start bench, early_frames: a frame at each of the first four edges after a ``clk`` reset
     - FAIL, 6203 errors
     - PASS
   * - reset-start bench, late_ring: a frame while the ring is in reset at power-up
     - FAIL, 2909 errors
     - PASS

The four-state rounds force ``held`` unknown for 10 ns after the ring
load and hold the toggle synchronizer's first stage at its old value at
its first sample. A crossing that raises ``loaded`` after three or four
settling stages fails the rounds at edge 5, and the first version of the
mend failed the round at edge 6. The top's rounds judge the
configuration alone: its slots' latency limit follows
``trigger_latency`` before ``loaded`` rises and, once unknown, holds
behind its own gate in simulation, although no slot can be in use then.

The sign-off bench of the partition is locked, so the flag mend's cases
stand in a bench of their own, tests/reset_start_tb.sv, which the
partition's sign-off runs in its coverage and mutant checks. Each window
holds one seed, so every window read gives one known word. The bench
checks every select move against the regions flagged at the edge after
the sampling edge and against the ring's mask, that every window of a
flagged region of an enabled double-column is read, each double-column's
words in order, and ``frm_done``. On the RTL before the mend the first
error of early_frames is "double-column 0 selected window 4 of region 1,
which was not flagged (flags a401)". With ``flag_load`` taken one edge
late both runs fail, and with frames started before the mask is loaded
early_frames fails. Taking the flags one edge early would pass, since
they are equal at the sampling edge and the next. The bench runs on the
RTL alone: sign-off's gate-level runs take the locked bench only.

The port comparisons with release 1.5 now take this release's
configuration crossing into the reference. With the 1.5 crossing every
top run differed from clk cycle 107 on (``mtx_strobe``, the first frame
opening five edges later) and the partition's ``reset_both`` and
``test_mode`` runs at cycles 243 and 196. With it, both levels' twelve
runs are equal throughout (489,686 and 370,261 cycles): the flag mend
shows in no run of the sign-off benches.

Layout
------

Both levels were laid out again by a new run of the flow. The first
layout, with the layout scripts of release 1.6, put the partition's
registers 2.20 ns behind its clock pin at ss (2.56 ns in release 1.6).
The top's balance counted each delay cell before a partition pin as
0.20 ns, while the cells took 0.153 to 0.156 ns, and left ``u_column3``
early:

.. code-block:: text

   clock balance: u_column3 +2 -0 delay cells, registers at 6.468 ns, then 6.775 ns, against the top's mean 6.909 ns
   clock report: FAIL, periphery func ss_100C_1v60: u_column3 registers -0.176 ns from the top's mean, beyond 0.15 ns

The balance now counts 0.155 ns a cell. A CI run on a clean clone of the
layout with that change then failed the placed partition's floorplan
check:

.. code-block:: text

   floorplan columns        FAIL  1 of 12423 double-column cells more than 5.0 um outside their own column

The cell, ``g_dcol[4].u_fetch._452_``, stood at x = 252.31 um against its
column's edge at 246.875 um, moved there by the legalization after the
placement's second repair. Double-column cells now return to their
columns after both repairs (871 cells at the second call), and the check
passes. The partition's insertion is then 2.31 ns, and the ECO's balance
adds no delay cell before any partition pin.

.. list-table:: Sign-off, whole runs with ``--record``
   :header-rows: 1

   * - Figure
     - ``column_readout`` 1.6
     - ``column_readout`` 1.7
     - ``periphery`` 1.6
     - ``periphery`` 1.7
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
   * - reset recovery at ss
     -
     -
     - +5.01 ns
     - +5.62 ns

``make checks`` passes on the released layouts, the clock report with
the copies -0.051 to 0.000 ns from the top's mean at ss and -0.022 to
+0.010 ns at ff, and flat timing with +0.305 ns of setup at ss and
+0.102 ns of hold at ff. The top's group balance placed 189 delay cells
after the tree and 93 in the ECO, and its clock network takes 6.10 mW
(``make power-groups``). ``make bank-timing`` and ``make
power-breakdown`` were not run on the 1.7 layouts.

``make build/periphery/7_final.gds`` on a fresh clone of the layout
scripts' commit, with an empty build folder, took 4 min 24 s from
synthesis and gave both final DEFs byte for byte (sha256 6165b30c… for
the partition, a41d96e1… for the top). The whole ``make signoff`` was
not run from a clean checkout for this release.
