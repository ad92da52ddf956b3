`timescale 1ns/1ps

module column_readout_tb;

  localparam int COLUMNS = 32;
  localparam int WINDOWS = 64;
  localparam int PIXELS = 1024;
  localparam realtime RING_PERIOD = 100.0;
  localparam realtime RESET_LENGTH = 500.0;
  localparam realtime SETTLE_TIME = 1000.0;
  localparam int LAST_WORD_STALL = 300;
  localparam int STALL_LIMIT = 3000;
  localparam int ERROR_LIMIT = 10;

  // case file layout, as model/cluster_model.py writes it
  localparam int CASE_FLAGS = 'h800;
  localparam int CASE_MASK = 'h820;
  localparam int CASE_COUNT = 'h821;
  localparam int CASE_WORDS = 'h822;
  localparam int CASE_ENTRIES = CASE_WORDS + COLUMNS * WINDOWS;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  wire [511:0] mtx_region_flag;
  logic [511:0] mtx_window_data = 0;
  wire [191:0] mtx_window_sel;
  logic frm_start = 0;
  wire frm_done;
  wire clu_valid;
  logic clu_ready = 0;
  wire [29:0] clu_data;
  logic ring_in = 0;
  logic ring_load = 0;
  wire ring_out;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [4:0] scan_in = 0;
  wire [4:0] scan_out;

  column_readout dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .mtx_region_flag(mtx_region_flag),
    .mtx_window_data(mtx_window_data),
    .mtx_window_sel(mtx_window_sel),
    .frm_start(frm_start),
    .frm_done(frm_done),
    .clu_valid(clu_valid),
    .clu_ready(clu_ready),
    .clu_data(clu_data),
    .ring_in(ring_in),
    .ring_load(ring_load),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks

  real clock_period = 12.475;
  string test_name = "workload";
  int seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", clock_period));
    forever #(clock_period / 2.0) clk = ~clk;
  end

  initial forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  realtime last_clk_edge = 0;
  realtime clk_step = 12.475;
  realtime last_ring_edge = 0;
  realtime release_time = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    if (last_clk_edge > 0)
      clk_step = $realtime - last_clk_edge;
    last_clk_edge = $realtime;
  end

  always @(posedge ring_clk)
    last_ring_edge = $realtime;

  always @(posedge rst_n)
    release_time = $realtime;

  // errors

  int failures = 0;

  task automatic finish_bench();
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors in test %s", failures, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  task automatic fail(string text);
    failures++;
    $display("%.3f ns error: %s", $realtime, text);
    if (failures >= ERROR_LIMIT)
      finish_bench();
  endtask

  // matrix: the select is registered at the edge after it is driven, and its window is captured one edge later

  bit [15:0] frame_window [COLUMNS * WINDOWS];
  bit [15:0] frame_flag [COLUMNS];
  bit [15:0] next_window [COLUMNS * WINDOWS];
  bit [15:0] next_flag [COLUMNS];
  bit matrix_gap = 1;
  logic [511:0] gap_flags = 0;

  for (genvar i = 0; i < COLUMNS; i++) begin : g_flag
    assign mtx_region_flag[16 * i +: 16] = matrix_gap ? gap_flags[16 * i +: 16] : frame_flag[i];
  end

  always @(posedge clk) begin
    for (int i = 0; i < COLUMNS; i++) begin
      if (matrix_gap)
        mtx_window_data[16 * i +: 16] <= 16'($urandom);
      else
        mtx_window_data[16 * i +: 16] <= frame_window[WINDOWS * i + int'(mtx_window_sel[6 * i +: 6])];
    end
    if (matrix_gap)
      for (int i = 0; i < 16; i++)
        gap_flags[32 * i +: 32] <= $urandom;
  end

  // cluster model, the algorithm of model/cluster_model.py

  bit [29:0] expect_word [COLUMNS][WINDOWS];
  int expect_count [COLUMNS];
  int expect_head [COLUMNS];

  function automatic bit pixel_seen(int column, int pixel);
    if (pixel >= PIXELS)
      return 0;
    if (!frame_flag[column][pixel / 64])
      return 0;
    return frame_window[WINDOWS * column + pixel / 16][pixel % 16];
  endfunction

  task automatic expect_frame(bit [31:0] enable);
    int pixel;
    bit [14:0] bitmap;
    for (int column = 0; column < COLUMNS; column++) begin
      expect_count[column] = 0;
      expect_head[column] = 0;
      pixel = 0;
      while (enable[column] && pixel < PIXELS) begin
        if (pixel_seen(column, pixel)) begin
          for (int place = 0; place < 15; place++)
            bitmap[place] = pixel_seen(column, pixel + 1 + place);
          expect_word[column][expect_count[column]] = {6'(2 * column + pixel % 2), 9'(pixel / 2), bitmap};
          expect_count[column]++;
          pixel += 16;
        end
        else
          pixel++;
      end
    end
  endtask

  // ring segment and the mask that the clk domain holds

  bit [31:0] ring_segment = '1;
  bit [31:0] ring_held = '1;
  bit ring_logic_reset = 1;
  int ring_release_edges = 0;
  int ring_reset_edges = 0;
  event ring_load_edge;

  // masks that a frame may get, as the union and the intersection of the candidates; they settle
  // on the held mask once the last change is 1 us old
  localparam realtime NEVER = 1.0e12;
  bit [31:0] mask_possible = '1;
  bit [31:0] mask_certain = '1;
  bit mask_stable = 0;
  realtime mask_change_time = 0;

  // after a reset of clk no frame opens before the first load, so what the ring does until then
  // still reaches a frame that is already waiting
  realtime reload_until = 0;

  task automatic mask_candidate(bit [31:0] value);
    mask_possible |= value;
    mask_certain &= value;
    mask_stable = 0;
    mask_change_time = $realtime;
    widen_waiting_frame(value);
  endtask

  task automatic ring_release();
    ring_logic_reset = 0;
    ring_reset_edges = 3;
    mask_candidate('1);
    if (reload_until == NEVER)
      reload_until = $realtime + SETTLE_TIME;
  endtask

  always @(negedge ring_rst_n) begin
    ring_logic_reset = 1;
    if ($realtime < reload_until) begin
      mask_candidate('1);
      reload_until = NEVER;
    end
  end

  // test_mode bypasses the reset synchronizers
  always @(posedge ring_rst_n)
    if (test_mode === 1'b1 && ring_logic_reset)
      ring_release();

  always @(posedge ring_clk) begin
    if (!ring_rst_n || ring_logic_reset) begin
      if (!ring_rst_n)
        ring_reset_edges++;
      if (ring_reset_edges > 2 && ring_out !== 1'b0)
        fail("ring_out is not low in reset");
      ring_segment = '1;
      ring_held = '1;
    end
    else begin
      if ($isunknown(ring_out))
        fail("ring_out is unknown");
      if (ring_load) begin
        ring_held = ring_segment;
        mask_candidate(ring_held);
        -> ring_load_edge;
      end
      else begin
        if (ring_out !== ring_segment[0])
          fail($sformatf("ring_out is %b, the ring holds %b (segment %h)", ring_out, ring_segment[0], ring_segment));
        ring_segment = {ring_in, ring_segment[31:1]};
      end
    end

    if (!ring_rst_n) begin
      ring_logic_reset = 1;
      ring_release_edges = 0;
    end
    else if (ring_logic_reset) begin
      ring_release_edges++;
      if (ring_release_edges == 2)
        ring_release();
    end
  end

  // ring driver: a job shifts 32 bits in, first bit first, then loads them

  bit [31:0] ring_job_value;
  bit ring_job_pending = 0;
  int ring_job_index = -1;
  bit ring_noise = 0;
  event ring_load_driven;

  always @(negedge ring_clk) begin
    ring_load = 0;
    ring_in = 1'($urandom);
    if (ring_job_index >= 0 && ring_logic_reset) begin
      ring_job_index = -1;
      ring_job_pending = 0;
    end
    if (ring_job_index >= 0 && ring_job_index < 32) begin
      ring_in = ring_job_value[ring_job_index];
      ring_job_index++;
    end
    else if (ring_job_index == 32) begin
      ring_load = 1;
      ring_job_index++;
      -> ring_load_driven;
    end
    else if (ring_job_index == 33) begin
      ring_job_index = -1;
      ring_job_pending = 0;
    end
    else if (ring_job_pending && !ring_logic_reset) begin
      ring_in = ring_job_value[0];
      ring_job_index = 1;
    end
    else if (ring_noise && ring_logic_reset)
      ring_load = 1'($urandom);
  end

  task automatic ring_request(bit [31:0] value);
    wait (!ring_job_pending);
    ring_job_value = value;
    ring_job_pending = 1;
  endtask

  // a job that meets a ring reset is dropped
  task automatic ring_write(bit [31:0] value);
    ring_request(value);
    wait (!ring_job_pending);
  endtask

  // clk side checks

  bit clk_logic_reset = 1;
  int clk_release_edges = 0;
  int clk_reset_edges = 0;
  int clk_normal_edges = 0;

  bit frame_active = 0;
  int frame_number = 0;
  bit [31:0] frame_enable;
  bit [31:0] frame_optional;
  bit frame_waits_load = 0;
  int frame_gaps = 0;
  int required_left = 0;
  int frame_words = 0;
  longint frame_first_cycle = 0;
  longint frame_last_cycle = 0;
  realtime frame_first_time = 0;
  realtime frame_last_time = 0;
  int frame_idle = 0;
  int frames_ended = 0;
  int frames_aborted = 0;
  int words_checked = 0;
  int exact_done_checks = 0;

  bit done_low_due = 0;
  bit done_exact_due = 0;
  bit hold_due = 0;
  logic [29:0] held_word;
  int ready_low_run = 0;
  logic [191:0] previous_select;
  bit previous_select_valid = 0;

  function automatic string word_text(logic [29:0] word);
    return $sformatf("%h (column %0d, row %0d, bitmap %h)", word, word[29:24], word[23:15], word[14:0]);
  endfunction

  task automatic start_expectation();
    // a double-column whose bit differs between the candidates gives all of its words or none
    frame_enable = mask_possible;
    frame_optional = mask_possible & ~mask_certain;
    frame_waits_load = $realtime < reload_until;
    expect_frame(frame_enable);
    required_left = 0;
    for (int column = 0; column < COLUMNS; column++)
      if (!frame_optional[column])
        required_left += expect_count[column];
    frame_number++;
    frame_active = 1;
    frame_words = 0;
    frame_gaps = 0;
    frame_idle = 0;
  endtask

  // a candidate that comes while the frame still waits for its first load after a reset of clk
  task automatic widen_waiting_frame(bit [31:0] value);
    int heads [COLUMNS];
    bit [31:0] certain;
    if (!frame_active || !frame_waits_load || $realtime >= reload_until)
      return;
    certain = frame_enable & ~frame_optional & value;
    frame_enable |= value;
    frame_optional = frame_enable & ~certain;
    heads = expect_head;
    expect_frame(frame_enable);
    expect_head = heads;
    required_left = 0;
    for (int column = 0; column < COLUMNS; column++)
      if (!frame_optional[column])
        required_left += expect_count[column] - expect_head[column];
  endtask

  task automatic take_word(logic [29:0] word);
    int column;
    column = int'(word[29:25]);
    if (!frame_active) begin
      fail($sformatf("word %s taken with no frame in progress", word_text(word)));
      return;
    end
    if (expect_head[column] >= expect_count[column]) begin
      fail($sformatf("frame %0d: extra word %s from double-column %0d, which had %0d words", frame_number,
                     word_text(word), column, expect_count[column]));
      return;
    end
    if (word !== expect_word[column][expect_head[column]]) begin
      fail($sformatf("frame %0d: double-column %0d word %0d is %s, expected %s", frame_number, column,
                     expect_head[column], word_text(word), word_text(expect_word[column][expect_head[column]])));
      expect_head[column]++;
      return;
    end
    expect_head[column]++;
    words_checked++;
    if (!frame_optional[column])
      required_left--;
    if (frame_words == 0) begin
      frame_first_cycle = cycle;
      frame_first_time = $realtime;
    end
    else if (cycle != frame_last_cycle + 1)
      frame_gaps++;
    frame_words++;
    frame_last_cycle = cycle;
    frame_last_time = $realtime;
  endtask

  task automatic end_frame();
    for (int column = 0; column < COLUMNS; column++) begin
      if (frame_optional[column] && (expect_head[column] == 0 || expect_head[column] == expect_count[column]))
        continue;
      if (expect_head[column] != expect_count[column])
        fail($sformatf("frame %0d: frm_done rose with double-column %0d at word %0d of %0d, next expected %s",
                       frame_number, column, expect_head[column], expect_count[column],
                       word_text(expect_word[column][expect_head[column]])));
    end
    frame_active = 0;
    frames_ended++;
  endtask

  function automatic int first_waiting_column();
    for (int column = 0; column < COLUMNS; column++)
      if (expect_head[column] < expect_count[column])
        return column;
    return 0;
  endfunction

  always @(posedge clk) begin
    bit in_reset;
    bit taken;
    int column;
    int window;
    cycle++;
    in_reset = !rst_n || clk_logic_reset;
    taken = 0;

    if (in_reset) begin
      if (!rst_n)
        clk_reset_edges++;
      if (clk_reset_edges > 2 && (clu_valid !== 1'b0 || frm_done !== 1'b0))
        fail($sformatf("in reset clu_valid is %b and frm_done is %b, both must be low", clu_valid, frm_done));
      if (frame_active) begin
        frame_active = 0;
        frames_aborted++;
      end
      done_low_due = 0;
      done_exact_due = 0;
      hold_due = 0;
      clk_normal_edges = 0;
      previous_select_valid = 0;
    end
    else begin
      clk_normal_edges++;
      if ($isunknown({clu_valid, frm_done}))
        fail($sformatf("clu_valid %b or frm_done %b is unknown", clu_valid, frm_done));
      if (clu_valid === 1'b1 && $isunknown(clu_data))
        fail("clu_data is unknown while clu_valid is high");
      if ($isunknown(mtx_window_sel))
        fail("mtx_window_sel is unknown out of reset");
      if (clk_normal_edges == 1 && frm_done !== 1'b0)
        fail($sformatf("frm_done is high before the first clk edge after the reset ended (rst_n rose at %.3f ns)",
                       release_time));
      if (clk_normal_edges == 2 && !frame_active && frm_done !== 1'b1)
        fail($sformatf("frm_done is low after the first clk edge since the reset ended (rst_n rose at %.3f ns)",
                       release_time));

      if (hold_due && (clu_valid !== 1'b1 || clu_data !== held_word))
        fail($sformatf("frame %0d: word %s was withdrawn before it was taken (clu_valid %b, clu_data %h)",
                       frame_number, word_text(held_word), clu_valid, clu_data));
      if (done_low_due && frm_done !== 1'b0)
        fail($sformatf("frame %0d: frm_done did not fall at the edge that sampled frm_start", frame_number));
      exact_done_checks += done_exact_due;
      if (done_exact_due && frm_done !== 1'b1)
        fail($sformatf("frame %0d: frm_done did not rise at the edge where the last word was taken", frame_number));
      if (clu_valid === 1'b1 && frm_done === 1'b1)
        fail($sformatf("word %s offered while frm_done is high", word_text(clu_data)));

      // selects move only to fetch a window of a flagged region of an enabled double-column
      if (previous_select_valid && mtx_window_sel !== previous_select)
        for (column = 0; column < COLUMNS; column++) begin
          if (mtx_window_sel[6 * column +: 6] === previous_select[6 * column +: 6])
            continue;
          window = int'(mtx_window_sel[6 * column +: 6]);
          if (!frame_active)
            fail($sformatf("select of double-column %0d moved to window %0d with no frame in progress", column, window));
          else if (!frame_enable[column])
            fail($sformatf("frame %0d: select of disabled double-column %0d moved to window %0d", frame_number, column, window));
          else if (!frame_flag[column][window / 4])
            fail($sformatf("frame %0d: double-column %0d selected window %0d of unflagged region %0d",
                           frame_number, column, window, window / 4));
        end

      if (clu_valid === 1'b1 && clu_ready === 1'b1) begin
        take_word(clu_data);
        taken = 1;
      end

      // empty windows may still be fetched after the last word, so frm_done is timed to it only after a long stall
      done_exact_due = taken && frame_active && frame_optional == 0 && required_left == 0 && ready_low_run >= LAST_WORD_STALL;
      done_low_due = 0;
      hold_due = clu_valid === 1'b1 && clu_ready !== 1'b1;
      held_word = clu_data;

      if (frame_active && frm_done === 1'b1 && !taken)
        end_frame();
      else if (!frame_active && frm_done !== 1'b1 && clk_normal_edges > 1)
        fail("frm_done is low with no frame in progress");

      if (frame_active && !taken && !hold_due) begin
        frame_idle++;
        if (frame_idle == STALL_LIMIT) begin
          column = first_waiting_column();
          fail($sformatf("frame %0d: no word for %0d cycles; %0d words outstanding, double-column %0d waits for %s",
                         frame_number, STALL_LIMIT, required_left, column,
                         word_text(expect_word[column][expect_head[column]])));
        end
      end
      else
        frame_idle = 0;

      if (frm_start) begin
        if (frame_active)
          fail("frm_start pulsed while a frame is in progress");
        start_expectation();
        done_low_due = 1;
      end
      previous_select = mtx_window_sel;
      previous_select_valid = 1;
    end

    if (clu_ready === 1'b1)
      ready_low_run = 0;
    else
      ready_low_run++;

    if (!mask_stable && !ring_logic_reset && $realtime >= reload_until && $realtime - mask_change_time >= SETTLE_TIME) begin
      mask_possible = ring_held;
      mask_certain = ring_held;
      mask_stable = 1;
    end

    if (!rst_n) begin
      clk_logic_reset = 1;
      clk_release_edges = 0;
    end
    else if (clk_logic_reset) begin
      clk_release_edges++;
      if (clk_release_edges == 2)
        clk_release();
    end
  end

  // the first load after the reset takes what the ring holds then, its reset value while the ring
  // is in reset
  task automatic clk_release();
    clk_logic_reset = 0;
    clk_reset_edges = 3;
    mask_possible = ring_logic_reset ? '1 : ring_held;
    mask_certain = mask_possible;
    mask_stable = 0;
    mask_change_time = $realtime;
    reload_until = ring_logic_reset ? NEVER : $realtime + SETTLE_TIME;
  endtask

  always @(posedge rst_n)
    if (test_mode === 1'b1 && clk_logic_reset)
      clk_release();

  // consumer: random back-pressure, and a long stall before the last word of some frames

  int ready_percent = 100;
  int stall_percent = 0;
  bit stall_last_word = 0;
  int stall_left = 0;
  int last_word_hold = 0;
  bit burst_mode = 0;
  bit burst_ready = 0;
  int burst_left = 0;
  int directed_stall = 0;

  always @(negedge clk) begin
    if (directed_stall > 0) begin
      directed_stall--;
      clu_ready = 0;
    end
    else if (burst_mode) begin
      // runs of ready and of stall, long enough to fill the encoder's queue
      if (burst_left == 0) begin
        burst_ready = !burst_ready;
        burst_left = burst_ready ? $urandom_range(12, 1) : $urandom_range(24, 1);
      end
      burst_left--;
      clu_ready = burst_ready;
    end
    else if (stall_last_word && frame_active && frame_optional == 0 && required_left == 1 && clu_valid === 1'b1) begin
      last_word_hold++;
      clu_ready = last_word_hold > LAST_WORD_STALL;
    end
    else begin
      last_word_hold = 0;
      if (stall_left > 0) begin
        stall_left--;
        clu_ready = 0;
      end
      else if ($urandom_range(99) < stall_percent) begin
        stall_left = $urandom_range(60, 1);
        clu_ready = 0;
      end
      else
        clu_ready = $urandom_range(99) < ready_percent;
    end
  end

  // timing helpers

  function automatic bit clear_of_edges(realtime moment);
    realtime clk_phase;
    realtime ring_phase;
    clk_phase = moment - last_clk_edge;
    clk_phase = clk_phase - clk_step * $floor(clk_phase / clk_step);
    ring_phase = moment - last_ring_edge;
    ring_phase = ring_phase - RING_PERIOD * $floor(ring_phase / RING_PERIOD);
    return clk_phase > 1.5 && clk_phase < clk_step - 1.5 && ring_phase > 1.5 && ring_phase < RING_PERIOD - 1.5;
  endfunction

  task automatic wait_clear();
    while (!clear_of_edges($realtime) || !clear_of_edges($realtime + RESET_LENGTH))
      #0.25;
  endtask

  task automatic pulse_reset(bit main, bit ring);
    wait_clear();
    if (main)
      rst_n = 0;
    if (ring)
      ring_rst_n = 0;
    #(RESET_LENGTH);
    if (main)
      rst_n = 1;
    if (ring)
      ring_rst_n = 1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready_for_frame(bit at_once);
    do
      @(negedge clk);
    while (frame_active || clk_logic_reset || !rst_n || !(at_once || frm_done === 1'b1));
  endtask

  task automatic wait_stable();
    wait (mask_stable);
    @(negedge clk);
  endtask

  task automatic wait_frame_end();
    while (frame_active)
      @(negedge clk);
  endtask

  // start a frame with the next hit map; gap cycles of noise on the matrix come first

  task automatic start_frame(int gap = 0, bit at_once = 0, bit open_gates = 0);
    wait_ready_for_frame(at_once);
    if (gap > 0) begin
      matrix_gap = 1;
      wait_cycles(gap);
      wait_ready_for_frame(at_once);
    end
    frame_window = next_window;
    frame_flag = next_flag;
    matrix_gap = 0;
    frm_start = 1;
    if (open_gates)
      test_mode = 1;
    @(negedge clk);
    frm_start = 0;
    if (open_gates)
      test_mode = 0;
  endtask

  task automatic run_frame(int gap = 0);
    start_frame(gap);
    wait_frame_end();
  endtask

  // hit maps

  task automatic clear_frame();
    foreach (next_window[entry])
      next_window[entry] = 0;
    foreach (next_flag[column])
      next_flag[column] = 0;
  endtask

  task automatic hit(int column, int pixel);
    next_window[WINDOWS * column + pixel / 16][pixel % 16] = 1;
  endtask

  task automatic flag_hits();
    for (int column = 0; column < COLUMNS; column++)
      for (int region = 0; region < 16; region++)
        for (int window = 4 * region; window < 4 * region + 4; window++)
          if (next_window[WINDOWS * column + window] != 0)
            next_flag[column][region] = 1;
  endtask

  task automatic flag_noise(int added, int removed);
    repeat (added)
      next_flag[$urandom_range(COLUMNS - 1)][$urandom_range(15)] = 1;
    repeat (removed)
      next_flag[$urandom_range(COLUMNS - 1)][$urandom_range(15)] = 0;
  endtask

  function automatic bit [15:0] random_bits(int level);
    case (level)
      0: return 16'($urandom) & 16'($urandom) & 16'($urandom) & 16'($urandom);
      1: return 16'($urandom) & 16'($urandom) & 16'($urandom);
      2: return 16'($urandom) & 16'($urandom);
      3: return 16'($urandom);
      4: return 16'($urandom) | 16'($urandom);
      default: return 16'hffff;
    endcase
  endfunction

  task automatic fill_level(int level, int first_column, int last_column);
    for (int column = first_column; column <= last_column; column++)
      for (int window = 0; window < WINDOWS; window++)
        next_window[WINDOWS * column + window] = random_bits(level);
  endtask

  task automatic scatter(int count);
    repeat (count)
      hit($urandom_range(COLUMNS - 1), $urandom_range(PIXELS - 1));
  endtask

  task automatic blobs(int count);
    int column;
    int row;
    int rows;
    repeat (count) begin
      column = $urandom_range(COLUMNS - 1);
      row = $urandom_range(511);
      rows = $urandom_range(12, 1);
      for (int step = 0; step < rows && row + step < 512; step++)
        for (int side = 0; side < 2; side++)
          if ($urandom_range(9) < 7)
            hit(column, 2 * (row + step) + side);
    end
  endtask

  task automatic jet();
    int first_column;
    int first_window;
    int columns;
    int windows;
    first_column = $urandom_range(COLUMNS - 1);
    first_window = $urandom_range(WINDOWS - 1);
    columns = $urandom_range(8, 2);
    windows = $urandom_range(16, 2);
    for (int column = first_column; column < first_column + columns && column < COLUMNS; column++)
      for (int window = first_window; window < first_window + windows && window < WINDOWS; window++)
        next_window[WINDOWS * column + window] = random_bits($urandom_range(5, 3));
  endtask

  task automatic full_frame();
    foreach (next_window[entry])
      next_window[entry] = 16'hffff;
    foreach (next_flag[column])
      next_flag[column] = 16'hffff;
  endtask

  task automatic one_hit_per_column();
    clear_frame();
    for (int column = 0; column < COLUMNS; column++)
      hit(column, $urandom_range(PIXELS - 1));
    flag_hits();
  endtask

  task automatic random_frame();
    int kind;
    clear_frame();
    kind = $urandom_range(9);
    case (kind)
      0, 1: scatter($urandom_range(400, 10));
      2: fill_level(0, 0, COLUMNS - 1);
      3: fill_level($urandom_range(3, 1), 0, $urandom_range(COLUMNS - 1));
      4, 5: blobs($urandom_range(200, 20));
      6, 7: begin
        repeat ($urandom_range(4, 1))
          jet();
        scatter($urandom_range(100));
      end
      8: fill_level($urandom_range(5, 3), $urandom_range(COLUMNS - 1), COLUMNS - 1);
      default: ;
    endcase
    flag_hits();
    if ($urandom_range(3) == 0)
      flag_noise($urandom_range(40), $urandom_range(20));
  endtask

  function automatic bit [31:0] random_mask();
    case ($urandom_range(4))
      0: return '1;
      1: return $urandom;
      2: return ~(32'd1 << $urandom_range(31));
      3: return 32'd1 << $urandom_range(31);
      default: return $urandom | $urandom;
    endcase
  endfunction

  task automatic random_consumer();
    case ($urandom_range(4))
      0: begin ready_percent = 100; stall_percent = 0; end
      1: begin ready_percent = 70; stall_percent = 0; end
      2: begin ready_percent = 30; stall_percent = 0; end
      3: begin ready_percent = 90; stall_percent = 3; end
      default: begin ready_percent = $urandom_range(100, 10); stall_percent = $urandom_range(5); end
    endcase
    stall_last_word = $urandom_range(3) == 0;
  endtask

  task automatic consumer_always_ready();
    ready_percent = 100;
    stall_percent = 0;
    stall_last_word = 0;
  endtask

  function automatic int random_gap();
    case ($urandom_range(3))
      0: return 0;
      1: return $urandom_range(4, 1);
      default: return $urandom_range(40, 5);
    endcase
  endfunction

  // tests

  task automatic initial_reset();
    consumer_always_ready();
    #(RESET_LENGTH + 100.0);
    wait_clear();
    rst_n = 1;
    ring_rst_n = 1;
    wait_stable();
  endtask

  task automatic test_workload();
    real rate;
    full_frame();
    run_frame();
    rate = 1000.0 * frame_words / (frame_last_cycle - frame_first_cycle + 1);
    $display("workload: %0d words from cycle %0d to %0d", frame_words, frame_first_cycle, frame_last_cycle);
    $display("FIGURE drain_words_per_kcycle %.1f", rate);
    $display("FIGURE drain_start_ns %.3f", frame_first_time);
    $display("FIGURE drain_end_ns %.3f", frame_last_time);
    if (frame_words != COLUMNS * WINDOWS)
      fail($sformatf("workload frame gave %0d words, not %0d", frame_words, COLUMNS * WINDOWS));
    if (rate < 990.0)
      fail($sformatf("drain rate %.1f words per 1000 cycles is below 990", rate));

    // the grant is known a cycle ahead, so the token moves between double-columns without a lost cycle
    if (frame_gaps != 0)
      fail($sformatf("workload frame has %0d cycles without a word between its first and last word", frame_gaps));
  endtask

  task automatic test_random(int frames);
    bit [31:0] mask;
    for (int frame = 0; frame < frames; frame++) begin
      random_frame();
      random_consumer();
      wait_stable();
      start_frame(random_gap());
      if ($urandom_range(2) == 0) begin
        mask = random_mask();
        ring_write(mask);
      end
      wait_frame_end();
    end
  endtask

  task automatic dense(int column);
    for (int window = 0; window < WINDOWS; window++)
      next_window[WINDOWS * column + window] = 16'hffff;
    next_flag[column] = 16'hffff;
  endtask

  task automatic check_stream(string name, int words, int cycles);
    $display("%s: %0d words from cycle %0d to %0d", name, frame_words, frame_first_cycle, frame_last_cycle);
    if (frame_words != words || frame_last_cycle - frame_first_cycle + 1 != cycles)
      fail($sformatf("%s gave %0d words in %0d cycles, not %0d in %0d", name, frame_words,
                     frame_last_cycle - frame_first_cycle + 1, words, cycles));
  endtask

  task automatic test_dense_column();
    int column;
    int stalls [7] = '{1, 2, 3, 4, 6, 10, 40};
    consumer_always_ready();

    // hits outside the flagged double-column are not seen
    for (column = 0; column < COLUMNS; column++) begin
      clear_frame();
      fill_level(3, 0, COLUMNS - 1);
      dense(column);
      run_frame(random_gap());
      check_stream($sformatf("dense double-column %0d", column), WINDOWS, WINDOWS);
    end

    // the token moves from one dense double-column to the next without a lost cycle. The owner is
    // double-column 31 here, so 7 goes before 8, then 31 before 0 and 30 before 31
    clear_frame();
    dense(7);
    dense(8);
    run_frame();
    check_stream("dense double-columns 7 and 8", 2 * WINDOWS, 2 * WINDOWS);
    clear_frame();
    dense(31);
    dense(0);
    run_frame();
    check_stream("dense double-columns 31 and 0", 2 * WINDOWS, 2 * WINDOWS);
    clear_frame();
    dense(30);
    dense(31);
    run_frame();
    check_stream("dense double-columns 30 and 31", 2 * WINDOWS, 2 * WINDOWS);

    // a stall of the port costs its own length and no more
    foreach (stalls[entry]) begin
      column = $urandom_range(COLUMNS - 1);
      clear_frame();
      dense(column);
      start_frame();
      while (frame_words < 20)
        @(negedge clk);
      directed_stall = stalls[entry];
      wait_frame_end();
      check_stream($sformatf("dense double-column %0d with a stall of %0d cycles", column, stalls[entry]), WINDOWS,
                   WINDOWS + stalls[entry]);
    end
  endtask

  string case_names [11] = '{"boundary_in_flight", "boundary_dropped", "boundary_unflagged", "boundary_stripes",
                             "last_row", "masked", "empty_flagged", "right_column", "random_sparse", "random_dense",
                             "random_blobs"};
  logic [31:0] case_memory [CASE_ENTRIES];

  task automatic test_cases();
    int entry;
    int count;
    foreach (case_names[number]) begin
      foreach (case_memory[address])
        case_memory[address] = 0;
      $readmemh({"tests/cases/column_readout/", case_names[number], ".hex"}, case_memory);
      for (int index = 0; index < COLUMNS * WINDOWS; index++)
        next_window[index] = case_memory[index][15:0];
      for (int column = 0; column < COLUMNS; column++)
        next_flag[column] = case_memory[CASE_FLAGS + column][15:0];
      if (case_memory[CASE_MASK] !== ring_held)
        ring_write(case_memory[CASE_MASK]);
      wait_stable();
      if (number % 2 == 0)
        consumer_always_ready();
      else
        random_consumer();
      start_frame($urandom_range(8));

      // the model here must give the words that the case file holds
      entry = CASE_WORDS;
      count = 0;
      for (int column = 0; column < COLUMNS; column++)
        for (int word = 0; word < expect_count[column]; word++) begin
          if (expect_word[column][word] !== case_memory[entry][29:0])
            fail($sformatf("case %s: the bench's model gives %h where the case file holds %h", case_names[number],
                           expect_word[column][word], case_memory[entry]));
          entry++;
          count++;
        end
      if (count != case_memory[CASE_COUNT])
        fail($sformatf("case %s: the bench's model gives %0d words, the case file %0d", case_names[number], count,
                       case_memory[CASE_COUNT]));
      wait_frame_end();
      $display("case %s: %0d words", case_names[number], frame_words);
    end
  endtask

  task automatic busy_frame();
    clear_frame();
    fill_level($urandom_range(4, 1), 0, COLUMNS - 1);
    flag_hits();
  endtask

  task automatic ignored_frame_start();
    // a pulse that the first edge after release samples, while the logic is still in reset
    wait (!rst_n);
    wait (rst_n);
    frm_start = 1;
    @(posedge clk);
    @(negedge clk);
    frm_start = 0;
  endtask

  task automatic test_reset_main(int rounds);
    for (int round = 0; round < rounds; round++) begin
      busy_frame();
      random_consumer();
      stall_last_word = 0;
      if (round % 4 == 1)
        ready_percent = 30;
      wait_stable();
      if (round % 4 != 3) begin
        start_frame();
        wait_cycles($urandom_range(400, 20));
        if (round % 4 == 1)
          while (frame_active && !(clu_valid === 1'b1 && clu_ready === 1'b0))
            @(negedge clk);
      end

      // the ring transfer goes on through the reset
      ring_request(random_mask());
      fork
        begin
          #($urandom_range(300) * 1.0);
          pulse_reset(1, 0);
        end
        ignored_frame_start();
      join

      // frame in the first cycle after the reset ends, with the mask that the ring held before it
      if (round % 2 == 0)
        one_hit_per_column();
      else
        random_frame();
      start_frame(0, 1);
      wait_frame_end();
      wait (!ring_job_pending);
      one_hit_per_column();
      consumer_always_ready();
      wait_stable();
      run_frame();
    end
  endtask

  task automatic test_reset_ring(int rounds);
    bit [31:0] mask;
    ring_noise = 1;
    for (int round = 0; round < rounds; round++) begin
      wait_stable();
      mask = random_mask();
      if (round % 2 == 0) begin
        // reset in mid-traffic and during a ring transfer
        busy_frame();
        random_consumer();
        start_frame();
        fork
          ring_write(random_mask());
          begin
            #($urandom_range(3000, 200) * 1.0);
            pulse_reset(0, 1);
          end
        join
      end
      else begin
        // a frame that starts while the ring is in reset keeps the mask
        random_frame();
        consumer_always_ready();
        fork
          pulse_reset(0, 1);
          begin
            wait (!ring_rst_n);
            wait_cycles($urandom_range(30, 1));
            start_frame();
          end
        join
      end

      // ring access in the first ring cycle after the reset ends
      ring_write(mask);
      wait_frame_end();
      one_hit_per_column();
      consumer_always_ready();
      wait_stable();
      run_frame();
    end
    ring_noise = 0;
  endtask

  task automatic test_reset_both(int rounds);
    for (int round = 0; round < rounds; round++) begin
      // without loads in the ring reset the held mask keeps its old value, which the clk side must not take
      ring_noise = round % 2 == 0;
      busy_frame();
      random_consumer();
      stall_last_word = 0;
      wait_stable();
      if (round != 0)
        start_frame();
      fork
        ring_write(random_mask());
        begin
          #($urandom_range(2000, 50) * 1.0);
          case (round % 3)
            0: pulse_reset(1, 1);
            1: fork
                pulse_reset(1, 0);
                begin
                  #($urandom_range(400, 50) * 1.0);
                  pulse_reset(0, 1);
                end
              join
            default: fork
                pulse_reset(0, 1);
                begin
                  #($urandom_range(400, 50) * 1.0);
                  pulse_reset(1, 0);
                end
              join
          endcase
        end
      join

      // both domains are accessed in their first cycle after the resets end
      if (round % 2 == 1)
        one_hit_per_column();
      else
        random_frame();
      fork
        start_frame(0, 1);
        ring_write(random_mask());
      join
      wait_frame_end();
      one_hit_per_column();
      consumer_always_ready();
      wait_stable();
      run_frame();
    end
    ring_noise = 0;
  endtask

  task automatic test_reset_transfer();
    bit [31:0] mask;
    realtime offset;
    consumer_always_ready();
    for (int kind = 0; kind < 3; kind++)
      for (int step = -3; step <= 24; step++) begin
        wait_stable();
        do
          mask = $urandom;
        while (mask == ring_held || mask == '1);
        offset = RING_PERIOD / 2.0 + step * clk_step + 0.37 * clk_step;
        fork
          ring_write(mask);
          begin
            @(ring_load_driven);
            #(offset);
            pulse_reset(kind != 1, kind != 0);
          end
        join
        wait (rst_n && ring_rst_n && !clk_logic_reset && !ring_logic_reset);
        if (ring_held !== (kind == 0 ? mask : '1))
          fail($sformatf("reset kind %0d at step %0d: the ring holds %h", kind, step, ring_held));
        one_hit_per_column();
        wait_stable();
        run_frame();
      end
  endtask

  // clusters that reach into the next window, which is hit, empty or unflagged, while the port
  // stalls in runs that fill the encoder's queue
  task automatic boundary_frame();
    int seed_bit;
    bit [15:0] bits;
    clear_frame();
    for (int column = 0; column < COLUMNS; column++)
      for (int window = 0; window < WINDOWS; window++) begin
        case ($urandom_range(9))
          0, 1, 2, 3: bits = 0;
          4, 5, 6: begin
            seed_bit = $urandom_range(15, 1);
            bits = (16'd1 << seed_bit) | (random_bits(1) << seed_bit);
          end
          default: bits = random_bits(2) | 16'd1;
        endcase
        next_window[WINDOWS * column + window] = bits;
      end
    flag_hits();
    if ($urandom_range(1) == 0)
      flag_noise($urandom_range(40), $urandom_range(40));
  endtask

  task automatic test_boundary(int frames);
    for (int frame = 0; frame < frames; frame++) begin
      boundary_frame();
      random_consumer();
      burst_mode = frame % 2 == 0;
      wait_stable();
      run_frame(random_gap());
    end
    burst_mode = 0;

    // one double-column alone streams its windows as they arrive, and the port stalls once, at a
    // different word in each frame, while a cluster waits for the window after its own
    consumer_always_ready();
    for (int column = 0; column < COLUMNS; column++)
      for (int offset = 0; offset < 8; offset++) begin
        clear_frame();
        for (int window = 0; window < WINDOWS; window++)
          case (window % 4)
            0: next_window[WINDOWS * column + window] = 16'd1 << $urandom_range(15, 1);
            2: next_window[WINDOWS * column + window] = 16'($urandom) | 16'd1;
            default: ;
          endcase
        next_flag[column] = 16'hffff;
        start_frame();
        while (frame_words == 0 && frame_active)
          @(negedge clk);
        wait_cycles(offset);
        directed_stall = $urandom_range(30, 8);
        wait_frame_end();
      end
  endtask

  // test_mode also opens every clock gate, so no window is read while it is high. A frame without
  // flags and the ring still work, and the logic leaves reset as soon as its reset input rises.
  task automatic test_test_mode(int rounds);
    bit [31:0] mask;
    consumer_always_ready();
    for (int round = 0; round < rounds; round++) begin
      wait_frame_end();
      @(negedge clk);
      test_mode = 1;
      case (round % 3)
        0: pulse_reset(1, 1);
        1: pulse_reset(1, 0);
        default: pulse_reset(0, 1);
      endcase

      // a frame start at the first edge after rst_n rises, and a ring write from its first edge
      clear_frame();
      do
        mask = random_mask();
      while (mask == ring_held);
      fork
        start_frame(0, 1);
        ring_write(mask);
      join
      wait_frame_end();
      wait_stable();
      @(negedge clk);
      test_mode = 0;

      // the mask that was written in test mode is in force
      one_hit_per_column();
      run_frame();
      busy_frame();
      random_consumer();
      run_frame();
      consumer_always_ready();
    end
  endtask

  // test_mode high at the edge that samples frm_start opens the flag gates one edge early. Each
  // double-column then sees the new flags while its select still holds the last window of its previous
  // frame, and fetches the first window of the flagged region above it. The frame must still be read
  // from its lowest flagged region. That early window is kept empty, because its word would otherwise
  // leave ahead of its turn, and test mode gives no order for it.
  task automatic test_early_flags(int rounds);
    int last_region [COLUMNS];
    int low;
    int above;
    consumer_always_ready();
    if (ring_held !== '1)
      ring_write('1);
    wait_stable();
    for (int round = 0; round < rounds; round++) begin
      clear_frame();
      for (int column = 0; column < COLUMNS; column++) begin
        last_region[column] = $urandom_range(14, 1);
        hit(column, 64 * last_region[column] + $urandom_range(63));
      end
      flag_hits();
      run_frame();

      clear_frame();
      for (int column = 0; column < COLUMNS; column++) begin
        low = $urandom_range(last_region[column]);
        above = $urandom_range(15, last_region[column] + 1);
        for (int window = 4 * low; window < 4 * low + 4; window++)
          next_window[WINDOWS * column + window] = random_bits($urandom_range(3));
        for (int window = 4 * above + 1; window < 4 * above + 4; window++)
          next_window[WINDOWS * column + window] = random_bits($urandom_range(3));
        next_flag[column][low] = 1;
        next_flag[column][above] = 1;
      end
      wait_cycles($urandom_range(8));
      start_frame(0, 0, 1);
      wait_frame_end();
    end
  endtask

  int watchdog_us = 5000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        finish_bench();
      end
    join_none

    initial_reset();
    case (test_name)
      "workload": test_workload();
      "random": test_random(60);
      "dense_column": test_dense_column();
      "cases": test_cases();
      "reset_main": test_reset_main(12);
      "reset_ring": test_reset_ring(12);
      "reset_both": test_reset_both(9);
      "reset_transfer": test_reset_transfer();
      "boundary": test_boundary(40);
      "test_mode": begin
        test_test_mode(6);
        test_early_flags(4);
      end
      default: fail($sformatf("no test %s", test_name));
    endcase
    wait_frame_end();
    wait_cycles(20);
    $display("test %s: %0d frames ended, %0d cut by reset, %0d words checked, frm_done timed at the last word %0d times",
             test_name, frames_ended, frames_aborted, words_checked, exact_done_checks);
    finish_bench();
  end

endmodule
