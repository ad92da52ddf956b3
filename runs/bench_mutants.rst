Top bench: mutant survivors and bank read latency
=================================================

The top's mutants check left four survivors on the default draw and one
on the control draw. Each was traced in the RTL. One is now caught by a
new test-mode case of the bench. No check written from the specification
can catch the other four, and the reason for each is given below. The per-bank read
latency of the sustained workload run is measured by the read path bench,
because sign-off's bench may not reach inside the design. The partition's
check left one survivor, mutant 19, which a new test-mode case of the
partition's bench now catches.

Both mutants runs used sign-off's own draw, without ``--seed``:

.. code-block:: sh

   signoff run signoff/periphery.toml --only lock,design,bench,coverage,mutants -j 6 --out build/hA/m2

The run before the change (out build/hA/m) was the same command without
``-j 6``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - default draw caught
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - control draw caught
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - lines covered
     - 671 of 671
     - 671 of 671
   * - branches covered
     - 322 of 323 (99.69%)
     - 322 of 323 (99.69%)
   * - simulated time of ``test=columns,seed=12``
     - 617 us
     - 657 us

Both runs set aside mutants 4 and 18 by rule and proved one mutant of the
default draw and two of the control draw equivalent. The only branch not
covered is still ``rtl/cluster_port.v:47`` (the skid buffer's load, which
a top that is always ready never reaches).

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 30
     - ``test_enable`` stuck at 0 at pin SCE of
       ``u_column0.g_dcol[9].u_fetch.g_entry[2].u_entry_gate.u_cell``
     - caught by ``test=columns,seed=12``
   * - 10
     - ``g_bank[3].u_read.loaded`` stuck at 1 in the word gate's enable
     - equivalent from reset, argued below
   * - 28
     - ``u_column2.g_dcol[10].u_fetch.flags`` never reset
     - equivalent from reset, argued below
   * - 11
     - ``u_column0.u_cluster_encoder.needs_next`` stuck at 0
     - no port shows it while ``scan_en`` and ``test_mode`` are low
   * - 97 (control)
     - ``u_column1.g_dcol[2].u_fetch.buffer_empty`` stuck at 0 in
       ``direct``
     - only a reordering between double-columns and a one-cycle longer
       readout, both free in the specification

Mutant 30, the fetch buffer in test mode
----------------------------------------

``test_mode`` opens every clock gate (Interface, Test ports), so each
entry of a double-column's window buffer loads the captured window at
every edge. The earlier test-mode case drove the region flags after an
empty frame, when no buffer holds a window, so no entry's gate mattered.

The columns test now runs a frame right after a reset of both domains.
The token is then with local double-column 31 of each partition, which
has a hit in every window and keeps the token for 64 cycles. Every other
double-column has six hit windows, the first four filling one region, and
fetches those four and waits. ``test_mode`` is raised for 10 cycles from
the 24th cycle after the strobe falls, inside that wait. Each of the four
entries then holds the fourth window, so the bench expects that window's
word four times in place of the double-column's first four words. Every
hit is the first pixel of its window, so each window gives exactly one
word and no cluster reaches the next. The event of 1,000 words is then
read out and checked as usual.

The mutant keeps the third window in entry 2 of double-column 9, and the
run fails on it:

.. code-block:: text

   ERROR at 590298.3 ns, cycle 47318: event 0 for stamp 60: word 481 is 12580000, expected 125c0000 (double-column 9, its word 2)

The case reaches entries 0 to 2 of 124 double-columns. Entry 3 holds the
fourth window in either case, and the words of the double-column that
holds the token come out unchanged, so neither is reached.

The whole bench also passed on both netlists, the new case included:

.. code-block:: sh

   signoff run signoff/periphery.toml --only lock,design,bench,gatesim -j 6 --out build/hA/n

.. code-block:: text

   PASS  bench        16 of 16 items passed, 67 s
   PASS  gatesim      24 of 24 items passed, 115 s

Each of the twelve runs passed on the synthesized netlist and on the
final netlist, from three random starts and from all ones.

The event model check compares each test's trace with the event model,
which predicts the words that a frame gives in functional operation. With
this case it gave 124 disagreements in the columns test, all in event 0
for stamp 60 (double-columns 0, 32, 64, 96 and so on, each "sent words out
of order or not in the frame"). Test mode is not functional operation
(Interface, Test ports), so the bench's trace now marks the cycles in which
``test_mode`` is high, and the model leaves a frame out of its order check
when test mode may have reached its fetch. A frame opens only once the
previous one is complete, so that is the newest frame when ``test_mode``
rises, or a frame that opens while it is high. The headers, the count, the
trailer and the number of words from each double-column are still checked
for such a frame. The model counts the frames that it left out and that were
read out, and the check fails unless the count is 1 in the columns test and
0 in every other test.

.. code-block:: text

   columns: bench BENCH PASS; event model: 170 triggers, 158 events (140 with a frame), 881 frames (1 left out in test mode), 0 disagreements
   11 passed, 0 failed

The model was also run on spoiled copies of the columns trace, with the
columns test's count (``--test-mode-frames 1``):

.. list-table::
   :header-rows: 1

   * - Spoiled trace
     - Model
   * - two words of double-column 30 swapped in event 1 (stamp 1658, a
       functional frame)
     - fails, "double-column 30 sent words out of order or not in the
       frame"
   * - ``test_mode`` high for one cycle in the fetch of the stamp 1658
       frame
     - fails, "frames read out after a fetch in test mode: 2, expected 1"
   * - the ``test_mode`` lines removed
     - fails, 125 disagreements
   * - unchanged, but with the count of a test without test mode
     - fails, "frames read out after a fetch in test mode: 1, expected 0"
   * - two words of double-column 31 swapped in event 0 (the frame
       fetched in test mode)
     - passes, since that frame is left out

The bench with the new trace line passed again with coverage unchanged
(671 of 671 lines, 322 of 323 branches). The netlist runs were not repeated.

.. code-block:: sh

   tests/check_event_model.sh
   signoff run signoff/periphery.toml --only lock,design,bench,coverage --out build/hI/b -j 4

.. code-block:: text

   PASS  bench        16 of 16 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 72 s

Mutant 10, the bank's word register
-----------------------------------

``bank_read`` registers ``selected`` (the SRAM took a read address) and
``loaded`` (its delayed copy), and its word register loads
``{32{selected}} & ram_dout`` at every edge at which ``selected | loaded``
is high. With ``loaded`` stuck at 1 in that enable, the register loads at
every edge.

Call the values between edges k and k+1 S(k), L(k) and W(k). The design
gives L(k+1) = S(k), and W(k+1) = S(k) ? dout : 0 when S(k) or L(k) is
high, else W(k). The mutant gives W(k+1) = S(k) ? dout : 0 at every edge.
The design keeps the invariant that S(k-1) = 0 implies W(k) = 0. After
reset S, L and W are 0. If S(k-1) = 0 and L(k-1) = 1, the edge loaded 0.
If S(k-1) = 0 and L(k-1) = 0, then S(k-2) = 0, the register held W(k-1),
and W(k-1) = 0 by the invariant one edge earlier. So whenever the design
holds its register, the value held is 0, which the mutant loads. Both
then give the same word at every edge after a reset. ``test_mode`` opens
the gate in both, and ``scan_en`` does not reach the top's gates, so
neither mode separates them. No test can catch it. The note in the
earlier record that the register loads a stale word while idle missed the
mask by ``selected``.

Mutant 28, the fetch flags without reset
----------------------------------------

The flags are used through ``candidates`` and ``capture_follow``. After a
reset ``fresh`` is 0 and ``window_sel`` is 63, so ``in_region`` is 0 and
``candidates`` is ``flags & (16'hfffe << 15)``, which is 0. Nothing is
fetched and ``capture_valid`` stays 0 until ``frame_load``, whatever the
flags hold. ``frame_load`` is also the flag gate's enable, so the edge
that sets ``fresh`` loads the flags as well. The reset value is therefore
never read. In test mode the gate is open, and the flags that the mutant
loads during the reset are replaced at the first edge after it, while
``window_sel`` is still 63. No port shows the change and no test can
catch it.

Mutant 11, the encoder's wait for the next window
-------------------------------------------------

``needs_next`` holds a cluster word back while its seed is past pixel 0,
the window is followed, and the next window has not reached the encoder's
queue. Stuck at 0, the word leaves without the next window's pixels. The
mutant shows only if the encoder ever waits that way.

At the top every lane is ready in every cycle outside reset (Interface,
Partition port). As long as the encoder has not waited, it therefore
takes a window in every cycle, its queue holds at most one, and ``room``
stays high, so a granted double-column is never held back. A
double-column that has sent a window with the follow flag keeps the token
(``hold`` includes ``chained`` and ``follow_leaving``). The window after
it is selected in the cycle after its predecessor, because ``in_region``
or the flagged next region selects it, and a selection is held back only
while four windows are fetched and none is sent. Its successor therefore
reaches the queue in the cycle after it, and the first wait never
comes.

The encoder-wait bench keeps this count (``make encoder-waits``, which
runs tests/run_encoder_waits.sh, also part of ``make checks``). It runs
the twelve runs of the top bench unchanged and watches the encoder and
the fetches of every partition by hierarchical reference. A wait is a
cycle in which an encoder holds a current window that needs the next one
while its queue is empty. A dry cycle is a cycle in which a double-column
has sent a followed window and has nothing left to send. Cycles with
``test_mode`` or ``scan_en`` high are counted apart. The bench fails
unless both functional counts are 0 in every run. On commit e36761b it
printed, summed over the four partitions:

.. list-table::
   :header-rows: 1

   * - Run
     - Partition cycles
     - Holding a window that reaches into the next
     - Followed windows sent
     - Waits
     - Dry cycles
   * - ``workload``
     - 49,828
     - 417
     - 2,372
     - 0
     - 0
   * - ``backpressure``, seed 2
     - 39,888
     - 257
     - 651
     - 0
     - 0
   * - ``overflow``, seed 3
     - 61,368
     - 15
     - 11,472
     - 0
     - 0
   * - ``slots``, seed 4
     - 47,036
     - 57
     - 1,206
     - 0
     - 0
   * - ``queue``, seed 5
     - 32,256
     - 28
     - 373
     - 0
     - 0
   * - ``stamps``, seed 6
     - 88,848
     - 698
     - 2,983
     - 0
     - 0
   * - ``clk_reset``, seed 7
     - 71,948
     - 124
     - 960
     - 0
     - 0
   * - ``ring_reset``, seed 8
     - 73,744
     - 553
     - 1,909
     - 0
     - 0
   * - ``reset_sweep``, seed 9
     - 408,380
     - 0
     - 0
     - 0
     - 0
   * - ``random``, seed 10
     - 77,688
     - 186
     - 3,967
     - 0
     - 0
   * - ``random``, seed 11
     - 96,512
     - 199
     - 3,231
     - 0
     - 0
   * - ``columns``, seed 12
     - 209,496
     - 5,719
     - 13,796
     - 0
     - 0

.. code-block:: text

   encoder waits over 12 runs: 0 waits in 1256992 partition cycles, 8253 of them holding a window that reaches into the next; 0 cycles dry after 42920 followed windows; in test mode 0 waits and 0 dry cycles
   stalled run (+test=columns +seed=12 +stall_fetch=3): 1995 waits, 5444 dry cycles
   ENCODER WAITS PASS

The 170 cycles per partition with ``test_mode`` high in the columns run
gave no wait and no dry cycle either. The build and the thirteen runs
took 76 s with four jobs.

The last line before the verdict shows that the counters count. The
script runs the columns test once more with ``+stall_fetch=3``, which
forces the window selection (``issue``) of every double-column low in
every third cycle. Double-columns then run dry behind followed windows
and the encoders wait for them. The bench passed that run, since the
design waits correctly, and the counts are 1,995 waits and 5,444 dry
cycles. The script fails if either is 0 there.

The same stall shows mutant 11. A bench built outside the repository
from a copy of the RTL with ``needs_next`` tied low in all four encoders
passed the columns run, and failed each of three runs with
``+stall_fetch=3`` (columns seed 12, workload, random seed 10) on a
cluster word that left without the next window's pixels:

.. code-block:: text

   ERROR at 52613.3 ns, cycle 4217: event 0 for stamp 1816 has 191 words, expected 190 of frame 118 (stamps 1815 to 1816, 190 words)

The mutant therefore shows wherever the encoder waits, and no run of the
bench makes it wait.

The one way found to make such a gap is to change the region flags
under open gates between a window's selection and its capture. The
specification gives no outcome for that, and the open gates also reload
the waiting encoder's window from a stale queue entry, so the design's
own words would then depend on that entry. A copy of the partition with ``needs_next`` tied low also passed
all twelve runs of the partition's bench, whose ``clu_ready`` stalls do
not reach it either. The earlier record's statement that the partition's
bench catches it does not hold.

Mutant 97, the fetch's direct path
----------------------------------

With ``buffer_empty`` stuck at 0 in ``direct``, a double-column that is
granted with an empty buffer sends an empty window (index 0, no hits, no
follow flag) and pushes the captured window into its buffer, to send it
one cycle later. Its words stay the same and in the same order. The empty
window changes a word only if it comes between a followed window and its
successor, which needs the same gap as mutant 11 and does not occur. If
the captured window is the double-column's last, the token may leave
while that window waits in the buffer, and it is sent when the token
comes back.

The ports show this. Against the unmutated design, a word of
double-column 34 came two places later in an event of 8 words of the
workload run, and in the columns run 635 of 862 frames opened one to four
crossings later. The order between double-columns is free (Interface, Clusters),
and the time a frame takes to read out has only the throughput bound, so
no check written from the specification can catch it.

Bank read latency in the workload run
-------------------------------------

The requirement is at most 5 cycles from the request at the event builder
to the data registered there, the same for all eight banks. Both ends are
registers inside the design. Sign-off's bench may not reach inside the
design. A trial probe on ``dut.u_event_builder.rd_valid`` in the bench
failed the design check:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/periphery_tb.sv:131 dut.u_event_builder

No port shows the read latency either, since the word buffer hides it
from the link. The figure is therefore measured by the read path bench,
which runs the top bench's workload test unchanged and watches the
request register and the event builder's word buffer. On a routed netlist
it takes the same points from flop instances and SRAM pins, whose names
survive routing. It now prints one line for each bank and fails
(``$error`` and ``READ PATH FAIL``) unless all eight banks were read, each
with a single latency, the same for all eight and at most 5 cycles. The
script also fails unless it finds all eight lines.

.. list-table::
   :header-rows: 1

   * - Bank
     - Reads
     - RTL
     - Routed netlists
   * - 0
     - 197
     - 5 cycles
     - 5 cycles
   * - 1
     - 197
     - 5 cycles
     - 5 cycles
   * - 2
     - 195
     - 5 cycles
     - 5 cycles
   * - 3
     - 191
     - 5 cycles
     - 5 cycles
   * - 4
     - 190
     - 5 cycles
     - 5 cycles
   * - 5
     - 189
     - 5 cycles
     - 5 cycles
   * - 6
     - 184
     - 5 cycles
     - 5 cycles
   * - 7
     - 179
     - 5 cycles
     - 5 cycles

Commands: ``OUT=build/hA/read_path tests/run_read_path.sh`` and
``OUT=build/hA/read_path_netlist tests/run_read_path.sh netlist``. Both
passed with the same read counts, and with 3 cycles of write latency into
every bank. The netlists were build/periphery/7_final.v (SHA-256
d920d750b663ac58) and build/column_readout/7_final.v (5c61128fb3913904).

Two spoiled runs of the RTL build failed as they should. With
``PLUSARGS=+late_bank=3`` the bench sees bank 3's data register one edge
late, and it printed ``read latency bank 3: 6 cycles`` and ``READ PATH
FAIL``. With ``PLUSARGS=+unread_bank=5`` it leaves bank 5's reads out, and
it printed ``read latency bank 5: not measured, no read`` and ``READ PATH
FAIL``. The script exited with 1 in both.

Partition mutant 19, the fetch's restart at a frame load
--------------------------------------------------------

The partition's mutants check on commit 433e3fe caught 29 of 30 on the
default draw and 20 of 20 on the control draw. The one survivor was
mutant 19:

.. code-block:: text

   note: survivor 19 (all): rtl/dcol_fetch.v:45: '~fresh' stuck at 1, in the logic of g_dcol[5].u_fetch.in_region

``fresh`` is set at the edge where ``frame_load`` is high and cleared at
the next window selection. While it is set, ``in_region`` is 0 and the
select goes to the first window of the lowest flagged region of the new
flags. With the mutant, ``in_region`` is 1 whenever the select is not on
the last window of a region, so a frame load that finds the select inside
a region steps on to the next window there and then searches upward only.
The flagged regions below that point are never read, and their words are
missing from the frame.

In functional use this cannot happen, because the select is always on the
last window of a region while ``fresh`` is set. After a reset ``fresh`` is
0 and ``window_sel`` is 63. ``frm_start`` is only pulsed while
``frm_done`` is high or in the first cycle after a reset ends (Interface,
Partition port). ``frm_done`` is high only after a frame completed, which
needs ``all_idle``, so every double-column was idle one cycle before and
no frame load was pending. An idle double-column has ``remaining`` at 0.
With ``fresh`` at 0 that means ``in_region`` is 0, so the select is on a
region's last window. With ``fresh`` at 1 it means the flags are 0. With
``scan_en`` and ``test_mode`` low the flag gate opens only at a frame
load, so the flags, ``fresh`` and the select all keep their values until
the next one. The edge that sets ``fresh`` therefore finds the select on a
region's last window and moves it nowhere, since nothing is issued while
the double-column is idle. ``fresh`` falls at the first issue after it, and
a second frame load before then would need a ``frm_start`` while
``frm_done`` is low. In the first cycle after a reset the double-columns
are in their reset state, and a start that waits for the configuration
load keeps ``frm_done`` low until its frame load. So ``fresh`` and a select
inside a region never meet, and the design and the mutant select the same
windows in every cycle.

``test_mode`` opens every clock gate (Interface, Test ports), the flag
gate included, and this gives the one way in. The test_mode run now ends
with four rounds. In each, every double-column first reads a frame with
one hit in a region from 1 to 14, so that its select stops on that
region's last window. The next frame flags a region at or below it, with
random windows, and one region above it whose first window is empty and
whose other windows are random. That frame is started with ``test_mode``
high in the cycle in which ``frm_start`` is high, and low from the next
one. The open gate takes the new flags at the edge that samples
``frm_start``, so each double-column selects the first window of the
region above before its frame load arrives. The frame load must then send
the select back to the lower region, and the bench checks the frame's
words, their order and ``frm_done`` as in every other frame. The early
window is kept empty because its word would otherwise leave ahead of the
lower region's words, and then again in its turn. Test mode gives no
order for that, so a non-empty early window would leave the frame with no
defined outcome.

The mutants check on the new bench caught the mutant in the test_mode
run, in each of the first three rounds before the error limit ended it:

.. code-block:: text

   268876.514 ns error: frame 20: double-column 5 word 0 is 0ad4a000 (column 10, row 425, bitmap 2000), expected 0b550000 (column 11, row 170, bitmap 0000)
   270174.018 ns error: frame 20: frm_done rose with double-column 5 at word 3 of 5, next expected 0ad90800 (column 10, row 434, bitmap 0800)

A bench built outside the repository from a copy of the RTL with
``in_region`` tied to ``window_sel[1:0] != 2'd3`` in every double-column
failed the same run in frame 20 as well, with ten errors across
double-columns 22 to 25 before the error limit. The unchanged RTL passes it.

Both runs used sign-off's own draw, without ``--seed``:

.. code-block:: sh

   signoff run signoff/column_readout.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mutants_before
   signoff run signoff/column_readout.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mutants_after

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 433e3fe)
     - After (commit e6ad825)
   * - default draw caught
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
   * - control draw caught
     - 20 of 20
     - 20 of 20
   * - lines and branches covered
     - 100% and 100%
     - 100% and 100%
   * - simulated time of ``test=test_mode,seed=9``
     - 263 us
     - 280 us
   * - words checked in ``test=test_mode,seed=9``
     - 7,729 in 18 frames
     - 8,580 in 26 frames
   * - wall time of the check
     - 7 min 11 s
     - 5 min 54 s

The bench's twelve runs took 5.75 s together before and 5.66 s after, and
the test_mode run 0.25 s and 0.27 s. The wall time of the check depends on
the other load of the machine, which differed between the two runs. The
bench alone on commit e6ad825 (``--only lock,design,bench``, out
build/bench_after) passed all twelve runs, in 5.06 s of simulation.

Not run or still open
---------------------

The top's mutants 10, 11, 28 and 97 stay survivors, and the default draw's
90% and the control draw's 95% count them as missed. The top's new case
covers the fetch buffer's gates only. Clock gates elsewhere are reached in test mode only
where a register's value outlives the gate's opening, and no other case
looks for that. The per-bank read latency is not part of sign-off's bench
check, for the reason above, and the read path script is not in CI.
The encoder-wait bench runs on the RTL only and is not in CI.
Coverage and mutants were not run on the netlists, which sign-off does
not ask for. The partition's new case was not run on its netlists, since
no partition netlist was built for this change.

Release 1.5 survivors
---------------------

The partition's mutants check on release 1.5 first left two survivors,
29 of the default draw (the test pin of ``g_dcol[22].u_fetch.g_entry[1]``'s
gate stuck at 0) and 97 of the control draw (``g_dcol[18].u_fetch.chained``
never reset). The top bench's test-mode case (``+test=columns
+seed=12``) catches 29, and the comparison with release 1.4 (``make
port-compare``) catches 97, where a stale ``chained`` keeps double-column
18's first, empty window after a reset and sends its word one cycle
late. The directed bench tests/fetch_state_tb.sv catches both at the
partition (``reset_chained`` and ``test_mode_entries``), passes on the
RTL and fails on each mutant's patch alone (``make fetch-state-cases``).
It is listed as an extra bench of the partition's sign-off, which then
caught 30 of 30 and 20 of 20.

The top's mutants check on release 1.5 left four survivors: 10 and 11 as
before, 29 (the former 28) and 96 (the former 97, control draw). The
draw moved by one line in rtl/dcol_fetch.v, where the fetch unit gained
its ``scan_en`` input. The two fetch mutants were built as copies of the
RTL with the change in the one instance that sign-off names, and also
in the partition bench's ``g_dcol[10]`` and ``g_dcol[2]``, and each copy
was run through both locked benches, the fetch-state bench, both port
comparisons and the other test scripts.

Mutant 10 stands as argued above: rtl/bank_read.v is unchanged since
release 1.4, and its word register is still masked by ``selected``.
Mutant 11 stands as well: the encoder and the fetch unit's ``issue``
and ``hold`` terms are unchanged, and the encoder-wait bench again
counted no wait in 1,305,204 partition cycles.

Mutant 29 removes the reset of ``u_column2.g_dcol[10].u_fetch.flags``.
Both benches passed all twelve runs with it, from all ones and from a
random start, the fetch-state bench passed and both port comparisons
found every cycle equal. A probe showed that the mutant kept non-zero
flags through 55 resets of the partition bench. The argument for mutant
28 above still holds: after a reset ``fresh`` is 0 and ``window_sel`` is
63, so no candidate is seen and nothing is issued, and the edge that
sets ``fresh`` also loads the flags. No test can catch it.

Mutant 96 ties ``direct`` low in ``u_column1.g_dcol[2]``, so a window
captured while the buffer is empty is pushed and sent a cycle later
instead of at once. Both locked benches, the event model and every other
own bench passed. Both comparisons with release 1.4 catch it: at the top
the workload run first differs at clk cycle 7247 on ``evt_data``, and
in the partition ten of twelve runs differ first on ``clu_valid``. The
change is a delay and reordering of cluster words that the
specification leaves free (Interface, Clusters), so the locked benches
rightly pass it, and sign-off keeps it as a survivor.

Release 1.6 survivors
---------------------

The top's mutants check on release 1.6 (whole sign-off run with
``--record`` on the 1.6 layouts) caught 26 of 30 of the default draw,
with mutant 14 proved equivalent and mutants 4 and 19 set aside by
rule, and 19 of 20 of the control draw. Mutants 10, 11, 29 and 96 stand
as argued above, since the lines that they change are those of
release 1.5.

Mutant 17 is new. It inverts the condition under which slot 2 of frame
control loads its frame's open time (rtl/frame_slot.v), so the open
time is loaded at every edge that the slot's entry gate passes but the
opening one. In release 1.5 that gate passed only the edges of an open,
extend, restart or completion; in 1.6 it passes the registered window
around them, and the mutant's wrong loads land in cycles that the
locked bench does not look at. The locked bench passes it in all twelve
runs. The comparison with release 1.5 catches it: the case
tests/cases/port_compare/slot_open_time.sh makes the same change in
slot 2 alone, and ``make port-compare-top-cases`` finds every one of
the twelve runs differing first at clk cycle 989 on ``mtx_strobe``,
where the two traces first part. The
case is in ``make checks``. Sign-off's mutants check does not run the
comparison, so it keeps 17 as a survivor.


Release 1.7 survivors
---------------------

The mutants checks of release 1.7 (whole sign-off runs with
``--record`` on the 1.7 layouts) caught 29 of 30 and 20 of 20 in the
partition, with its two directed benches, and 26 of 30 and 19 of 20 at
the top, with mutant 14 and control mutants 101 and 110 proved
equivalent and mutants 4 and 19 set aside by rule. The top's mutants 10,
11, 17 and 96 stand as argued above, since the lines that they change
are those of release 1.6.

The partition's mutant 27 and the top's mutant 28 (the former 29) remove
the reset of a fetch unit's flags (``g_dcol[30]`` of the partition,
``u_column2.g_dcol[10]`` at the top). In release 1.7 the flags are
loaded at ``flag_load``, and a fetch unit selects windows only while its
``active`` register is set. That register is cleared by the reset and
set only at ``frame_load``, which never comes before the ``flag_load``
of its frame, so no window is selected and no word leaves from flags
that the reset would have cleared. ``capture_follow`` reads the flags
only for a window that was selected. No port shows the change and no
test can catch it.
