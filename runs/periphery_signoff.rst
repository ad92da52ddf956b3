Top sign-off, first run
=======================

The top's first whole sign-off ran on its final layout (floorplan of
periphery_global_route.rst, clock tree of periphery_clock_tree.rst) with
the partition's three timing views:

.. code-block:: sh

   signoff run -j 4 signoff/periphery.toml --out build/signoff_g2/periphery

It was stopped after 22 minutes, with every layout and timing check
done and the bench, coverage, mutants, levels and goals still to come,
so that the partition's sign-off could run where the top's levels and
LVS checks look for it. The lines that fail:

.. code-block:: text

   crossings   unlisted/func: u_top_config.u_config_crossing.running (ring_clk) to
               u_top_config.u_config_crossing.u_ring_sync.stage (clk)
               synchroniser/u_ring_reset_sync.release_q: matches no crossing
   antenna     net20321 on met3 at u_column3/frm_start (ratio 6287.55, at most 4025.60),
               net22719 on met3 at u_column1/scan_in[3] (ratio 581.33, at most 400.00)
   electrical  slew/func/ss_100C_1v60: 13 pins over; worst u_event_builder._1372_/B 0.8848 ns
               port_buffers: 4864 ports meet logic with no buffer or pad between
   slack       hold/func/ff_n40C_1v95: -0.029273 ns, mtx_window_data[1908] to
               u_column3/mtx_window_data[372]; 32 of 9490 endpoints miss, by 0.4479 ns in all
   drc         rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um2' at (2582.54, 31.48)
   lvs         inside/column_readout: nothing shows that this macro is clean

Size, structure, equivalence, rtl, placement, macros, grid, routing,
parasitics, corners, IR drop, power, clocks, sdc, constrained,
exceptions and gatesim passed. Setup is +0.392 ns.

The crossing is the ring side's new running flag of ``config_crossing``
(as in the partition), and its entry now replaces the ring reset
synchronizer's. A run of that check alone afterwards (``--only
crossings``, out build/signoff_g2/periphery_crossings) passed both items
and left a third: ``ring_rst_n`` and ``rst_n`` reach the partitions'
pins, which it counts as resets that reach no flip-flop, since the
partitions are timed by their views. The antennas sit on long met3 nets into partition pins,
which the flow's own check after routing passed (0 net violations), so
the flow's diode repair and sign-off's check disagree about the
partition's pins. The DRC marker lies in the read channel under bank 3,
where the met4 straps meet the bank's supply ring. The LVS error and the
levels check need the partition's whole sign-off under build/signoff,
which ran after this run was stopped. Slack and the unbuffered matrix
ports are discussed in periphery_clock_tree.rst.

Last build
----------

After the partition's last build and the new leaf setting
(periphery_clock_tree.rst), ``signoff run -j 4 signoff/periphery.toml
--only slack,electrical,antenna,drc,clocks,routing`` (out
build/signoff_g2/periphery_final) passed antenna, drc, clocks and
routing. Hold got worse: -0.096 ns at ff_n40C_1v95 on 1282 ends (-28.5 ns
in all), -0.097 ns at tt_025C_1v80 and -0.054 ns at ss_100C_1v60, all at
the partitions' matrix inputs (worst ``mtx_window_data[1946]`` to
``u_column3/mtx_window_data[410]``); setup passes. Ten pins are over the
slew limit (0.901 ns at ``antbuf25471/A``), and the 4864 matrix ports
still have no buffer.


Whole run on the buffered floorplan
-----------------------------------

The die grew to 6400 x 806.68 um for five rows north of the partitions'
halo, where every matrix port gets a buffer and hold repair its delay
cells. A repair stage on the routed layout (``flow/eco.tcl``) mends
hold and limits on extracted wires, the global routes are repaired with
30% of slew margin, and the flow now extracts each corner with the
kit's rules for it, after which its own timing agrees with sign-off's
within 0.1 ns (before, its extraction of two corners in one session
read hold at ff 0.2 ns worse). The layout is that of commit 8d6e68b.

.. code-block:: sh

   signoff run -j 8 --record signoff/periphery.toml --out build/signoff/periphery

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           drop/VDD 1.4509 % (at most 2), 26.1 mV at g_bank[3].u_ram.u_sram
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      all 86.667 % (at least 85), 26 of 30 caught
   PASS  coverage     lines 100 %, branches 99.69 %
   PASS  levels       build/signoff/column_readout/report.json says PASS
   SIGNOFF PASS periphery: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - setup WNS, ss_100C_1v60
     - +0.392 ns
     - +0.328 ns
   * - hold WNS, any corner
     - -0.096 ns (1,282 ends at ff)
     - +0.101 ns
   * - slew misses at ss
     - 10
     - 0
   * - matrix ports without a buffer
     - 4864
     - 0
   * - IR drop VDD, partitions drawing their power
     - 1.26%, partitions at 0 W
     - 1.45%
   * - mutants caught
     - 25 of 30
     - 26 of 30
   * - clock skew, sign-off's figure
     - 0.525 ns
     - 0.304 ns

The run took 11 minutes with eight jobs. Sign-off passes, but the review
of this floorplan found that the north rows' cells spend more of the
matrix ports' time than the partition's budgets leave to the top, that
the supply pins are not on the south edge alone, and that the clock is
still the stock tree (doc/design_review.rst rows 29 to 32, and rows of
signoff/pending). Flat timing across both levels misses setup by
0.161 ns at ss (periphery_flat_timing.rst).
