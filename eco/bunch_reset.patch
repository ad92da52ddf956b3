--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -413,8 +413,20 @@
      - ``lost``
      - a trigger was dropped at a full queue since the previous queued trigger
    * - 15
-     - reserved
-     - 0
+     - ``bunch_reset``
+     - a bunch reset came since the previous event's header 1 was loaded (see below)
+
+Header 1 is loaded for the link at the edge that takes header 0, where
+``evt_valid`` and ``evt_ready`` are high with header 0 on ``evt_data``.
+The ``bunch_reset`` flag of an event is set when ``trg_bunch_reset`` is
+sampled high at an edge after the one that loaded the previous event's
+header 1, up to and including the edge that loads this event's header 1.
+A bunch reset at the loading edge therefore sets the flag of this event
+and not of the next, and one at the following edge sets the flag of the
+next event. After ``rst_n`` the interval starts again with the first
+edge at which the ports accept transfers, so a bunch reset before or
+during the reset sets no flag. The flag holds on ``evt_data`` with the
+rest of header 1 until the half-word is taken.
 
 The largest event is 2052 half-words. With ``evt_ready`` high, the link
 carries at least 990 half-words in every 1000 cycles of the largest
@@ -539,3 +551,12 @@
 on ``ring_clk``. The RTL ties ``scan_out`` low; chains are stitched in
 the layout. The spare flip-flops that the layout adds for later changes
 are on no chain.
+
+Release 1.3 makes one spare flip-flop the register of the
+``bunch_reset`` flag, which therefore stands on no chain either. With
+``test_mode`` high, ``rst_n`` reaches it without its synchronizer, so a
+low pulse on ``rst_n`` before each pattern's shift clears it; with
+``trg_bunch_reset`` low during the shift it is still 0 at the capture
+edge, so that the next value of ``evt_data[15]`` depends on
+``trg_bunch_reset`` and the loading of header 1 alone.
+The register's next-state logic is not observed in scan test.
--- a/model/event_model.py
+++ b/model/event_model.py
@@ -11,7 +11,7 @@
 NO_FRAME = 1 << 12
 OVERFLOW = 1 << 13
 LOST = 1 << 14
-RESERVED = 1 << 15
+BUNCH_RESET = 1 << 15
 
 
 class Frame:
@@ -87,6 +87,7 @@
         self.head_left = False
         self.test_mode = False
         self.left_out = set()
+        self.bunch_resets = []
 
     def fault(self, text):
         self.faults.append(f"cycle {self.cycle}: {text}")
@@ -102,6 +103,7 @@
         self.anchor = (cycle, 0, free if phase == 0 else free + 1)
         if not self.in_reset:
             self.synchronized = True
+            self.bunch_resets.append(cycle)
 
     def settling(self):
         return self.cycle <= self.settle
@@ -134,6 +136,7 @@
             self.drops = 0
             self.overflows = 0
             self.events = 0
+            self.bunch_resets = []
         else:
             self.in_reset = False
 
@@ -231,8 +234,12 @@
         queued = len(self.expected) - int(self.head_left)
         self.expected.append(Trigger(stamp, self.cycle, frame, other, queued >= QUEUE_DEPTH and self.link_seen))
 
-    def event(self, header0, header1, header2, trailer, words):
+    # header 1 is loaded at the edge that takes header 0, in the event's start cycle, and carries every bunch
+    # reset since the previous load, its own edge included
+    def event(self, start, header0, header1, header2, trailer, words):
         self.events_total += 1
+        bunch_reset = any(cycle <= start for cycle in self.bunch_resets)
+        self.bunch_resets = [cycle for cycle in self.bunch_resets if cycle > start]
         while self.expected and self.expected[0].may_drop and self.expected[0].stamp != header0 & 0xFFF:
             self.expected.pop(0)
             self.drops += 1
@@ -263,6 +270,7 @@
         overflow = total > FRAME_WORDS
         count = min(total, FRAME_WORDS)
         flags = (NO_FRAME if outcome is None else 0) | (OVERFLOW if overflow else 0) | (LOST if lost else 0)
+        flags |= BUNCH_RESET if bunch_reset else 0
         first = outcome.first if outcome else 0
         if header1 != flags | first:
             self.fault(f"{label}: header 1 is {header1:04x}, expected {flags | first:04x}")
@@ -367,9 +375,9 @@
         elif kind == "words":
             model.frame_words([int(value, 16) for value in values])
         elif kind == "event":
-            pending = (int(values[1], 16), int(values[2], 16), int(values[3], 16), int(values[4], 16), [])
+            pending = (int(values[0]), int(values[1], 16), int(values[2], 16), int(values[3], 16), int(values[4], 16), [])
         elif kind == "event_words":
-            pending[4].extend(int(value, 16) for value in values)
+            pending[5].extend(int(value, 16) for value in values)
         elif kind == "head_left":
             model.head_left = True
         elif kind == "rate":
--- a/rtl/event_builder.v
+++ b/rtl/event_builder.v
@@ -3,6 +3,7 @@
   input rst_n,
   input trg_valid,
   input [11:0] trg_stamp,
+  input trg_bunch_reset,
   input [7:0] slot_state,
   input [47:0] slot_first,
   input [47:0] slot_last,
@@ -224,6 +225,7 @@
     .evt_valid(evt_valid),
     .evt_data(evt_data),
     .evt_ready(evt_ready),
+    .bunch_reset(trg_bunch_reset),
     .stat_events(stat_events)
   );
 
--- a/rtl/event_formatter.v
+++ b/rtl/event_formatter.v
@@ -14,6 +14,7 @@
   output reg evt_valid,
   output reg [15:0] evt_data,
   input evt_ready,
+  input bunch_reset,
   output reg [15:0] stat_events
 );
 
@@ -96,6 +97,10 @@
   reg next_valid;
   reg [15:0] next_data;
 
+  // bunch reset flag of header 1
+  reg bunch_reset_seen;
+  wire bunch_reset_flag = bunch_reset_seen | bunch_reset;
+
   always @(*) begin
     next_valid = 1'b1;
     next_data = 16'd0;
@@ -104,7 +109,7 @@
       next_data = {4'b1000, pending_stamp};
     end else begin
       case (beat)
-        HEADER1: next_data = {1'b0, active_flags, active_first};
+        HEADER1: next_data = {bunch_reset_flag, active_flags, active_first};
         HEADER2: next_data = {5'b00000, active_count};
         HIGH: begin
           next_valid = buffered != 4'd0;
@@ -120,6 +125,7 @@
   wire load = ~evt_valid | evt_ready;
   wire advance = load & next_valid;
   assign pop = advance & active & (beat == LOW);
+  wire header1_load = advance & active & (beat == HEADER1);
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -165,6 +171,15 @@
     end
   end
 
+  // A bunch reset at the edge that loads header 1 goes into that header,
+  // so it is not kept for the next event.
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      bunch_reset_seen <= 1'b0;
+    else
+      bunch_reset_seen <= bunch_reset_flag & ~header1_load;
+  end
+
   // header fields of the event on the link
   wire active_clk;
 
--- a/rtl/periphery.v
+++ b/rtl/periphery.v
@@ -322,6 +322,7 @@
     .rst_n(reset_n),
     .trg_valid(trg_valid),
     .trg_stamp(trg_stamp),
+    .trg_bunch_reset(trg_bunch_reset),
     .slot_state(slot_state),
     .slot_first(slot_first),
     .slot_last(slot_last),
--- a/tb/periphery_model.svh
+++ b/tb/periphery_model.svh
@@ -214,6 +214,15 @@
   int events_lost = 0;
   int accepted_since_reset = 0;
 
+  // header 1 takes the bunch resets since the edge that loaded the previous header 1, which is the edge
+  // that took header 0, up to and including its own
+  bit bunch_reset_since_header = 1'b0;
+  bit event_bunch_reset = 1'b0;
+  int header_load_cycle = -1;
+  int events_bunch_reset = 0;
+  int bunch_resets_at_load = 0;
+  int bunch_resets_after_load = 0;
+
   // link receiver
   typedef enum int {LINK_HEADER0, LINK_HEADER1, LINK_HEADER2, LINK_WORDS, LINK_TRAILER} link_state_t;
   link_state_t link_state = LINK_HEADER0;
@@ -390,6 +399,8 @@
 
     if (trg_bunch_reset) begin
       dut_synchronized = 1'b1;
+      bunch_reset_since_header = 1'b1;
+      bunch_resets_after_load += cycle == header_load_cycle + 1;
       if (trace_on) begin
         $display("TRACE %0d bunch_reset", cycle);
       end
@@ -418,6 +429,8 @@
     last_rise_free = -1;
     link_state = LINK_HEADER0;
     link_stalled = 1'b0;
+    bunch_reset_since_header = 1'b0;
+    header_load_cycle = -1;
   endtask
 
   task automatic leave_clk_reset();
@@ -715,6 +728,10 @@
         end
         event_header0 = half;
         event_start = cycle;
+        event_bunch_reset = bunch_reset_since_header;
+        bunch_reset_since_header = 1'b0;
+        header_load_cycle = cycle;
+        bunch_resets_at_load += trg_bunch_reset;
         event_ready_dropped = !evt_ready;
         event_cycles.delete();
         event_cycles.push_back(cycle);
@@ -842,8 +859,9 @@
     total = outcome >= 0 ? frame_total[outcome % MAX_FRAMES] : 0;
     want_overflow = total > FRAME_WORDS;
     count = want_overflow ? FRAME_WORDS : total;
-    if (event_header1[15] != 1'b0) begin
-      failure("reserved flag bit 15 is set");
+    if (event_header1[15] != event_bunch_reset) begin
+      failure($sformatf("event %0d for stamp %0d: bunch_reset flag is %0d, expected %0d", events_since_reset, entry.stamp,
+                        event_header1[15], event_bunch_reset));
     end
     if (event_header1[14] != want_lost) begin
       failure($sformatf("event %0d for stamp %0d: lost flag is %0d, expected %0d", events_since_reset, entry.stamp,
@@ -897,6 +915,7 @@
     events_overflow += want_overflow;
     events_empty += count == 0;
     events_lost += want_lost;
+    events_bunch_reset += event_bunch_reset;
   endtask
 
   // half-words in every window of 1000 cycles of the largest event, and over the whole event
--- a/tb/periphery_tests.svh
+++ b/tb/periphery_tests.svh
@@ -888,6 +888,137 @@
     wait_events(8000);
   endtask
 
+  // Bunch reset flag of header 1. Header 1 is loaded at the edge that takes header 0, so with evt_ready held
+  // low the header waits and the bunch reset can be placed on either side of that edge or on it. Bunch resets
+  // come in the first cycle of a crossing, so the strobe keeps its length.
+  task automatic wait_header_offered();
+    int waited;
+    waited = 0;
+    while (!(evt_valid === 1'b1 && link_state == LINK_HEADER0) && waited < 4000) begin
+      cycles(1);
+      waited++;
+    end
+    if (evt_valid !== 1'b1 || link_state != LINK_HEADER0) begin
+      failure("bench: no header 0 was offered for the bunch reset case");
+    end
+  endtask
+
+  // a bunch reset at offset cycles from the cycle in which header 0 is taken
+  task automatic bunch_reset_near_header(input int offset);
+    int later;
+    ready_percent = 0;
+    plan_trigger(random_below(4096), drive_free + 1);
+    wait_header_offered();
+    later = offset > 0 ? offset : 0;
+    while ((drive_phase + 1 + later) % 2 != 0) begin
+      cycles(1);
+    end
+    if (offset <= 0) begin
+      bunch_reset_now_request = 1'b1;
+      if (offset < 0) begin
+        cycles(-offset);
+      end
+      ready_percent = 100;
+    end else begin
+      ready_percent = 100;
+      cycles(offset);
+      bunch_reset_now_request = 1'b1;
+    end
+    wait_events(4000);
+  endtask
+
+  task automatic bunch_reset_flags();
+    int flagged;
+    int checked;
+    int waited;
+    flagged = events_bunch_reset;
+    checked = events_checked;
+    quiet_traffic();
+    wait_events(20000);
+
+    // a bunch reset long before the header, one between two headers while words are sent, and none at all
+    bunch_reset_request = 1'b1;
+    cycles(60);
+    push_frame(pattern(PATTERN_CLUSTERS, 30), 1, 2);
+    waited = 0;
+    while (link_state != LINK_WORDS && waited < 20000) begin
+      cycles(1);
+      waited++;
+    end
+    bunch_reset_request = 1'b1;
+    wait_events(20000);
+    for (int i = 0; i < 3; i++) begin
+      plan_trigger(random_below(4096), drive_free + 1 + i);
+    end
+    wait_events(4000);
+
+    // no frame opens from here on, so the frequent bunch resets give no frame ambiguous stamps
+    program_ring(make_config(2, 65535, 40));
+    wait_events(4000);
+    for (int offset = -3; offset <= 3; offset++) begin
+      bunch_reset_near_header(offset);
+      bunch_reset_near_header(0);
+    end
+    wait_events(4000);
+
+    // triggers, bunch resets and back-pressure at random
+    ready_percent = 60;
+    for (int i = 0; i < 300; i++) begin
+      if (chance(30)) begin
+        plan_trigger(random_below(4096), drive_free + 1);
+      end
+      if (chance(15)) begin
+        bunch_reset_request = 1'b1;
+      end
+      cycles(random_between(1, 6));
+    end
+    ready_percent = 100;
+    wait_events(8000);
+
+    // a bunch reset before rst_n with no event after it, one while rst_n is low, and none after: the first
+    // event after the reset has the flag clear. A bunch reset in the first cycle after the reset sets it
+    // for the next.
+    bunch_reset_request = 1'b1;
+    cycles(4);
+    reset_fell_at = $realtime;
+    rst_n = 1'b0;
+    cycles(10);
+    bunch_reset_now_request = 1'b1;
+    wait_reset_length(0);
+    cycles(4);
+    plan_trigger(random_below(4096), drive_free + 1);
+    wait_events(4000);
+    rst_n = 1'b0;
+    #(500.0);
+    @(negedge clk);
+    #(2.0);
+    rst_n = 1'b1;
+    cycles(1);
+    bunch_reset_now_request = 1'b1;
+    cycles(1);
+    if (!trg_bunch_reset || clk_in_reset) begin
+      failure("bench: the bunch reset did not fall in the first cycle after the reset");
+    end
+    plan_trigger(random_below(4096), drive_free + 20);
+    wait_events(4000);
+
+    $display("bunch_reset: %0d of %0d events flagged, %0d bunch resets at a header 1 load, %0d one edge after",
+             events_bunch_reset - flagged, events_checked - checked, bunch_resets_at_load, bunch_resets_after_load);
+    check_count++;
+    if (events_bunch_reset - flagged < 10 || events_checked - checked - (events_bunch_reset - flagged) < 10 ||
+        bunch_resets_at_load < 8 || bunch_resets_after_load < 1) begin
+      failure("bench: the bunch reset cases did not all occur");
+    end
+    settle_and_check_status();
+  endtask
+
+  task automatic test_bunch_reset();
+    power_up(make_config(2, 0, 100));
+    plan_trigger(random_below(4096), drive_free + 1);
+    wait_events(4000);
+    bunch_reset_flags();
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload": test_workload();
@@ -895,7 +1026,11 @@
       "overflow": test_overflow();
       "slots": test_slots();
       "queue": test_queue();
-      "stamps": test_stamps();
+      "stamps": begin
+        test_stamps();
+        bunch_reset_flags();
+      end
+      "bunch_reset": test_bunch_reset();
       "clk_reset": test_clk_reset();
       "ring_reset": test_ring_reset();
       "reset_sweep": test_reset_sweep();
--- a/tests/cases/scan/unscanned_registers.txt
+++ b/tests/cases/scan/unscanned_registers.txt
@@ -3,3 +3,4 @@
 # and on a name here that is no used spare flip-flop of the netlist.
 # Unused spare flip-flops, whose reset pins stay on their group's tie cell, are
 # counted apart and need no line. Release 1.2 uses no spare flip-flop.
+periphery spare_event_formatter_flop0 the bunch_reset flag's register of release 1.3 (bunch_reset_seen), a spare flip-flop of release 1.2 wired by a metal-only change; in scan test it holds 0 after an rst_n pulse before each pattern's shift, and its next-state logic is not observed
--- a/tests/check_event_model.sh
+++ b/tests/check_event_model.sh
@@ -4,8 +4,8 @@
 set -u
 cd "$(dirname "$0")/.."
 
-tests=${*:-"workload backpressure overflow slots queue stamps clk_reset ring_reset reset_sweep random columns"}
-out=build/event_model
+tests=${*:-"workload backpressure overflow slots queue stamps clk_reset ring_reset reset_sweep random columns bunch_reset"}
+out=${OUT:-build/event_model}
 mkdir -p "$out"
 cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
 library="-DFUNCTIONAL -DUNIT_DELAY= $cells/primitives.v -v $cells/sky130_fd_sc_hd.v"
