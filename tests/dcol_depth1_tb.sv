`timescale 1ns/1ps

module dcol_depth1_tb #(
  parameter int PREFETCH_DEPTH = 2
);

  localparam int COLUMNS = 32;
  localparam int WINDOWS = 64;
  localparam int INTERVAL = PREFETCH_DEPTH == 1 ? 2 : 1;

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
  wire [4:0] scan_out;

  column_readout #(.PREFETCH_DEPTH(PREFETCH_DEPTH)) dut (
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
    .ring_in(1'b1),
    .ring_load(1'b0),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  always #6.2375 clk = ~clk;
  always #50 ring_clk = ~ring_clk;

  // matrix: select registered at the next edge, window captured one edge later
  int dense_column = -1;

  always @(posedge clk)
    for (int column = 0; column < COLUMNS; column++)
      mtx_window_data[16 * column +: 16] <= column == dense_column ? 16'hffff : 16'h0000;

  int failures = 0;
  longint cycle = 0;
  int words = 0;
  longint first_cycle = 0;
  longint last_cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (clu_valid && clu_ready && dense_column >= 0) begin
      if (clu_data !== {6'(2 * dense_column), 9'(8 * words), 15'h7fff}) begin
        $display("double-column %0d word %0d is %h", dense_column, words, clu_data);
        failures++;
      end
      if (words > 0 && cycle - last_cycle != INTERVAL) begin
        $display("double-column %0d word %0d came %0d cycles after the one before, not %0d", dense_column, words,
                 cycle - last_cycle, INTERVAL);
        failures++;
      end
      if (words == 0)
        first_cycle = cycle;
      last_cycle = cycle;
      words++;
    end
  end

  task automatic drain(int column);
    dense_column = column;
    words = 0;
    mtx_region_flag = 0;
    mtx_region_flag[16 * column +: 16] = 16'hffff;
    @(negedge clk);
    frm_start = 1;
    @(negedge clk);
    frm_start = 0;
    @(negedge clk);
    while (!frm_done)
      @(negedge clk);
    $display("depth %0d: double-column %0d gave %0d words in %0d cycles", PREFETCH_DEPTH, column, words,
             last_cycle - first_cycle + 1);
    if (words != WINDOWS) begin
      $display("double-column %0d gave %0d words, not %0d", column, words, WINDOWS);
      failures++;
    end
    repeat (10)
      @(negedge clk);
  endtask

  initial begin
    fork
      begin
        #200000;
        $display("time-out");
        failures++;
        $fatal(1, "DEPTH FAIL");
      end
    join_none
    #600;
    rst_n = 1;
    ring_rst_n = 1;
    #2000;
    drain(0);
    drain(9);
    drain(22);
    drain(31);
    if (failures == 0)
      $display("DEPTH PASS: interval %0d at depth %0d", INTERVAL, PREFETCH_DEPTH);
    else
      $fatal(1, "DEPTH FAIL: %0d errors at depth %0d", failures, PREFETCH_DEPTH);
    $finish;
  end

endmodule
