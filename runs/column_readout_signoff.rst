Partition sign-off
==================

The partition's layout in build/column_readout was current: every
stage's content stamp matched the RTL (with ``frm_done`` high at the end
of reset and the held register of ``column_config`` kept through a ring
reset) and the flow, which already buffered every port and repaired the
limits with the test ports free of case analysis. The whole sign-off then
ran once on it:

.. code-block:: sh

   signoff run -j 4 signoff/column_readout.toml --out build/signoff_g2/column_readout

It ended SIGNOFF OPEN: 28 checks passed and only ``record`` was open,
since runs/signoff.csv had no row yet. A second whole run with
``--record`` (out build/signoff_g2/column_readout_record) wrote
runs/signoff.csv; its only failure was the pending row for ``record``
itself, under which nothing failed any more, so the row was removed.

.. list-table:: Partition, before and after
   :header-rows: 1

   * - Figure
     - Earlier layout
     - This run
   * - setup WNS, ss_100C_1v60
     - +0.159 ns
     - +0.159 ns
   * - hold WNS, ff_n40C_1v95
     - +0.122 ns
     - +0.122 ns
   * - clock pin slew at tt_025C_1v80
     - 172 ps on 72 of 4724 pins
     - 110 ps
   * - worst slew at ss (clock gates' SCE)
     - 0.976 ns on 68 pins
     - within 0.75 ns
   * - ports without a buffer
     - 1061
     - 0
   * - gatesim, rtl, power, ir
     - failed, layout older than the RTL
     - pass
   * - router violations, DRC
     - 0
     - 0
   * - clock latency, skew
     -
     - 2.41 ns, 156 ps
   * - power, IR drop
     -
     - 9.16 mW, 0.17 mV
   * - cells, cell area, die
     -
     - 14,530 cells, 231,752 um2, 1580 x 261.12 um

The clock-pin slew and the clock gates' SCE slew needed no new setting
in this run: the tree met 150 ps at the typical corner as built, and the
scan enable was already repaired as a signal.

After these runs the partition's RTL changed again (the ring side of
``config_crossing`` at 06:27), so ``make`` rebuilt the partition. That
rebuild is not signed off yet.
