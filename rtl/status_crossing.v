module status_crossing #(
  parameter WIDTH = 49
) (
  input clk,
  input rst_n,
  input ring_clk,
  input ring_rst_n,
  input [WIDTH-1:0] value,
  output [WIDTH-1:0] copy,
  input test_mode
);

  // Each side holds its handshake flop at zero while the other side is
  // seen in reset, so that a reset of either domain alone restarts the
  // exchange from request = acknowledge = 0 with fresh data.

  reg clk_running;
  reg request;
  reg [WIDTH-1:0] held;
  wire acknowledge_seen;
  wire ring_running_seen;
  wire capture;
  wire held_clk;

  reg ring_running;
  reg acknowledge;
  reg [WIDTH-1:0] copied;
  wire request_seen;
  wire clk_running_seen;
  wire update;
  wire copy_enable;
  wire copy_clk;

  // clk side: snapshot and request
  sync_cell u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  sync_cell u_ring_running_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ring_running),
    .q(ring_running_seen)
  );

  assign capture = ring_running_seen & (acknowledge_seen == request);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_running <= 1'b0;
      request <= 1'b0;
    end else begin
      clk_running <= 1'b1;
      if (!ring_running_seen) begin
        request <= 1'b0;
      end else if (capture) begin
        request <= ~request;
      end
    end
  end

  clock_gate u_held_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(test_mode),
    .gated_clk(held_clk)
  );

  // held stays stable from one request until its acknowledge
  always @(posedge held_clk) begin
    held <= value;
  end

  // ring side: copy and acknowledge
  sync_cell u_request_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(request),
    .q(request_seen)
  );

  sync_cell u_clk_running_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(clk_running),
    .q(clk_running_seen)
  );

  assign update = clk_running_seen & (request_seen != acknowledge);

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_running <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      ring_running <= 1'b1;
      if (!clk_running_seen) begin
        acknowledge <= 1'b0;
      end else if (update) begin
        acknowledge <= request_seen;
      end
    end
  end

  // cleared while the clk side is in reset, like its counters
  assign copy_enable = update | ~clk_running_seen;

  clock_gate u_copy_gate (
    .clk(ring_clk),
    .enable(copy_enable),
    .test_enable(test_mode),
    .gated_clk(copy_clk)
  );

  always @(posedge copy_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      copied <= {WIDTH{1'b0}};
    end else begin
      copied <= {WIDTH{clk_running_seen}} & held;
    end
  end

  assign copy = copied;

endmodule
