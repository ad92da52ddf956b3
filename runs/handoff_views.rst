Hand-off views
==============

Chip integration receives, for the top ``periphery`` and for the partition
``column_readout``, the assembled GDS, the LEF abstract, a Liberty timing
model at each corner, the netlist, SPEF at each corner and the SDC of each
mode. They are built from the final layouts and checked for completeness:

.. code-block:: sh

   make -j3 views              # views of both levels, then scripts/check_views.py
   make check-views-cases      # the check on the spoiled copies in tests/cases/views

Each level's views stand in build/views/LEVEL/ (not committed), with the
logs of their sessions in build/views/LEVEL/log/.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - ``periphery``
     - ``column_readout``
   * - GDS
     - LEVEL.gds
     - copy of 7_final.gds, with the partitions and SRAMs merged (the file
       that sign-off's LVS reads)
     - copy of 7_final.gds
   * - LEF
     - LEVEL.lef
     - abstract of 7_final.odb, written in the ss session
     - copy of the partition's abstract, which the top's layout reads
   * - Liberty
     - LEVEL_ss.lib, LEVEL_tt.lib, LEVEL_ff.lib
     - timing model of 7_final.odb, one session per corner
     - copies of the partition's timing views, which the top's layout and
       sign-off read
   * - netlist
     - LEVEL.v
     - copy of 7_final.v
     - copy of 7_final.v
   * - SPEF
     - LEVEL_ss.spef, LEVEL_tt.spef, LEVEL_ff.spef
     - the extraction of the model's session at that corner
     - one extraction session of 7_final.odb per corner
   * - SDC
     - LEVEL_func.sdc, LEVEL_shift.sdc
     - the mode's SDC as the timer writes it after reading it on the ss
       and ff SPEF, with the clock tree built and clocks propagated
     - same

The top's timing model is written as the partition's is, by
flow/abstract.tcl on the top's 7_final.odb. Each session loads one corner
and reads the constraints without their ``set_driving_cell`` line, with
the clock tree taken as built, so that the clock insertion counts into
every arc. The wires are extracted with that corner's rules and read back
from SPEF before the model is written. The script takes its source stage,
output folder and thread count from the environment, and its defaults
still give the partition's views. Run for the partition into a scratch
folder, the changed script wrote a LEF, three Liberty files and driverless
SDC files that were byte for byte those of the build.

.. list-table:: Corner data of the views
   :header-rows: 1

   * - Corner
     - Cells
     - Extraction rules
     - Block views at the top
   * - ss
     - sky130_fd_sc_hd__ss_100C_1v60
     - rules.openrcx.sky130A.max.calibre
     - SRAM typical view, column_readout_ss.lib
   * - tt
     - sky130_fd_sc_hd__tt_025C_1v80
     - rules.openrcx.sky130A.nom.calibre
     - SRAM typical view, column_readout_tt.lib
   * - ff
     - sky130_fd_sc_hd__ff_n40C_1v95
     - rules.openrcx.sky130A.min.calibre
     - SRAM typical view, column_readout_ff.lib

The layout's own settings name block views for ss and ff only, so the tt
session of the top gets them from flow/flow.mk.

Rebuild
-------

The views hold each level's final files (7_final.odb, 7_final.v,
7_final.gds, and for the partition its abstract and three timing views) by
a content stamp, and the flow scripts and constraints by another. The
final files are no prerequisites, so ``make views`` takes the layout as it
stands and never starts a layout stage (``make final-periphery`` does
that). After a new date on the top's 7_final.odb with the same content,
``make -j3 views`` ran the check alone. In a scratch copy of the checkout
and of the build, a top netlist with one line added made ``make -j3 views``
redo every view of the top and none of the partition's, and the run after
it the check alone. Each session runs on one thread, so ``-j3`` uses at
most three.

The first version extracted every SPEF in a session of its own. At tt the
top's session then read no SRAM or partition view, and its wires came out
different from those of the model's session, which reads them:

.. list-table:: The top's tt extraction of the same 7_final.odb
   :header-rows: 1

   * - Session
     - Pieces of metal
     - Coupling capacitors
     - Total net capacitance
     - Nets that differ
   * - without the block views
     - 842,727
     - 344,170
     - 333.808 pF
     - 5,947 of 23,339
   * - with them (the model's session)
     - 519,606
     - 341,800
     - 333.268 pF
     - none

The top's SPEF is therefore the one its timing model was written on. At
ss and ff the views' SPEF differ from the layout's own 7_final SPEF of the
same corner only in the last digit of some values (1,524 of 1,203,315
lines of the top's ss file), and their totals agree to 0.1 fF.

Check on the release layouts
----------------------------

scripts/check_views.py compares the pins of each LEF and Liberty, and the
ports of each SPEF, with the netlist's ports (names and directions, bus
bits expanded, supply pins left out). It also checks that the GDS has the
level as its only top cell and places every cell type of the netlist as
often as the netlist does, with a layout in each, that each Liberty file
holds one cell of the level in a library named LEVEL_CORNER with the
corner's nominal voltage and temperature, that each SPEF has every net
closed, and that each SDC sets ``current_design``, creates a clock and
names no port outside the netlist. A missing or unreadable file, an
unparsed Liberty statement or a crash fails its view.

The run of 2026-12-24 took the release 1.0 layouts of commit 49482c0 (the
top's 7_final.odb with sha256 e6ff7e3e…, the partition's 2a058a03…) on a
checkout at commit 196f3af, whose view scripts are those of 49482c0. A
clean ``make -j2 views`` took 36.2 s (60.1 s of CPU), the check alone
9.6 s, and the views take 388 MB. No view failed, so nothing had to be
mended:

.. code-block:: text

   views column_readout  netlist      PASS  1269 ports, 22622 instances
   views column_readout  gds          PASS  top cell column_readout, 175 cell types, 22622 instances as in the netlist
   views column_readout  lef          PASS  1269 pins match the netlist
   views column_readout  liberty_ss   PASS  1269 pins match the netlist
   views column_readout  liberty_tt   PASS  1269 pins match the netlist
   views column_readout  liberty_ff   PASS  1269 pins match the netlist
   views column_readout  spef_ss      PASS  23662 nets, 1269 pins match the netlist
   views column_readout  spef_tt      PASS  23662 nets, 1269 pins match the netlist
   views column_readout  spef_ff      PASS  23662 nets, 1269 pins match the netlist
   views column_readout  sdc_func     PASS  clocks clk ring_clk
   views column_readout  sdc_shift    PASS  clocks clk ring_clk
   views periphery       netlist      PASS  4956 ports, 19262 instances
   views periphery       gds          PASS  top cell periphery, 170 cell types, 19262 instances as in the netlist
   views periphery       lef          PASS  4956 pins match the netlist
   views periphery       liberty_ss   PASS  4956 pins match the netlist
   views periphery       liberty_tt   PASS  4956 pins match the netlist
   views periphery       liberty_ff   PASS  4956 pins match the netlist
   views periphery       spef_ss      PASS  24480 nets, 4956 pins match the netlist
   views periphery       spef_tt      PASS  24480 nets, 4956 pins match the netlist
   views periphery       spef_ff      PASS  24480 nets, 4956 pins match the netlist
   views periphery       sdc_func     PASS  clocks clk ring_clk
   views periphery       sdc_shift    PASS  clocks clk ring_clk
   views PASS

The top's model gives ``evt_valid`` a clock-to-output of 5.86 ns at ss,
3.15 ns at tt and 2.06 ns at ff at the first entry of its table, so each
corner's model has its own delays and the clock insertion. The top's ss
and ff SPEF differ from the layout's own 7_final SPEF in 1,310 of
1,349,052 lines at ss and 15 of 1,214,654 at ff, all in the last digit,
and their total net capacitance is the same (397.879 pF and 320.386 pF).

Both timing-view rules hold on these scripts. Every Liberty model is
written in a session that loads one corner (``CORNER`` in
flow/abstract.tcl), from the constraints without their
``set_driving_cell`` lines. flow/views.tcl writes no model. Its SDC
session loads both corners, which only decides the register that
``at_mean_arrival`` takes as reference, and the SDC view keeps the
drivers and loads, since it is the level's own constraints.

Spoiled views
-------------

``make check-views-cases`` copies the views as links, lets each case
replace one file, and requires the check to exit nonzero with a FAIL on
the case's view. On the release views all eleven cases failed as required
(97.6 s):

.. list-table::
   :header-rows: 1

   * - Case
     - Line of the check
   * - lef_pin_dropped
     - ``column_readout lef FAIL 1 missing (mtx_window_data[7])``
   * - lef_direction_turned
     - ``periphery lef FAIL 1 direction differs (evt_valid)``
   * - liberty_pin_renamed
     - ``periphery liberty_ff FAIL 1 missing (trg_valid); 1 not in the netlist (trg_valid_n)``
   * - liberty_bus_bit_renamed
     - ``column_readout liberty_ss FAIL 1 not in the netlist (scan_out[5])``
   * - liberty_corner_missing
     - ``periphery liberty_tt FAIL cannot read …/periphery_tt.lib: No such file or directory``
   * - liberty_corner_swapped
     - ``column_readout liberty_ss FAIL nominal 1.95 V -40 C, not the ss corner's 1.60 V 100 C``
   * - liberty_truncated
     - ``column_readout liberty_tt FAIL unparsed Liberty near line 22503``
   * - spef_corner_missing
     - ``column_readout spef_ff FAIL cannot read …/column_readout_ff.spef: No such file or directory``
   * - sdc_empty
     - ``periphery sdc_shift FAIL empty``
   * - netlist_missing
     - ``periphery netlist FAIL cannot read …/periphery.v: No such file or directory``
   * - gds_cell_missing
     - ``column_readout gds FAIL no cell sky130_fd_sc_hd__sdfxtp_1``

Models against the layout
-------------------------

Each level's Liberty model is timed against the same extracted layout at
ss and ff in the functional mode:

.. code-block:: sh

   make views-timing          # scripts/compare_views.sh, results in build/views/timing/LEVEL_CORNER/
   make views-timing-cases    # the spoiled inputs in tests/cases/views/timing, after views-timing

The layout side links the level's netlist with its SPEF, and at the top
the partition's netlist with its SPEF once for every copy, as flat timing
does. Coupling capacitors are kept as read. It reads constraints/LEVEL_func.sdc with the clock tree taken as
built, writes the constraints as it resolved them, and records the clock
arrival at each reference register that ``at_mean_arrival`` chose. The
model side instantiates the model in a wrapper netlist with the level's
ports and ideal wires, and reads those same constraints with one change:
the model's arcs start at its clock port, so each port delay that refers
to a register takes that register's arrival into its value (added for an
input, subtracted for an output, late for ``-max`` and early for
``-min``). Drivers, loads, clocks, uncertainty, derates and exceptions are
the same on both sides. Both sides run in ``sta`` on four threads, and
two sessions run side by side.

The timer's worst slack at each port, split by the port's own transition,
is compared, so that every input gives its setup and hold arcs and every
output its maximum and minimum clock-to-output arcs. A difference is the
model's slack less the layout's. The clock ports and the ports held
constant by case analysis (``scan_en``, ``test_mode``) are left out. A
class fails when the model is optimistic beyond the tolerance at any
port, or when a port is timed in the layout and not in the model.
Pessimism is reported. The script fails on a missing input, an unparsed
line of the constraints or of a slack list, a missing port or clock, a
class with no arcs and a timer session that ends without its results.

Tolerance
~~~~~~~~~

The tolerance is 25 ps at ss and 15 ps at ff. It covers two effects that
a correct model still shows:

- Interpolation of the model's tables. The comparison bounds it from the
  curvature of every table (h²·f''/8 on each interval, loads up to
  0.1 pF) and prints the bound. The check tables give at most 13 ps at ss
  and 10 ps at ff on both levels. Some delay tables of the partition give
  51 ps at ss, because the 10 fF port load falls in their interval from
  4 fF to 96 fF, yet its outputs matched the layout within 12 ps.
- The wrapper's ideal wires. The port's driving cell charges the model's
  lumped pin capacitance instead of the routed net, and an output drives
  its load without the wire. Both are short port nets, worth a few
  picoseconds. The tolerance keeps 10 ps at ss and 5 ps at ff for them.

A table made 0.1 ns optimistic is therefore found at either corner, as
the spoiled cases show at ss, while a model that only interpolates
passes.

Result
~~~~~~

Run of 2026-12-24 on the release 1.0 layouts of commit 49482c0 and their
views from the run above, with the scripts of commit 196f3af
(``make views-timing``, 69.2 s, 182 s of CPU, sessions of 57 s and 56 s
for the top, 11 s and 12 s for the partition). The largest optimism of
each class, in ns, is given outside the reset ports (which the next
section explains), with the largest pessimism beside it:

.. list-table::
   :header-rows: 1

   * - Level and corner
     - Input setup
     - Input hold
     - Output max
     - Output min
     - Result
   * - column_readout ss
     - +0.012 / -0.001
     - -0.001 / -0.036
     - +0.006 / -0.012
     - +0.002 / -0.006
     - FAIL (reset ports)
   * - column_readout ff
     - +0.002 / -0.001
     - -0.000 / -0.010
     - +0.007 / -0.004
     - +0.001 / -0.002
     - FAIL (reset ports)
   * - periphery ss
     - +0.025 / -0.055
     - +0.047 / -0.051
     - -0.006 / -0.068
     - +0.045 / -0.005
     - FAIL
   * - periphery ff
     - +0.007 / -0.018
     - +0.015 / -0.016
     - +0.001 / -0.023
     - +0.018 / -0.001
     - FAIL

The partition's model matches its layout within 12 ps of optimism and
36 ps of pessimism (``ring_load`` hold at ss) at every port but the two
reset ports. The top's model is optimistic beyond the tolerance at ss in
one setup arc, 70 hold arcs and 69 minimum clock-to-output arcs, and at ff
in 18 minimum clock-to-output arcs:

.. code-block:: text

   compare views periphery ss input setup: mtx_window_data[506] fall optimistic by 0.025 ns (layout 1.172, model 1.197 ns)
   compare views periphery ss input hold: mtx_window_data[1731] rise optimistic by 0.047 ns (layout 1.470, model 1.517 ns)
   compare views periphery ss output min: mtx_window_sel[4] rise optimistic by 0.045 ns (layout 4.779, model 4.823 ns)
   compare views periphery ff output min: mtx_window_sel[196] rise optimistic by 0.018 ns (layout 1.573, model 1.590 ns)

All of them are matrix ports, which pass through the partitions. At the
same ports the top's model is pessimistic in the other check by about as
much (``mtx_window_data[1731]`` setup -0.055 ns, ``mtx_window_sel[4]``
maximum -0.068 ns). The error lay in the layout side of the comparison,
not in the model, as the next section shows.

Model error at the matrix ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

By default ``sta`` grounds every coupling capacitor while it reads a
SPEF file. A net that crosses into a partition is annotated first from
the top's file and then, with ``-path``, from the partition's. On that
second read the capacitors that couple the partition's port node to other
nets were lost, while its grounded capacitance and the rest of the net
were kept. On ``u_column3/mtx_window_data[195]`` the partition's file
holds 11.35 fF, of which 3.65 fF couple at the port node. The timer saw
8.59 fF of wire where the two files together give 12.24 fF. Over the
5,076 partition ports of the four copies, 3,850 nets were short by more
than 0.5 fF (median 0.8 fF on the matrix inputs, 0.6 fF on
``mtx_window_sel``, at most 3.65 fF), and each copy's ``clk`` net was
short by 1.12 fF. Read with ``-keep_capacitive_coupling``, the same files
gave 12.24 fF, and the partition's own nets were unchanged.

The paths below were timed at ss in ``sta`` with the model's absolute
port delays (build/views/timing/periphery_ss/model.sdc of the first run)
on the flat netlists with coupling grounded on reading, on the flat
netlists with coupling kept, and on the top's netlist with the
partition's ss view in place of its netlist:

.. list-table:: Hold of ``mtx_window_data[1731]`` (fall) and minimum output of ``mtx_window_sel[4]`` (rise), ss
   :header-rows: 1

   * - Stage
     - Coupling grounded
     - Coupling kept
     - Partition view
   * - Load of the top's port buffer ``input23697`` (buf_1)
     - 10.6 fF
     - 14.2 fF
     - 14.2 fF (13.5 fF of pin)
   * - Slew at the partition pin
     - 0.131 ns
     - 0.169 ns
     - 0.169 ns
   * - Delay of ``input23697``
     - 0.202 ns
     - 0.230 ns
     - 0.230 ns
   * - Load of the clock buffer before ``u_column3/clk``
     - 35.5 fF
     - 36.7 fF
     - 36.7 fF
   * - Clock at that buffer's output
     - 3.513 ns
     - 3.520 ns
     - 3.520 ns
   * - Hold slack of ``mtx_window_data[1731]``
     - 1.349 ns
     - 1.392 ns
     - 1.383 ns
   * - Load of the partition's output driver ``output11636``
     - 8.1 fF
     - 10.5 fF
     - 10.5 fF
   * - Minimum output slack of ``mtx_window_sel[4]``
     - 4.779 ns
     - 4.820 ns
     - 4.819 ns

With the coupling kept, the view agrees with the flat netlists within
10 ps on both paths, and its arcs need no extrapolation: the data slew
of 0.169 ns and the clock slew of 0.314 ns at the pins lie inside the
hold table's index (0 to 0.75 ns). The other suspects were ruled out on
the same files. The partition's port nets differ by at most 0.19 fF
between the routed database that writes the views and the final one,
both extracted with the max rules at ss. The view's pin capacitance
(13.47 fF) is the port net's 11.35 fF with the 2.12 fF input of its first
cell, and the net has 36.6 ohm, too little for resistive shielding.

scripts/compare_views.tcl now reads every SPEF of the layout side with
``-keep_capacitive_coupling``. The views and their scripts are unchanged.
Run on the release layouts with the views rebuilt from the current
scripts (the stamps had moved with the constraints since commit 196f3af),
``make views-timing`` gave the following largest optimism outside the
reset ports, in ns. The first column is the unchanged script on these
views and equals the result above.

.. list-table::
   :header-rows: 1

   * - Level and corner
     - Class
     - Coupling grounded
     - Coupling kept
   * - periphery ss
     - input setup
     - +0.025
     - +0.016
   * - periphery ss
     - input hold
     - +0.047
     - -0.003
   * - periphery ss
     - output max
     - -0.006
     - -0.001
   * - periphery ss
     - output min
     - +0.045
     - +0.006
   * - periphery ff
     - input setup
     - +0.007
     - +0.002
   * - periphery ff
     - input hold
     - +0.015
     - -0.000
   * - periphery ff
     - output max
     - +0.001
     - +0.007
   * - periphery ff
     - output min
     - +0.018
     - +0.001
   * - column_readout ss and ff
     - all
     - unchanged
     - unchanged

.. code-block:: text

   compare views periphery ss input hold: 8276 arcs, largest optimism -0.003 ns at scan_in[24] rise, largest pessimism -0.037 ns at ring_load rise, 0 optimistic beyond the tolerance, 0 only in the layout, 0 only in the model: PASS
   compare views periphery ss output min: 1624 arcs, largest optimism +0.006 ns at mtx_strobe fall, largest pessimism -0.013 ns at mtx_window_sel[744] fall, 0 optimistic beyond the tolerance, 0 only in the layout, 0 only in the model: PASS

Every class of both levels now passes but input setup, which still fails
on the reset ports alone (next section). The clock arrival at the
reference registers moved with the clock nets, so ``at_mean_arrival``
chose other registers and every port delay moved by about 10 ps, on both
sides alike. ``make views-timing`` took 1 min 55 s with the view sessions
it reran, and ``make views-timing-cases`` still failed every spoiled input
as required.

scripts/flat_timing.tcl reads its SPEF in the same way and was not
changed. A copy of it with the coupling kept gave the top in the
functional mode setup +0.110 ns (against +0.119 ns) and hold +0.454 ns
(unchanged) at ss, and setup +3.558 ns (against +3.563 ns) and hold
+0.132 ns (unchanged) at ff.

Exceptions
~~~~~~~~~~

The functional constraints of both levels hold these exceptions, with no
``set_multicycle_path`` and no ``-through``. Each names only ports and
clocks, so the wrapper reads it as the layout does, but the bounds with
``-ignore_clock_latency`` cannot act on the model as they act on the
layout:

.. list-table::
   :header-rows: 1

   * - Exception
     - Levels
     - In the comparison
   * - ``set_max_delay 10 -ignore_clock_latency -from {rst_n ring_rst_n}``
     - both
     - not carried, model optimistic
   * - ``set_false_path -hold -from {rst_n ring_rst_n}``
     - both
     - held, no hold arc on either side
   * - ``set_max_delay 10 -ignore_clock_latency`` from ``ring_clk`` to ``clk``
     - both
     - not carried, no difference beyond the matrix ports above
   * - ``set_max_delay 10 -ignore_clock_latency`` from ``clk`` to ``ring_clk``
     - periphery
     - not carried, no difference beyond the matrix ports above
   * - ``set_false_path -hold`` between the two clocks
     - both directions at the top, ``ring_clk`` to ``clk`` in the partition
     - held

The model writer folds the clock insertion into every check arc, so no
exception given with ``-ignore_clock_latency`` can take it out again at
the next level. The reset ports show both ways in which a missing
exception appears. A path report of the partition at ss shows the worst
path from ``rst_n``, for either edge, ending at the test-mode input of
the reset synchronizer's bypass multiplexer (``u_reset_sync._02_/A1``),
which the functional mode holds deselected, so only the 10 ns bound times
it. The model has no arc for it, and the assertion (fall) has no other.
The deassertion (rise) also reaches the synchronizer's recovery checks,
where the model's arc keeps the clock insertion under the same bound and
gains it as slack (11.282 ns against 9.235 ns on the recovery path and
8.884 ns on the worst one). The top's reset paths were not traced one by
one, and show the same two signs:

.. code-block:: text

   compare views periphery ss input setup: rst_n rise optimistic by 5.513 ns (layout 2.864, model 8.376 ns), under set_max_delay -ignore_clock_latency -from [list [get_ports {ring_rst_n}] [get_ports {rst_n}]] 10.000000
   compare views periphery ss input setup: rst_n fall timed in the layout (slack 3.065 ns), not in the model, under set_max_delay -ignore_clock_latency -from [list [get_ports {ring_rst_n}] [get_ports {rst_n}]] 10.000000

.. list-table:: Reset ports, model slack less layout slack (ns)
   :header-rows: 1

   * - Level and corner
     - ``rst_n`` rise
     - ``ring_rst_n`` rise
     - Falls
   * - column_readout ss
     - +2.398
     - +1.344
     - only in the layout
   * - column_readout ff
     - +0.857
     - +0.475
     - only in the layout
   * - periphery ss
     - +5.513
     - +5.068
     - only in the layout
   * - periphery ff
     - +1.919
     - +1.781
     - only in the layout

Whoever times either level from its model must therefore time both reset
inputs against the 10 ns bound by other means, such as flat timing.

Spoiled inputs
~~~~~~~~~~~~~~

``make views-timing-cases`` copies the partition's ss model and the
layout side of its ss run, lets each case spoil one of them, and requires
the comparison to exit nonzero with the case's own failure. All six
failed as required (9.6 s):

.. list-table::
   :header-rows: 1

   * - Case
     - Line of the comparison
   * - setup_optimistic
     - ``input setup: clu_ready rise optimistic by 0.102 ns (layout 3.221, model 3.323 ns)``
   * - clock_to_output_optimistic
     - ``output max: clu_valid fall optimistic by 0.102 ns (layout 4.994, model 5.096 ns)``
   * - hold_arc_removed
     - ``input hold: clu_ready rise timed in the layout (slack 1.140 ns), not in the model``
   * - model_truncated
     - ``FAIL, model session: … model.lib line 35535, unterminated string constant``
   * - constraint_unparsed
     - ``FAIL, …/layout.sdc line 3839: unparsed set_disable_timing [get_cells {u_cluster_port._101_}]``
   * - reference_missing
     - ``FAIL, no …/references.txt``

Not checked
-----------

- The top's Liberty is a model whose SRAM delays rest on the SRAM's
  typical-only view with the constraints' 10% derate, so its ss and ff
  arcs through the banks are estimates, on both sides of the comparison.
- The models were compared in the functional mode only, at ss and ff,
  and no sign-off run read the views.
- The comparison takes each port's worst slack. A model arc that is
  optimistic on a path that is not the worst one at its port is not seen.
- The partition's LEF and Liberty come from its routed database before
  fill, as the top's layout reads them, while its SPEF, netlist and GDS
  come from the final one.
- The check compares names, directions and counts only. It does not
  compare pin shapes or positions between LEF and GDS, or the GDS with
  the netlist (sign-off's LVS does), and an SDC is not checked to
  constrain every port.

Release 1.1
-----------

Both levels' views were built again from the layouts of release 1.1
(flow of commit 0aa65ab) and timed against those layouts with the
comparison of this record (coupling kept), on 2026-12-24:

.. code-block:: sh

   make -j2 views              # views PASS, 22 of 22
   make views-timing           # compare views: FAIL, on the reset ports alone
   make check-views-cases      # all eleven spoiled views fail as required
   make views-timing-cases     # all six spoiled comparison inputs fail as required

.. code-block:: text

   views column_readout  gds          PASS  top cell column_readout, 184 cell types, 22542 instances as in the netlist
   views column_readout  spef_ss      PASS  23603 nets, 1269 pins match the netlist
   views periphery       gds          PASS  top cell periphery, 175 cell types, 19649 instances as in the netlist
   views periphery       spef_ss      PASS  24861 nets, 4956 pins match the netlist
   views PASS

.. list-table:: Largest optimism and pessimism outside the reset ports, release 1.1, in ns
   :header-rows: 1

   * - Level and corner
     - Input setup
     - Input hold
     - Output max
     - Output min
   * - column_readout ss
     - +0.006 / -0.002
     - -0.000 / -0.087
     - +0.001 / -0.013
     - +0.003 / -0.005
   * - column_readout ff
     - +0.001 / -0.001
     - +0.000 / -0.031
     - -0.001 / -0.003
     - +0.001 / -0.001
   * - periphery ss
     - +0.011 / +0.002
     - -0.004 / -0.092
     - -0.006 / -0.019
     - +0.007 / -0.012
   * - periphery ff
     - +0.002 / -0.001
     - -0.000 / -0.031
     - -0.001 / -0.006
     - +0.002 / -0.005

Every arc outside the reset ports lies within the tolerance (25 ps at
ss, 15 ps at ff) at both levels. Each level still fails on ``rst_n`` and
``ring_rst_n`` alone: at ss the rise is optimistic in the model by 2.25
and 1.64 ns in the partition and by 5.70 and 4.49 ns at the top, and the
fall is timed only in the layout, under the 10 ns bound with
``-ignore_clock_latency`` that no Liberty model can carry. This stays a
listed miss of the views. Integration times both reset inputs by flat
timing against that bound (Integration notes), where the top's reset
paths keep 2.15 ns (``rst_n``) and 3.70 ns (``ring_rst_n``) of slack at
ss. ``make views-timing`` is not part of ``make checks`` for this reason.

Release 1.4
-----------

``make -j3 views`` and ``make views-timing`` ran on the release 1.4
layouts, each level's timing model written one corner a session. The
views check passes on all 22 views of both levels. The comparison
fails at the two reset inputs alone, at both levels and both corners,
as in the earlier releases (top ss: ``rst_n`` optimistic by 6.518 ns,
``ring_rst_n`` by 4.382 ns, under the 10 ns bound with
``-ignore_clock_latency``), and every other arc of either level is
within 12 ps of optimism:

.. code-block:: text

   compare views periphery ss input setup: 8278 arcs, largest optimism +6.518 ns at rst_n rise (+0.012 ns at mtx_window_data[550] fall outside the exceptions), ... 2 optimistic beyond the tolerance, ...: FAIL
   compare views periphery ss input hold: 8276 arcs, largest optimism -0.004 ns at mtx_window_data[1586] fall, ...: PASS
   compare views periphery ss output max: 1624 arcs, largest optimism -0.004 ns at ring_out fall, ...: PASS
   compare views periphery ss output min: 1624 arcs, largest optimism +0.006 ns at evt_data[9] fall, ...: PASS

``make views`` and ``make views-timing`` ran again on the 1.5 layouts
of layout scripts 182aee3, one ECO step and one placement step before
the released layouts of commit 2b4284a, on which they were not run
again. The views check passes on all 22 views of both levels. The
comparison again fails at the two reset inputs alone, at both levels
and both corners (top ss: ``rst_n`` optimistic by 5.931 ns,
``ring_rst_n`` by 5.548 ns), and every other arc of either level is
within 9 ps of optimism:

.. code-block:: text

   compare views periphery ss input setup: 8278 arcs, largest optimism +5.931 ns at rst_n rise (+0.009 ns at scan_in[19] rise outside the exceptions), ... 2 optimistic beyond the tolerance, ...: FAIL
   compare views periphery ss input hold: 8276 arcs, largest optimism -0.004 ns at mtx_window_data[246] rise, ...: PASS
   compare views column_readout ss input setup: 2068 arcs, largest optimism +2.762 ns at rst_n rise (+0.004 ns at ring_in fall outside the exceptions), ...: FAIL
   compare views column_readout ss input hold: 2066 arcs, largest optimism +0.000 ns at mtx_window_data[31] fall, ...: PASS

Release 1.6
-----------

``make views`` and ``make views-timing`` ran on the release 1.6 layouts
(layout scripts of commit 27b381e). The views check passes on all 22
views of both levels. The comparison fails at the two reset inputs
alone, at both levels and both corners, as in the earlier releases (top
ss: ``rst_n`` optimistic by 5.788 ns, with the layout's reset paths at
2.41 ns of slack under the 10 ns bound), and every other arc of either
level is within 15 ps of optimism:

.. code-block:: text

   compare views periphery ss input setup: 8278 arcs, largest optimism +5.788 ns at rst_n rise (+0.015 ns at mtx_window_data[1284] fall outside the exceptions), ... 2 optimistic beyond the tolerance, ...: FAIL
   compare views periphery ss input hold: 8276 arcs, largest optimism -0.011 ns at scan_in[9] rise, ...: PASS
   compare views periphery ss output max: 1624 arcs, largest optimism -0.014 ns at mtx_window_sel[348] fall, ...: PASS
   compare views periphery ss output min: 1624 arcs, largest optimism +0.012 ns at scan_out[10] fall, ...: PASS
   compare views column_readout ss input setup: 2068 arcs, largest optimism +2.904 ns at rst_n rise (+0.004 ns at mtx_window_data[260] fall outside the exceptions), ...: FAIL
   compare views column_readout ss input hold: 2066 arcs, largest optimism -0.000 ns at scan_in[4] rise, ...: PASS

