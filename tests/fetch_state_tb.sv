`timescale 1ns/1ps

module fetch_state_tb;

  localparam int COLUMNS = 32;
  localparam int WINDOWS = 64;
  localparam realtime RESET_LENGTH = 500.0;
  localparam realtime SETTLE_TIME = 2000.0;
  localparam int FRAME_LIMIT = 4000;
  localparam int CARRIER_COLUMN = 18;
  localparam int FETCH_AHEAD = 4;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic [511:0] mtx_region_flag = 0;
  logic [511:0] mtx_window_data = 0;
  wire [191:0] mtx_window_sel;
  logic frm_start = 0;
  wire frm_done;
  wire clu_valid;
  logic clu_ready = 1;
  wire [29:0] clu_data;
  wire ring_out;
  logic test_mode = 0;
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
    .ring_in(1'b0),
    .ring_load(1'b0),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  real clock_period = 12.475;
  string test_name = "";

  initial begin
    void'($value$plusargs("period_ns=%f", clock_period));
    forever #(clock_period / 2.0) clk = ~clk;
  end

  always #50 ring_clk = ~ring_clk;

  int failures = 0;

  task automatic fail(string text);
    failures++;
    $display("%.3f ns error: %s", $realtime, text);
  endtask

  // matrix: the select is registered at the edge after it is driven, and its window is captured one edge later
  bit [15:0] window [COLUMNS * WINDOWS];

  always @(posedge clk)
    for (int column = 0; column < COLUMNS; column++)
      mtx_window_data[16 * column +: 16] <= window[WINDOWS * column + int'(mtx_window_sel[6 * column +: 6])];

  task automatic clear_windows();
    foreach (window[i])
      window[i] = 0;
  endtask

  // A hit on the first pixel of a window gives exactly one word, which no cluster of the window
  // before reaches, so the words of a frame follow from the hit windows alone.
  task automatic hit_window(int column, int index);
    window[WINDOWS * column + index] = 16'h0001;
  endtask

  task automatic show_flags();
    for (int column = 0; column < COLUMNS; column++)
      for (int region = 0; region < 16; region++)
        mtx_region_flag[16 * column + region] = |{window[WINDOWS * column + 4 * region],
                                                  window[WINDOWS * column + 4 * region + 1],
                                                  window[WINDOWS * column + 4 * region + 2],
                                                  window[WINDOWS * column + 4 * region + 3]};
  endtask

  function automatic bit [29:0] word_of(int column, int index);
    return {6'(2 * column), 9'(8 * index), 15'd0};
  endfunction

  // words taken, with the cycle counted from the edge that samples frm_start
  longint cycle = 0;
  longint start_cycle = 0;
  bit [29:0] taken_word [$];
  longint taken_cycle [$];

  always @(posedge clk) begin
    cycle++;
    if (rst_n && clu_valid === 1'b1 && clu_ready) begin
      taken_word.push_back(clu_data);
      taken_cycle.push_back(cycle - start_cycle);
    end
  end

  function automatic int words_of(int column);
    int count = 0;
    foreach (taken_word[i])
      if (taken_word[i][29:25] == 5'(column))
        count++;
    return count;
  endfunction

  task automatic reset_clk();
    @(negedge clk);
    rst_n = 0;
    #(RESET_LENGTH);
    @(negedge clk);
    rst_n = 1;
    #(SETTLE_TIME);
  endtask

  task automatic start_frame();
    int waited = 0;
    while (frm_done !== 1'b1 && waited < FRAME_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (frm_done !== 1'b1)
      fail("frm_done is not high before the frame start");
    taken_word.delete();
    taken_cycle.delete();
    @(negedge clk);
    frm_start = 1;
    start_cycle = cycle + 1;
    @(negedge clk);
    frm_start = 0;
  endtask

  task automatic wait_frame_end();
    int waited = 0;
    @(negedge clk);
    while (frm_done !== 1'b1 && waited < FRAME_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (frm_done !== 1'b1)
      fail($sformatf("the frame did not end within %0d cycles", FRAME_LIMIT));
  endtask

  // words of every column in the order of its windows
  bit [29:0] expected [COLUMNS][$];

  task automatic expect_windows();
    for (int column = 0; column < COLUMNS; column++) begin
      expected[column].delete();
      for (int index = 0; index < WINDOWS; index++)
        if (window[WINDOWS * column + index] != 0)
          expected[column].push_back(word_of(column, index));
    end
  endtask

  task automatic check_words(string frame);
    int next [COLUMNS];
    int column;
    foreach (next[i])
      next[i] = 0;
    foreach (taken_word[i]) begin
      column = int'(taken_word[i][29:25]);
      if (next[column] >= expected[column].size() || taken_word[i] !== expected[column][next[column]]) begin
        fail($sformatf("%s: word %0d is %h, expected %s", frame, i, taken_word[i],
                       next[column] >= expected[column].size() ? "none from its double-column" :
                       $sformatf("%h", expected[column][next[column]])));
        return;
      end
      next[column]++;
    end
    for (column = 0; column < COLUMNS; column++)
      if (next[column] != expected[column].size()) begin
        fail($sformatf("%s: double-column %0d sent %0d words, expected %0d", frame, column, next[column],
                       expected[column].size()));
        return;
      end
  endtask

  // Double-column 18 sends one window after another, each followed by the next, so from its first
  // window to its last it holds the chain open for the window to come.
  task automatic carrier_frame();
    clear_windows();
    for (int index = 0; index < WINDOWS; index++)
      hit_window(CARRIER_COLUMN, index);
    show_flags();
    expect_windows();
  endtask

  // Double-column 0 keeps the token for eight windows while double-column 18 fetches the first window of
  // its region, which is empty, so that window is dropped and the other three follow when 18 gets the token.
  task automatic probe_frame();
    clear_windows();
    for (int index = 0; index < 8; index++)
      hit_window(0, index);
    for (int index = 1; index < 4; index++)
      hit_window(CARRIER_COLUMN, index);
    show_flags();
    expect_windows();
  endtask

  // A reset of clk clears every transfer, so the frame after it must come out exactly as after a reset
  // in an idle partition, word for word and cycle for cycle.
  task automatic test_reset_chained();
    bit [29:0] idle_word [$];
    longint idle_cycle [$];
    int waited;

    // a whole carrier frame first, so that nothing is left open from power-up
    carrier_frame();
    start_frame();
    wait_frame_end();
    check_words("carrier frame");
    reset_clk();
    probe_frame();
    start_frame();
    wait_frame_end();
    check_words("probe frame after an idle reset");
    idle_word = taken_word;
    idle_cycle = taken_cycle;
    if (idle_word.size() != 11)
      fail($sformatf("the probe frame after an idle reset gave %0d words, not 11", idle_word.size()));

    // reset while double-column 18 is half-way through the carrier frame
    carrier_frame();
    start_frame();
    waited = 0;
    while (words_of(CARRIER_COLUMN) < WINDOWS / 2 && waited < FRAME_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (words_of(CARRIER_COLUMN) != WINDOWS / 2 || frm_done !== 1'b0)
      fail($sformatf("double-column %0d sent %0d words before the reset, expected %0d in an open frame",
                     CARRIER_COLUMN, words_of(CARRIER_COLUMN), WINDOWS / 2));
    reset_clk();
    probe_frame();
    start_frame();
    wait_frame_end();
    check_words("probe frame after a reset in mid-transfer");
    if (taken_word.size() != idle_word.size())
      fail($sformatf("after a reset in mid-transfer the probe frame gave %0d words, after an idle reset %0d",
                     taken_word.size(), idle_word.size()));
    foreach (taken_word[i])
      if (i < idle_word.size() && (taken_word[i] !== idle_word[i] || taken_cycle[i] != idle_cycle[i])) begin
        fail($sformatf("after a reset in mid-transfer word %0d is %h at cycle %0d, after an idle reset %h at cycle %0d",
                       i, taken_word[i], taken_cycle[i], idle_word[i], idle_cycle[i]));
        break;
      end
  endtask

  // The token stays with double-column 31, which has a hit in every window, while every other one fetches
  // its first four windows and waits. test_mode opens the entry gates, so each of the four entries takes
  // the last window fetched at every edge, and that window's word comes four times in place of the first four.
  task automatic test_test_mode_entries();
    int first [COLUMNS];
    clear_windows();
    for (int column = 0; column < COLUMNS; column++) begin
      if (column == COLUMNS - 1) begin
        for (int index = 0; index < WINDOWS; index++)
          hit_window(column, index);
      end else begin
        first[column] = 4 * ((column * 5) % 12);
        for (int index = first[column]; index < first[column] + FETCH_AHEAD + 2; index++)
          hit_window(column, index);
      end
    end
    show_flags();
    reset_clk();
    start_frame();
    repeat (24)
      @(negedge clk);
    if (words_of(0) != 0)
      fail("double-column 0 sent words before the test_mode case");
    test_mode = 1;
    repeat (10)
      @(negedge clk);
    test_mode = 0;
    wait_frame_end();

    // the first four words of every waiting double-column are those of its fourth window
    expect_windows();
    for (int column = 0; column < COLUMNS - 1; column++)
      for (int index = 0; index < FETCH_AHEAD - 1; index++)
        expected[column][index] = word_of(column, first[column] + FETCH_AHEAD - 1);
    check_words("test_mode frame");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    #(RESET_LENGTH);
    @(negedge clk);
    rst_n = 1;
    ring_rst_n = 1;
    #(SETTLE_TIME);
    case (test_name)
      "reset_chained": test_reset_chained();
      "test_mode_entries": test_test_mode_entries();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors in test %s", failures, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: time-out in test %s", test_name);
    $error("test %s did not end", test_name);
    $finish;
  end

endmodule
