Frame handshake
===============

On the layout of release 1.0 (commit 49482c0) the port budget check found
``frm_done`` of ``u_column0`` and ``u_column3`` needing 5.40 and 5.19 ns of
the cycle at ss against the partition's 5.0 ns output budget, while
``frm_start`` reached the outer partitions' pins 7.54 ns after the top's
mean register, inside a raised 8.5 ns input budget. Both paths were read
cell by cell at ss_100C_1v60 in flat timing of both levels (sta with both
netlists and their SPEF, ``func`` constraints), in ``u_column0``.

Where the time went
-------------------

.. list-table:: ``u_column0`` at ss on the release 1.0 layout
   :header-rows: 1

   * - Segment
     - ``frm_done``
     - ``frm_start``
   * - launching register and its clock
     - the partition's reset synchronizer, 6.00 ns
     - frame control's start register in the centre gap, 5.51 ns
   * - inside the partition
     - clock-to-output 0.78 ns, reset bypass multiplexer 0.30 ns,
       inverter 0.18 ns, AND with the reset 0.42 ns, output buffer
       0.26 ns: 1.94 ns
     - input buffer 0.40 ns, hold buffer 0.28 ns, logic 0.13 ns
   * - across the top, about 2.4 mm
     - seven repeaters (buf_2 to buf_6, clkbuf_4, an antenna buffer),
       0.34 to 0.55 ns each at slews up to 0.36 ns: 3.81 ns
     - clock-to-output 0.87 ns, then eleven repeaters and inverters of
       one tree that feeds all four partitions: 4.63 ns
   * - capturing register and its clock
     - frame control's done register, 4.95 ns, 1.05 ns before the
       partition's registers
     - the partition's ``idle`` register, 5.43 ns

Three causes add up:

- ``frm_done`` was ``idle & rst_n``. The synchronized reset, with its test
  bypass, reached the output through an inverter and an AND, 1.16 ns that
  a register output does not have, and a reset input reached an output
  through logic.
- Both ends of the 2.4 to 2.9 mm wire were frame control's registers in
  the centre gap, so the whole wire counted against the partition's port
  budgets. The top's own timing of these paths had 4.6 ns of slack, so the
  repair sized their repeaters for slew and length alone (0.5 ns a stage,
  where a buf_8 stage would take about 0.3 ns).
- Frame control's registers were clocked about 1 ns before the
  partitions' registers, which came from the top's trees at whatever
  depth the tree builder gave their clock pins.

Fix
---

- RTL. ``frm_done`` is the ``idle`` register itself, reset low, so it
  rises at the first edge after the reset ends rather than at the edge
  that ends it. The specification (Interface, partition frame port) says
  so, and the partition bench checks both edges. On the RTL of release
  1.0 the new check fails in 12 of the bench's runs ("frm_done is high
  before the first clk edge after the reset ended"); the handshake's own
  latencies, from ``frm_start`` to the fall and from the last word to the
  rise, are unchanged. Frame control keeps one start register for each
  partition (``frm_start[3:0]``), which synthesis keeps apart.
- Floorplan. ``place_partition_registers`` (flow/setup.tcl) fixes each
  partition's start and done registers in the row under its frame pins
  before global placement. The wire across the die now runs from the
  centre's logic to these registers and back, between two of the top's
  registers with the whole cycle.
- Budgets. The frame ports get half of the cycle, 6.0 ns, as the cluster
  port, with a minimum of -0.3 ns on both, so that the hold padding for
  the skew between the levels sits inside the partition
  (Constraints, Partition port budgets).
- Clock. The partitions' clock pins take their taps directly and get
  delay cells until their registers meet the top's mean register (Plan,
  Clock structure), so the capturing and launching registers of the
  handshake no longer stand a nanosecond apart.

Result
------

Flat timing and the port budget check on the layout of commit 0aa65ab
(``scripts/flat_timing.sh``, ``scripts/port_budgets.sh``), ss_100C_1v60:

.. list-table:: Frame ports, worst margin against the partition's budget in ``func``
   :header-rows: 1

   * - Copy
     - Release 1.0, max
     - Release 1.1, max
     - Release 1.1, min
   * - ``u_column0``
     - -0.398 ns (``frm_done``)
     - +4.785 ns (``frm_start``)
     - +0.322 ns (``frm_done``)
   * - ``u_column1``
     - +2.837 ns
     - +4.750 ns (``frm_start``)
     - +0.308 ns (``frm_done``)
   * - ``u_column2``
     - +2.593 ns
     - +4.878 ns (``frm_start``)
     - +0.343 ns (``frm_done``)
   * - ``u_column3``
     - -0.185 ns (``frm_done``)
     - +4.899 ns (``frm_start``)
     - +0.354 ns (``frm_done``)

The release 1.0 margins are against the 5.0 ns output budget of that
release; those of 1.1 against 6.0 ns. The context check passes in all
four copies in both modes, and ``context_budgets`` has left
signoff/pending.

In ``u_column0`` the partition's ``frm_done`` now reaches the done
register 1.30 ns after the partition's clock-to-output, all of it the
partition's own hold delay cell for the -0.3 ns minimum, and the start
register reaches the partition pin 0.79 ns after its clock. Flat timing
of the whole paths gives 9.05 ns of setup slack for ``frm_done`` and
7.83 ns for ``frm_start``, against 4.63 and 5.10 ns before. The
partitions' registers lie 0.09 ns before the top's mean at ss
(``make clock-report``).

On the layout of the commit before (fa0f37a) the frame registers beside
the outer partitions were still clocked from the centre's tap, whose
tree then spanned the die; the frame margins were already +3.9 to
+4.6 ns there, but the top's registers stood at 7.8 ns at ss and the
matrix inputs of ``u_column1`` missed setup at sign-off, which the
commit 0aa65ab mended (Plan, Clock structure).

Not run: a layout with the RTL change alone or the placement change
alone, so the share of each in the result is not measured.
