module frame_slot (
  input clk,
  input rst_n,
  input scan_en,
  input crossing_start,
  input [11:0] stamp,
  input [15:0] crossing_time,
  input [10:0] trigger_latency,
  input open,
  input extend,
  input restart,
  input [7:0] frame_length,
  input complete,
  input entry_window,
  input [10:0] word_count,
  input word_overflow,
  input release_request,
  output reg [1:0] state,
  output reg [11:0] first,
  output reg [11:0] last,
  output reg expired,
  output reg [10:0] count,
  output reg overflow
);

  localparam FREE = 2'd0;
  localparam FILLING = 2'd1;
  localparam WAITING = 2'd2;

  reg [15:0] open_time;
  reg [7:0] length;
  reg [11:0] limit;

  // Entry fields change only at open, under the strobe and at completion. The gate takes the
  // registered window of those cycles, because trg_bunch_reset reaches open, extend and restart
  // too late for the gate's early clock; the exact conditions stay on the registers below.
  wire entry_clk;

  clock_gate u_entry_gate (
    .clk(clk),
    .enable(entry_window),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 12'd0;
      last <= 12'd0;
      open_time <= 16'd0;
      length <= 8'd0;
      count <= 11'd0;
      overflow <= 1'b0;
    end else begin
      if (open | restart)
        first <= stamp;
      if (open) begin
        open_time <= crossing_time;
        length <= frame_length;
      end
      if (open | extend)
        last <= stamp;
      if (open) begin
        count <= 11'd0;
        overflow <= 1'b0;
      end else if (complete) begin
        count <= word_count;
        overflow <= word_overflow;
      end
    end
  end

  // age at the next crossing start against L plus the trigger latency
  wire [15:0] age = crossing_time - open_time;
  wire too_old = age > {4'b0000, limit};
  wire held = state != FREE;
  wire releasable = release_request & (state == WAITING) & expired;

  // The limit follows the frame length and the trigger latency, which change only at an open and at a
  // configuration load, so its clock passes only when the sum differs from it, and in reset.
  wire [11:0] limit_next = {4'b0000, length} + {1'b0, trigger_latency};
  wire limit_clk;

  clock_gate u_limit_gate (
    .clk(clk),
    .enable((limit_next != limit) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(limit_clk)
  );

  always @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= 12'd0;
    end else begin
      limit <= limit_next;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FREE;
      expired <= 1'b0;
    end else begin
      if (open)
        state <= FILLING;
      else if (complete)
        state <= WAITING;
      else if (releasable)
        state <= FREE;
      if (open | releasable)
        expired <= 1'b0;
      else if (crossing_start & held & too_old)
        expired <= 1'b1;
    end
  end

endmodule
