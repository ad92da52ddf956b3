Top flat timing
===============

scripts/flat_timing.sh periphery read the routed top's netlist and
SPEF (build/periphery/7_final.v and 7_final.spef, built from the
scripts of commit f3f6a60) with the routed partition's netlist linked under each of
u_column0 to u_column3 and its SPEF read with -path for each, then
timed each mode at the slow and fast corners with the mode's SDC.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, ss_100C_1v60
     - +0.286 ns
     - +0.096 ns
   * - func, ff_n40C_1v95
     - +3.486 ns
     - -0.036 ns
   * - shift, ss_100C_1v60
     - +7.871 ns
     - +0.096 ns
   * - shift, ff_n40C_1v95
     - +9.341 ns
     - -0.036 ns

The check fails. Hold misses at the fast corner on the matrix inputs
into the partitions, as sign-off's hierarchical timing shows with the
partition's views (-0.096 ns there, since the views carry the
partition's worst arcs). The script also reports 277 drivers with no
parasitics in the top's SPEF, besides 58 ties, which it counts as a
failure; they are the top's nets that the flow's extraction left out
and are not yet traced.

The same script on the partition alone, with sign-off's extracted
parasitics, gave sign-off's own figures at every mode and corner.

scripts/scan_shift.sh periphery passed on the same netlist: 25 chains,
21,344 registers, chains 20 to 23 of 566 or 567 registers and chain 24
of 179, every walking one out after exactly its chain's length.

Buffered floorplan
------------------

On the layout of commit 8d6e68b (runs/periphery_signoff.rst), with each
corner's SPEF from the kit's rules for that corner, the check reads:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, ss_100C_1v60
     - -0.161 ns
     - +0.342 ns
   * - func, ff_n40C_1v95
     - +3.432 ns
     - +0.055 ns
   * - shift, ss_100C_1v60
     - +7.848 ns
     - +0.342 ns
   * - shift, ff_n40C_1v95
     - +9.357 ns
     - +0.055 ns

The 277 drivers without parasitics were outputs that drive nothing (an
SRAM's unused read port ``dout0``, antenna load gates, the unused output
of tie cells); the script now counts them apart (335 in all), and every
driver with a load is annotated. Hold now passes. Setup misses at ss on
ports into the top's clock gates (``trg_bunch_reset`` to the gate of
``u_frame_control.g_slot[1]``, -0.161 ns): flat, the constraints' mean
clock arrival counts the partitions' own registers, which the stock
tree clocks up to 2 ns after the top's, so every top port's budget moves
later. It stays open with the clock tree (signoff/pending rows
flat_timing and clock_tree).


H-tree and corrected views
--------------------------

On the layout of commit 1926791 (periphery_signoff.rst),
scripts/flat_timing.sh periphery gave:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, ss_100C_1v60
     - +0.321 ns
     - +0.401 ns
   * - func, ff_n40C_1v95
     - +3.755 ns
     - +0.097 ns
   * - shift, ss_100C_1v60
     - +8.077 ns
     - +0.401 ns
   * - shift, ff_n40C_1v95
     - +9.445 ns
     - +0.097 ns

The check passes, with every driver that has a load annotated (334
outputs drive nothing). The partitions' registers now run 0.18 ns ahead
of the top's at ss (periphery_clock_tree.rst), where the stock tree and
the uncorrected views had them 0.6 ns behind.

On the layout of commit 174a03d (SRAM inputs under the antenna rule),
scripts/flat_timing.sh periphery passes: func setup +0.360 ns at
ss_100C_1v60, hold +0.047 ns at ff_n40C_1v95 (shift +8.103 and
+0.047 ns), 340 outputs that drive nothing.
