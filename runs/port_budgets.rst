Matrix port budgets between the levels
======================================

Each level is signed off against its own port budgets, and each counts its
delays from the mean clock arrival of its own registers. A matrix port
passes from a top port, through the top's port buffers and hold cells, to a
partition pin (``mtx_region_flag``, ``mtx_window_data``), or from a
partition pin through the top's cells to a top port (``mtx_window_sel``).
The top's share of the cycle on that stretch must fit in the difference of
the two budgets, and neither level's sign-off sees it. The port budget
check measures that share on every matrix port, flat, with both levels'
netlists and SPEF at each corner:

.. code-block:: sh

   make port-budgets BUILD=build/t6    # BUILD=build/t6 scripts/port_budgets.sh

It ran on the trial layout build/t6: build/t6/periphery/7_final.v and its
SPEF (written at 16:07), with the partition from
build/t6/column_readout, which is build/p1/column_readout (15:37). Both
timer sessions ran side by side in 64 s and wrote
build/t6/periphery/port_budgets/CORNER.tsv, one row for each port and
check.

Share and limits
----------------

With M_top the mean ``clk`` arrival of the top's own registers, M_p that
of the registers of the partition copy that holds the pin, A the latest
arrival at ss_100C_1v60 and a the earliest at a corner, the shares and
their limits are:

.. list-table::
   :header-rows: 1

   * - Check
     - Share
     - Limit
   * - input, max
     - (A_pin - A_port) + (M_top - M_p)
     - at most partition max - top max
   * - input, min
     - (a_pin - a_port) + (M_top - M_p)
     - at least partition min - top min
   * - output, max
     - (A_port - A_pin) + (M_p - M_top)
     - at most partition max - top max
   * - output, min
     - (a_port - a_pin) + (M_p - M_top)
     - at least partition min - top min

The budgets are read from the ``set_input_delay`` and ``set_output_delay``
lines of constraints/periphery_func.sdc and
constraints/column_readout_func.sdc. A missing line, a value that is not a
number, a port list that names the bus otherwise than as ``BUS[*]``, or a
delay that does not count from ``at_mean_arrival clk`` stops the check.

.. list-table:: Budgets in ``func`` in ns, as read
   :header-rows: 1

   * - Ports
     - Top
     - Partition
     - Limit of the top's share
   * - ``mtx_region_flag``, ``mtx_window_data`` in, max
     - 5.6
     - 6.6
     - at most +1.0
   * - same, min
     - 0.0
     - -0.3
     - at least -0.3
   * - ``mtx_window_sel`` out, max
     - 5.0
     - 5.5
     - at most +0.5
   * - same, min
     - 0.0
     - -0.8
     - at least -0.8

Max is checked at ss_100C_1v60 only, and min at both corners, because
hold is closed at ss and ff.

Results
-------

Every top matrix port was paired with exactly one partition pin, and every
partition matrix pin of the four copies with exactly one top port: 4096
inputs and 768 outputs, 4864 in all.

.. list-table:: Worst port of each check, trial layout build/t6, times in ns
   :header-rows: 1

   * - Corner
     - Check
     - Worst port
     - Partition pin
     - Port
     - Pin
     - M_top
     - M_p
     - Share
     - Limit
     - Margin
   * - ss
     - input max
     - ``mtx_region_flag[1754]``
     - ``u_column3/mtx_region_flag[218]``
     - 10.678
     - 11.206
     - 4.963
     - 4.785
     - +0.706
     - +1.000
     - +0.294 PASS
   * - ss
     - input min
     - ``mtx_window_data[698]``
     - ``u_column1/mtx_window_data[186]``
     - 4.595
     - 4.766
     - 4.963
     - 4.856
     - +0.278
     - -0.300
     - +0.578 PASS
   * - ss
     - output max
     - ``mtx_window_sel[325]``
     - ``u_column1/mtx_window_sel[133]``
     - 10.108
     - 9.743
     - 4.963
     - 4.856
     - +0.258
     - +0.500
     - +0.242 PASS
   * - ss
     - output min
     - ``mtx_window_sel[384]``
     - ``u_column2/mtx_window_sel[0]``
     - 8.562
     - 8.327
     - 4.963
     - 4.789
     - +0.060
     - -0.800
     - +0.860 PASS
   * - ff
     - input min
     - ``mtx_window_data[698]``
     - ``u_column1/mtx_window_data[186]``
     - 1.668
     - 1.728
     - 1.825
     - 1.757
     - +0.127
     - -0.300
     - +0.427 PASS
   * - ff
     - output min
     - ``mtx_window_sel[756]``
     - ``u_column3/mtx_window_sel[180]``
     - 2.795
     - 2.718
     - 1.825
     - 1.737
     - -0.010
     - -0.800
     - +0.790 PASS

.. list-table:: Range over all ports, from the tables, in ns
   :header-rows: 1

   * - Corner
     - Check
     - Top's cells and wire
     - Share
   * - ss
     - input max
     - 0.191 to 0.528
     - 0.298 to 0.707
   * - ss
     - input min
     - 0.171 to 0.415
     - 0.278 to 0.593
   * - ss
     - output max
     - 0.251 to 0.367
     - 0.075 to 0.258
   * - ss
     - output min
     - 0.231 to 0.332
     - 0.060 to 0.212
   * - ff
     - input min
     - 0.059 to 0.136
     - 0.127 to 0.223
   * - ff
     - output min
     - 0.077 to 0.096
     - -0.010 to 0.029

On this layout the partitions' registers are clocked before the top's, by
0.107 to 0.178 ns at ss and 0.068 to 0.088 ns at ff. That adds to the
share of every input and takes from that of every output, which costs
margin at input max and output min and gives margin at the other two. The worst input at max passes
two top cells (``input21025``, a ``clkbuf_1``, and ``load_slew31314``, a
``buf_1``) for 0.528 ns. ``report_checks -from`` and ``report_arrival`` in
a timer session of their own on the same files gave the same figures
(rising at 11.21 ns at ``u_column3/hold20056/A``, 10.68 ns at the port).
The means equal those of scripts/clock_report.tcl run on the same files
at ss (top 4.963 ns, partitions 4.785 to 4.856 ns).

The same command with ``BUILD=build`` at 16:42 read the layout in build/ as
rewritten at 16:24 and 16:25 and passed too: input max +0.222, input min
+0.676 (ss) and +0.425 (ff), output max +0.337, output min +0.807 (ss) and
+0.808 (ff). The older layout closed at the old budgets (6.1 / 0 and
5.5 / 0) was no longer there, so no failing layout was seen.

How a pin is read
-----------------

The timer keeps no arrival at a hierarchical pin. Each partition pin is
therefore read on both sides of the edge: at the top's cell pin next to it
(the driver of an input, the first load of an output) and at the
partition's cell pins next to it (the first loads of an input, the driver
of an output). The share takes the worse of the two readings, so the wire
across the edge counts against the top. The two readings differ by at most
1.5 ps at ss and 0.8 ps at ff. Antenna diodes and outputs that drive
nothing on the way are passed over. A port that reaches anything but
cells of one input and one output, or more than one end, stops the check.

Data arrivals carry the constraints' derates (late at max, early at min).
The means are taken midway between the early and the late clock arrival,
as ``at_mean_arrival`` takes them. Clock uncertainty is left to each
level's own check. The top's mean leaves out the SRAM clock pins and clock
gates, as the clock report does. Every driver on a checked path must have
parasitics.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - partition SDC copy with the matrix inputs' max at 6.0 ns
       (``PORT_PARTITION_SDC``)
     - FAIL, input max at ss: share +0.706 against +0.400, margin -0.306
   * - partition SDC copy with ``-max $matrix_in``
     - FAIL, unparsed line 16
   * - partition SDC copy without the ``mtx_window_sel`` min line
     - FAIL, no ``set_output_delay -min`` line for ``mtx_window_sel[*]``
   * - build folder without the top's ff SPEF
     - ss passed, ff FAIL, missing ``7_final_ff_n40C_1v95.spef``
   * - copy of the partition's ss SPEF without the net of
       ``mtx_region_flag[218]``
     - FAIL at ss, ``load_slew31314/X`` drives a net without parasitics
       on a matrix path

The copies were made with sed and awk under build/port_budgets_cases.

Not checked
-----------

The ``shift`` mode, the typical corner, max at ff and the partition's
other ports (``clu_``, ``frm_``, ``ring_``, ``scan_``) are not covered. The
slew at a partition pin is not compared with the ``buf_4`` driver that the
partition's own sign-off assumes, nor the load that an output sees with
the 10 fF of its model.

Final layout
------------

``make port-budgets`` on the layout of commit 1926791 (build/), the
partition closed at the same budgets: every one of the 4,864 ports
passes.

.. code-block:: text

   ss  input  max  mtx_region_flag[217]  share +0.704  limit <= +1.000  margin +0.296
   ss  input  min  mtx_window_data[324]  share +0.345  limit >= -0.300  margin +0.645
   ss  output max  mtx_window_sel[496]   share +0.187  limit <= +0.500  margin +0.313
   ss  output min  mtx_window_sel[767]   share +0.051  limit >= -0.800  margin +0.851
   ff  input  min  mtx_window_data[324]  share +0.115  limit >= -0.300  margin +0.415
   ff  output min  mtx_window_sel[693]   share +0.019  limit >= -0.800  margin +0.819

On the layout of commit 174a03d every port passes again: input max share
+0.759 ns (margin +0.241), output max +0.168 ns (margin +0.332), input
min +0.125 ns at ff, output min +0.011 ns at ff.
