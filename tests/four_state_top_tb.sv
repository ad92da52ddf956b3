`timescale 1ns/1ps

module four_state_top_tb;

  localparam realtime CLOCK_PERIOD = 12.475;
  localparam realtime RING_PERIOD = 100.0;
  localparam realtime RESET_START = 1.0;
  localparam realtime RESET_LENGTH = 500.0;
  localparam realtime WATCH_LENGTH = 5000.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  wire [767:0] mtx_window_sel;
  wire mtx_strobe;
  wire evt_valid;
  wire [15:0] evt_data;
  wire ring_out;
  wire [24:0] scan_out;

  // idle inputs, link always ready
  periphery dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .mtx_region_flag (2048'd0),
    .mtx_window_data (2048'd0),
    .mtx_window_sel  (mtx_window_sel),
    .mtx_strobe      (mtx_strobe),
    .trg_valid       (1'b0),
    .trg_stamp       (12'd0),
    .trg_bunch_reset (1'b0),
    .evt_valid       (evt_valid),
    .evt_data        (evt_data),
    .evt_ready       (1'b1),
    .ring_in         (1'b0),
    .ring_load       (1'b0),
    .ring_out        (ring_out),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (25'd0),
    .scan_out        (scan_out)
  );

  // the ring clock starts at another phase, since the clocks are asynchronous
  always #(CLOCK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PERIOD * 0.37);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // both resets fall from unknown and are held for their minimum length
  initial begin
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    #(RESET_START);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // the partitions' cluster words are not ports of the top, so they are read inside
  localparam int OUTPUTS = 10;
  localparam string NAMES [OUTPUTS] = '{"mtx_strobe", "mtx_window_sel", "evt_valid", "ring_out", "scan_out", "evt_data",
    "u_column0.clu_data", "u_column1.clu_data", "u_column2.clu_data", "u_column3.clu_data"};
  localparam bit CONTROL [OUTPUTS] = '{1, 1, 1, 1, 1, 0, 0, 0, 0, 0};

  realtime first_unknown [OUTPUTS];
  int unknown [OUTPUTS];
  int samples;
  bit watching = 1'b0;

  function automatic bit is_unknown(int index);
    case (index)
      0: return $isunknown(mtx_strobe);
      1: return $isunknown(mtx_window_sel);
      2: return $isunknown(evt_valid);
      3: return $isunknown(ring_out);
      4: return $isunknown(scan_out);
      5: return $isunknown(evt_data);
      6: return $isunknown(dut.u_column0.clu_data);
      7: return $isunknown(dut.u_column1.clu_data);
      8: return $isunknown(dut.u_column2.clu_data);
      default: return $isunknown(dut.u_column3.clu_data);
    endcase
  endfunction

  task automatic sample();
    samples++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (is_unknown(i)) begin
        if (unknown[i] == 0)
          first_unknown[i] = $realtime;
        unknown[i]++;
      end
    end
  endtask

  // sampled in the middle of each cycle of either clock
  always @(negedge clk)
    if (watching)
      sample();

  always @(negedge ring_clk)
    if (watching)
      sample();

  initial begin
    int failed;
    samples = 0;
    for (int i = 0; i < OUTPUTS; i++)
      unknown[i] = 0;
    #(RESET_START + RESET_LENGTH);
    watching = 1'b1;
    #(WATCH_LENGTH);
    watching = 1'b0;

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0)
        $display("%s: known in all %0d samples%s", NAMES[i], samples, CONTROL[i] ? "" : " (data)");
      else
        $display("%s: unknown in %0d of %0d samples, first at %.3f ns%s", NAMES[i], unknown[i], samples,
          first_unknown[i], CONTROL[i] ? "" : " (data)");
      if (CONTROL[i] && unknown[i] != 0)
        failed++;
    end
    if (failed == 0)
      $display("FOUR STATE PASS: periphery, every control output known from %.0f to %.0f ns",
        RESET_START + RESET_LENGTH, RESET_START + RESET_LENGTH + WATCH_LENGTH);
    else
      $error("FOUR STATE FAIL: periphery, %0d control outputs unknown after reset", failed);
    $finish;
  end

endmodule
