module bank_write #(
  parameter BANK = 0
) (
  input clk,
  input rst_n,
  input [3:0] alloc_valid,
  input [11:0] alloc_bank,
  input [35:0] alloc_addr,
  input [127:0] lane_data,
  output ram_csb,
  output ram_web,
  output [3:0] ram_wmask,
  output [8:0] ram_addr,
  output [31:0] ram_din,
  input test_mode
);

  localparam [2:0] NUMBER = BANK;

  wire [3:0] select;
  wire [163:0] masked;
  wire [40:0] entry;
  wire hit;
  wire entry_clk;
  reg write_n;
  reg [40:0] stored;

  // crossbar: at most one lane is allocated to this bank
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      assign select[lane] = alloc_valid[lane] & (alloc_bank[3*lane+2:3*lane] == NUMBER);
      assign masked[41*lane+40:41*lane] = {41{select[lane]}} & {alloc_addr[9*lane+8:9*lane], lane_data[32*lane+31:32*lane]};
    end
  endgenerate

  assign entry = masked[40:0] | masked[81:41] | masked[122:82] | masked[163:123];
  assign hit = |select;

  // edge 2: write port register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_n <= 1'b1;
    end else begin
      write_n <= ~hit;
    end
  end

  clock_gate u_entry_gate (
    .clk(clk),
    .enable(hit),
    .test_enable(test_mode),
    .gated_clk(entry_clk)
  );

  always @(posedge entry_clk) begin
    stored <= entry;
  end

  assign ram_csb = write_n;
  assign ram_web = write_n;
  assign ram_wmask = 4'b1111;
  assign ram_addr = stored[40:32];
  assign ram_din = stored[31:0];

endmodule
