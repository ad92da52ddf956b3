  // configuration in the clk domain; the previous one may still hold until config_settle
  typedef struct packed {
    logic [7:0] length;
    logic [15:0] spacing;
    logic [10:0] latency;
    logic [127:0] enable;
  } config_t;

  function automatic config_t default_config();
    config_t made;
    made.length = 8'(DEFAULT_LENGTH);
    made.spacing = 16'(DEFAULT_SPACING);
    made.latency = 11'(DEFAULT_LATENCY);
    made.enable = '1;
    return made;
  endfunction

  config_t config_held = default_config();
  config_t config_active = default_config();
  config_t config_others[$];
  int config_settle = 0;

  function automatic int effective_length(input logic [7:0] length);
    return length == 0 ? 1 : int'(length);
  endfunction

  function automatic bit settling();
    return cycle <= config_settle;
  endfunction

  // clk domain reset, as the design sees it through its synchronizer
  bit clk_in_reset = 1'b1;
  bit clk_reset_seen = 1'b0;
  int clk_release_edges = 0;
  bit dut_synchronized = 1'b0;

  // A select moves only to a window in a flagged region of an enabled double-column, and holds
  // otherwise. Reset may move it anywhere, and test_mode is judged by its own case.
  logic [127:0] frame_enable = '1;
  bit selects_judged = 1'b0;

  task automatic judge_selects();
    logic [5:0] select;
    bit judged;
    judged = !clk_in_reset && rst_n === 1'b1 && test_mode === 1'b0 && !flags_forced_on;
    for (int d = 0; d < DCOLS; d++) begin
      select = mtx_window_sel[6 * d +: 6];
      if (judged && selects_judged && select !== select_held[d]) begin
        check_count++;
        if ($isunknown(select)) begin
          failure($sformatf("mtx_window_sel of double-column %0d is unknown", d));
        end else if (!frame_enable[d] || !flags_held[d][select / 4]) begin
          failure($sformatf("double-column %0d selected window %0d after %0d, outside its flagged regions %04h%s", d,
                            select, select_held[d], flags_held[d], frame_enable[d] ? "" : " (disabled)"));
        end
      end
    end
    selects_judged = judged;
  endtask

  // crossings as the trigger source counts them
  int drive_phase = 1;
  int drive_bunch = 4095;
  int drive_free = -1;
  int orbit_crossings = 0;
  int crossings_since_bunch_reset = 0;
  bit bunch_reset_request = 1'b0;
  bit bunch_reset_now_request = 1'b0;

  typedef struct {
    int stamp;
    int not_before;
  } planned_trigger_t;

  planned_trigger_t trigger_plan[$];
  bit trigger_now_request = 1'b0;
  int trigger_now_stamp = 0;
  int stray_percent = 0;
  int stray_depth = 8;

  // triggers made from frames as they close
  int auto_trigger_percent = 0;
  int auto_double_percent = 0;
  int auto_delay_min = 1;
  int auto_delay_max = 20;

  // link back-pressure
  int ready_percent = 100;
  int ready_run = 0;

  // frames
  int frame_first [MAX_FRAMES];
  int frame_last [MAX_FRAMES];
  int frame_open [MAX_FRAMES];
  int frame_length [MAX_FRAMES];
  logic [255:0] frame_lengths [MAX_FRAMES];
  int frame_rise [MAX_FRAMES];
  int frame_fall [MAX_FRAMES];
  int frame_total [MAX_FRAMES];
  int frame_expired_before [MAX_FRAMES];
  int frame_base [MAX_FRAMES];
  int frame_dcol_base [MAX_FRAMES][DCOLS];
  int frame_dcol_count [MAX_FRAMES][DCOLS];
  int frame_count = 0;
  int epoch_first_frame = 0;
  int open_frame = -1;
  int open_frame_stamps[$];
  bit open_frame_auto = 1'b0;
  int words_frame = -1;

  // the configurations that may be in force in the clk domain: the active one, and while a change settles
  // the ones before it
  function automatic void config_candidates(output config_t found[$]);
    found.delete();
    found.push_back(config_active);
    if (settling()) begin
      foreach (config_others[i]) begin
        found.push_back(config_others[i]);
      end
    end
  endfunction

  // a frame that expired under a shorter latency before a change stays expired, and one that would have
  // expired while the change settles may be either
  task automatic config_changes(input config_t next, input string cause);
    int crossing;
    int state;
    config_t found[$];
    config_candidates(found);
    crossing = drive_free + config_delay_cycles / 2 + 1;
    for (int f = epoch_first_frame; f < frame_count; f++) begin
      foreach (found[i]) begin
        state = expiry_state(f, drive_free, int'(found[i].latency));
        if (state == 0 && expiry_state(f, crossing, int'(found[i].latency)) == 2) begin
          state = 1;
        end
        if (state > frame_expired_before[f % MAX_FRAMES]) begin
          frame_expired_before[f % MAX_FRAMES] = state;
        end
      end
    end
    if (!settling()) begin
      config_others.delete();
    end
    config_others.push_back(config_active);
    config_active = next;
    config_settle = cycle + config_delay_cycles;
    if (trace_on) begin
      $display("TRACE %0d config %0d %0d %0d %0d %032h %s", cycle, next.length, next.spacing, next.latency,
               config_settle, next.enable, cause);
    end
  endtask

  bit strobe_before = 1'b0;
  int last_rise_free = -1;
  int overflows_since_reset = 0;

  // cluster words of the latched frame, double-column by double-column in readout order
  int unsigned word_store[$];

  task automatic make_words(input int frame, input logic [127:0] enable);
    int p;
    int total;
    logic [14:0] bitmap;
    logic [7:0] column;
    logic [8:0] row;
    total = 0;
    frame_base[frame % MAX_FRAMES] = word_store.size();
    for (int d = 0; d < DCOLS; d++) begin
      frame_dcol_base[frame % MAX_FRAMES][d] = word_store.size();
      p = 0;
      if (enable[d]) begin
        while (p < 1024) begin
          if (p % 16 == 0 && map_held[d][p / 16] == 16'h0) begin
            p += 16;
          end else if (pixel_held(d, p)) begin
            for (int i = 0; i < 15; i++) begin
              bitmap[i] = pixel_held(d, p + i + 1);
            end
            column = 8'(2 * d + p % 2);
            row = 9'(p / 2);
            word_store.push_back({column, row, bitmap});
            total++;
            p += 16;
          end else begin
            p++;
          end
        end
      end
      frame_dcol_count[frame % MAX_FRAMES][d] = word_store.size() - frame_dcol_base[frame % MAX_FRAMES][d];
    end
    frame_total[frame % MAX_FRAMES] = total;
  endtask

  // expected events, one for each trigger that entered the queue
  typedef struct {
    int stamp;
    int frame;
    int other;
    bit may_drop;
    int arrival;
  } expected_t;

  expected_t expected[$];
  bit lost_pending = 1'b0;
  bit head_left = 1'b0;
  int triggers_seen = 0;
  int drops_since_reset = 0;
  int events_since_reset = 0;
  int events_checked = 0;
  int events_no_frame = 0;
  int events_overflow = 0;
  int events_empty = 0;
  int events_lost = 0;
  int accepted_since_reset = 0;

  // header 1 takes the bunch resets since the edge that loaded the previous header 1, which is the edge
  // that took header 0, up to and including its own
  bit bunch_reset_since_header = 1'b0;
  bit event_bunch_reset = 1'b0;
  int header_load_cycle = -1;
  int events_bunch_reset = 0;
  int bunch_resets_at_load = 0;
  int bunch_resets_after_load = 0;

  // link receiver
  typedef enum int {LINK_HEADER0, LINK_HEADER1, LINK_HEADER2, LINK_WORDS, LINK_TRAILER} link_state_t;
  link_state_t link_state = LINK_HEADER0;
  logic [15:0] event_header0;
  logic [15:0] event_header1;
  logic [15:0] event_header2;
  logic [15:0] event_trailer;
  logic [15:0] word_high;
  int unsigned event_words[$];
  int event_halves_left = 0;
  int event_start = 0;
  bit event_ready_dropped = 1'b0;
  int event_cycles[$];
  bit link_stalled = 1'b0;
  logic [15:0] link_data_before;
  int last_transfer_cycle = 0;

  // throughput of the largest event
  bit measure_link = 1'b0;
  int link_figure_events = 0;
  real link_figure = 0.0;
  int link_window_least = 0;

  // crossing state of the cycle being driven
  task automatic drive_crossing();
    bit reset_now;
    reset_now = 1'b0;
    trg_valid = 1'b0;
    trg_bunch_reset = 1'b0;
    if (bunch_reset_now_request) begin
      reset_now = 1'b1;
      bunch_reset_now_request = 1'b0;
    end else if (drive_phase == 1) begin
      if (bunch_reset_request || (orbit_crossings > 0 && crossings_since_bunch_reset + 1 >= orbit_crossings)) begin
        reset_now = 1'b1;
        bunch_reset_request = 1'b0;
      end
    end
    if (reset_now) begin
      drive_phase = 0;
      drive_bunch = 0;
      drive_free++;
      crossings_since_bunch_reset = 0;
      trg_bunch_reset = 1'b1;
    end else if (drive_phase == 1) begin
      drive_phase = 0;
      drive_bunch = (drive_bunch + 1) % 4096;
      drive_free++;
      crossings_since_bunch_reset++;
    end else begin
      drive_phase = 1;
    end
    if (drive_phase == 0) begin
      if (stray_percent > 0) begin
        if (chance(stray_percent)) begin
          plan_trigger((drive_bunch + 4096 - random_between(1, stray_depth)) % 4096, drive_free);
        end
      end
      if (trigger_now_request) begin
        trg_valid = 1'b1;
        trg_stamp = 12'(trigger_now_stamp);
        trigger_now_request = 1'b0;
      end else if (trigger_plan.size() > 0 && trigger_plan[0].not_before <= drive_free) begin
        trg_valid = 1'b1;
        trg_stamp = 12'(trigger_plan[0].stamp);
        void'(trigger_plan.pop_front());
      end
    end
  endtask

  task automatic plan_trigger(input int stamp, input int not_before);
    planned_trigger_t entry;
    int place;
    entry.stamp = stamp % 4096;
    entry.not_before = not_before;
    place = trigger_plan.size();
    while (place > 0 && trigger_plan[place - 1].not_before > not_before) begin
      place--;
    end
    trigger_plan.insert(place, entry);
  endtask

  task automatic drive_ready();
    if (ready_percent >= 100) begin
      evt_ready = 1'b1;
    end else if (ready_percent <= 0) begin
      evt_ready = 1'b0;
    end else if (ready_run > 0) begin
      ready_run--;
    end else begin
      evt_ready = chance(ready_percent);
      ready_run = random_between(0, 7);
    end
  endtask

  // outputs are sampled in the middle of their cycle, so that no judgement depends on the order of
  // processes at a clock edge
  logic strobe_seen;
  logic valid_seen;
  logic [15:0] data_seen;
  logic reset_low_seen;

  always @(negedge clk) begin
    if (!started && trace_on) begin
      $display("TRACE %0d origin", cycle);
    end
    started = 1'b1;
    strobe_seen = mtx_strobe;
    valid_seen = evt_valid;
    data_seen = evt_data;
    reset_low_seen = !rst_n;
    drive_crossing();
    if (!clk_in_reset) begin
      frame_start_words();
    end
    judge_selects();
    drive_matrix();
    capture_selects();
    drive_ready();
  end

  always @(posedge clk) begin
    if (started) begin
      trace_test_mode();
      judge_cycle();
    end
    cycle++;
  end

  // test_mode as the design samples it at this edge
  logic test_mode_traced = 1'b0;

  task automatic trace_test_mode();
    if (trace_on && test_mode !== test_mode_traced) begin
      $display("TRACE %0d test_mode %0b", cycle, test_mode);
    end
    test_mode_traced = test_mode;
  endtask

  task automatic judge_cycle();
    bit leaving;
    leaving = 1'b0;
    if (!clk_reset_seen) begin
      clk_reset_seen = rst_n === 1'b0;
      return;
    end
    if (!rst_n) begin
      if (!clk_in_reset) begin
        enter_clk_reset();
      end
      clk_in_reset = 1'b1;
      clk_release_edges = 0;
    end else if (clk_in_reset) begin
      clk_release_edges++;
      leaving = clk_release_edges == 2;
    end

    if (clk_in_reset) begin
      if (reset_low_seen && valid_seen !== 1'b0) begin
        failure("evt_valid is not low in reset");
      end
      if (reset_low_seen && strobe_seen !== 1'b0) begin
        failure("mtx_strobe is not low in reset");
      end
      if (strobe_before) begin
        latch_on_fall();
      end
      strobe_before = 1'b0;
      if (leaving) begin
        leave_clk_reset();
      end
      return;
    end

    if (trg_bunch_reset) begin
      dut_synchronized = 1'b1;
      bunch_reset_since_header = 1'b1;
      bunch_resets_after_load += cycle == header_load_cycle + 1;
      if (trace_on) begin
        $display("TRACE %0d bunch_reset", cycle);
      end
    end
    judge_link();
    if (trg_valid) begin
      trigger_arrives(int'(trg_stamp));
    end
    judge_strobe();
  endtask

  task automatic enter_clk_reset();
    if (trace_on) begin
      $display("TRACE %0d reset 1", cycle);
    end
    open_frame = -1;
    epoch_first_frame = frame_count;
    expected.delete();
    lost_pending = 1'b0;
    head_left = 1'b0;
    dut_synchronized = 1'b0;
    events_since_reset = 0;
    drops_since_reset = 0;
    overflows_since_reset = 0;
    accepted_since_reset = 0;
    last_rise_free = -1;
    link_state = LINK_HEADER0;
    link_stalled = 1'b0;
    bunch_reset_since_header = 1'b0;
    header_load_cycle = -1;
  endtask

  task automatic leave_clk_reset();
    clk_in_reset = 1'b0;
    config_active = config_held;
    config_others.delete();
    config_settle = 0;
    if (trace_on) begin
      $display("TRACE %0d reset 0", cycle + 1);
      $display("TRACE %0d config %0d %0d %0d %0d %032h reload", cycle + 1, config_held.length, config_held.spacing,
               config_held.latency, 0, config_held.enable);
    end
  endtask

  // expiry of frame f in a crossing: 0 live, 2 expired, 1 either (while the latency changes)
  function automatic int expiry_state(input int f, input int crossing, input int latency);
    int age;
    age = crossing - frame_open[f % MAX_FRAMES];
    return age > frame_length[f % MAX_FRAMES] + latency ? 2 : 0;
  endfunction

  function automatic int expiry_now(input int f, input int crossing);
    int state;
    config_t found[$];
    config_candidates(found);
    state = expiry_state(f, crossing, int'(config_active.latency));
    foreach (found[i]) begin
      if (expiry_state(f, crossing, int'(found[i].latency)) != state) begin
        state = 1;
      end
    end
    return state > frame_expired_before[f % MAX_FRAMES] ? state : frame_expired_before[f % MAX_FRAMES];
  endfunction

  function automatic bit covers(input int f, input int stamp);
    int first;
    first = frame_first[f % MAX_FRAMES];
    return ((stamp - first + 4096) % 4096) <= ((frame_last[f % MAX_FRAMES] - first + 4096) % 4096);
  endfunction

  task automatic trigger_arrives(input int stamp);
    expected_t entry;
    int definite[$];
    int maybe[$];
    int state;
    triggers_seen++;
    for (int f = epoch_first_frame; f < frame_count; f++) begin
      if (covers(f, stamp)) begin
        state = expiry_now(f, drive_free);
        if (state == 0) begin
          definite.push_back(f);
        end else if (state == 1) begin
          maybe.push_back(f);
        end
      end
    end
    entry.stamp = stamp;
    entry.arrival = cycle;
    // A trigger leaves the queue once the read of its last word is issued, which the link shows only later:
    // by the last word's transfer, or by its header for an event without words. The queue is judged in the
    // next cycle, so a trigger may be dropped only while that many could still be queued; which ones were
    // is learnt from the events that follow.
    entry.may_drop = expected.size() - head_left >= QUEUE_DEPTH;
    if (definite.size() > 0) begin
      entry.frame = definite[0];
      entry.other = definite.size() > 1 ? definite[1] : (maybe.size() > 0 ? maybe[0] : -2);
    end else if (maybe.size() > 0) begin
      entry.frame = maybe[0];
      entry.other = -1;
    end else begin
      entry.frame = -1;
      entry.other = -2;
    end
    expected.push_back(entry);
    if (trace_on) begin
      $display("TRACE %0d trigger %0d", cycle, stamp);
    end
  endtask

  // frames as the strobe shows them
  task automatic latch_on_fall();
    latch_map();
    window_garbage = 1'b0;
    flags_garbage = 1'b0;
    flags_valid_from = cycle + 3;
    words_frame = -1;
  endtask

  // the frame's words follow from the hits and the mask that the partitions take at the frame start
  task automatic frame_start_words();
    int f;
    config_t found[$];
    if (words_frame < 0 || cycle != flags_valid_from) begin
      return;
    end
    f = words_frame;
    words_frame = -1;
    config_candidates(found);
    foreach (found[i]) begin
      clear_unsettled(found[i].enable, config_active.enable);
    end
    make_words(f, config_active.enable);
    frame_enable = config_active.enable;
    if (frame_total[f % MAX_FRAMES] > FRAME_WORDS) begin
      overflows_since_reset++;
    end
    if (trace_on) begin
      trace_frame_words(f);
    end
  endtask

  // slots that cannot be free: the open frame and every frame not yet expired. A slot that a queued trigger
  // names may be free already, since reads run ahead of the link; reusing it too early shows in the events.
  function automatic bit held(input int f, input int crossing);
    return f == open_frame || expiry_now(f, crossing) == 0;
  endfunction

  function automatic int held_slots(input int crossing);
    int count;
    count = 0;
    for (int f = epoch_first_frame; f < frame_count; f++) begin
      count += held(f, crossing);
    end
    return count;
  endfunction

  function automatic string held_names(input int crossing);
    string names;
    names = "";
    for (int f = epoch_first_frame; f < frame_count; f++) begin
      if (held(f, crossing)) begin
        names = {names, $sformatf(" frame %0d opened %0d crossings before;", f, crossing - frame_open[f % MAX_FRAMES])};
      end
    end
    return names;
  endfunction

  task automatic judge_strobe();
    int f;
    int gap;
    int length;
    int spacing;
    pattern_t recipe;
    config_t found[$];
    if (strobe_seen === 1'bx || strobe_seen === 1'bz) begin
      failure("mtx_strobe is unknown");
      return;
    end
    if (strobe_seen && !strobe_before) begin
      check_count++;
      if (drive_phase != 0) begin
        failure("mtx_strobe rose in the second cycle of a crossing");
      end
      if (!dut_synchronized) begin
        failure("mtx_strobe rose before the first bunch reset after rst_n");
      end
      config_candidates(found);
      if (last_rise_free >= 0) begin
        gap = drive_free - last_rise_free;
        spacing = int'(config_active.spacing);
        foreach (found[i]) begin
          spacing = int'(found[i].spacing) < spacing ? int'(found[i].spacing) : spacing;
        end
        if (gap < spacing) begin
          failure($sformatf("mtx_strobe rose %0d crossings after the last rise, spacing is %0d", gap, config_active.spacing));
        end
      end
      if (held_slots(drive_free) >= SLOTS) begin
        failure($sformatf("mtx_strobe rose while all four slots were held: %s", held_names(drive_free)));
      end
      if (frame_count - epoch_first_frame >= MAX_FRAMES) begin
        failure("bench frame table overflow");
      end
      f = frame_count;
      frame_count++;
      open_frame = f;
      frame_first[f % MAX_FRAMES] = drive_bunch;
      frame_last[f % MAX_FRAMES] = drive_bunch;
      frame_open[f % MAX_FRAMES] = drive_free;
      frame_rise[f % MAX_FRAMES] = cycle;
      frame_fall[f % MAX_FRAMES] = -1;
      frame_expired_before[f % MAX_FRAMES] = 0;
      frame_length[f % MAX_FRAMES] = effective_length(config_active.length);
      frame_lengths[f % MAX_FRAMES] = '0;
      foreach (found[i]) begin
        frame_lengths[f % MAX_FRAMES][effective_length(found[i].length)] = 1'b1;
      end
      open_frame_stamps.delete();
      open_frame_stamps.push_back(drive_bunch);
      last_rise_free = drive_free;
      open_frame_auto = pattern_queue.size() == 0;
      recipe = open_frame_auto ? background : pattern_queue.pop_front();
      make_map(recipe);
      frame_total[f % MAX_FRAMES] = 0;
      window_garbage = 1'b1;
      flags_garbage = 1'b1;
      if (trace_on) begin
        $display("TRACE %0d strobe 1", cycle);
      end
    end else if (strobe_seen && strobe_before && open_frame >= 0 && drive_phase == 0) begin
      frame_last[open_frame % MAX_FRAMES] = drive_bunch;
      open_frame_stamps.push_back(drive_bunch);
    end else if (!strobe_seen && strobe_before) begin
      latch_on_fall();
      if (trace_on) begin
        $display("TRACE %0d strobe 0", cycle);
      end
      if (open_frame >= 0) begin
        f = open_frame;
        length = cycle - frame_rise[f % MAX_FRAMES];
        check_count++;
        if (length % 2 == 0 && length / 2 < 256 && frame_lengths[f % MAX_FRAMES][length / 2]) begin
          frame_length[f % MAX_FRAMES] = length / 2;
        end else begin
          failure($sformatf("mtx_strobe was high for %0d cycles, expected %0d", length, 2 * frame_length[f % MAX_FRAMES]));
          frame_length[f % MAX_FRAMES] = (length + 1) / 2;
        end
        frame_fall[f % MAX_FRAMES] = cycle;
        open_frame = -1;
        words_frame = f;
        if (open_frame_auto && auto_trigger_percent > 0) begin
          if (chance(auto_trigger_percent)) begin
            plan_frame_trigger();
            if (chance(auto_double_percent)) begin
              plan_frame_trigger();
            end
          end
        end
      end
    end
    strobe_before = strobe_seen;
  endtask

  task automatic plan_frame_trigger();
    int stamp;
    int delay;
    stamp = open_frame_stamps[random_below(open_frame_stamps.size())];
    delay = random_between(auto_delay_min, auto_delay_max);
    plan_trigger(stamp, drive_free + delay);
  endtask

  task automatic trace_frame_words(input int f);
    string line;
    int base;
    line = "";
    base = frame_base[f % MAX_FRAMES];
    for (int i = 0; i < frame_total[f % MAX_FRAMES]; i++) begin
      line = {line, $sformatf(" %08h", word_store[base + i])};
      if (i % 64 == 63 || i == frame_total[f % MAX_FRAMES] - 1) begin
        $display("TRACE %0d words%s", cycle, line);
        line = "";
      end
    end
  endtask

  // link
  task automatic judge_link();
    if (valid_seen !== 1'b0 && valid_seen !== 1'b1) begin
      failure("evt_valid is unknown");
      return;
    end
    if (link_stalled) begin
      check_count++;
      if (valid_seen !== 1'b1 || data_seen !== link_data_before) begin
        failure($sformatf("evt_valid or evt_data changed before the half-word %04h was taken", link_data_before));
      end
    end
    if (link_state != LINK_HEADER0 && !evt_ready) begin
      event_ready_dropped = 1'b1;
    end
    if (valid_seen && evt_ready) begin
      if ($isunknown(data_seen)) begin
        failure("evt_data is unknown while evt_valid is high");
      end
      take_halfword(data_seen);
      last_transfer_cycle = cycle;
    end
    link_stalled = valid_seen && !evt_ready;
    link_data_before = data_seen;
  endtask

  task automatic note_head_left();
    head_left = 1'b1;
    if (trace_on) begin
      $display("TRACE %0d head_left", cycle);
    end
  endtask

  task automatic take_halfword(input logic [15:0] half);
    event_cycles.push_back(cycle);
    case (link_state)
      LINK_HEADER0: begin
        if (half[15:12] != 4'b1000) begin
          failure($sformatf("expected a header on the link, got %04h", half));
        end
        event_header0 = half;
        event_start = cycle;
        event_bunch_reset = bunch_reset_since_header;
        bunch_reset_since_header = 1'b0;
        header_load_cycle = cycle;
        bunch_resets_at_load += trg_bunch_reset;
        event_ready_dropped = !evt_ready;
        event_cycles.delete();
        event_cycles.push_back(cycle);
        event_words.delete();
        link_state = LINK_HEADER1;
      end
      LINK_HEADER1: begin
        event_header1 = half;
        link_state = LINK_HEADER2;
      end
      LINK_HEADER2: begin
        event_header2 = half;
        if (half[15:11] != 5'b0) begin
          failure($sformatf("header 2 has %04h, bits 15:11 must be zero", half));
        end
        if (half[10:0] > FRAME_WORDS) begin
          failure($sformatf("event word count %0d is over 1024", half[10:0]));
        end
        event_halves_left = 2 * int'(half[10:0]);
        link_state = event_halves_left > 0 ? LINK_WORDS : LINK_TRAILER;
        if (event_halves_left == 0) begin
          note_head_left();
        end
      end
      LINK_WORDS: begin
        if (event_halves_left % 2 == 0) begin
          word_high = half;
        end else begin
          event_words.push_back({word_high, half});
        end
        event_halves_left--;
        if (event_halves_left == 0) begin
          link_state = LINK_TRAILER;
          note_head_left();
        end
      end
      LINK_TRAILER: begin
        event_trailer = half;
        if (half[15:12] != 4'b1100) begin
          failure($sformatf("expected a trailer after %0d words, got %04h", event_words.size(), half));
        end
        link_state = LINK_HEADER0;
        if (trace_on) begin
          trace_event();
        end
        check_event();
        if (measure_link && event_words.size() == FRAME_WORDS && !event_ready_dropped) begin
          measure_event_rate();
        end
      end
    endcase
  endtask

  task automatic trace_event();
    string line;
    $display("TRACE %0d event %0d %04h %04h %04h %04h", cycle, event_start, event_header0, event_header1, event_header2,
             event_trailer);
    line = "";
    for (int i = 0; i < event_words.size(); i++) begin
      line = {line, $sformatf(" %08h", event_words[i])};
      if (i % 64 == 63 || i == event_words.size() - 1) begin
        $display("TRACE %0d event_words%s", cycle, line);
        line = "";
      end
    end
  endtask

  function automatic string frame_name(input int f);
    if (f == -1) begin
      return "no frame";
    end
    if (f == -2) begin
      return "nothing";
    end
    return $sformatf("frame %0d (stamps %0d to %0d, %0d words)", f, frame_first[f % MAX_FRAMES], frame_last[f % MAX_FRAMES],
                     frame_total[f % MAX_FRAMES]);
  endfunction

  task automatic check_event();
    expected_t entry;
    int outcome;
    int total;
    int count;
    int dcol;
    int position [DCOLS];
    bit want_lost;
    bit want_overflow;
    int unsigned word;
    int unsigned want;
    logic [11:0] number;
    check_count++;
    events_checked++;
    while (expected.size() > 0 && expected[0].may_drop && expected[0].stamp != int'(event_header0[11:0])) begin
      void'(expected.pop_front());
      drops_since_reset++;
      lost_pending = 1'b1;
    end
    if (expected.size() == 0) begin
      failure($sformatf("event for stamp %0d with no trigger waiting", event_header0[11:0]));
      return;
    end
    entry = expected.pop_front();
    head_left = 1'b0;
    accepted_since_reset++;
    want_lost = lost_pending;
    lost_pending = 1'b0;
    if (event_header0[11:0] != 12'(entry.stamp)) begin
      failure($sformatf("event %0d has trigger stamp %0d, expected %0d", events_since_reset, event_header0[11:0], entry.stamp));
      return;
    end
    if (event_header1[12]) begin
      outcome = -1;
    end else if (entry.frame >= 0 && event_header1[11:0] == 12'(frame_first[entry.frame % MAX_FRAMES])) begin
      outcome = entry.frame;
    end else if (entry.other >= 0 && event_header1[11:0] == 12'(frame_first[entry.other % MAX_FRAMES])) begin
      outcome = entry.other;
    end else begin
      outcome = -3;
    end
    if (outcome == -3 || (outcome != entry.frame && outcome != entry.other)) begin
      failure($sformatf("event %0d for stamp %0d: header 1 is %04h, expected %s%s", events_since_reset, entry.stamp,
                        event_header1, frame_name(entry.frame), entry.other == -2 ? "" : {" or ", frame_name(entry.other)}));
      return;
    end
    total = outcome >= 0 ? frame_total[outcome % MAX_FRAMES] : 0;
    want_overflow = total > FRAME_WORDS;
    count = want_overflow ? FRAME_WORDS : total;
    if (event_header1[15] != event_bunch_reset) begin
      failure($sformatf("event %0d for stamp %0d: bunch_reset flag is %0d, expected %0d", events_since_reset, entry.stamp,
                        event_header1[15], event_bunch_reset));
    end
    if (event_header1[14] != want_lost) begin
      failure($sformatf("event %0d for stamp %0d: lost flag is %0d, expected %0d", events_since_reset, entry.stamp,
                        event_header1[14], want_lost));
    end
    if (event_header1[13] != want_overflow) begin
      failure($sformatf("event %0d for stamp %0d: overflow flag is %0d, expected %0d (%0d words)", events_since_reset,
                        entry.stamp, event_header1[13], want_overflow, total));
    end
    if (outcome == -1 && event_header1[11:0] != 12'h0) begin
      failure($sformatf("event %0d without frame has first stamp %0d, expected 0", events_since_reset, event_header1[11:0]));
    end
    if (int'(event_header2[10:0]) != count) begin
      failure($sformatf("event %0d for stamp %0d has %0d words, expected %0d of %s", events_since_reset, entry.stamp,
                        event_header2[10:0], count, frame_name(outcome)));
    end
    for (int d = 0; d < DCOLS; d++) begin
      position[d] = 0;
    end
    for (int i = 0; i < event_words.size(); i++) begin
      word = event_words[i];
      dcol = int'(word[31:25]);
      if (outcome < 0 || position[dcol] >= frame_dcol_count[outcome % MAX_FRAMES][dcol]) begin
        failure($sformatf("event %0d for stamp %0d: word %0d (%08h) is not in %s", events_since_reset, entry.stamp, i, word,
                          frame_name(outcome)));
        return;
      end
      want = word_store[frame_dcol_base[outcome % MAX_FRAMES][dcol] + position[dcol]];
      if (word != want) begin
        failure($sformatf("event %0d for stamp %0d: word %0d is %08h, expected %08h (double-column %0d, its word %0d)",
                          events_since_reset, entry.stamp, i, word, want, dcol, position[dcol]));
        return;
      end
      position[dcol]++;
    end
    if (outcome >= 0 && !want_overflow) begin
      for (int d = 0; d < DCOLS; d++) begin
        if (position[d] != frame_dcol_count[outcome % MAX_FRAMES][d]) begin
          failure($sformatf("event %0d for stamp %0d: double-column %0d sent %0d words, expected %0d", events_since_reset,
                            entry.stamp, d, position[d], frame_dcol_count[outcome % MAX_FRAMES][d]));
          return;
        end
      end
    end
    number = 12'((FIRST_EVENT_NUMBER + events_since_reset) % 4096);
    if (event_trailer[11:0] != number) begin
      failure($sformatf("event trailer numbers %0d, expected %0d", event_trailer[11:0], number));
    end
    events_since_reset++;
    events_no_frame += outcome < 0;
    events_overflow += want_overflow;
    events_empty += count == 0;
    events_lost += want_lost;
    events_bunch_reset += event_bunch_reset;
  endtask

  // half-words in every window of 1000 cycles of the largest event, and over the whole event
  task automatic measure_event_rate();
    int first;
    int span;
    int least;
    int sum [$];
    bit moved [$];
    first = event_cycles[0];
    span = event_cycles[event_cycles.size() - 1] - first + 1;
    link_figure = 1000.0 * real'(event_cycles.size()) / real'(span);
    for (int c = 0; c < span; c++) begin
      moved.push_back(1'b0);
    end
    foreach (event_cycles[i]) begin
      moved[event_cycles[i] - first] = 1'b1;
    end
    sum.push_back(0);
    for (int c = 0; c < span; c++) begin
      sum.push_back(sum[c] + moved[c]);
    end
    least = span >= 1000 ? 1000 : event_cycles.size();
    for (int c = 999; c < span; c++) begin
      if (sum[c + 1] - sum[c - 999] < least) begin
        least = sum[c + 1] - sum[c - 999];
      end
    end
    link_window_least = least;
    link_figure_events++;
    if (trace_on) begin
      $display("TRACE %0d rate %0d %0d %0d", cycle, event_cycles.size(), span, least);
    end
  endtask

  // waits until every expected event has come
  task automatic wait_events(input int limit_cycles);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (waited < limit_cycles) begin
      @(negedge clk);
      waited++;
      if (trigger_plan.size() == 0 && link_state == LINK_HEADER0 && !evt_valid && cycle - last_transfer_cycle > 40) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (quiet > 200 && expected.size() == 0) begin
        return;
      end
      if (quiet > 400) begin
        while (expected.size() > 0 && expected[0].may_drop) begin
          void'(expected.pop_front());
          drops_since_reset++;
          lost_pending = 1'b1;
        end
      end
    end
    if (expected.size() == 0) begin
      failure("the link did not go quiet");
    end else begin
      failure($sformatf("%0d events did not come, the first for stamp %0d (%s)", expected.size(), expected[0].stamp,
                        frame_name(expected[0].frame)));
    end
  endtask
