Release 1.2
===========

Release 1.2 is commit f992fff. Its layout scripts are those of commit
4b9cd3c, from which ``make signoff`` builds both levels from a clean
checkout. It adds spare cells to the base layers of both levels, so that
a later change of function costs metal masks alone. Its whole sign-off
runs and the clean-checkout ``make signoff`` are recorded in
runs/signoff.csv and runs/release_signoff.rst.

The design is not signed off. The partition gives SIGNOFF PASS, and the
top gives SIGNOFF OPEN on its outline goal alone, which stays listed in
signoff/pending. The project's own checks pass. The outlines are those
of release 1.1.

Changes since 1.1
-----------------

- Spare cells. Each level has groups of eleven cells (two inverters, a
  NAND2, a NOR2, an AOI21, an OAI21, a MUX2, an XOR2, a buffer and two
  flip-flops with asynchronous reset) beside the logic that a change is
  most likely to reach, inputs tied low and outputs open: 19 groups in
  the partition (1.02% of its logic cells) and 17 at the top (1.37%).
  The plan lists them (Readout periphery plan, Spare cells). The
  flip-flops are clocked and on no chain.
- Routing. The route stage repairs slew once more after its hold
  repair, without the wire length bound. Four hold buffers on a port
  buffer's net had left 0.95 ns of slew in the partition.
- Clock trunk. Each 1,600 um side run of the trunk has a buffer midway,
  since one buffer left 0.756 ns of slew at the half.
- Checks. The top's final DEF is held to the 800 um repeater bound in
  ``make checks``, the encoder's waits of mutant 11 are counted by a
  kept bench (``make encoder-waits``), and the scan shift check counts
  the spare flip-flops apart.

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
     - +0.338 ns
     - +0.169 ns
   * - hold
     - +0.103 ns
     - +0.115 ns
   * - power under the workload
     - 9.39 mW
     - 131.7 mW
   * - static IR drop
     - 0.014%
     - 0.98% VDD, 1.03% VSS
   * - mutants
     - 30 of 30, 20 of 20
     - 27 of 30, 19 of 20
   * - flat timing, func
     - 
     - setup +0.210 ns at ss, hold +0.116 ns at ff
