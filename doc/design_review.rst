Design review
=============

The plan was reviewed against the requirements before design work
began, by working concrete cases through it, and the changed top
floorplan (wider channels, rows for the matrix ports' buffers, the
stock clock tree) again (rows 29 to 34), and the changed clock
distribution and partition budgets again (rows 35 to 39), and the
lowered outline with its port buffer band, narrower channels, partition
budgets, clock trunk and the partition clock delay cells of the ECO
again (rows 40 to 45), and the spare cells of release 1.2 and the
metal-only ECO of release 1.3 again (rows 46 to 52), and the clock gates
of the SRAM ports and the base-layer changes of release 1.4 again (rows
53 to 63), and the gates of registers that hold of release 1.5 again
(rows 64 to 75), and the clock balance, reset distribution, gate
enables and extraction of release 1.6 again (rows 76 to 85), and the
fourth outline attempt, counted before any RTL, again (rows 86 to 95). Each row gives the failing
case, its severity, the fix now in the plan and the specification, and
the test or run that covers it. A row whose cover has not passed yet
says so.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The prefetch loop takes three cycles if a captured window waits a
       cycle before the multiplexer takes it: one dense double-column at
       depth 2 delivers 667 words per 1000 cycles, and one in three at
       depth 1.
     - serious
     - A captured window of the double-column that holds the grant
       enters the multiplexer at its capture edge, and the grant is known
       a cycle ahead, so the select reloads at that edge.
     - partition bench run test=dense_column; tests/run_depth1.sh at depth 1
   * - 2
     - A cluster across a window boundary is split when the token moves
       on while the next window is still in flight, or the encoder
       cannot tell an in-flight window from a dropped empty one.
     - serious
     - The token stays while the window after the head is in flight;
       each window carries whether the next one follows; a cluster waits
       only for an in-flight next window.
     - partition bench run test=cases (tests/cases/column_readout); top bench run test=columns
   * - 3
     - A two half-word header cannot hold two stamps, the flags and a
       count of 0 to 1024, so an overflowed frame loses its count and
       the receiver its framing.
     - serious
     - Three half-word header; the largest event is 2052 half-words.
     - top bench run test=overflow; link figure in test=workload
   * - 4
     - A frame that straddles a bunch reset holds stamps 3562, 3563, 0
       and 1, but a window from the first stamp misses the last two, and
       release by processed stamps frees live frames after a wrap.
     - serious
     - Each slot keeps its first and last stamp and matches modulo 4096;
       ages come from a free-running counter; release is by age only.
     - top bench run test=stamps; Murphi event_pipeline model
   * - 5
     - A slot ages out while a trigger that matched it waits behind a
       long event, and that trigger gets an empty event.
     - serious
     - Triggers are matched on arrival; each slot counts the queued
       triggers naming it and is released only with none queued, its
       age past the limit and no read in flight.
     - top bench run test=slots; Murphi slot_protocol model
   * - 6
     - The outcome of a trigger that meets a full queue is undefined.
     - serious
     - Queue of 16; a trigger meeting a full queue is dropped and
       counted, and the next queued trigger's event is flagged.
     - top bench run test=queue, with the drop count read over the ring in test=columns
   * - 7
     - After a reset of ``clk`` alone the local bunch count is out of
       step with the pad logic's stamps until the next bunch reset, so
       frames are delivered for wrong triggers without a flag.
     - serious
     - No frame opens after ``rst_n`` until the first bunch reset;
       earlier triggers get empty, flagged events.
     - top bench run test=clk_reset
   * - 8
     - About 200 east-west wires cross the centre against too few free
       met5 and channel tracks.
     - serious
     - 40 um write channel, 712 um outline, track budget in the plan,
       met5 straps limited to what IR needs.
     - runs/periphery_global_route.rst: overflow 8,263 on the first floorplan, 52 within free tracks after the fix
   * - 9
     - The centre gap of the first floorplan holds about 3,500 cells,
       against some 10,500 for the central units.
     - serious
     - Banks packed to the sides; a 555 um centre gap; top cells counted
       by unit at the first synthesis.
     - first synthesis count by unit in the plan's Size section; scripts/check_floorplan
   * - 10
     - A 50 ns ring budget at a 50 ns shift clock leaves negative slack
       for ``ring_out``.
     - serious
     - In ``shift`` every port's budget is 20% of the shift clock.
     - signoff run --early at both levels in CI; the partition's sign-off in shift
   * - 11
     - The outline's bands add to 691.54 um, not 690, and the banks have
       pins on three sides, not two.
     - minor
     - 712 um outline; pin groups by side in the plan.
     - scripts/check_floorplan (macro orientation and pin sides)
   * - 12
     - The drain figure depends on the hit pattern.
     - minor
     - The figure's frame has every pixel hit, so each window starts
       exactly one word.
     - partition bench run test=workload
   * - 13
     - A slot held past its trigger window by long events still matches
       a new trigger once the stamps come round again, and gives it the
       previous turn's hits without a flag.
     - serious
     - A slot is marked expired once its age passes L plus the trigger
       latency; expired slots take no new trigger but stay for those
       queued.
     - top bench run test=stamps (an aged frame whose stamps come round again); Murphi slot_protocol model
   * - 14
     - The bunch-crossing enable has no defined phase and the trigger
       pulse width is unstated, so triggers are missed or doubled
       depending on the cycle of reset release.
     - serious
     - Trigger inputs are one-cycle pulses in the first cycle of a
       crossing, sampled every cycle; the bunch reset sets the phase.
     - top bench run test=clk_reset, released in either phase of a crossing
   * - 15
     - After a reset of one domain alone the configuration depends on
       whether the number of loads was odd or even.
     - serious
     - Either reset's end makes the ``clk`` domain load the held data
       once; no frame opens before that load.
     - partition bench run test=reset_transfer; top bench runs test=ring_reset and test=reset_sweep
   * - 16
     - A slot's last stamp is unknown while the strobe is high and one
       too large after it falls.
     - serious
     - The last stamp is written in every crossing while the strobe is
       high.
     - top bench run test=backpressure (triggers inside a frame whose strobe is high and one past its end); Murphi event_pipeline model
   * - 17
     - The top's IR budget leaves out the partitions' current, which
       has the longest path to the north row.
     - serious
     - The top's analysis loads each partition's met4 pins with the
       power of its own sign-off run.
     - plan's Power section; top sign-off ir check, not yet passed
   * - 18
     - The cut through bank 1 at x = 1400 um carries about 262 wires
       against about 264 tracks, because the allocation is broadcast as
       52 wires and both banks of a pair send their own read data.
     - serious
     - Allocation sent as lane valids, word base and slot (17 wires) and
       worked out beside each bank; read data ORed by pair in the pair
       gap; each partition's scan ports on the south edge below it.
     - track budget in the plan; runs/periphery_global_route.rst
   * - 19
     - A ring reset that falls while the ``clk`` side is loading changes
       the held bits under the load, so a mix of old and reset values
       can take effect, such as a trigger latency of 0.
     - serious
     - The held configuration has no asynchronous reset; it takes its
       reset value at the first ring edge after the reset, with the
       crossing's first load.
     - partition bench run test=reset_transfer; top bench run test=reset_sweep
   * - 20
     - A slot can be released while its event is still being sent, if a
       trigger leaves the queue when its event starts and the link then
       stalls.
     - serious
     - A trigger stays queued, and counted against its slot, until the
       read of its event's last word is issued, and the slot stays held
       while any read of it is in flight, so every word has reached the
       event builder before the slot is released.
     - Murphi slot_protocol model (release with a read in flight); top bench run test=slots
   * - 21
     - Each level synchronizes the ring reset itself, so segments can
       leave reset one ring edge apart and a host that shifts at once
       loses a bit.
     - serious
     - The ring is used from the fourth ring edge after the reset
       rises; the specification says so.
     - no simulation shows it; stated as a rule for the host in the specification
   * - 22
     - A 16-bit age counter wraps, so a slot held for more than 65,536
       crossings reads as not expired again.
     - minor
     - Expiry is sticky until release.
     - sticky expiry in frame control; top bench run test=slots (link stopped past the latency limit)
   * - 23
     - A bunch reset during a strobe gives the slot a wrapped range that
       takes stamps from before the frame.
     - minor
     - None in the logic: the bunch reset comes once an orbit of 3564
       crossings, so the stamps that the wrap adds never occur; the
       specification states the outcome of an irregular bunch reset.
     - top bench run test=stamps (a frame across a bunch reset)
   * - 24
     - The 6.8 ns trigger input leaves too little time to match in the
       same cycle.
     - minor
     - Triggers are registered at the port and matched in the second
       cycle of the crossing.
     - sign-off timing of the ``trg_`` inputs, once the top signs off
   * - 25
     - ``ring_out`` in ``shift`` and several ports have no stated budget.
     - minor
     - Port budgets of both modes in the plan, from the specification.
     - signoff run --early (sdc, constrained) at both levels
   * - 26
     - A four-phase status handshake can exceed the 1 us status age.
     - minor
     - The status age is specified as 2 us.
     - top bench runs test=columns and test=queue (status read over the ring)
   * - 27
     - The outcome of a trigger at a full queue whose head leaves in the
       same cycle, and of a FILLING slot that expires, is not stated.
     - minor
     - Such a trigger is dropped; a slot is released only once its frame
       is complete.
     - top bench runs test=queue and test=overflow; Murphi slot_protocol model (release of a FILLING slot)
   * - 28
     - The top's utilization reading is not stated, and the port-1
       address pins do not all face the pair gap.
     - minor
     - Reading and halo widths in the plan; pin sides listed.
     - scripts/check_floorplan
   * - 29
     - With port buffers and hold cells in the north rows, the matrix
       inputs reach the partition pins 6.19 to 6.47 ns after the
       partitions' mean clock arrival at ss (nominal), against the
       partition's 6.1 ns input budget (``mtx_window_data[922]`` through
       a ``clkdlybuf4s50_1`` of 0.78 ns). The top passes only on the
       partition's slack beyond its budget.
     - serious
     - The partition's matrix input budget is now 6.6 ns with a minimum
       of -0.3 ns (the top keeps 1.0 ns), and the partition is closed at
       it (constraints/README.rst).
     - scripts/port_budgets.sh on the final layout: worst input share
       0.704 ns against 1.0 ns; the partition's sign-off at the new
       budget passes (runs/column_readout_signoff.rst)
   * - 30
     - Hold cells on ``mtx_window_sel`` take 0.75 to 1.75 ns at ss between
       the partition pin and the port, against a 0.5 ns share. A
       partition that used its whole 5.5 ns output budget would miss the
       top's output budget by 1.39 ns.
     - serious
     - The partition holds ``mtx_window_sel`` for 0.8 ns after its
       clock (minimum output delay -0.8 ns), so the padding sits inside
       it.
     - scripts/port_budgets.sh: worst output share 0.187 ns against
       0.5 ns, minimum share +0.019 ns against -0.8 ns
   * - 31
     - The top's clock is the stock tree, not the planned H-tree; the
       partitions' registers run 0.02 to 0.26 ns early of the top's mean
       at ss, and their own against the top's registers up to 2 ns apart
       in flat timing.
     - serious
     - The trunk drives the partitions' clock pins alone, and the tree
       builder balances its root, with the partitions' insertion behind
       it, against the top's registers, gates and banks (plan, Clock
       structure). The partitions' views had no wire parasitics and
       understated their insertion by 0.8 ns; they are now timed on
       extracted wires.
     - flat timing passes (+0.321 ns setup, +0.097 ns hold);
       ``make clock-report``: partitions 0.18 ns ahead of the top's
       registers, within 13 ps of each other
   * - 32
     - The supply pins are not on the south edge alone: the grid leaves
       met4 pins on the north edge and met5 pins on the east and west
       edges, and the IR check feeds VDD from the side pins, so its
       1.45% does not describe a south feed.
     - serious
     - Supply pins on the south edge only (237 met4 pin shapes each).
     - the top's sign-off IR check: 0.93% (VDD), 0.92% (VSS)
   * - 33
     - The outline misses the 45% utilization and the 10:1 aspect: the
       two rows of hard blocks are 677.66 um high, above a 10:1 strip.
     - minor
     - The deviation and its reason are derived in the plan (Outline at
       RTL freeze); the north rows are 38% full and could be four.
     - scripts/check_floorplan (utilization as an upper bound only)
   * - 34
     - The plan's matrix pin pitch, partition origins and repeater
       positions, and the constraints' 5 um matrix wire, no longer match
       the layout.
     - minor
     - Open. Correct the plan and constraints/README.rst.
     - open

   * - 35
     - The SRAM inputs are left out of the antenna rule. 82 SRAM input
       pins sit on nets of more than 100 um of routed wire (up to
       760 um, ``addr1[6]`` shared by banks 4 and 5), none with a diode,
       since the rule takes the partitions alone, and sign-off's
       antenna check skips them because the SRAM's LEF has no gate
       area. Five partition inputs (``scan_en`` of ``u_column2``,
       139.6 um) also lack a diode, because the rule measures the
       pins' bounding box and not the wire, but sign-off checks those
       and passes.
     - serious
     - The SRAM inputs get 0.06 um2 of gate area in a run-time copy of
       the SRAM's LEF, which the flow, the GDS and sign-off read, and
       every block input on a net over 100 um gets a diode, at routing
       and again after the routed repair. The rule still measures the
       pins' bounding box, not the routed wire.
     - the top's sign-off antenna check with the SRAM inputs counted: 0
       nets (runs/periphery_signoff.rst, SRAM inputs under the antenna
       rule); it failed once, on net29499 into bank 1's csb1, before
       the diodes after the routed repair
   * - 36
     - The port budgets count from the top's mean register clock, which
       the trunk moved from 4.625 to 6.300 ns at ss
       (``make clock-report``). Sign-off's port registers read 6.568 ns
       at ss and 2.419 ns at ff, and neither the specification nor the
       plan states it. A matrix clocked at the ``clk`` pin would see
       ``mtx_window_sel`` settle up to 14.04 ns after the pin's edge
       (12.475 - 5.0 + 6.568), after its next edge.
     - serious
     - The trunk now starts at the port, and on the released layout the
       top's registers read 5.57 ns at ss and 1.95 ns at ff
       (``make clock-report``). The specification states the
       insertion by clock and corner that the budgets count from, and
       that the matrix's and the serializer's registers on the ports must
       be clocked that much after the pin's edge or take it into their
       own budgets (Interface, "Clock insertion"). The hand-off notes in
       the README still give the earlier figure.
     - ``make clock-report`` and the port budgets on the trunk's layout
       (runs: Clock arrivals between the levels, "Trunk from the port");
       the README's figure is left open
   * - 37
     - The tree builder matches the trunk with a chain of buffers. The
       top's reference register gets ``clk`` through 19 clock cells
       (6.897 ns late at ss), nine of them single-fanout buffers, and
       leaves the partitions' path after ``clkbuf_2_1_0_clk`` at
       1.57 ns. The 5% derates on the 5.3 ns and 3.0 ns that follow
       cost about 0.8 ns at ss on every path between top and
       partition registers, twice the setup uncertainty. Sign-off
       passes with +0.461 ns on such a path.
     - minor
     - The trunk starts at the port, with a buffer for each run of wire,
       and each tap drives its partition's pin and the top's sinks of its
       quarter, below which the tree builder builds. The top's
       registers moved from 6.30 to 5.40 ns at ss, and a lane and its
       partition share the clock down to the first cells below their
       tap. The clock report gives the derates' cost as the timer reads
       it: on the worst hold paths between the levels 0.23 and 0.27 ns
       at ss (0.52 and 0.43 ns before), on the worst setup paths, from
       the centre to the outer partitions, 0.47 ns (0.42 ns before, with
       +5.6 ns of slack). The trees below the taps still pad the
       ungated registers to the gated ones and to the partitions: 171
       of their 340 nets drive a single cell, three in a row on the path
       to ``g_lane[2].u_lane.word[19]``. That padding lies below the
       common part and is left. On the released layout the costs are
       0.28 and 0.24 ns on the worst hold paths and 0.52 ns on the
       worst setup paths at ss.
     - ``make clock-report`` on the trunk's layout (runs: Clock arrivals
       between the levels, "Trunk from the port"; Top clock tree, "Trunk
       from the port, with the top's tree below the taps")
   * - 38
     - The 800 um repeater rule does not hold on the final top. 20
       signal nets drive a cell more than 800 um away, nine of them
       1,444 to 1,571 um (``load_slew26841``, a ``clkbuf_16``, to
       ``u_event_builder._1363_``), eight between the east half
       (x = 4,920 um) and the centre and one from the centre to bank 2.
       The routed repair takes no wire length, and its 0.6 ns
       aim sizes the drivers up until the slew passes at sign-off, so
       the long wires stay hidden.
     - minor
     - The routed repair takes the repair's wire length bound, the flow
       splits any net whose driver lies more than 95% of the bound from
       a load, and the floorplan check fails on a signal net with a load
       more than 800 um from its driver.
     - floorplan check on the released layout's final DEF: "0 of 25317
       signal nets with a load more than 800 um from the driver" (runs:
       Top outline, Open); it failed on 2 nets of attempt 2 before the
       split at 95%. ``make check-floorplan-final``, in ``make checks``,
       runs it on every final top (runs: Repeater spacing on the routed
       top, Final layout)
   * - 39
     - The clock figures in the plan and the flow no longer match the
       layout. The flow's comment puts the partitions' registers 2.2 ns
       behind their pin and the plan about 2.0 ns, against 1.960 ns
       measured, and the plan calls the top's tree balanced while its
       registers spread 0.584 ns and its clock gates 0.732 ns at ss,
       against a 0.3 ns skew bound.
     - minor
     - The plan's Clock structure gives the insertion and spread by
       group as measured on the released layout, with the clock gates
       named as leading their registers, and the flow gives the
       partition's insertion as 2.11 ns.
     - ``make clock-report`` on the released layout (runs: Clock
       arrivals between the levels, "Released layout and the partition
       clock balance")
   * - 40
     - The route of the 762.96 um outline does not close. Built by the
       present flow, its detailed route ends with three met5 shorts over
       bank 5 (x = 4,610 to 4,700 um, y = 38.3 to 46.7 um, more nets than
       tracks), and the ECO's three routing rounds leave one short and
       eight antenna nets, after which extraction refuses the layout.
       All three nets belong to the east half's read channel
       (``net32450`` runs from the return repeater at x = 4,907 um to a
       buffer at x = 4,519 um). At x = 4,610 um the read channel carries
       90 nets on its 105 tracks and six more run on met5 within 21 um of
       bank 5's south edge, and at x = 4,093 um it carries 95. The track
       budget sizes the two channels by their sum at one cut and never
       checks the read channel at its own busiest cut. The busiest cut
       now carries 282 nets, not 271 (x = 2,324 um, 170 in the write
       channel, 85 in the read channel and 27 on met5 over bank 3).
     - serious
     - The read channel is 30 um (die 768.40 um). The plan's Track
       budget counts each channel at its own busiest cut of the
       762.96 um layout: 170 nets on 208 tracks in the write channel and
       95 on 124 in the read channel.
     - route and ECO of the released layout: the route stage ends with
       0 violations and the ECO's first round gives "routing round 1:
       0 violations, 0 antenna nets" (runs: Top outline, "Attempt 2 with
       the clock trunk, and the 30 um read channel"); sign-off's routing
       and antenna checks on it pass (0 violations, 0 shorts, 0 nets)
   * - 41
     - The plan still describes the 25 um read channel and the
       762.96 um die. With a 30 um channel the floorplan's rule, which
       puts the partitions 3.4 um below the first row boundary 50 um
       above the banks, places the banks at y = 30 um and the partitions
       at y = 497.08 um. The write channel becomes 50.54 um and the die
       768.40 um (4,917,760 um2, 8.6% over the outline goal), not
       767.96 um. The flow's centre region still ends at y = 441.54 um,
       the banks' top edge with the 25 um channel, while the banks now
       end at 446.54 um.
     - minor
     - The plan gives the 768.40 um die (8.6% over the outline goal),
       the 50.54 um write channel, the 30 um read channel, the banks at
       y = 30 um and the partitions at y = 497.08 um in its outline,
       band and track tables. The flow's centre region ends at
       y = 446.54 um, the banks' top edge.
     - the plan's Floorplan, Track budget and Outline at RTL freeze,
       read against the final DEF of the released layout (die
       6400 x 768.40 um, ``u_column0`` at y = 497.08 um)
   * - 42
     - The ECO's delay cells before the partition clock pins leave three
       partitions early. The step counts a partition's registers 2.35 ns
       behind its pin at ss. The partition's final netlist on its own
       extraction puts their mean 2.114 ns behind (2.022 to 2.268 ns
       over 4,656 ``clk`` registers, OpenSTA, no derates), and its
       timing view gives 2.09 to 2.19 ns for input slews up to 0.22 ns,
       reaching 2.35 ns only at about 0.6 ns. On the routed 762.96 um
       layout (OpenSTA at ss on OpenROAD's extraction with the flow's
       rules, no derates) the top's registers average 5.555 ns and the
       partition pins see 3.186, 3.019, 3.450 and 3.222 ns. With 2.35 ns
       the step adds one 0.2 ns cell to ``u_column1`` and none to the
       others, and by its own count every partition ends within half a
       cell, while the registers of ``u_column0``, ``u_column1`` and
       ``u_column3`` stay 0.22 to 0.26 ns ahead of the top's mean. With
       2.114 ns it would add 1, 2, 0 and 1 cells. That offset takes a
       quarter of the matrix inputs' 1.0 ns share. The plan's Clock
       structure describes neither the step nor these arrivals, and gives
       the partition's spread within a copy as 0.16 ns against 0.246 ns.
     - serious
     - The step counts the partition's insertion as 2.11 ns, the mean
       register latency of its extracted timing, and adds 2, 3, 0 and
       2 cells on the released layout. The plan's Clock structure
       states the step and the arrivals after it. By the clock report
       the partitions' registers now lie 0.18 to 0.34 ns after the
       top's mean at ss, and no copy is early.
     - sign-off on the released layout: setup +0.141 ns, hold +0.135 ns
       (-0.073 ns without the step and -0.026 ns with 2.35 ns, runs:
       Top clock tree, "Partition clock balance"); scripts/port_budgets.sh
       in ``make checks``: the matrix shares hold on every copy, least
       margin +0.170 ns (max) and +0.096 ns (min); ``make clock-report``
       after the ECO
   * - 43
     - The top's registers spread 0.60 ns at ss on the routed 762.96 um
       layout (5.178 ns at ``g_bank[7].u_read`` to 5.777 ns at
       ``g_bank[5].u_read``, the run of row 42), twice the 0.3 ns skew
       bound to which the plan's Clock structure says they are held
       (5.40 ns with 0.33 ns of spread). The SRAM clock pins spread from
       5.13 to 5.72 ns. The centre's 1,214 registers sit at 5.62 ns and
       the lanes and bank units at 5.23 to 5.77 ns, so the stage from
       ``g_bank[5].u_read`` to the east return half (5.38 ns) loses
       0.39 ns of its cycle to skew.
     - minor
     - The tree builder holds the bound within each tap's tree alone,
       and balances the trees behind the clock gates coarsely. On the
       build of commit faa7d2b the tap trees' register means lay between
       5.24 and 5.61 ns and the gated groups below the centre's tap
       between 5.12 and 5.47 ns, for a spread of 0.665 ns (0.824 ns on
       the released DEF).
       The SRAM pins, the trunk (taps within 56 ps) and the partitions'
       delay cells are not the cause. The tree stage and the ECO now
       even out the taps and the groups with delay cells, as the plan's
       Clock structure states.
     - ``make clock-report`` on the release 1.1 layout (flow of commit
       0aa65ab): top registers 5.883 to 6.157 ns at ss, a spread of
       0.274 ns, and 0.094 ns at ff; sign-off's clocks check on the same
       layout passes with a port skew of 0.139 ns at ss, and its slack
       check with setup +0.233 ns and hold +0.129 ns;
       ``scripts/flat_timing.sh``: PASS, ``func`` setup +0.273 ns at ss
       and hold +0.136 ns at ff. The balance was first tried on the build of
       commit faa7d2b, with a spread of 0.297 ns at ss (runs: Top clock
       tree, "Tap and group balance").
   * - 44
     - The fenced north band holds more than the port buffers. Five
       repair buffers sit in it (``load_slew35088`` to
       ``load_slew35091`` and ``rebuffer37227``), in series after the
       port buffers of ``mtx_window_data[99]`` of every partition and
       ``mtx_window_data[238]`` of ``u_column2``, the partition inputs of
       largest capacitance (16.8 and 15.1 fF, against 6.0 fF on average).
       Of the 4,865 port buffers, 1,638 do not lie under their pin but
       0.46 to 1.38 um east of it, behind one of the 464 taps that fall
       inside the buffer groups. The route has no violation in the band.
     - minor
     - The plan's Floorplan admits to the band the port buffers, each
       centred on its pin or at most 1.38 um east of it, the taps of its
       rows, the repair buffers, inverters and antenna diodes on the nets
       from a matrix port through repeaters, and fill, and no other
       cell. The floorplan check counts the band's cells by kind and
       fails on any other cell and on a port buffer outside that reach.
     - scripts/check_floorplan on the release 1.1 layout (flow of commit
       0aa65ab): ``port_band`` and ``port_buffers`` pass on its placed
       DEF with 4,865 port buffers, 464 taps, no repair cell and no other
       cell in the band, and on its ECO and final DEFs with the same
       cells (and 2,212 fill cells in the final one);
       ``make check-floorplan-cases-periphery`` fails each item on its
       spoiled case, run on the placement of commit faa7d2b (runs: Top
       ECO route order and port band)
   * - 45
     - The ECO cannot finish a route that ends with shorts. Its clock
       step extracts the routed layout before the routing rounds, and
       extraction refuses a layout whose nets touch (the last ECO run
       stopped on ``net32450`` and ``net35338``, two of the three nets
       that the route stage of this outline leaves shorted), so the
       rounds meant to finish such a route are never reached. The rounds
       in turn go on to the timing report whatever they leave, so eight
       antenna nets, five of them SRAM inputs (``din0`` of banks 1, 2
       and 5, ``addr0[1]`` of bank 3 and ``addr1[8]`` of bank 6), would
       reach the final stage without an error from the flow.
     - minor
     - The ECO checks the route as the route stage left it and runs up
       to three rounds of antenna repair and detailed routing before its
       first extraction, and again after the routed repair. It stops
       with an error when the last round leaves a violation or an
       antenna net.
     - ECO of the release 1.1 build (flow of commit 0aa65ab):
       "routing route round 0: 0 violations, 0 antenna nets" and
       "routing repair round 1: 0 violations, 0 antenna nets", then
       setup +0.273 ns and hold +0.136 ns in the flow's own timing;
       ``make check-eco-cases``, run on the route of commit faa7d2b:
       with no rounds allowed the spoiled route stops with 198
       violations and 19 antenna nets (runs: Top ECO route order and
       port band)
   * - 46
     - The ECO's flag register is outside every scan chain. Release 1.3
       makes ``spare_event_formatter_flop0`` (``dfrtp_1``) the
       functional ``bunch_reset_seen``, whose output reaches the D input
       of the scan register ``evt_data[15]``. In capture it holds an
       uncontrolled value, and its next-state gates cannot be observed.
       The scan shift check still passes, because it drops every
       flip-flop named ``spare_*`` from the full-scan count, used or not.
     - serious
     - Closed. From release 1.4 the flag register is an RTL register
       (``bunch_reset_seen``) on a top chain, and
       tests/cases/scan/unscanned_registers.txt is empty again. The
       scan check still counts unused spares apart and fails on a used
       one that the list does not name.
     - rtl/event_formatter.v; scripts/scan_shift.sh on the 1.4 netlist
       (in ``make checks``)
   * - 47
     - The configuration group cannot serve the logic it stands beside.
       Its two flip-flops are clocked by ``clk``, while the ring and
       status registers of ``u_top_config`` run on ``ring_clk``, which is
       asynchronous. A change of the ring logic finds no register of its
       clock, and one that uses these would add an unsynchronized
       crossing.
     - minor
     - Closed. The configuration group's flip-flops take ``ring_clk``
       (a group's clock is its fourth field in the level's list), and
       the plan's Spare cells says which clock each group has. Row 61
       keeps the other side of it open.
     - flow/spares.tcl; flow/periphery.tcl; doc/generated/spare_groups_periphery.rst
       (Flip-flop clock ``ring_clk`` in the configuration group, ``clk``
       in the other 16)
   * - 48
     - The spare flip-flops are not the cells that the flow lists.
       flow/spares.tcl inserts ``dfrtp_2``, but without dont_touch
       repair downsizes every one of them, so all 34 at the top and 38 in
       the partition are ``dfrtp_1``. A change that drives a run to
       another group from a spare register gets the weakest drive.
     - minor
     - Closed. flow/spares.tcl lists ``dfrtp_1``, the size that repair
       left them at, and the plan's Spare cells gives it.
     - 7_final.def of both levels of release 1.4 (34 and 38
       ``dfrtp_1``, none of another size)
   * - 49
     - The ECO route ignores the clock nets' spacing rules. The held
       nets become special nets and lose their nondefault rules, so the
       router keeps only the default spacing from clock wires. On the
       ECO layout 10 rerouted nets run closer than the rule to 13 clock
       nets in 22 places (11 on met3, 8 on met2, 3 on met1), such as
       ``eco_header_load`` 0.32 um from ``clk_balance32230`` on met2
       against 0.64 um (``CTS_NDR_1``). In the 1.2 layout the same
       existing nets (``_0019_``, ``beat[0]``, ``net29493``, ``net32627``)
       kept every rule. DRC passes, and the timing does not model the
       coupling.
     - minor
     - Closed. The ECO session keeps each held net's rule: every shape
       of a held net with a nondefault rule becomes an obstruction
       bloated by the rule's spacing less the layer's own (28,273 of
       them for 903 nets), and the router keeps the layer's spacing from
       it. The ECO stage then checks the spliced route: every shape of a
       changed net against every wire of a ruled net on its layer, edge
       to edge (scripts/check_eco_spacing.tcl). On the earlier ECO route
       it finds 29 pairs closer than the rule; on the route of commit
       78555b6 none, with the same 23 nets. ``make
       check-eco-spacing-cases`` sees it fail on a changed net moved
       0.39 um beside ``ring_clk`` on met2 against 0.64 um.
     - flow/eco_route.tcl (``keep_rule_spacing``);
       build/periphery_eco/eco_spacing.out ("eco spacing: PASS");
       tests/cases/eco_spacing/beside_clock.tcl
   * - 50
     - The ECO stage cannot see an open. The splice counts a changed net
       as unrouted only when it has more than two pins, so 11 of the 14
       new nets, which have two, would pass with no wires. The router
       reports spacing and shorts alone, and the patch stage reports a
       net left with one pin but not one left without a driver. Only
       sign-off's LVS and equivalence would catch either, and the
       splice has no spoiled case.
     - minor
     - Closed in part. The splice now fails on any changed net of two
       or more pins without routed wiring, seen to fail on a spoiled
       route (``make check-eco-splice-cases``: "1 changed nets without
       wires ... eco_seen"). A net with loads and no driver is still
       left to sign-off's LVS and equivalence, which pass on the ECO.
     - flow/eco_splice.py (``count("(") > 2``); flow/eco_patch.tcl;
       flow/eco_route.tcl; build/periphery_eco/8_patch.nets
   * - 51
     - The record's claim that every net outside the patch is unchanged
       rests on scripts/eco_report.py, which no make target runs and
       whose output the build does not keep. Sign-off's ``frozen`` check
       covers the base layers, via3 to met5 and the number of rerouted
       nets, not the met1 to met3 wires of the other nets.
     - minor
     - Closed. The ECO's final stage runs scripts/eco_report.py and
       keeps its output (build/periphery_eco/eco_report.txt: "nets
       rerouted: 23; other nets changed: 0"), and stops when a net
       outside the patch differs, seen on a spoiled DEF
       (``make check-eco-splice-cases``: "1 nets outside the patch
       differ").
     - runs/periphery_eco.rst (Nets); flow/flow.mk and eco/eco.mk (no
       rule runs scripts/eco_report.py); signoff/periphery_eco.toml
   * - 52
     - The release notes of 1.3 count a bunch reset "since ``rst_n``",
       but the flag register is reset by the synchronized reset, which
       releases at the second ``clk`` edge after ``rst_n`` rises. A bunch
       reset at either of those edges sets no flag. The patched
       Interface states this correctly (from the first edge at which
       the ports accept transfers), and the bench tests the first cycle
       after the synchronized release.
     - minor
     - Closed. The release notes of 1.3 count a bunch reset from the
       first edge at which the ports accept transfers after ``rst_n``
       rises, as the Interface does.
     - doc/release_1.3.rst (Function); eco/bunch_reset.patch (Interface);
       rtl/reset_sync.v; the patched bench's reset case
   * - 53
     - A gated SRAM port stops with its macro still selected. The
       macro takes ``csb`` into its own select register only at a
       rising edge, and its word line enable is the clock's low phase
       with that register, so a port whose clock stops low after an
       access keeps the row of that access open until its next access.
       A later write through the other port into that row then meets a
       cell whose read access transistors are on. Neither the bench's
       SRAM model nor the kit's Verilog model acts between edges, so
       no bench sees it. A transistor-level run of the kit's control
       logic with the clock held low after one access (tt models, run
       outside the repository and not kept) kept the word line enable
       at 1.8 V to the end of the run.
     - serious
     - Closed. Each port's gate enable is the inverse of ``csb`` ORed
       with a closing register that holds the previous edge's request,
       so the gate passes one edge after each run of accesses, at which
       the macro takes ``csb`` high. The bank clock bench counts these
       closing edges and fails on a run of accesses without one.
     - rtl/bank_ram.v (``w_closing``, ``r_closing``);
       tests/run_bank_clocks.sh on the RTL and on the routed netlist
       (bank 0 write: 333 accesses, 333 closing edges, 0 unclosed);
       ``make bank-clocks-cases``: "bank 5 read port left 189 runs
       selected" with its read closing register held low
   * - 54
     - Reset no longer deselects the macros. With both requests held
       high through a reset, the gates stay closed, so each macro's own
       select and address registers keep their state from power-up, from
       the last access before the reset or from the last shift of a
       scan test.
     - serious
     - Closed. The closing registers are set by the bank's reset, so
       both gates are open while the bank is in reset and each macro
       takes ``csb`` high at the reset's edges; the bench counts the
       reset's edges apart (62 per port in the workload run, up to the
       third edge after ``rst_n`` rises).
     - rtl/bank_ram.v; tests/bank_clocks_tb.sv (``RESET_EDGES``)
   * - 55
     - The plan gave the gate enable the setup of ``csb`` at the macro
       less the gate's own setup. The gate's clock pin is earlier than
       the macro's by the gate's delay and the tree behind it, so the
       enable has less time than ``csb``.
     - minor
     - Closed. The plan says so, and the bank timing report gives the
       enables apart from the macro inputs.
     - scripts/bank_timing.tcl on the 1.4 layout: gate enables setup
       +4.50 ns at ss, macro inputs +3.56 ns (runs: Bank clock gates
       and power)
   * - 56
     - The read gate could not stand beside ``clk1``: the read region is
       the span of the ``dout1`` pins, and ``clk1`` lies about 120 um
       beyond it, so the gate's single-sink net ran outside the
       balanced tree.
     - minor
     - Closed. Each gate and its closing register get a region within
       30 um of their port's clock pin.
     - flow/periphery.tcl (``gate_patterns``); flow/floorplan.tcl
   * - 57
     - Hold at the SRAM inputs after the new group balance was not
       measured; on the 1.2 layout it was 0.172 ns at ff.
     - minor
     - Closed. Measured on the 1.4 layout.
     - scripts/bank_timing.tcl: SRAM inputs hold +0.138 ns at ff and
       +0.392 ns at ss (runs: Bank clock gates and power)
   * - 58
     - The half-cycle read data slack rests on the macro's typical view
       alone, which has ``dout1`` arcs from the falling edge only.
     - note
     - Open. The figures are marked as estimates of that view in the
       plan and the run record.
     - scripts/bank_timing.tcl: read data setup +4.16 ns at ss,
       +4.95 ns at ff (1.2: +4.02 and +4.91 ns)
   * - 59
     - The power saving is the view's, not the macro's. The view
       charges 13.8 pJ at every edge of ``clk0`` and ``clk1`` whatever
       ``csb`` is, while by the kit's netlist a deselected edge only
       clocks the port's input flip-flops. A deselected macro's own
       draw is not modelled.
     - minor
     - Open. The power figures are given as estimates of the view in
       the integration notes, the release note and the run record.
     - doc/integration.rst (Power); runs/power.rst
   * - 60
     - Scan test cannot find a broken SRAM clock gate: the gates are open
       in test mode and the macros are not observed.
     - minor
     - Open, restated in release 1.5. The SRAM gates keep ``test_mode``
       on their test pin, because the specified test-mode behaviour rests
       on the older gates being open; only the exact gates of release 1.5
       take ``scan_en`` alone (plan, Scan). A functional write and read
       of every bank through the link is needed in production test.
     - doc/interface.rst (Test ports); plan, Scan
   * - 61
     - The configuration group's flip-flops now both take ``ring_clk``,
       but the group also stands beside the ``clk`` side of the two
       crossings, which then finds no register of its clock.
     - minor
     - Closed in release 1.5: a group may name a clock for each flop, and
       the configuration group has one flop on ``ring_clk`` and one on
       ``clk``; the spare script stops on a group that names more clocks
       than it has flops.
     - doc/generated/spare_groups_periphery.rst (Flip-flop clock), written
       from the 1.5 layout
   * - 62
     - Rows 47 and 48 were still open, and the spare flip-flops keep the
       weakest drive.
     - note
     - Closed with rows 47 and 48. A change that drives a long run from
       a spare register uses its group's buffer.
     - doc/generated/spare_groups_*.rst
   * - 63
     - The flag register's scan had not been run on a netlist that holds
       it.
     - note
     - Closed with row 46.
     - scripts/scan_shift.sh on the 1.4 netlist (in ``make checks``)
   * - 64
     - The top's partition balance was given a partition insertion of 2.67 ns
       that no run of the final gated partition had measured; 0.7 ns too
       much would take the partitions' registers half a nanosecond ahead
       of the top's and break the matrix input paths, the failure of row
       42.
     - serious
     - Closed in release 1.6. The top reads the insertion that the
       partition's build measures on its routed layout (``make
       insertion``), at the pin's own edge, with arrivals midway between
       early and late at ss; the ECO adds, removes and sizes delay cells
       on the extracted wires. Release 1.5 had kept a typed 2.42 ns against
       a measured 2.68 ns (0.445 ns of offset at ss).
     - make clock-report on the 1.6 layouts, which fails beyond 0.15 ns
       in any copy at ss or ff (make clock-report-cases); port budgets and
       flat timing in ``make checks``
   * - 65
     - The plan's tree table took its 1.4 insertion from the flow's old
       constant (1.97 ns) where the 1.4 clock report measured 2.25 ns,
       counted only registers as sinks, and left figures open.
     - minor
     - The table gives the measured figures of both releases, registers and
       gates as sinks, and names its runs.
     - plan, Partition clock tree, filled from the 1.5 layouts' logs and clock
       report
   * - 66
     - The held mask's gate adds a stage to the partition's ``ring_clk`` tree
       (17 to 24 buffers), so the partitions' ring registers lag the
       top's by more than before and ring hold paths into the partitions
       lose margin.
     - minor
     - Measured and stated; the top times the partition's ring pins by its
       Liberty view and flat timing covers both levels.
     - sign-off hold at both levels; flat timing in ``make checks``; clock
       report
   * - 67
     - Keeping ``test_mode`` on the test pin of the new gates rested on a
       failure of the older gates, whose registers have no hold logic;
       the new gates are exact, so with ``scan_en`` alone test mode
       behaves as in 1.4 and capture observes their enables.
     - serious
     - The 1.5 gates take ``scan_en`` alone; the older gates keep ``test_mode``
       (plan, Scan; Interface, test section).
     - make port-compare (the test-mode run among the twelve); locked benches
       at both levels; scan shift and four-state runs on the 1.5
       netlists in ``make checks``
   * - 68
     - The partition's held mask dropped its ``ring_load`` condition, so with
       its gate open it followed the shifting segment, unlike release
       1.4.
     - minor
     - The condition is back, so the gate is exact when open as well. The top's
       held configuration has had the same form since release 1.4 and is
       left.
     - make port-compare
   * - 69
     - The plan said that no enable adds a path longer than its registers' own,
       but the limit's compare, the token chain's exclusive OR and the
       reset term do add logic before an early clock pin.
     - minor
     - The plan says what each adds and that the gate's earlier edge is timed
       like any other path.
     - sign-off setup at both levels and corners
   * - 70
     - The gate edge bench cannot see a gate that wrongly stays closed, which
       shows only as a missing change.
     - minor
     - Stated in the plan: the bench bounds edges, and exactness is judged by
       the port comparison with release 1.4.
     - make port-compare; make port-compare-top
   * - 71
     - Nothing compared the top's ports with release 1.4, so the top's new
       gates rested on their construction and the locked bench alone.
     - minor
     - The port comparison is extended to the top and its bench runs.
     - make port-compare-top (runs: Power, registers that hold); the top's
       gates have no edge bound of their own
   * - 72
     - The goals are set from estimates: the top's 13.0 mW for its own cells
       and SRAM edges lies above release 1.4's 12.69 mW.
     - note
     - The goals are this release's specification; the measured figures of both
       levels are reported against them and against release 1.4.
     - runs: Power
   * - 73
     - The plan's spare section, the spare table and row 61 still named
       ``ring_clk`` alone for the configuration group, and the spare
       script reused or dropped clocks when their count and the flops'
       differed.
     - minor
     - Plan and table updated; the script stops on a group with more clocks
       than flops.
     - make spare-tables on the 1.5 layouts
   * - 74
     - The mask crossings now end on registers behind a gate enabled by the
       load, which the crossing check must still find qualified.
     - note
     - None needed if the check finds the gate's enable follows the
       synchronized toggle.
     - sign-off crossings at both levels
   * - 75
     - The token gate is exact only while ``grant`` equals ``grant_valid ?
       owner : 0``, an invariant of the registers that a
       register-by-register proof against release 1.4 does not see and
       that a later change must keep.
     - note
     - The invariant is stated in the plan and in the RTL's comment.
     - make port-compare; no sequential proof against release 1.4 was made
   * - 76
     - Two of the four input paths of the 1.5 flat timing miss end at the
       D pins of ``stat_events[15]`` and ``[14]``, through the count's
       carry from ``evt_ready`` (17 cells), not at a gate enable. The 1.6
       enables remove the two entry gate paths alone, and the plan gave the
       gate's lead as the reason for all four.
     - minor
     - The plan says which paths ended where. The count keeps its
       combinational carry, because a registered taken trailer would move
       the status count by a cycle against release 1.5; with the
       partitions balanced, flat timing no longer starts the inputs from a
       late partition register (runs: Top input paths in flat timing and
       at sign-off).
     - scripts/flat_timing.sh and sign-off slack at ss on the 1.6 layouts
   * - 77
     - On the first 1.6 top the routed repair warned that neighbours could
       move two kept reset trunk nets by 0.64 and 0.67 of the supply, and
       could not mend them; a glitch there would set or clear registers of
       several banks in mid-run.
     - serious
     - The trunk nets take the clock trunk's spacing and are no longer
       kept, so the repairs can buffer them; the trunk and tap cells stay
       kept. The route and ECO logs of the 1.6 top hold no such warning.
     - the route and ECO logs of the top (read, no stop on the warning in
       the flow); sign-off has no noise check
   * - 78
     - The reset trunk's taps were not kept, and placement sized all nine
       down to clkbuf_1 to buf_4 with repair chains below, so the part
       below the taps still changed with each placement (worst recovery
       +3.98 ns at bank 6 on that layout).
     - minor
     - The taps are kept at buf_16; below them the repairs build the
       loads' trees as before, and the plan says that only the trunk is
       planned.
     - sign-off slack (recovery at ss, removal at ff) on the 1.6 layouts
   * - 79
     - Nothing bounded the offset that a partition copy is left with, and
       with one delay cell after the tree a copy stayed 0.13 ns late in the
       ECO's timing with no cell to take out.
     - serious
     - ``make clock-report`` fails where a copy's register mean lies more
       than 0.15 ns from the top's at ss or ff, and is in ``make checks``.
       The chains start with two cells, the ECO adds or removes to the
       nearest count, routes and extracts the changed chains, and then
       sizes the cell before the pin.
     - make clock-report and make clock-report-cases on the 1.6 layouts
   * - 80
     - The routed balance rounds to the nearest count, where release 1.5
       rounded down for the matrix inputs' hold room, and a cell added or
       removed was timed without extracted wires before the size step.
     - minor
     - The size step now runs on a new extraction after the changed chains
       are routed, so the count's rounding is corrected to within a
       cell size. No ECO case moves the target by a fixed amount to
       exercise the step.
     - make clock-report; port budgets (matrix input hold in every
       context); no ECO case
   * - 81
     - The size step checked only the upper pin edge, and three copies'
       edges fell below the 0.15 ns at which the insertion was measured.
     - note
     - The insertion is measured at 0.10 and 0.45 ns, and no size whose
       edge exceeds the upper one is taken.
     - make clock-report (each copy's insertion in place)
   * - 82
     - The top's gate edge bound is loose for the slots' entry gates (each
       slot may take the strobe edges, frames and bunch resets of the whole
       run), and the workload takes every trailer at once, so the count's
       and header's new enables are bounded only where they act as in 1.5.
     - minor
     - Open. A bound per slot would need the frame's slot, which no port
       shows; the port comparison judges exactness.
     - make gate-edges-top and its cases; make port-compare-top
   * - 83
     - Nothing checks that each new enable contains its exact condition;
       by reading it does, and a gate that stays shut shows only as a
       missing change.
     - note
     - Open; the containment is stated in the plan and the RTL's comments.
     - make port-compare-top; no formal check of the containment
   * - 84
     - The slots' entry gates and the header gate kept ``test_mode`` on
       their test pin, so capture never observed their new enables, and
       the top bench has no test-mode run to compare the held
       configuration copy's load in test mode.
     - minor
     - The entry gates take ``scan_en``, since their fields keep exact
       conditions. The header gate keeps ``test_mode``, since its fields
       load early, so its enable's faults stay unobserved in capture. The
       held copy's test-mode load is argued in the RTL, not compared.
     - scripts/scan_shift.sh; make port-compare-top (no test-mode run)
   * - 85
     - The flow's extraction takes the kit's nominal cut resistances at
       every corner, while the tree and route stages keep the platform's
       lower via3 and via4.
     - note
     - Sign-off sets the same nominal figures at every corner, so the two
       extractions agree on the vias; the estimates keep the platform's,
       with which the trees were planned (plan, Timing budgets).
     - sign-off slack against the flow's 7_final report
   * - 86
     - The outline attempt with the crossbar along the bank row claimed
       three limits that each stand alone, but its outline sum left
       3.48 um on the most favourable choices and its own 16-bit links
       fitted the cut over bank 1 (79 wires on 93 usable tracks).
     - serious
     - The record rests the conclusion on the centre gap and gives the
       outline sum and the cut as conditional on the band, the halos
       and the link width. A 7.14 um north band was built and routed.
     - runs/periphery_outline.rst, Attempt 4 (band layout with sign-off
       placement, routing, antenna, DRC, slack and electrical)
   * - 87
     - The centre gap was judged against the whole core's 45% instead of
       the floorplan check's 55% for the centre region, and left out the
       top configuration (10,131 um2) and the reset synchronizers: the
       widest gap, 233 um, holds the central units at 73%, 97% with the
       released share of tree and repair cells.
     - serious
     - Restated with every central unit and against the 55% bound.
     - runs/periphery_outline.rst, Attempt 4 (the 233 um centre gap
       trial, stopped in the route stage)
   * - 88
     - The cut over bank 1 counted 111 against raw tracks (101%),
       counted the configuration ring, which crosses between the
       partitions, took 32-bit links where the partition sends 30 bits,
       and left out ``ring_load``: 107 wires on 93 usable tracks.
     - minor
     - Recounted.
     - runs/periphery_outline.rst, Attempt 4 (counted from the planned
       ports, no netlist)
   * - 89
     - The heights mixed halos and left out the partition pins that
       overhang a 66.5 um pair gap: with the plan's 10 um halo the read
       channel is 12.72 um, and seven pins a side add their wires to
       the write channel's 38, which then needs 11.56 um.
     - minor
     - The outline table gives each set of choices.
     - runs/periphery_outline.rst, Attempt 4
   * - 90
     - The record left unstated the turned bank orientation, that the
       SRAM's load limit comes from its typical view alone, and on which
       layout the 170 and 95 channel nets were counted.
     - minor
     - Stated.
     - runs/periphery_outline.rst, Attempt 4
   * - 91
     - Reads through port 0 remove the read channel: with the released
       band, a 17.76 um north channel with one buffer row for
       ``dout0`` and a 2.04 um strip to tie port 1 the die is exactly
       707.66 um, and the cut over bank 1 carries 106 wires on 116
       usable tracks.
     - serious
     - Recorded as a variant. It shares each bank's single port between
       reads and writes, so a read takes a bank's write, and a pair's
       own word must then go to the partner bank, with its bank kept
       for read-back, or wait in the lane. It leaves the centre gap as
       it is.
     - runs/periphery_outline.rst, Attempt 4 (the 233 um centre gap
       trial, stopped in the route stage)
   * - 92
     - The cut over bank 1 was given as an impossibility, while it is a
       trade of a spilling partition's rate against the link width.
     - serious
     - Stated as conditional (see row 86).
     - runs/periphery_outline.rst, Attempt 4
   * - 93
     - The centre gap's limit rests on the project's own 55% bound, with
       no evidence that the central units cannot be placed and routed
       at 68 to 73%.
     - serious
     - The central units were placed and routed on the released netlist
       in a 233 um centre gap: the route stage's repair overfilled the
       gap's rows, so the limit rests on a run.
     - runs/periphery_outline.rst, Attempt 4 (the 233 um centre gap
       trial, stopped in the route stage)
   * - 94
     - The partition's rows leave 10.88 um of its 261.12 um height
       without cells. With 3.4 um margins it would be 257.04 um, and the
       outline sum would leave 2.8 um with the released band.
     - serious
     - Listed as untried. It does not change the centre gap.
     - none; a partition build with 3.4 um margins was not made
   * - 95
     - No stage budget shows that the read return over the partition
       row (about 4.4 mm) or the lane valids to every copy of the
       allocator (4.8 mm) fit the five-cycle read and four-cycle write.
     - minor
     - Needed before any RTL of the attempt; none was written.
     - none
