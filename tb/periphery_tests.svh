  // scenario steps act just after a falling edge, so that the drivers take them at the next one
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
    #1;
  endtask

  function automatic config_t make_config(input int length, input int spacing, input int latency);
    config_t made;
    made = default_config();
    made.length = 8'(length);
    made.spacing = 16'(spacing);
    made.latency = 11'(latency);
    return made;
  endfunction

  task automatic wait_frames(input int count, input int limit_cycles = 20000);
    int target;
    int waited;
    target = frame_count + count;
    waited = 0;
    while (frame_count < target) begin
      cycles(1);
      waited++;
      if (waited > limit_cycles) begin
        failure($sformatf("frames stopped opening: %0d of %0d came", count - (target - frame_count), count));
        return;
      end
    end
  endtask

  task automatic wait_fall_of(input int f, input int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (frame_fall[f % MAX_FRAMES] < 0 && frame_count > f) begin
      cycles(1);
      waited++;
      if (waited > limit_cycles) begin
        failure($sformatf("frame %0d did not close", f));
        return;
      end
    end
  endtask

  task automatic wait_crossing(input int crossing);
    while (drive_free < crossing) begin
      cycles(1);
    end
  endtask

  task automatic quiet_traffic();
    auto_trigger_percent = 0;
    stray_percent = 0;
    background = pattern(PATTERN_EMPTY);
  endtask

  task automatic expect_status(input status_t want);
    status_t got;
    read_status(got);
    if (got.drops != want.drops || got.overflows != want.overflows || got.events != want.events ||
        got.synchronized != want.synchronized) begin
      failure($sformatf("status reads drop %0d overflow %0d events %0d synchronized %0d, expected %0d %0d %0d %0d",
                        got.drops, got.overflows, got.events, got.synchronized, want.drops, want.overflows, want.events,
                        want.synchronized));
    end
  endtask

  task automatic settle_and_check_status();
    quiet_traffic();
    wait_events(40000);
    expect_status(status_now());
  endtask

  // a trigger for one of the frame's crossings
  task automatic trigger_frame(input int f, input int delay);
    int count;
    count = (frame_last[f % MAX_FRAMES] - frame_first[f % MAX_FRAMES] + 4096) % 4096;
    plan_trigger((frame_first[f % MAX_FRAMES] + random_below(count + 1)) % 4096, drive_free + delay);
  endtask

  task automatic push_frame(input pattern_t recipe, input int triggers = 1, input int delay = 2);
    int f;
    int waited;
    pattern_queue.push_back(recipe);
    waited = 0;
    while (pattern_queue.size() > 0) begin
      cycles(1);
      waited++;
      if (waited > 40000) begin
        failure("frames stopped opening: a queued hit pattern found no frame");
        return;
      end
    end
    f = frame_count - 1;
    wait_fall_of(f);
    for (int i = 0; i < triggers; i++) begin
      trigger_frame(f, delay + i);
    end
  endtask

  // both resets start high and fall a few ring cycles later. Registers start at zero in two-state simulation,
  // so without a falling reset the registers on gated clocks would keep zero instead of their reset values.
  task automatic power_up(input config_t setting, input int loads = 1);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(350.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(600.0);
    @(negedge ring_clk);
    #(13.0);
    ring_rst_n = 1'b1;
    @(negedge clk);
    #(2.0);
    rst_n = 1'b1;
    cycles(4);
    bunch_reset_request = 1'b1;
    program_ring(setting, loads);
    cycles(4);
  endtask

  task automatic report_link_figure();
    if (link_figure_events == 0) begin
      failure("no event of 1024 words was sent with evt_ready high, so the link figure was not measured");
      return;
    end
    $display("FIGURE link_halfwords_per_kcycle %0.1f", link_figure);
    $display("link: least half-words in any 1000 cycles of the largest event: %0d", link_window_least);
    if (link_figure < 990.0) begin
      failure($sformatf("link carried %0.1f half-words per 1000 cycles over the largest event, at least 990 are specified",
                        link_figure));
    end
    if (link_window_least < 990) begin
      failure($sformatf("link carried only %0d half-words in some 1000 cycles of the largest event", link_window_least));
    end
  endtask

  // sustained traffic with the largest event in it
  task automatic test_workload();
    power_up(make_config(2, 0, 100));
    background = pattern(PATTERN_MIXED, 60);
    auto_trigger_percent = 40;
    auto_double_percent = 10;
    auto_delay_min = 2;
    auto_delay_max = 40;
    stray_percent = 1;
    measure_link = 1'b1;
    wait_frames(40);
    auto_trigger_percent = 0;
    stray_percent = 0;
    wait_events(20000);
    push_frame(pattern(PATTERN_FULL_DCOLS, 16), 1, 1);
    wait_events(20000);
    auto_trigger_percent = 40;
    stray_percent = 1;
    wait_frames(40);
    settle_and_check_status();
    report_link_figure();
  endtask

  // random back-pressure, triggers inside a frame whose strobe is high and one past its end, empty events
  task automatic test_backpressure();
    int f;
    int position;
    power_up(make_config(4, 0, 150));
    background = pattern(PATTERN_MIXED, 60);
    ready_percent = 60;
    auto_trigger_percent = 70;
    auto_double_percent = 30;
    auto_delay_min = 1;
    auto_delay_max = 40;
    stray_percent = 5;
    wait_frames(25);

    auto_trigger_percent = 0;
    stray_percent = 0;
    for (int round = 0; round < 3; round++) begin
      wait_frames(1);
      f = frame_count - 1;
      wait_crossing(frame_open[f % MAX_FRAMES] + 1);
      trigger_now_stamp = frame_first[f % MAX_FRAMES];
      trigger_now_request = 1'b1;
      wait_crossing(frame_open[f % MAX_FRAMES] + 2);
      position = expected.size();
      trigger_now_stamp = (frame_first[f % MAX_FRAMES] + 1) % 4096;
      trigger_now_request = 1'b1;
      cycles(3);
      if (!mtx_strobe) begin
        failure("bench: the strobe fell before the triggers inside the frame arrived");
      end
      if (expected[expected.size() - 2].frame != f || expected[expected.size() - 1].frame != f) begin
        failure("bench: triggers inside the open frame were not taken as matching it");
      end
      wait_fall_of(f);
      cycles(2);
      trigger_now_stamp = (frame_last[f % MAX_FRAMES] + 1) % 4096;
      trigger_now_request = 1'b1;
      cycles(3);
      if (expected[expected.size() - 1].frame != -1) begin
        failure("bench: a trigger one past the frame's last crossing was taken as matching");
      end
    end

    push_frame(pattern(PATTERN_EMPTY), 2, 3);
    push_frame(pattern(PATTERN_CLUSTERS, 40), 2, 5);
    auto_trigger_percent = 70;
    stray_percent = 5;
    wait_frames(25);
    ready_percent = 100;
    settle_and_check_status();
  endtask

  // frames of more than 1024 words, an empty frame and a trigger without frame
  task automatic test_overflow();
    power_up(make_config(2, 0, 300));
    background = pattern(PATTERN_SPARSE, 20);
    push_frame(pattern(PATTERN_FULL_DCOLS, 20), 1, 2);
    push_frame(pattern(PATTERN_EMPTY), 1, 2);
    plan_trigger((drive_bunch + 2048) % 4096, drive_free + 3);
    push_frame(pattern(PATTERN_FULL_DCOLS, 17, 30), 0, 2);
    ready_percent = 70;
    push_frame(pattern(PATTERN_FULL_MATRIX), 1, 2);
    push_frame(pattern(PATTERN_FULL_DCOLS, 16), 1, 2);
    push_frame(pattern(PATTERN_SPARSE, 40), 1, 2);
    wait_frames(3);
    settle_and_check_status();
    if (events_overflow < 2 || events_empty < 2) begin
      failure($sformatf("bench: %0d overflowed and %0d empty events, expected at least 2 of each", events_overflow,
                        events_empty));
    end
  endtask

  // all four slots held, the link stopped past the latency limit, and a long event ahead of an aged frame
  task automatic test_slots();
    int first;
    int limit;
    power_up(make_config(2, 0, 150));
    quiet_traffic();
    wait_frames(1);
    first = frame_count - 1;
    wait_frames(4, 2000);
    limit = frame_open[first % MAX_FRAMES] + frame_length[first % MAX_FRAMES] + 150;
    check_count++;
    if (frame_open[(first + 4) % MAX_FRAMES] < limit) begin
      failure("a fifth frame opened before the first one expired");
    end
    if (frame_open[(first + 4) % MAX_FRAMES] > limit + 30) begin
      failure($sformatf("the fifth frame opened %0d crossings after the first one expired", frame_open[(first + 4) % MAX_FRAMES] - limit));
    end

    ready_percent = 0;
    push_frame(pattern(PATTERN_SPARSE, 50), 2, 2);
    push_frame(pattern(PATTERN_CLUSTERS, 20), 1, 2);
    cycles(2 * (2 + 150) * 2 + 200);
    ready_percent = 100;
    wait_events(20000);

    program_ring(make_config(2, 0, 40));
    push_frame(pattern(PATTERN_FULL_DCOLS, 16), 1, 1);
    push_frame(pattern(PATTERN_SPARSE, 30), 1, 1);
    push_frame(pattern(PATTERN_SPARSE, 30), 2, 1);
    background = pattern(PATTERN_SPARSE, 10);
    auto_trigger_percent = 30;
    auto_delay_max = 20;
    wait_frames(10);
    settle_and_check_status();
  endtask

  // a trigger in every crossing with the link stopped behind a long event
  task automatic test_queue();
    int stamp;
    int accepted;
    int sent;
    power_up(make_config(2, 0, 400));
    background = pattern(PATTERN_SPARSE, 10);
    ready_percent = 0;
    wait_frames(3);
    push_frame(pattern(PATTERN_FULL_DCOLS, 4), 1, 1);
    cycles(40);
    sent = 40;
    stamp = drive_bunch;
    for (int i = 0; i < sent; i++) begin
      plan_trigger((stamp + i + 1) % 4096, drive_free + 2 + i);
    end
    cycles(2 * sent + 100);
    ready_percent = 100;
    wait_events(40000);
    accepted = accepted_since_reset;
    $display("queue: %0d of %0d triggers entered the queue with the link stopped", accepted - 1, sent);
    check_count++;
    if (accepted < QUEUE_DEPTH || accepted > QUEUE_DEPTH + 1) begin
      failure($sformatf("%0d triggers were queued with the link stopped, the queue holds 16", accepted));
    end
    push_frame(pattern(PATTERN_SPARSE, 20), 1, 2);
    wait_events(20000);
    if (events_lost != 1) begin
      failure($sformatf("%0d events carried the lost flag, expected 1", events_lost));
    end
    settle_and_check_status();
  endtask

  // a frame across a bunch reset, the count's wrap, and an aged frame whose stamps come round again
  int rise_period = 0;

  task automatic measure_rises();
    int f;
    wait_frames(3);
    f = frame_count - 1;
    rise_period = frame_open[f % MAX_FRAMES] - frame_open[(f - 1) % MAX_FRAMES];
    if (rise_period != frame_open[(f - 1) % MAX_FRAMES] - frame_open[(f - 2) % MAX_FRAMES]) begin
      failure("frames do not open at a steady spacing, so the stamp cases cannot be placed");
    end
  endtask

  // issues a bunch reset so that a frame opening later has the given first stamp; returns its crossing
  task automatic place_frame_at(input int stamp, input int margin, output int crossing);
    int next;
    int reset_at;
    next = frame_open[(frame_count - 1) % MAX_FRAMES] + rise_period;
    crossing = next;
    reset_at = crossing - stamp;
    while (reset_at < drive_free + margin) begin
      crossing += rise_period;
      reset_at = crossing - stamp;
    end
    wait_crossing(reset_at - 1);
    bunch_reset_request = 1'b1;
    cycles(4);
  endtask

  task automatic test_stamps();
    int f;
    int g;
    int old_frame;
    int crossing;
    int placed;
    power_up(make_config(4, 32, 40));
    quiet_traffic();
    background = pattern(PATTERN_SPARSE, 8);
    measure_rises();

    placed = 0;
    for (int attempt = 0; attempt < 3 && !placed; attempt++) begin
      place_frame_at(3562, 4, crossing);
      orbit_crossings = 3564;
      wait_crossing(crossing + 1);
      f = frame_count - 1;
      placed = frame_open[f % MAX_FRAMES] == crossing && frame_first[f % MAX_FRAMES] == 3562;
    end
    if (!placed) begin
      failure("bench: no frame could be placed across the orbit's bunch reset");
      return;
    end
    wait_fall_of(f);
    if (frame_last[f % MAX_FRAMES] != 1) begin
      failure($sformatf("bench: the frame across the bunch reset ends at stamp %0d, not 1", frame_last[f % MAX_FRAMES]));
    end
    cycles(2);
    plan_trigger(3563, drive_free + 1);
    plan_trigger(0, drive_free + 2);
    plan_trigger(1, drive_free + 3);
    plan_trigger(2, drive_free + 4);
    plan_trigger(3562, drive_free + 5);
    cycles(14);
    if (expected.size() < 5 || expected[expected.size() - 5].frame != f || expected[expected.size() - 4].frame != f ||
        expected[expected.size() - 3].frame != f || expected[expected.size() - 2].frame != -1 ||
        expected[expected.size() - 1].frame != f) begin
      failure("bench: the triggers around the bunch reset were not taken as planned");
    end
    wait_frames(1);
    g = frame_count - 1;
    wait_fall_of(g);
    trigger_frame(g, 1);
    cycles(6);
    if (expected[expected.size() - 1].frame != g || frame_first[g % MAX_FRAMES] >= frame_first[f % MAX_FRAMES]) begin
      failure("bench: the later frame is not stamped below the older one");
    end
    wait_events(4000);
    orbit_crossings = 0;

    placed = 0;
    for (int attempt = 0; attempt < 3 && !placed; attempt++) begin
      place_frame_at(4093, 4, crossing);
      wait_crossing(crossing + 1);
      f = frame_count - 1;
      placed = frame_open[f % MAX_FRAMES] == crossing && frame_first[f % MAX_FRAMES] == 4093;
    end
    if (!placed) begin
      failure("bench: no frame could be placed across the count's wrap");
      return;
    end
    wait_fall_of(f);
    cycles(2);
    plan_trigger(4094, drive_free + 1);
    plan_trigger(0, drive_free + 2);
    plan_trigger(1, drive_free + 3);
    cycles(10);
    if (expected[expected.size() - 3].frame != f || expected[expected.size() - 2].frame != f ||
        expected[expected.size() - 1].frame != -1) begin
      failure("bench: the triggers around the wrap were not taken as planned");
    end
    wait_frames(1);
    g = frame_count - 1;
    wait_fall_of(g);
    plan_trigger(frame_first[g % MAX_FRAMES], drive_free + 1);
    cycles(6);
    if (expected[expected.size() - 1].frame != g || frame_first[g % MAX_FRAMES] >= frame_first[f % MAX_FRAMES]) begin
      failure("bench: the later frame is not stamped below the older one");
    end
    wait_events(4000);

    ready_percent = 0;
    place_frame_at(5, 4, crossing);
    wait_crossing(crossing + 1);
    old_frame = frame_count - 1;
    wait_fall_of(old_frame);
    cycles(2);
    plan_trigger(2000, drive_free + 1);
    plan_trigger(6, drive_free + 2);
    cycles(2 * 70);
    place_frame_at(6, 4, crossing);
    wait_crossing(crossing + 1);
    g = frame_count - 1;
    if (frame_first[g % MAX_FRAMES] != 6) begin
      failure("bench: no new frame could be placed over the aged frame's stamps");
      return;
    end
    wait_fall_of(g);
    cycles(2);
    plan_trigger(7, drive_free + 1);
    plan_trigger(5, drive_free + 2);
    cycles(8);
    if (expiry_now(old_frame, drive_free) != 2 || expected[expected.size() - 2].frame != g ||
        expected[expected.size() - 1].frame != -1) begin
      failure("bench: the triggers over the aged frame were not taken as planned");
    end
    cycles(200);
    ready_percent = 100;
    settle_and_check_status();
  endtask

  // rst_n alone in the middle of traffic, released in either phase of a crossing
  task automatic clk_reset_in_traffic(input bit phase);
    int waited;
    push_frame(pattern(PATTERN_FULL_DCOLS, 4), 1, 1);
    waited = 0;
    while (link_state != LINK_WORDS && waited < 20000) begin
      cycles(1);
      waited++;
    end
    if (link_state != LINK_WORDS) begin
      failure("bench: no event was on the link when the reset was due");
    end
    @(negedge clk);
    #(2.3);
    rst_n = 1'b0;
    cycles(8);
    trigger_now_stamp = 17;
    trigger_now_request = 1'b1;
    cycles(3);
    bunch_reset_now_request = 1'b1;
    cycles(40);
    while (drive_phase != (phase ? 1 : 0)) begin
      cycles(1);
    end
    #(2.0);
    rst_n = 1'b1;
    cycles(1);
    if (phase) begin
      bunch_reset_now_request = 1'b1;
    end
    trigger_now_stamp = (drive_bunch + 4090) % 4096;
    trigger_now_request = 1'b1;
    cycles(1);
    if (!trg_valid || clk_in_reset || (phase && !trg_bunch_reset)) begin
      failure("bench: the access did not fall in the first cycle after the reset");
    end
  endtask

  task automatic test_clk_reset();
    status_t want;
    power_up(make_config(3, 0, 120), 1);
    background = pattern(PATTERN_MIXED, 40);
    auto_trigger_percent = 60;
    ready_percent = 80;
    wait_frames(15);
    clk_reset_in_traffic(1'b0);
    auto_trigger_percent = 0;
    background = pattern(PATTERN_MIXED, 40);
    for (int i = 0; i < 3; i++) begin
      cycles(12);
      plan_trigger(random_below(4096), drive_free + 1);
    end
    ready_percent = 100;
    wait_events(4000);
    want = zero_status();
    want.events = events_since_reset;
    expect_status(want);
    check_count++;
    if (frame_count != epoch_first_frame) begin
      failure("a frame opened before the bunch reset");
    end
    bunch_reset_request = 1'b1;
    wait_frames(3, 4000);
    auto_trigger_percent = 60;
    ready_percent = 80;
    wait_frames(10);
    settle_and_check_status();

    program_ring(make_config(5, 0, 120), 2);
    background = pattern(PATTERN_MIXED, 40);
    auto_trigger_percent = 60;
    wait_frames(10);
    clk_reset_in_traffic(1'b1);
    wait_frames(3, 4000);
    auto_trigger_percent = 60;
    wait_frames(10);
    settle_and_check_status();
  endtask

  // ring_rst_n alone during a ring transfer and in traffic, with odd and even loads before it
  task automatic ring_reset_pulse(input bit toggle_ports);
    @(negedge ring_clk);
    #(13.0);
    ring_rst_n = 1'b0;
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      if (toggle_ports) begin
        ring_in = random_word() & 1;
        ring_load = i == 2;
      end
    end
    ring_load = 1'b0;
    #(21.0);
    ring_rst_n = 1'b1;
  endtask

  task automatic test_ring_reset();
    config_t first;
    config_t second;
    config_t third;
    logic [RING_BITS-1:0] image;
    logic [RING_BITS-1:0] out;
    first = make_config(3, 2, 120);
    first.enable[3] = 1'b0;
    first.enable[40] = 1'b0;
    first.enable[77] = 1'b0;
    first.enable[127] = 1'b0;
    power_up(first, 1);
    background = pattern(PATTERN_SPARSE, 150);
    auto_trigger_percent = 70;
    ready_percent = 90;
    wait_frames(12);

    second = make_config(6, 0, 100);
    image = ring_image(second, zero_status());
    wait_ring_ready();
    for (int i = 0; i < 100; i++) begin
      ring_in = image[i];
      @(negedge ring_clk);
    end
    ring_reset_pulse(1'b1);
    wait_ring_ready();
    third = make_config(4, 0, 150);
    third.enable[5] = 1'b0;
    ring_shift(ring_image(third, zero_status()), out);
    ring_load_pulse();
    settle();
    wait_frames(10);

    program_ring(make_config(5, 1, 130), 2);
    wait_frames(8);
    ring_reset_pulse(1'b0);
    wait_ring_ready();
    settle();
    wait_frames(10);
    check_count++;
    if (frame_length[(frame_count - 1) % MAX_FRAMES] != DEFAULT_LENGTH) begin
      failure("the frame length did not return to its reset value after the ring reset");
    end
    settle_and_check_status();
  endtask

  // resets of 500 ns, alone and together, in each cycle after a ring load
  realtime reset_fell_at;

  task automatic test_reset_sweep();
    config_t setting;
    logic [RING_BITS-1:0] out;
    int want;
    int f;
    power_up(make_config(2, 0, 60));
    quiet_traffic();
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 16; offset++) begin
        setting = make_config(3 + 2 * (offset % 2), offset, 60 + offset);
        wait_ring_ready();
        ring_shift(ring_image(setting, zero_status()), out);
        ring_load = 1'b1;
        @(posedge ring_clk);
        fork
          begin
            @(negedge ring_clk);
            ring_load = 1'b0;
          end
        join_none
        repeat (offset) @(posedge clk);
        #(1.0);
        reset_fell_at = $realtime;
        if (kind != 1) begin
          rst_n = 1'b0;
        end
        if (kind != 0) begin
          ring_rst_n = 1'b0;
        end
        wait_reset_length(kind);
        if (kind != 1) begin
          cycles(4);
          bunch_reset_request = 1'b1;
        end
        wait_ring_ready();
        settle();
        wait_frames(1, 4000);
        f = frame_count - 1;
        wait_fall_of(f);
        want = kind == 0 ? 3 + 2 * (offset % 2) : DEFAULT_LENGTH;
        check_count++;
        if (frame_length[f % MAX_FRAMES] != want) begin
          failure($sformatf("after a %s reset %0d cycles after the load the frame length is %0d, expected %0d",
                            kind == 0 ? "clk" : (kind == 1 ? "ring" : "double"), offset, frame_length[f % MAX_FRAMES], want));
        end
      end
    end
    settle_and_check_status();
  endtask

  // releases the resets asserted by the sweep 500 ns after they fell

  task automatic wait_reset_length(input int kind);
    #(500.0 - ($realtime - reset_fell_at));
    if (kind != 1) begin
      rst_n = 1'b1;
    end
    if (kind != 0) begin
      ring_rst_n = 1'b1;
    end
  endtask

  // a random mix of everything, with back-pressure and configuration changes
  function automatic config_t random_config();
    int length;
    int spacing;
    int latency;
    length = random_between(0, 7);
    spacing = random_between(0, 12);
    latency = random_between(80, 400);
    return make_config(length, spacing, latency);
  endfunction

  task automatic test_random();
    config_t setting;
    int count;
    int hits;
    power_up(random_config());
    background = pattern(PATTERN_MIXED, 80);
    auto_trigger_percent = 60;
    auto_double_percent = 15;
    auto_delay_max = 50;
    stray_percent = 4;
    for (int round = 0; round < 4; round++) begin
      ready_percent = random_between(40, 100);
      if (chance(50)) begin
        count = random_between(1, 22);
        hits = random_between(0, 40);
        pattern_queue.push_back(pattern(PATTERN_FULL_DCOLS, count, hits));
      end
      wait_frames(random_between(8, 16));
      quiet_traffic();
      wait_events(40000);
      setting = random_config();
      for (int i = 0; i < 3; i++) begin
        setting.enable[random_below(DCOLS)] = chance(50);
      end
      program_ring(setting, random_between(1, 2));
      background = pattern(PATTERN_MIXED, 80);
      auto_trigger_percent = 60;
      stray_percent = 4;
    end
    settle_and_check_status();
  endtask

  // every double-column alone in its frame, so that its partition ends last, and frames in which
  // clusters reach into the next window everywhere; the ring and its masks read right after a ring reset,
  // and the region flags in test_mode
  function automatic config_t masked_config(input int length, input int latency);
    config_t made;
    made = make_config(length, 0, latency);
    for (int d = 0; d < DCOLS; d++) begin
      made.enable[d] = chance(50);
    end
    for (int j = 0; j < 4; j++) begin
      made.enable[32 * j + 5 + random_below(20)] = 1'b0;
    end
    return made;
  endfunction

  task automatic test_columns();
    config_t setting;
    logic [RING_BITS-1:0] image;
    logic [RING_BITS-1:0] out;
    setting = make_config(1, 0, 30);
    power_up(setting);
    quiet_traffic();

    program_ring(masked_config(2, 60));
    push_frame(pattern(PATTERN_BOUNDARIES, DCOLS, 2), 1, 2);
    wait_events(8000);
    for (int i = 0; i < RING_BITS; i++) begin
      image[i] = random_word() & 1;
    end
    for (int i = 0; i < RING_BITS; i += 7) begin
      image[i] = 1'b0;
    end
    ring_shift(image, out);
    ring_reset_readback(ring_image(default_config(), zero_status()));
    settle();
    push_frame(pattern(PATTERN_BOUNDARIES, DCOLS, 1), 1, 2);
    wait_events(8000);

    program_ring(setting);
    for (int i = 0; i < DCOLS; i++) begin
      push_frame(pattern(PATTERN_ONE_DCOL, 0, 0, (i % 4) * 32 + i / 4), 1, 2);
    end
    wait_events(8000);
    for (int i = 0; i < 4; i++) begin
      push_frame(pattern(PATTERN_BOUNDARIES, DCOLS, 4), 1, 2);
      push_frame(pattern(PATTERN_BOUNDARIES, 24, 64), 1, 2);
    end
    wait_events(20000);

    // a full queue with the link stopped, so that the drop count read below has its low bits set
    ready_percent = 0;
    for (int i = 0; i < QUEUE_DEPTH + 14; i++) begin
      plan_trigger((drive_bunch + 100 + i) % 4096, drive_free + 2 + i);
    end
    cycles(2 * (QUEUE_DEPTH + 14) + 100);
    ready_percent = 100;
    settle_and_check_status();
    check_count++;
    if (drops_since_reset < 12) begin
      failure($sformatf("bench: %0d triggers were dropped at the full queue, expected at least 12", drops_since_reset));
    end

    test_mode_flags();
  endtask

  function automatic string window_list(input int windows[$]);
    string text;
    text = "";
    foreach (windows[i]) begin
      text = {text, $sformatf(" %0d", windows[i])};
    end
    return windows.size() == 0 ? " none" : text;
  endfunction

  function automatic bit same_windows(input int one[$], input int other[$]);
    if (one.size() != other.size()) begin
      return 1'b0;
    end
    foreach (one[i]) begin
      if (one[i] != other[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // test_mode opens the clock gates, so the region flags are taken at every edge and not only at the frame
  // start. After an empty frame, each enabled double-column then selects every window of the regions that
  // the port flags, in order, and a disabled one holds. The strobe spacing keeps the next frame away, and
  // both resets clear the state that the open gates leave.
  task automatic test_mode_flags();
    config_t setting;
    int f;
    int want [DCOLS][$];
    int seen [DCOLS][$];
    logic [5:0] start_select [DCOLS];
    logic [5:0] select;
    bit matched;
    setting = make_config(1, 4000, 30);
    for (int j = 0; j < 4; j++) begin
      setting.enable[32 * j + random_below(32)] = 1'b0;
    end
    quiet_traffic();
    program_ring(setting);
    wait_frames(1);
    f = frame_count - 1;
    wait_fall_of(f);
    cycles(20);
    if (mtx_strobe || frame_total[f % MAX_FRAMES] != 0) begin
      failure("bench: no empty frame was read before the test_mode case");
      return;
    end

    for (int d = 0; d < DCOLS; d++) begin
      flags_forced[d] = 16'(random_word()) | (16'h1 << random_below(16));
      start_select[d] = mtx_window_sel[6 * d +: 6];
      if (config_active.enable[d]) begin
        for (int w = 0; w < WINDOWS; w++) begin
          if (flags_forced[d][w / 4]) begin
            want[d].push_back(w);
          end
        end
      end
    end
    flags_forced_on = 1'b1;
    test_mode = 1'b1;
    for (int i = 0; i < 160; i++) begin
      cycles(1);
      for (int d = 0; d < DCOLS; d++) begin
        select = mtx_window_sel[6 * d +: 6];
        if (seen[d].size() == 0 ? select !== start_select[d] : select !== 6'(seen[d][seen[d].size() - 1])) begin
          seen[d].push_back(int'(select));
        end
      end
    end
    test_mode = 1'b0;

    // a first window equal to the select already held shows no change
    for (int d = 0; d < DCOLS; d++) begin
      check_count++;
      matched = same_windows(seen[d], want[d]);
      if (!matched && want[d].size() > 0 && want[d][0] == int'(start_select[d])) begin
        void'(want[d].pop_front());
        matched = same_windows(seen[d], want[d]);
      end
      if (!matched) begin
        failure($sformatf("in test_mode double-column %0d (enable %0d, flags %04h) selected windows%s after %0d, expected%s",
                          d, config_active.enable[d], flags_forced[d], window_list(seen[d]), start_select[d],
                          window_list(want[d])));
      end
    end

    reset_fell_at = $realtime;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_reset_length(2);
    flags_forced_on = 1'b0;
    cycles(4);
    bunch_reset_request = 1'b1;
    wait_ring_ready();
    settle();
    test_mode_windows();
    push_frame(pattern(PATTERN_BOUNDARIES, DCOLS, 2), 1, 2);
    settle_and_check_status();
  endtask

  // test_mode while double-columns wait for the token with their windows fetched ahead. After a reset the
  // token stays with local double-column 31, which holds it for all 64 windows, and every other one fetches
  // its first four windows and waits. The open gates then load each of the four buffer entries with the last
  // window fetched, so that window's word comes four times in place of the first four words. Every hit is
  // the first pixel of its window, so each window gives exactly one word and no cluster reaches the next.
  // The first four fill one region, so that no empty window is fetched while the gates are open.
  localparam int FETCH_AHEAD = 4;

  task automatic test_mode_windows();
    int f;
    int base;
    push_frame(pattern(PATTERN_WAITING_DCOLS, FETCH_AHEAD + 2), 0);
    f = frame_count - 1;
    cycles(24);
    test_mode = 1'b1;
    cycles(10);
    test_mode = 1'b0;
    check_count++;
    if (frame_count != f + 1 || frame_total[f % MAX_FRAMES] == 0) begin
      failure("bench: the frame for the test_mode windows was not the one read");
      return;
    end
    for (int d = 0; d < DCOLS; d++) begin
      if (d % 32 != 31) begin
        base = frame_dcol_base[f % MAX_FRAMES][d];
        for (int i = 0; i < FETCH_AHEAD - 1; i++) begin
          word_store[base + i] = word_store[base + FETCH_AHEAD - 1];
        end
      end
    end
    trigger_frame(f, 2);
    wait_events(8000);
  endtask

  // Bunch reset flag of header 1. Header 1 is loaded at the edge that takes header 0, so with evt_ready held
  // low the header waits and the bunch reset can be placed on either side of that edge or on it. Bunch resets
  // come in the first cycle of a crossing, so the strobe keeps its length.
  task automatic wait_header_offered();
    int waited;
    waited = 0;
    while (!(evt_valid === 1'b1 && link_state == LINK_HEADER0) && waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (evt_valid !== 1'b1 || link_state != LINK_HEADER0) begin
      failure("bench: no header 0 was offered for the bunch reset case");
    end
  endtask

  // a bunch reset at offset cycles from the cycle in which header 0 is taken
  task automatic bunch_reset_near_header(input int offset);
    int later;
    ready_percent = 0;
    plan_trigger(random_below(4096), drive_free + 1);
    wait_header_offered();
    later = offset > 0 ? offset : 0;
    while ((drive_phase + 1 + later) % 2 != 0) begin
      cycles(1);
    end
    if (offset <= 0) begin
      bunch_reset_now_request = 1'b1;
      if (offset < 0) begin
        cycles(-offset);
      end
      ready_percent = 100;
    end else begin
      ready_percent = 100;
      cycles(offset);
      bunch_reset_now_request = 1'b1;
    end
    wait_events(4000);
  endtask

  task automatic bunch_reset_flags();
    int flagged;
    int checked;
    int waited;
    flagged = events_bunch_reset;
    checked = events_checked;
    quiet_traffic();
    wait_events(20000);

    // a bunch reset long before the header, one between two headers while words are sent, and none at all
    bunch_reset_request = 1'b1;
    cycles(60);
    push_frame(pattern(PATTERN_CLUSTERS, 30), 1, 2);
    waited = 0;
    while (link_state != LINK_WORDS && waited < 20000) begin
      cycles(1);
      waited++;
    end
    bunch_reset_request = 1'b1;
    wait_events(20000);
    for (int i = 0; i < 3; i++) begin
      plan_trigger(random_below(4096), drive_free + 1 + i);
    end
    wait_events(4000);

    // no frame opens from here on, so the frequent bunch resets give no frame ambiguous stamps
    program_ring(make_config(2, 65535, 40));
    wait_events(4000);
    for (int offset = -3; offset <= 3; offset++) begin
      bunch_reset_near_header(offset);
      bunch_reset_near_header(0);
    end
    wait_events(4000);

    // triggers, bunch resets and back-pressure at random
    ready_percent = 60;
    for (int i = 0; i < 300; i++) begin
      if (chance(30)) begin
        plan_trigger(random_below(4096), drive_free + 1);
      end
      if (chance(15)) begin
        bunch_reset_request = 1'b1;
      end
      cycles(random_between(1, 6));
    end
    ready_percent = 100;
    wait_events(8000);

    // a bunch reset before rst_n with no event after it, one while rst_n is low, and none after: the first
    // event after the reset has the flag clear. A bunch reset in the first cycle after the reset sets it
    // for the next.
    bunch_reset_request = 1'b1;
    cycles(4);
    reset_fell_at = $realtime;
    rst_n = 1'b0;
    cycles(10);
    bunch_reset_now_request = 1'b1;
    wait_reset_length(0);
    cycles(4);
    plan_trigger(random_below(4096), drive_free + 1);
    wait_events(4000);
    rst_n = 1'b0;
    #(500.0);
    @(negedge clk);
    #(2.0);
    rst_n = 1'b1;
    cycles(1);
    bunch_reset_now_request = 1'b1;
    cycles(1);
    if (!trg_bunch_reset || clk_in_reset) begin
      failure("bench: the bunch reset did not fall in the first cycle after the reset");
    end
    plan_trigger(random_below(4096), drive_free + 20);
    wait_events(4000);

    $display("bunch_reset: %0d of %0d events flagged, %0d bunch resets at a header 1 load, %0d one edge after",
             events_bunch_reset - flagged, events_checked - checked, bunch_resets_at_load, bunch_resets_after_load);
    check_count++;
    if (events_bunch_reset - flagged < 10 || events_checked - checked - (events_bunch_reset - flagged) < 10 ||
        bunch_resets_at_load < 8 || bunch_resets_after_load < 1) begin
      failure("bench: the bunch reset cases did not all occur");
    end
    settle_and_check_status();
  endtask

  task automatic test_bunch_reset();
    power_up(make_config(2, 0, 100));
    plan_trigger(random_below(4096), drive_free + 1);
    wait_events(4000);
    bunch_reset_flags();
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "overflow": test_overflow();
      "slots": test_slots();
      "queue": test_queue();
      "stamps": begin
        test_stamps();
        bunch_reset_flags();
      end
      "bunch_reset": test_bunch_reset();
      "clk_reset": test_clk_reset();
      "ring_reset": test_ring_reset();
      "reset_sweep": test_reset_sweep();
      "random": test_random();
      "columns": test_columns();
      default: failure($sformatf("unknown test %s", name));
    endcase
  endtask
