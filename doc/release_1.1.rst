Release 1.1
===========

Release 1.1 is commit 359289b. Its layout scripts are those of commit
0aa65ab, from which ``make signoff`` builds both levels from a
clean checkout to GDS and ``make views`` their hand-off views. Its clean
``make signoff`` and ``signoff run --release`` of both levels are
recorded in runs/release_signoff.rst.

The design is not signed off. The partition gives SIGNOFF PASS, and the
top gives SIGNOFF OPEN, open on its outline goal alone, which stays
listed in signoff/pending after the three attempts of release 1.0. The
project's own checks pass, the partition's port budgets in every placed
context among them. The clean-checkout ``make signoff`` of commit
359289b took 40 min 54 s, rebuilt both layouts byte for byte and ended
with exit 0.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Commit
     - Layout scripts of
   * - 1.0
     - 8a7ae9a
     - 49482c0
   * - 1.1
     - 359289b
     - 0aa65ab

Changes since 1.0
-----------------

- Frame handshake. ``frm_done`` of ``u_column0`` and ``u_column3`` needed
  5.40 and 5.19 ns against the partition's 5.0 ns output budget. The time
  went to the reset path in front of the partition's pin, to slew-sized
  repeaters over 2.4 to 2.9 mm of the top, and to a nanosecond of clock
  skew between frame control and the partitions (runs/frame_handshake.rst).
  ``frm_done`` now comes straight from a register, which rises at the
  first edge after the reset ends (Interface, partition frame port), and
  frame control has a start and a done register for each partition, fixed
  beside the partition's frame pins. The frame and cluster ports have
  budgets of 6.0 ns with a minimum of -0.3 ns, and every context passes.
- Clock. The top's taps and clock groups are balanced with delay cells,
  so the top's registers spread 0.27 ns at ss against 0.82 ns, within the
  0.3 ns that the flow asks of the tree. The partitions' clock pins take
  their taps through delay cells, balanced after the tree and on the
  extracted routes, and the frame registers take their nearest tap
  (Plan, Clock structure). The clock path that a partition shares with
  the top's registers now ends at the tap, so the derates cost about
  0.1 ns more on the paths between the levels, and the top's setup
  margin is 0.233 ns against 0.424 ns.
- ECO. The ECO finishes the route before it extracts and stops with an
  error on a leftover violation or antenna net. The north band admits
  the matrix port buffers, their rows' taps and the repair cells on the
  port nets, which the floorplan check counts.
- Views. The hand-off views are built from the release layout and each
  level's Liberty models are timed against its extracted layout
  (``make views-timing``, runs/handoff_views.rst).
- Checks. Flat timing, the port budgets and the clock reports read the
  SPEF with its coupling kept; the partition's mutant 19 has a test; the
  layout tool's own options stand in tools/.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``column_readout``
     - ``periphery``
   * - die
     - 1580 x 261.12 um
     - 6400 x 768.40 um
   * - setup at ss_100C_1v60
     - +0.321 ns
     - +0.233 ns
   * - hold
     - +0.095 ns
     - +0.129 ns
   * - power under the workload
     - 9.08 mW
     - 129.3 mW
   * - static IR drop
     - 0.009%
     - 0.95% VDD, 1.00% VSS
   * - mutants caught, default and control draw
     - 30 of 30, 20 of 20
     - 27 of 30, 19 of 20
   * - flat timing, both levels
     - setup +0.273 ns at ss, hold +0.136 ns at ff (func); shift +8.106 and +0.136 ns
     -

Open
----

- The top's outline goal: 768.40 um of height against 707.66 um
  (runs/periphery_outline.rst).
- Both levels' Liberty models are optimistic at ``rst_n`` and
  ``ring_rst_n``, whose 10 ns bound no model can carry; integration
  times them by flat timing (Integration notes).
- The top's mutant survivors 10, 11, 28 and 97, argued in
  runs/bench_mutants.rst.
- The SRAM has a typical view only, so every figure on a path through a
  bank is an estimate.
