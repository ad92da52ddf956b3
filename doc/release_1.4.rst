Release 1.4
===========

Release 1.4 is commit cac8715, with the layout scripts of commit
b202672. It is a base-layer respin of both levels. The ``bunch_reset``
flag of header 1, a metal-only change of the 1.2 top in release 1.3, is
now in the RTL, and each SRAM port is clocked only at its accesses and
at the edges that deselect it. The
function at the ports is that of release 1.3, and the sign-off benches
are those of 1.3 unchanged, so the power of the two releases is measured
under the same workload.

The design is not signed off. Both levels give SIGNOFF OPEN: the
partition on its power goal of no rise over release 1.2, the top on the
locked outline goal, on this release's power goal of 60 mW and on the
levels check, which finds the partition's verdict open
(signoff/pending, runs/power.rst). A clean-checkout ``make signoff`` of
commit cac8715 rebuilt both levels byte for byte and ran both sign-off
configurations and the project's checks, exit 0 in 49 min 48 s
(runs/release_signoff.rst).

Function
--------

The flag's register (``bunch_reset_seen`` in the event formatter) is an
ordinary register on one of the top's scan chains, and the list of
unscanned registers is empty again. The flag's behaviour is the one
that the Interface gives since release 1.3, and the sign-off bench's
bunch reset case passes on the RTL and on the routed netlists.

The 1.3 ECO's patch, edits and configuration are not part of main. The
metal-ECO stages stay in the flow for the next change (``ECO_EDITS``),
and ``make eco-exercise`` runs them on each new base with a change that
keeps the function, followed by their spoiled cases.

SRAM clock gates
----------------

Each bank's two ports have a clock gate each in ``bank_ram``, placed
within 30 um of the port's clock pin. The enable is the port's
registered request, the one that drives ``csb``, ORed with a closing
register. The closing register passes the edge after each run of
accesses, at which the macro takes ``csb`` high and closes its row, and
opens the gates during reset, so that a reset deselects the macros (the
design review's rows 53 and 54, found on the first layout with gates).
In test mode the gates are open. Read latency stays 5 cycles for every
bank and write latency 3, and the half-cycle read data register keeps
its slack (+4.16 ns at ss and +4.95 ns at ff, against +4.02 and +4.91 ns
in release 1.2).

The bank clock bench (``make bank-clocks``, in ``make checks``) counts
each port's accesses and clock edges over the workload and fails on any
edge other than an access, a closing edge or an edge of a reset. It
passes on the RTL and on the routed netlist, and fails on a gate held
open and on a closing register held low.

Base layers
-----------

The spare cells are placed again from the new netlists, in the same
groups, and the tables of the plan are written from the final layouts.
The spare flip-flops are listed at ``dfrtp_1``, the size that repair
left them at in release 1.2, and the configuration group's flip-flops
take ``ring_clk`` (design review rows 47 and 48). The router's copy of
the technology LEF states the kit's least hole areas on met3 to met5,
since a via's pad closed a met4 hole of 0.16 um2 on the first 1.4
layout, which sign-off's DRC found.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (1.3 ECO)
     - 1.4
   * - top setup at ss_100C_1v60
     - +0.169 ns (+0.167 ns)
     - +0.330 ns
   * - top hold
     - +0.115 ns (+0.116 ns)
     - +0.135 ns
   * - partition setup and hold
     - +0.338 and +0.103 ns
     - +0.262 and +0.116 ns
   * - top power under the workload, the block's total
     - 131.7 mW
     - 99.42 mW
   * - SRAM clock edges in it
     - 35.56 mW
     - 1.73 mW
   * - partition power, each copy
     - 9.39 mW
     - 9.68 mW
   * - flat timing, func, setup at ss and hold at ff
     - +0.210 and +0.116 ns
     - +0.269 and +0.133 ns
   * - spare cells, top and partition
     - 187 (1.37%) and 209 (1.02%)
     - 187 (1.39%) and 209 (1.02%)

The power figures of the banks rest on the macro's typical view, which
charges every clock edge alike; the saving is that view's estimate, and
a deselected macro's own draw is not modelled.

Open
----

- The top's outline goal and both power goals (signoff/pending).
- Design review rows 58 to 61: the read data slack and the banks'
  power are estimates of the typical view, scan test cannot find a
  broken SRAM clock gate, and the configuration spare group has no
  ``clk`` flip-flop.
- The mutants, models and views of release 1.3 that were open stay open
  (README).
