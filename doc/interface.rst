Interface
=========

This is what the readout periphery shows at its ports and in its
configuration registers. The testbenches and the reference model are
written from it. Times are in cycles of ``clk`` (12.475 ns) unless a
ring cycle (``ring_clk``, 100 ns) is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``clk``
     - Main clock, 80.16 MHz. Every port but the ring's is timed to its rising edge.
   * - ``ring_clk``
     - Configuration ring clock, 10 MHz, asynchronous to ``clk``. It may stop between ring accesses, but not while either reset is held.
   * - ``rst_n``
     - Reset of the ``clk`` domain, active low, asserted asynchronously.
   * - ``ring_rst_n``
     - Reset of the ``ring_clk`` domain, active low, asserted asynchronously.

The bunch clock of the accelerator (40.08 MHz) is not a port. A bunch
crossing lasts two ``clk`` cycles, and its phase is set by
``trg_bunch_reset`` (see `Trigger port`_).

Each reset is released through a two-stage synchronizer in its own
domain. The logic leaves reset at the second rising edge of its clock
after the reset input rises, and each port accepts a transfer from the
next edge onward (the first cycle after the reset ends). While a domain
is in reset none of its ports accepts a transfer: ``clu_ready``,
``evt_valid``, ``clu_valid``, ``mtx_strobe`` and ``ring_out`` are low,
and ``trg_valid``, ``trg_bunch_reset``, ``ring_load`` and ``ring_in``
are ignored.

Both levels synchronize each reset themselves, so in silicon the
levels can leave reset one edge apart. The ring is therefore used from
the fourth rising edge of ``ring_clk`` after ``ring_rst_n`` rises.

Each reset must be held low for at least 500 ns: five ring cycles or
41 ``clk`` cycles. That covers both synchronizers and the
request and acknowledge pair that carries status from ``clk`` to
``ring_clk``, whose far side runs on the 100 ns clock. Shorter pulses
are not supported.

Reset of ``clk`` alone
   Every frame, slot, queued trigger, partly sent event and status
   counter is cleared. An event on the link is cut off where it stands;
   the receiver must treat a reset as the end of the link's stream. The
   bunch counter is unsynchronized until the next ``trg_bunch_reset``,
   and no frame opens before it. The configuration held in the ring is
   kept, and is loaded into the ``clk`` domain again as soon as the
   reset ends.

Reset of ``ring_clk`` alone
   The ring's shift registers, its held configuration and its status
   copies return to their reset values. The ``clk`` domain keeps its
   configuration while the ring is in reset, and loads the held
   (reset) values once the ring reset ends, as after a ``ring_load``.
   Frames and events in progress continue.

After either reset ends, the ``clk`` domain loads the held
configuration once, whatever the state of the load toggle. The
configuration counts as loaded five ``clk`` edges after that load, once
any ``ring_load`` that changed the held configuration under it has been
loaded again, and no frame opens before then.

Clock insertion
~~~~~~~~~~~~~~~

Every port delay is counted from the mean arrival of its clock at the
top's registers (SRAM clock pins and clock gates left out), not from
the edge at the clock pin. The matrix, trigger, event link and scan
ports count from ``clk``, and the ring ports from ``ring_clk``. The
partitions' clock pins are driven from the same taps as the top's
trees, and their registers arrive within a few hundred picoseconds of
the top's. On the layout of release 1.1 (flow of commit 0aa65ab), timed
with extracted wires by ``make clock-report``, the insertion is:

.. list-table:: Clock insertion, from the clock pin to the mean register arrival, release 1.1 layout
   :header-rows: 1

   * - Clock
     - Corner
     - Top registers, mean
     - Top registers, range
     - Partition registers, range of the four means
   * - ``clk``
     - ss_100C_1v60
     - 6.004 ns
     - 5.883 to 6.157 ns
     - 5.860 to 5.971 ns
   * - ``clk``
     - ff_n40C_1v95
     - 2.100 ns
     - 2.050 to 2.144 ns
     - 2.072 to 2.100 ns
   * - ``ring_clk``
     - ss_100C_1v60
     - 4.588 ns
     - 4.571 to 4.627 ns
     - 4.524 to 4.576 ns
   * - ``ring_clk``
     - ff_n40C_1v95
     - 1.639 ns
     - 1.632 to 1.645 ns
     - 1.643 to 1.660 ns

The matrix and the serializer must time their side of these ports
against the delayed edge. Their registers on the ports are clocked the
insertion later than the edge at the periphery's ``clk`` pin, by a tree
of their own or a delayed copy of the clock, or else their own budgets
take the insertion in. For example, ``mtx_window_sel`` settles at most
12.475 - 5.0 = 7.475 ns after the mean arrival, which is 13.48 ns after
the edge at the pin at ss_100C_1v60. A matrix register clocked at the
pin's edge would therefore see the select change after its next edge.
The insertion moves with each layout of the top, so the hand-off gives
the figures of the layout that it carries (``make clock-report``).

Matrix port
-----------

Double-column d (0 to 127) holds pixel columns 2d and 2d+1.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``mtx_region_flag``
     - 2048
     - in
     - bits 16d to 16d+15: region r of double-column d holds a hit
   * - ``mtx_window_data``
     - 2048
     - in
     - bits 16d to 16d+15: the window that double-column d selected
   * - ``mtx_window_sel``
     - 768
     - out
     - bits 6d to 6d+5: window index for double-column d
   * - ``mtx_strobe``
     - 1
     - out
     - the matrix latches hits while it is high

Window w (0 to 63) covers rows 8w to 8w+7 of both columns, and region r
(0 to 15) covers windows 4r to 4r+3. Bit b of a window is the pixel at
row 8w + b/2 and column 2d + b%2. Counting pixels of a double-column in
readout order (row ascending, left column first), pixel p = 16w + b is
at row p/2 and column 2d + p%2.

``mtx_strobe`` rises in the first cycle of a bunch crossing and stays
high for L crossings (2L cycles). The matrix latches its hits as the
strobe falls. The region flags are valid from the fourth rising edge
after the edge that drives the strobe low, and stay valid until the
strobe rises again.

The window select is registered in the periphery. A select driven at
edge t is registered by the matrix at edge t+1, and the window appears
on ``mtx_window_data`` in time for edge t+2, where the periphery
captures it. The select of a double-column that has nothing to fetch
holds its last value.

Only windows in flagged regions are read. A hit in a region whose flag
is clear is not seen, and neither is any hit of a double-column whose
enable bit is clear (see `Configuration ring`_).

Clusters
--------

Within one double-column, the pixels seen in a frame are turned into
clusters in readout order. The seed is the first pixel not yet covered
that has a hit. The cluster covers the seed and the 15 pixels that
follow it in readout order, which may lie in the next window. Pixels
past row 511 do not exist and read as empty. Each cluster is one word.

.. list-table:: Cluster word at the top level
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - column of the seed, 2d + p%2 (0 to 255)
   * - 23:15
     - row of the seed, p/2 (0 to 511)
   * - 14:0
     - bitmap: bit i is the pixel i+1 places after the seed

A window can start at most one cluster, since a cluster covers 16
pixels. A frame in which every pixel has a hit gives exactly one word
for each window, with a bitmap of all ones.

Words of one double-column leave in readout order. The order between
double-columns, and between partitions, is free.

Partition port
--------------

The partition ``column_readout`` serves double-columns 32j to 32j+31 as
its local double-columns 0 to 31. Its matrix ports are the top's bits
for those double-columns, with the same names (``mtx_region_flag[511:0]``,
``mtx_window_data[511:0]``, ``mtx_window_sel[191:0]``). It has no
strobe.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``frm_start``
     - 1
     - in
     - one-cycle pulse: register the region flags and start the frame's readout
   * - ``frm_done``
     - 1
     - out
     - high while no frame is in progress
   * - ``clu_valid``
     - 1
     - out
     - a cluster word is offered
   * - ``clu_ready``
     - 1
     - in
     - the word is taken at an edge where both are high
   * - ``clu_data``
     - 30
     - out
     - local column [29:24] (2i + p%2 for local double-column i), row [23:15], bitmap [14:0]

The partition registers ``frm_start`` before it reaches the 32
double-columns, so the flags are taken at the edge after the one that
samples it, while they are still valid. The enable mask is taken at
that edge too, or, for a frame started before the configuration counts
as loaded after a reset of ``clk`` (Clocks and resets), at the third
edge after it does, and the frame waits for it.

``frm_done`` comes from a register. It is low in reset and rises at the
first edge after the reset ends. The edge that samples ``frm_start``
drives it low, and it rises once every enabled double-column has read
the windows of its flagged regions and the frame's last word, if any,
has been taken. ``frm_start`` is only pulsed while ``frm_done``
is high, or in the first cycle after the reset ends. ``clu_valid`` and ``clu_data`` hold until
the word is taken. At most one word leaves in a cycle.

Throughput. With ``clu_ready`` high and every pixel hit, a partition
sends at least 990 words in every 1000 cycles from its frame's first
word to its last (``PREFETCH_DEPTH`` of 2 or more). With a depth of 1,
a dense double-column is read without a break until its last window,
at one word every two cycles, so a frame with every pixel hit drains at
that rate too.

At the top, each partition's port is always ready outside reset. The
top prepends the partition index j to the local column, so that the
column is 64j + local column.

Trigger port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``trg_valid``
     - 1
     - a trigger for the crossing named by ``trg_stamp``
   * - ``trg_stamp``
     - 12
     - bunch count of the triggered crossing
   * - ``trg_bunch_reset``
     - 1
     - the crossing that starts in this cycle is crossing 0

All three are one-cycle pulses in the first cycle of a crossing, and
are sampled in every cycle. The cycle in which ``trg_bunch_reset`` is
high is the first cycle of crossing 0; from then on a crossing starts
every second cycle, and the bunch count rises by one at each crossing
and wraps at 4096. A bunch reset that comes while the count is already
in phase only clears it. One that comes in the second cycle of a
crossing cuts that crossing to one cycle, and the cut crossing and
crossing 0 count as one crossing for ``strobe_spacing``, the strobe's
length and the age of frames. At most one trigger arrives in a crossing.

The bunch reset is expected once in every orbit of 3564 crossings, in
phase, so that once the count is synchronized it never reaches 3564.
A frame whose strobe straddles a bunch reset then covers, modulo 4096,
stamps that really occur only in the frame. A bunch reset at any other
time resynchronizes the count; for one trigger latency after it, a
trigger may match a frame that straddled it although its crossing lay
outside the frame.

After ``rst_n`` the bunch count is unsynchronized until the first
``trg_bunch_reset``. No frame opens before it, so triggers before it
get empty, flagged events.

A free-running crossing counter (16 bits), which ``trg_bunch_reset``
does not clear, measures the age of frames.

Frames and slots
----------------

The buffer holds four slots, each of up to 1024 words. A frame opens
(the strobe rises at the start of the next crossing) when all of these
hold:

- the bunch count is synchronized and the configuration has been loaded
  since the last reset;
- the previous frame is complete: every partition has raised
  ``frm_done`` after its ``frm_start``, and the last word has been
  written;
- a slot is free;
- at least ``strobe_spacing`` crossings have passed since the last
  strobe rose.

The frame takes the free slot of lowest index, which becomes FILLING.
The slot records its first stamp (the bunch count of the crossing in
which the strobe rises) and its opening time on the free-running
counter. In every crossing in which the strobe is high, the slot's last
stamp is set to that crossing's bunch count, so a slot always covers
exactly the crossings that its strobe has covered so far. L is sampled
when the strobe rises. A strobe that rises in the crossing that a bunch
reset then names crossing 0 records 0 as its first stamp, and a bunch
reset while the strobe is high sets the last stamp to 0. The partitions get ``frm_start`` at the fourth
edge after the strobe falls.

Words of a frame are numbered k = 0, 1, 2 and so on in order of arrival:
by cycle, and within a cycle by partition index. Word k is stored in
bank k mod 8 at address slot x 128 + k/8. A frame has at most 1024
words; later words are dropped and the frame is marked overflowed. The
slot becomes WAITING once the frame is complete.

A slot is expired once its age (free-running count now minus its
opening time) exceeds L + ``trigger_latency`` crossings, from the
start of the crossing in which that first holds, and stays
expired until it is released, however long it is held. A slot is
released (FREE) once its frame is complete (WAITING), it is expired, no
queued trigger names it, and no read of it is in flight, at the second
edge after all four hold. A slot that expires in crossing X can
therefore take a new frame whose strobe rises at the start of crossing
X+2. It is never released earlier, so a frame that takes longer to read
out than its trigger window keeps its slot until it is complete.

Trigger matching
----------------

A trigger is registered at the port and matched in the following
cycle, the second of its crossing, against every slot that is FILLING
or WAITING and not expired. It matches a slot when
(stamp - first) mod 4096 <= (last - first) mod 4096. Frames cover
disjoint crossings and a slot expires before its stamps can come round
again, so at most one slot matches; should two match, the lower index
wins.

The trigger queue holds 16 triggers, each with its stamp and its
matched slot or none. Each slot counts the queued triggers that name it.
The event builder starts the event of the queue's head once every read
of the previous event has been issued and that event's header 0 is
offered on the link. A trigger stays in the queue, and counted against
its slot, until the read of its event's last word has been issued, or,
for an event without words, until its event starts. A read is in flight
from the request register to the event builder's data register, five
edges later; words that have reached the event builder no longer depend
on the slot. A trigger that finds 16 triggers in the queue is dropped
and counted, even if the head leaves in the same cycle, and the next
trigger that enters the queue has the ``lost`` flag set in its event.

Each queued trigger produces exactly one event, in trigger order. A
trigger that named no slot gets an empty event with the ``no_frame``
flag. A trigger whose slot is still FILLING waits at the head of the
queue until the frame is complete. Two triggers that name one slot give
two events with the same words.

Event link
----------

``evt_valid``, ``evt_data[15:0]`` out and ``evt_ready`` in form a
valid/ready link: a half-word moves at each rising edge at which both
are high. Once ``evt_valid`` is high, it and ``evt_data`` hold until
the half-word is taken.

.. list-table:: Event format
   :header-rows: 1

   * - Half-word
     - Bits
     - Content
   * - header 0
     - 15:12 = 4'b1000, 11:0
     - trigger stamp
   * - header 1
     - 15:12, 11:0
     - flags, first stamp of the frame (0 for no frame)
   * - header 2
     - 15:11 = 0, 10:0
     - word count n, 0 to 1024
   * - words
     - 15:0
     - each word as two half-words, high half first, words in order k
   * - trailer
     - 15:12 = 4'b1100, 11:0
     - event number since ``rst_n``, modulo 4096

.. list-table:: Event flags
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 12
     - ``no_frame``
     - the trigger matched no slot; n is 0
   * - 13
     - ``overflow``
     - the frame had more than 1024 words; n is 1024
   * - 14
     - ``lost``
     - a trigger was dropped at a full queue since the previous queued trigger
   * - 15
     - ``bunch_reset``
     - a bunch reset came since the previous event's header 1 was loaded (see below)

Header 1 is loaded for the link at the edge that takes header 0, where
``evt_valid`` and ``evt_ready`` are high with header 0 on ``evt_data``.
The ``bunch_reset`` flag of an event is set when ``trg_bunch_reset`` is
sampled high at an edge after the one that loaded the previous event's
header 1, up to and including the edge that loads this event's header 1.
A bunch reset at the loading edge therefore sets the flag of this event
and not of the next, and one at the following edge sets the flag of the
next event. After ``rst_n`` the interval starts again with the first
edge at which the ports accept transfers, so a bunch reset before or
during the reset sets no flag. The flag holds on ``evt_data`` with the
rest of header 1 until the half-word is taken.

The largest event is 2052 half-words. With ``evt_ready`` high, the link
carries at least 990 half-words in every 1000 cycles of the largest
event, from its first header to its trailer.

Configuration ring
------------------

The ring is one shift register of 212 bits, RING[211:0], that runs from
``ring_in`` on the west edge to ``ring_out`` on the east edge. At each
rising edge of ``ring_clk`` with ``ring_load`` low, every bit moves one
place towards ``ring_out`` (RING[i] takes RING[i+1], RING[211] takes
``ring_in``), and ``ring_out`` shows RING[0]. The bit sent first
therefore lands in RING[0] after 212 shifts.

At an edge with ``ring_load`` high, the ring does not shift. Each
configuration field is copied from the ring to its held register, and
each status field of the ring is loaded with a copy of its counter. The
configuration fields of the ring keep their values, so that they read
back as written.

.. list-table:: Ring segments
   :header-rows: 1

   * - Bits
     - Segment
   * - 211:180
     - ``u_column0`` (double-columns 0 to 31)
   * - 179:148
     - ``u_column1`` (32 to 63)
   * - 147:64
     - top segment
   * - 63:32
     - ``u_column2`` (64 to 95)
   * - 31:0
     - ``u_column3`` (96 to 127)

In a partition's segment, bit i enables local double-column i. The
reset value is all ones. The mask is taken with a frame's flags
(Partition port).

.. list-table:: Top segment (bit 0 is RING[64])
   :header-rows: 1

   * - Bits
     - Field
     - Kind
     - Reset
     - Meaning
   * - 7:0
     - ``frame_length``
     - config
     - 8
     - L, strobe length in crossings; 0 counts as 1
   * - 23:8
     - ``strobe_spacing``
     - config
     - 0
     - least crossings from one strobe rise to the next
   * - 34:24
     - ``trigger_latency``
     - config
     - 400
     - crossings after a frame's last one during which it can be matched
   * - 50:35
     - ``trigger_drop_count``
     - status
     - 0
     - triggers dropped at a full queue, saturating
   * - 66:51
     - ``overflow_count``
     - status
     - 0
     - frames that had more than 1024 words, saturating
   * - 82:67
     - ``event_count``
     - status
     - 0
     - events sent, wrapping
   * - 83
     - ``synchronized``
     - status
     - 0
     - a bunch reset has been seen since ``rst_n``

Writing a status bit has no effect; the next ``ring_load`` overwrites
it. Since the ring shifts at every edge without ``ring_load``, reading
the status shifts the whole ring, so the host shifts the configuration
in again as it reads the status out, and loads once more if it must
change nothing. The first event after ``rst_n`` is numbered 0. A status field reads a value that its counter held at most 2 us
before the load edge, except at the first eight ``ring_clk`` edges
after that clock restarts from a stop, where it may read a value from
before the stop. The counters are cleared by ``rst_n``.

A held configuration field reaches the ``clk`` domain within 1 us of
its load edge. ``frame_length`` and ``strobe_spacing`` take effect at
the next strobe rise, the masks at the next ``frm_start``, and
``trigger_latency`` at once.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width (top / partition)
     - Meaning
   * - ``scan_en``
     - 1 / 1
     - shift the scan chains
   * - ``test_mode``
     - 1 / 1
     - bypass the reset synchronizers and open the clock gates
   * - ``scan_in``
     - 25 / 5
     - chain inputs
   * - ``scan_out``
     - 25 / 5
     - chain outputs

Both are 0 in functional use. At the partition, chains 0 to 3 are on
``clk`` and chain 4 on ``ring_clk``. At the top, bits 5j to 5j+4 are
the chains of ``u_columnj`` and bits 20 to 24 the top's own, chain 24
on ``ring_clk``. The RTL ties ``scan_out`` low; chains are stitched in
the layout. The spare flip-flops that the layout adds for later changes
are on no chain.

The register of the ``bunch_reset`` flag (``bunch_reset_seen`` in the
event formatter) is an ordinary register of the top's chains from
release 1.4 on; in release 1.3 it was a spare flip-flop on no chain.

Each SRAM port is clocked through a clock gate whose enable is the
inverse of the port's ``csb``. With ``test_mode`` high the gates are
open, like every clock gate of the block, so in scan shift and in
capture each macro sees every edge of ``clk``. The ``csb``, ``web`` and
address registers of the banks are on the chains, so during shift the
macros take whatever access the shifted values select, reads and
writes included, and the SRAM contents are undefined after a scan
test. The macros are not observed by the chains. Their read data reach
the ``bank_read`` data registers, which capture them, so the value
captured there in a pattern depends on the array and is not predictable
from the pattern alone. With ``test_mode`` low a gate passes the edges of its port's
accesses, the edge after each run of accesses, at which the macro is
deselected, and every edge while the ``clk`` domain is in reset, so a
reset deselects the macros and an access in the first cycle after it
reaches its macro.

The gates that release 1.5 adds in front of registers that hold (the
fetch units' control registers, the token chain, both sides of the
partition's mask, the top's configuration data, the slots' age limits,
the three status counters and the event builder's queued counts) take
``scan_en`` alone on their test pin. In shift they are open, so every
one of their registers shifts at each edge. In capture, and in test
mode with ``scan_en`` low, they follow their enables, and because each
of their registers keeps its own next-state logic it takes at a capture
edge exactly what a register on the free clock would. Their registers
are on the chains like any other. An enable stuck at 0 shows in
capture as a register that did not take its next state; one stuck at 1
changes no value.
