Release 1.3
===========

Release 1.3 is commit 20286e8. It sets bit 15 of header 1,
``bunch_reset``, which was reserved. It is a metal-only change of the release 1.2 top: the patch
eco/bunch_reset.patch changes the RTL, the event model, the testbench
and the Interface's flag table in a copy of the sources (``make
eco-source``), and the ECO stage (``make final-periphery_eco``, as of
commit 78555b6) wires 13 spare cells of the 1.2 top as
eco/bunch_reset.tcl lists them. The 1.2 RTL, scripts and partition are
unchanged, so ``make`` still rebuilds release 1.2 and then the ECO.
A clean-checkout ``make signoff`` of commit 20286e8 built both and ran
the three sign-off configurations and the project's checks, exit 0
(runs/release_signoff.rst).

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
     - +0.167 ns
   * - hold
     - +0.115 ns
     - +0.116 ns
   * - flat timing, func, setup at ss and hold at ff
     - +0.210 and +0.116 ns
     - +0.209 and +0.116 ns
   * - power under the workload
     - 131.7 mW
     - 131.7 mW
   * - spare cells used
     - 
     - 13 of 187

Open
----

- The flag register is a spare flip-flop without a scan twin, so it is
  on no chain. The scan check names it in
  tests/cases/scan/unscanned_registers.txt (added by the patch) and fails
  on any used spare that the list lacks. The patched Interface's test
  section gives the procedure that holds it at 0 in capture (an
  ``rst_n`` pulse before each pattern's shift, ``trg_bunch_reset`` low
  during the shift); that procedure was derived from the netlist and
  not simulated, and the register's next-state logic is not covered by
  scan test (design review, row 46).
- Release 1.2's spare flip-flops are all ``dfrtp_1``, since repair sized
  them down, and the configuration group's run on ``clk`` while the
  logic beside it runs on ``ring_clk`` (design review, rows 47 and 48).
  Both are base-layer matters for the next spare cells.

Closed since the first 1.3 layout: the ECO route kept only the layers'
own spacing to the held clock nets, 29 pairs closer than the clock
tree's rule. The ECO stage now keeps every held net's nondefault rule
by obstructions and checks the spliced route against the rules
(design review, row 49); the layout of commit 78555b6 has no pair
closer than the rule. That route moved setup from +0.169 to +0.167 ns
and hold from +0.115 to +0.116 ns in the ECO's whole sign-off.
