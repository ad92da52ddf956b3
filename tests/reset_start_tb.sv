`timescale 1ns/1ps

module reset_start_tb;

  localparam int COLUMNS = 32;
  localparam int WINDOWS = 64;
  localparam realtime RING_PERIOD = 100.0;
  localparam realtime RESET_LENGTH = 500.0;
  localparam realtime RING_LATE = 3000.0;
  localparam realtime LOAD_WAIT = 2000.0;
  localparam int FRAME_LIMIT = 4000;
  localparam int AFTER_FRAME = 50;
  localparam int ERROR_LIMIT = 10;
  localparam int LATE_START_EDGE = 40;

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
  logic clu_ready = 1;
  wire [29:0] clu_data;
  logic ring_in = 0;
  logic ring_load = 0;
  wire ring_out;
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  real clock_period = 12.475;
  string test_name = "";

  initial begin
    void'($value$plusargs("period_ns=%f", clock_period));
    forever #(clock_period / 2.0) clk = ~clk;
  end

  initial forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  int failures = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= ERROR_LIMIT)
      $display("%.3f ns error: %s", $realtime, text);
  endtask

  function automatic bit [31:0] mix(int first, int second);
    bit [31:0] value;
    value = 32'(first) * 32'h9e37_79b9 ^ 32'(second) * 32'h85eb_ca6b;
    value ^= value >> 15;
    value *= 32'h2c1b_3c6d;
    value ^= value >> 12;
    return value;
  endfunction

  // Every window holds a seed on its first pixel, so it gives exactly one word whatever is read around
  // it, and the word's bitmap is the rest of the window.
  bit [15:0] window [COLUMNS * WINDOWS];

  initial
    foreach (window[position])
      window[position] = {mix(position, 1000)[14:0], 1'b1};

  function automatic bit [29:0] word_of(int column, int index);
    return {6'(2 * column), 9'(8 * index), window[WINDOWS * column + index][15:1]};
  endfunction

  // Matrix: the select is registered at the edge after it is driven, and its window is captured one
  // edge later. The select is read at the falling edge, so that the model never races the edge that
  // drives it.
  bit [5:0] select_driven [COLUMNS];

  always @(negedge clk)
    for (int column = 0; column < COLUMNS; column++)
      select_driven[column] = mtx_window_sel[6 * column +: 6];

  always @(posedge clk)
    for (int column = 0; column < COLUMNS; column++)
      mtx_window_data[16 * column +: 16] <= window[WINDOWS * column + int'(select_driven[column])];

  // The frame's flags stand on the matrix only at the edge that samples frm_start and the next. At
  // every other edge the other regions are flagged, so flags taken late select the wrong windows.
  bit [15:0] frame_flags [COLUMNS];
  bit [31:0] frame_mask = '1;
  bit flags_valid = 0;

  for (genvar i = 0; i < COLUMNS; i++) begin : g_flag
    assign mtx_region_flag[16 * i +: 16] = flags_valid ? frame_flags[i] : ~frame_flags[i];
  end

  task automatic choose_flags(int round);
    bit [15:0] flags;
    for (int column = 0; column < COLUMNS; column++) begin
      flags = mix(round, column)[15:0];
      if (flags == 16'h0000 || flags == 16'hffff)
        flags = 16'ha401;
      frame_flags[column] = flags;
    end
  endtask

  function automatic bit expected_window(int column, int index);
    return frame_mask[column] && frame_flags[column][index / 4];
  endfunction

  // edges of clk counted from the rise of rst_n
  int edges = 0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      edges <= 0;
    else
      edges <= edges + 1;

  // window selects and words of the frame
  bit watching = 0;
  bit [5:0] last_select [COLUMNS];
  bit [WINDOWS-1:0] selected [COLUMNS];
  bit [29:0] taken [COLUMNS][$];
  int word_count = 0;

  task automatic start_watching();
    for (int column = 0; column < COLUMNS; column++) begin
      last_select[column] = mtx_window_sel[6 * column +: 6];
      selected[column] = 0;
      taken[column].delete();
    end
    word_count = 0;
    watching = 1;
  endtask

  always @(negedge clk) begin
    bit [5:0] select;
    if (watching)
      for (int column = 0; column < COLUMNS; column++) begin
        select = mtx_window_sel[6 * column +: 6];
        if ($isunknown(mtx_window_sel[6 * column +: 6]))
          fail($sformatf("the window select of double-column %0d is unknown", column));
        else if (select != last_select[column]) begin
          if (!frame_mask[column])
            fail($sformatf("double-column %0d is disabled, but its select moved to window %0d", column, select));
          else if (!expected_window(column, select))
            fail($sformatf("double-column %0d selected window %0d of region %0d, which was not flagged (flags %h)",
                           column, select, select / 4, frame_flags[column]));
          selected[column][select] = 1;
          last_select[column] = select;
        end
      end
  end

  // a word offered at this negative edge is taken at the next edge
  always @(negedge clk) begin
    if (watching && $isunknown(clu_valid))
      fail("clu_valid is unknown");
    if (watching && clu_valid === 1'b1 && clu_ready) begin
      taken[int'(clu_data[29:25])].push_back(clu_data);
      word_count++;
    end
  end

  // ring: 32 bits shifted in, bit 0 first, then one load edge
  task automatic program_ring(bit [31:0] mask);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      @(negedge ring_clk);
      ring_in = mask[bit_index];
    end
    @(negedge ring_clk);
    ring_in = 0;
    ring_load = 1;
    @(negedge ring_clk);
    ring_load = 0;
  endtask

  task automatic reset_clk();
    @(negedge clk);
    rst_n = 0;
    #(RESET_LENGTH);
    @(negedge clk);
    rst_n = 1;
  endtask

  bit ring_reset_at_start = 0;
  // a frame whose frm_start the given edge after the rise of rst_n samples
  task automatic run_frame(string frame, int sample_edge);
    int waited = 0;
    int expected_words = 0;
    int next [COLUMNS];
    int failures_before = failures;
    int words_at_end;

    start_watching();
    while (edges < sample_edge - 1) begin
      if (edges == 2 && frm_done !== 1'b0)
        fail($sformatf("%s: frm_done is high at edge 2, before the reset ends", frame));
      @(negedge clk);
    end
    if (sample_edge > 3 && frm_done !== 1'b1)
      fail($sformatf("%s: frm_done is not high before edge %0d", frame, sample_edge));
    frm_start = 1;
    flags_valid = 1;
    ring_reset_at_start = (ring_rst_n === 1'b0);
    @(negedge clk);
    frm_start = 0;
    if (frm_done !== 1'b0)
      fail($sformatf("%s: frm_done is not low after the edge that sampled frm_start", frame));
    @(negedge clk);
    flags_valid = 0;

    while (frm_done !== 1'b1 && waited < FRAME_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (frm_done !== 1'b1)
      fail($sformatf("%s: frm_done did not rise within %0d cycles", frame, FRAME_LIMIT));
    words_at_end = word_count;
    repeat (AFTER_FRAME)
      @(negedge clk);
    watching = 0;
    if (word_count != words_at_end)
      fail($sformatf("%s: %0d words came after frm_done rose", frame, word_count - words_at_end));

    // every window of the frame selected, and its word taken in readout order
    for (int column = 0; column < COLUMNS; column++)
      next[column] = 0;
    foreach (window[position]) begin
      int column = position / WINDOWS;
      int index = position % WINDOWS;
      if (!expected_window(column, index))
        continue;
      expected_words++;
      if (!selected[column][index])
        fail($sformatf("%s: window %0d of double-column %0d was never selected", frame, index, column));
      if (next[column] < taken[column].size() && taken[column][next[column]] !== word_of(column, index))
        fail($sformatf("%s: word %0d of double-column %0d is %h, expected %h", frame, next[column], column,
                       taken[column][next[column]], word_of(column, index)));
      next[column]++;
    end
    for (int column = 0; column < COLUMNS; column++)
      if (taken[column].size() != next[column])
        fail($sformatf("%s: double-column %0d sent %0d words, expected %0d", frame, column, taken[column].size(),
                       next[column]));
    $display("%s: %0d words of %0d expected, frm_done rose %0d cycles after edge %0d, %0d errors", frame,
             word_count, expected_words, waited + 1, sample_edge, failures - failures_before);
  endtask

  // A reset of clk alone, with the ring holding a mask loaded long before that disables double-columns
  // whose regions are flagged. One round for each of the first four cycles in which frm_start may come.
  localparam bit [31:0] MASKS [4] = '{32'h6d3a_f1c5, 32'hb5c2_0e9f, 32'h3f81_d46a, 32'hc96e_27b3};

  task automatic test_early_frames();
    for (int round = 0; round < 4; round++) begin
      program_ring(MASKS[round]);
      #(LOAD_WAIT);
      frame_mask = MASKS[round];
      choose_flags(round);
      reset_clk();
      run_frame($sformatf("frame at edge %0d", 3 + round), 3 + round);
    end
  endtask

  // The ring leaves reset microseconds after clk, and a frame is started before then. Its flags are
  // still taken at the edge after the one that samples frm_start, and read with the reset mask once
  // the ring has left reset.
  task automatic test_late_ring();
    frame_mask = '1;
    choose_flags(4);
    fork
      begin
        #(RING_LATE);
        ring_rst_n = 1;
      end
      run_frame("frame with the ring in reset", LATE_START_EDGE);
    join
    if (!ring_reset_at_start)
      fail("the ring left reset before frm_start");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    #(RESET_LENGTH);
    @(negedge clk);
    rst_n = 1;
    case (test_name)
      "early_frames": begin
        #(RESET_LENGTH);
        ring_rst_n = 1;
        #(LOAD_WAIT);
        test_early_frames();
      end
      "late_ring": test_late_ring();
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
    #1ms;
    $display("BENCH FAIL: time-out in test %s", test_name);
    $error("test %s did not end", test_name);
    $finish;
  end

endmodule
