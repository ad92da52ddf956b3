module column_config (
  input         clk,
  input         rst_n,
  input         ring_clk,
  input         ring_rst_n,
  input         test_enable,
  input         ring_in,
  input         ring_load,
  output        ring_out,
  output [31:0] cfg_enable,
  output        cfg_loaded
);

  // ring segment, bit 0 next to ring_out
  reg [31:0] segment;
  reg [31:0] held;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      segment <= 32'hffff_ffff;
    else if (!ring_load)
      segment <= {ring_in, segment[31:1]};
  end

  // held has no asynchronous reset. A ring reset that falls while the clk side is loading would
  // otherwise change the bits under that load; the reset value is taken at the first edge after
  // the reset instead, together with the crossing's first load.
  reg started;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      started <= 1'b0;
    else
      started <= 1'b1;
  end

  wire held_start = ring_rst_n & ~started;
  wire held_clock;

  clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (held_start | ring_load),
    .test_enable (test_enable),
    .gated_clk   (held_clock)
  );

  always @(posedge held_clock) begin
    if (held_start)
      held <= 32'hffff_ffff;
    else if (ring_load)
      held <= segment;
  end

  // ring_out is low while the ring is in reset, although the segment resets to ones
  assign ring_out = segment[0] & ring_rst_n;

  config_crossing #(
    .WIDTH       (32),
    .RESET_VALUE (32'hffff_ffff)
  ) u_crossing (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .test_enable (test_enable),
    .load       (ring_load),
    .held       (held),
    .data       (cfg_enable),
    .loaded     (cfg_loaded)
  );

endmodule
