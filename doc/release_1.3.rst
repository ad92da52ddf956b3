Release 1.3
===========

Release 1.3 sets bit 15 of header 1, ``bunch_reset``, which was
reserved. It is a metal-only change of the release 1.2 top: the patch
eco/bunch_reset.patch changes the RTL, the event model, the testbench
and the Interface's flag table in a copy of the sources (``make
eco-source``), and the ECO stage (``make final-periphery_eco``,
commit 4b2ba14) wires 13 spare cells of the 1.2 top as
eco/bunch_reset.tcl lists them. The 1.2 RTL, scripts and partition are
unchanged, so ``make`` still rebuilds release 1.2 and then the ECO.

The design is not signed off. The ECO's own configuration
(signoff/periphery_eco.toml) gives SIGNOFF OPEN on the outline goal
alone. Its frozen check passes: the base layers, ports, pins, pin order,
outline, via3, met4, via4 and met5 equal those of the 1.2 top, and no
cell is added, removed, moved or resized. 23 nets are routed again, on
li1 to met3, so the masks li1, mcon, met1, via, met2, via2 and met3
change (runs/periphery_eco.rst).

Function
--------

``bunch_reset`` is 1 in an event whose header 1 was loaded for the link
at or after the first bunch reset (``trg_bunch_reset`` high at a rising
edge of ``clk``) since the previous event's header 1 was loaded, or
since the ``clk`` domain left reset. Like every trigger input, a bunch
reset counts from the first edge at which the ports accept transfers
after ``rst_n`` rises (Interface, Resets). A bunch reset at the very edge that loads header 1
counts for that event and not for the next (Interface as patched, the
record Bunch reset flag of header 1, function).

The patched bench's check fails on the 1.2 RTL (11 of 12 runs, on the
flag alone), and passes on the patched RTL and on the ECO's routed
netlists (12 of 12). Sign-off proves the ECO's netlist equal to the
synthesized patched RTL.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 top
     - 1.3 top
   * - setup at ss_100C_1v60
     - +0.169 ns
     - +0.169 ns
   * - hold
     - +0.115 ns
     - +0.115 ns
   * - flat timing, func, setup at ss and hold at ff
     - +0.210 and +0.116 ns
     - +0.211 and +0.116 ns
   * - power under the workload
     - 131.7 mW
     - 131.7 mW
   * - spare cells used
     - 
     - 13 of 187

Open
----

- The flag register is a spare flip-flop without a scan twin, so it is
  on no chain, and in capture it holds a value that the scan patterns
  do not set. A test program must mask ``evt_data[15]``'s capture
  (design review, row 46).
- The ECO's wires keep the minimum spacing of the rules to the held
  clock nets, not the clock tree's double spacing (design review,
  row 49). Sign-off's timing on the extracted layout, coupling
  included, passes.
