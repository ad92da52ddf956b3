Scan shift on the bench's sequential models
===========================================

scripts/scan_shift.sh shifts a walking one, then zeros and a random word,
through every chain of the routed netlists in Verilator at the 50 ns shift
clock, with ``scan_en`` and ``test_mode`` high. Each chain must give the
walking one back after exactly the length that the layout's scan stitching
reports in 4_place.log, and every bit after it must match. The flip-flops,
latches and clock gates now take their models from
tests/cases/sequential_cells.v, as the read path bench does, and only the
combinational cells come from the kit's Verilog. Before it builds, the
script lists the sequential cells of the netlists and fails if one has no
model there. A cell counts as sequential when its model in the kit holds a
flip-flop or latch primitive. After the build it checks that the simulator
set aside the kit's declaration of each such cell in favour of the bench's.

The netlists are the build of commit 8442b54, read in place:

.. list-table::
   :header-rows: 1

   * - Netlist
     - SHA-256 (first 16 digits)
   * - build/column_readout/7_final.v
     - e830feea9c9da522
   * - build/periphery/7_final.v
     - 258e09b4a8a7f365

Command: ``scripts/scan_shift.sh``, which runs ``column_readout`` and then
``periphery`` with the partition netlist linked under ``u_column0`` to
``u_column3``. The two levels took 64 s together, builds included, with
four build jobs.

Sequential cells
----------------

Every flip-flop is a scan flip-flop and no lock-up latch is used. The top's
counts include its four partitions.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Partition
     - Top
   * - sky130_fd_sc_hd__sdfrtp_1, _2, _4
     - flip-flop
     - 947, 264, 75
     - 5259, 1294, 340
   * - sky130_fd_sc_hd__sdfstp_1, _2, _4
     - flip-flop
     - 156, 88, 15
     - 641, 360, 60
   * - sky130_fd_sc_hd__sdfxtp_1, _2, _4
     - flip-flop
     - 3144, 36, 0
     - 13206, 180, 4
   * - sky130_fd_sc_hd__sdlclkp_1, _2, _4
     - clock gate
     - 148, 23, 1
     - 629, 100, 21

All twelve already had a model, so tests/cases/sequential_cells.v is
unchanged. The flip-flops add up to 4,725 in the partition and 21,344 at
the top, and the chains hold exactly as many.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Length
     - Bits checked
     - Result
   * - column_readout
     - 0 to 3
     - ``clk``
     - 1164
     - 3525
     - pass
   * - column_readout
     - 4
     - ``ring_clk``
     - 69
     - 240
     - pass
   * - periphery
     - 5j to 5j+3 (j = 0 to 3)
     - ``clk``
     - 1164
     - 3525
     - pass
   * - periphery
     - 5j+4 (j = 0 to 3)
     - ``ring_clk``
     - 69
     - 240
     - pass
   * - periphery
     - 20
     - ``clk``
     - 567
     - 1734
     - pass
   * - periphery
     - 21 to 23
     - ``clk``
     - 566
     - 1731
     - pass
   * - periphery
     - 24
     - ``ring_clk``
     - 179
     - 570
     - pass

Both levels pass on all chains (5 and 25), with no wrong or unknown bit.
A trace of the partition netlist from each ``scan_out`` back through the
``SCD`` pins to its ``scan_in`` found the same five lengths as the layout's
log.

Spoiled netlists
----------------

Two copies of build/column_readout/7_final.v were spoiled under /tmp. The
spoiled register sits in chain 0 with 500 registers ahead of it
(``g_dcol[1].u_fetch.g_entry[3].entry[2]``).

* Tie: its ``SCD`` is tied to ``1'b0``.
* Swap: its ``SCD`` and that of the register at the same place in chain 1
  (``g_dcol[9].u_fetch.g_entry[0].entry[11]``) are exchanged. Both chains
  then keep their length and their register count but trade tails, so only
  the random word can show the fault.

They were run with ``NETLIST=`` at the partition and with
``PARTITION_NETLIST=`` at the top. The same inputs went through the script
of commit 8442b54, which takes every cell from the kit.

.. list-table::
   :header-rows: 1

   * - Input
     - Bench's models
     - Kit's models
   * - partition, tie
     - FAIL, chain 0 never returns the walking one, 586 of 3525 bits wrong
     - same figures, FAIL
   * - partition, swap
     - FAIL, chains 0 and 1 have 578 of 3525 bits wrong each
     - same figures, FAIL
   * - top, swap in the partition
     - FAIL, 8 of 25 chains (0, 1, 5, 6, 10, 11, 15 and 16, with 578 to
       598 of 3525 bits wrong)
     - same figures, FAIL
   * - real netlists, both levels
     - PASS
     - PASS, same figures

With the kit's models the check would have caught both spoils, and it gave
the same pass on the real netlists, so the earlier pass stands. The fault
that the read path bench met with the kit's models did not appear in
shift. A six-register
chain of the kit's cells, clocked directly, through two clock buffers and
through a clock gate, also moved its bit by one register per edge in this
Verilator (5.046).

The script also fails, with its own message, on each of these inputs at
the partition:

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - ``MODELS=`` a missing file
     - missing /tmp/l_probe/no_such_models.v
   * - ``MODELS=`` a copy without sdfstp_4
     - no model of sky130_fd_sc_hd__sdfstp_4
   * - ``NETLIST=`` a netlist cut after 60,000 lines
     - the bench does not build
   * - ``BUILD_LIMIT=5``
     - the bench did not build within 5 s
   * - ``RUN_LIMIT=0.01``
     - the shift did not end within 0.01 s
   * - a bench whose output loses chain 3's line
     - chain 3: FAIL, 0 result lines

The read path bench, which shares the models, still passes
(``tests/run_read_path.sh netlist``: 5 cycles of read latency from every
bank, 3 of write latency into every bank). None of its inputs had
changed, so Verilator kept its earlier build of the same netlists and only
the workload ran again.

Not checked here
----------------

The run covers shift only. Capture with ``scan_en`` low is not simulated.
The chains pass between gated and ungated clocks without lock-up latches,
and a zero-delay simulation cannot show the skew there. That is left to the
hold checks of the ``shift`` mode. The SRAM banks are not in any chain.
