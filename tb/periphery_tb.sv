module periphery_tb;

  localparam int DCOLS = 128;
  localparam int WINDOWS = 64;
  localparam int RING_BITS = 212;
  localparam int TOP_SEGMENT = 64;
  localparam int SLOTS = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int FRAME_WORDS = 1024;
  localparam int MAX_FRAMES = 4096;
  localparam int FIRST_EVENT_NUMBER = 0;
  localparam int DEFAULT_LENGTH = 8;
  localparam int DEFAULT_SPACING = 0;
  localparam int DEFAULT_LATENCY = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [2047:0] mtx_region_flag = '0;
  logic [2047:0] mtx_window_data = '0;
  wire [767:0] mtx_window_sel;
  wire mtx_strobe;
  logic trg_valid = 1'b0;
  logic [11:0] trg_stamp = '0;
  logic trg_bunch_reset = 1'b0;
  wire evt_valid;
  wire [15:0] evt_data;
  logic evt_ready = 1'b0;
  logic ring_in = 1'b0;
  logic ring_load = 1'b0;
  wire ring_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [24:0] scan_in = '0;
  wire [24:0] scan_out;

  periphery dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .mtx_region_flag(mtx_region_flag),
    .mtx_window_data(mtx_window_data),
    .mtx_window_sel(mtx_window_sel),
    .mtx_strobe(mtx_strobe),
    .trg_valid(trg_valid),
    .trg_stamp(trg_stamp),
    .trg_bunch_reset(trg_bunch_reset),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .evt_ready(evt_ready),
    .ring_in(ring_in),
    .ring_load(ring_load),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real clk_period_ns = 12.475;
  real ring_period_ns = 100.0;
  int config_delay_cycles;

  // the halves are whole picoseconds and add up to the period exactly
  real clk_high_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    config_delay_cycles = int'(1000.0 / clk_period_ns) + 4;
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(clk_period_ns - clk_high_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // the ring clock starts off the main clock's grid, since the two are asynchronous
  initial begin
    #(37.31);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // run control
  string test_name = "workload";
  int seed = 1;
  bit trace_on = 1'b0;
  int error_count = 0;
  int error_limit = 1;
  int check_count = 0;

  // cycle n lies between rising edges n and n+1: inputs for it are driven at its falling edge,
  // and it is judged at edge n+1, where the design samples the same inputs
  int cycle = 0;
  bit started = 1'b0;

  `include "periphery_random.svh"
  `include "periphery_matrix.svh"
  `include "periphery_model.svh"
  `include "periphery_ring.svh"
  `include "periphery_tests.svh"

  task automatic failure(input string message);
    error_count++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= error_limit) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (error_count > 0) begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
      $error("periphery bench: %0d errors", error_count);
    end else begin
      $display("checks %0d, frames %0d, triggers %0d, events %0d: %0d without frame, %0d empty, %0d overflowed, %0d lost",
               check_count, frame_count, triggers_seen, events_checked, events_no_frame, events_empty, events_overflow,
               events_lost);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // watchdog
  real watchdog_us = 4000.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    failure("watchdog: the test did not finish");
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    trace_on = $test$plusargs("trace");
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0) begin
      random_state = 1;
    end
    run_test(test_name);
    finish_run();
  end

endmodule
