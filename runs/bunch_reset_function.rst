Bunch reset flag of header 1, function
======================================

Release 1.3 sets bit 15 of header 1 (``bunch_reset``) when a bunch
reset was sampled after the edge that loaded the previous event's
header 1, up to and including the edge that loads this one, or since
the ``clk`` reset ended. The frozen RTL, bench, model and
specification are unchanged. The change is ``eco/bunch_reset.patch``,
which ``make eco-source`` applies to a copy under ``build/eco/src`` and
which ``eco/make_patch.sh build/eco/src`` writes again from an edited
copy. ``designs/periphery_eco.json`` is generated from
``designs/periphery.json`` by ``make designs/periphery_eco.json``.

The patch adds one register, ``bunch_reset_seen``, to the event
formatter and takes ``trg_bunch_reset`` through the event builder. The
testbench checks bit 15 of every event against the bunch resets that it
drove. The ``stamps`` run (and ``+test=bunch_reset`` on its own) places
bunch resets three to one cycles before, at, and one to three cycles
after the edge that takes header 0, between headers while words are
sent, at random with back-pressure, before and during a ``clk`` reset,
and in the first cycle after it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make eco-source``
     - the patch applies without fuzz, 8 files
   * - ``make eco-synth``
     - 6773 cells, 2448 registers, estimated slack +0.003 ns (frozen RTL: 6729 cells, 2447 registers, +0.002 ns)
   * - ``make eco-bench``
     - 12 passed, 0 failed (107 s)
   * - ``make eco-bench-base``
     - 11 of 12 runs fail, each on the flag check alone; ``reset_sweep`` sends no event and passes (112 s)
   * - ``make eco-model``
     - 12 passed, 0 failed, 0 disagreements
   * - ``make eco-bench-netlist NETLIST=build/periphery_eco/7_final.v``
     - 12 passed, 0 failed, on the ECO's routed top with the 1.2 partition's netlist
   * - ``make eco-bench-netlist NETLIST=build/periphery/7_final.v FLAG_FAILURE=1``
     - 1 passed, 11 failed, all 11 on the flag alone, on the 1.2 routed netlists

The netlist runs became possible once tests/cases/sequential_cells.v
modelled ``sky130_fd_sc_hd__dfrtp_1``, the spare flip-flops' cell.

A line of ``eco-bench-base``::

   +test=workload: fail on the bunch_reset flag
       ERROR at 26328.5 ns, cycle 2110: event 0 for stamp 999: bunch_reset flag is 0, expected 1

The flag run of the patched bench prints::

   bunch_reset: 43 of 92 events flagged, 12 bunch resets at a header 1 load, 1 one edge after

Synthesized netlist
-------------------

``eco/cone.py`` traces a register's D input in ``build/eco/1_synth.v``
and proves it equal to a stated function. The new register
``u_event_builder.u_formatter.bunch_reset_seen`` (``dfrtp_1``, reset by
the synchronized ``rst_n``) has 18 gates in its cone, and its D input
was proved equal to::

   (bunch_reset_seen | trg_bunch_reset)
     & ~(active & ~beat[2] & ~beat[1] & ~beat[0] & (~evt_valid | evt_ready))

In ``build/periphery/1_synth.v`` the net
``u_event_builder.u_formatter._0019_`` was proved equal to ``advance``,
``(~evt_valid | evt_ready) & (active ? (beat != 2 | buffered != 0) :
pending)``. Synthesis of the patched RTL maps the whole data path of
``evt_data[15]`` again (53 gates against 36), so a gate-by-gate
comparison with the frozen netlist says nothing about the ECO's size.
The proofs of the two ``evt_data[15]`` cones against the written
functions did not finish within 600 s and are unchecked.
