module top_config (
  input clk,
  input rst_n,
  input ring_clk,
  input ring_rst_n,
  input ring_in,
  input ring_load,
  output ring_out,
  output [7:0] cfg_frame_length,
  output [15:0] cfg_strobe_spacing,
  output [10:0] cfg_trigger_latency,
  output cfg_loaded,
  input [15:0] stat_trigger_drop,
  input [15:0] stat_overflow,
  input [15:0] stat_events,
  input stat_synchronized,
  input test_mode,
  input scan_en
);

  // segment fields: trigger_latency, strobe_spacing, frame_length
  localparam [34:0] CONFIG_RESET = {11'd400, 16'd0, 8'd8};

  reg [83:0] segment;
  reg started;
  reg [34:0] held;
  wire [48:0] status;
  wire [48:0] status_copy;
  wire [34:0] config_data;
  wire held_enable;

  // ring segment: shift, or capture status at a load
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      segment <= {49'b0, CONFIG_RESET};
    end else if (ring_load) begin
      segment[83:35] <= status_copy;
    end else begin
      segment <= {ring_in, segment[83:1]};
    end
  end

  // Held configuration. It has no asynchronous reset, so a ring reset
  // cannot change it under a load in the clk domain; it takes its reset
  // value at the first ring edge after the reset, with the crossing's
  // first load. The reset itself masks the enable, so that ring_load is
  // ignored while the ring is in reset.
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  assign held_enable = ring_rst_n & (ring_load | ~started);

  // The enable comes from the ring_load port, and no clock gate takes its
  // enable from a port, so the copy is on the free ring clock and the enable
  // selects its data. It loads at every edge in test mode, as it did behind
  // the gate that test_mode opened.
  always @(posedge ring_clk) begin
    if (held_enable | test_mode) begin
      if (!started) begin
        held <= CONFIG_RESET;
      end else begin
        held <= segment[34:0];
      end
    end
  end

  config_crossing #(
    .WIDTH(35),
    .RESET_VALUE(CONFIG_RESET)
  ) u_config_crossing (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_enable(scan_en),
    .load(ring_load),
    .held(held),
    .data(config_data),
    .loaded(cfg_loaded)
  );

  assign cfg_frame_length = config_data[7:0];
  assign cfg_strobe_spacing = config_data[23:8];
  assign cfg_trigger_latency = config_data[34:24];

  // status fields: synchronized, event_count, overflow_count, trigger_drop_count
  assign status = {stat_synchronized, stat_events, stat_overflow, stat_trigger_drop};

  status_crossing #(
    .WIDTH(49)
  ) u_status_crossing (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .value(status),
    .copy(status_copy),
    .test_mode(test_mode)
  );

  assign ring_out = segment[0];

endmodule
