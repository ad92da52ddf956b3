module bank_write #(
  parameter BANK = 0
) (
  input clk,
  input rst_n,
  input [3:0] alloc_valid,
  input [9:0] alloc_base,
  input [1:0] alloc_slot,
  input [127:0] lane_data,
  output ram_csb,
  output ram_web,
  output [3:0] ram_wmask,
  output [8:0] ram_addr,
  output [31:0] ram_din,
  input test_mode
);

  localparam [2:0] NUMBER = BANK;

  wire [2:0] offset;
  wire [1:0] rank1;
  wire [1:0] rank2;
  wire [1:0] rank3;
  wire [3:0] select;
  wire [127:0] masked;
  wire [31:0] word;
  wire wrapped;
  wire [6:0] row;
  wire hit;
  wire entry_clk;
  reg write_n;
  reg [40:0] stored;

  // Valid lanes take words base, base + 1 and so on in lane order, and
  // word k goes to bank k mod 8, so this bank's word is the one at rank
  // (BANK - base) mod 8 among the valid lanes.
  assign offset = NUMBER - alloc_base[2:0];
  assign rank1 = {1'b0, alloc_valid[0]};
  assign rank2 = rank1 + {1'b0, alloc_valid[1]};
  assign rank3 = rank2 + {1'b0, alloc_valid[2]};

  assign select[0] = alloc_valid[0] & (offset == 3'd0);
  assign select[1] = alloc_valid[1] & (offset == {1'b0, rank1});
  assign select[2] = alloc_valid[2] & (offset == {1'b0, rank2});
  assign select[3] = alloc_valid[3] & (offset == {1'b0, rank3});
  assign hit = |select;

  // crossbar: at most one lane is selected
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      assign masked[32*lane+31:32*lane] = {32{select[lane]}} & lane_data[32*lane+31:32*lane];
    end
  endgenerate

  assign word = masked[31:0] | masked[63:32] | masked[95:64] | masked[127:96];

  // address slot x 128 + k/8, one row further when k mod 8 wrapped past 7
  assign wrapped = NUMBER < alloc_base[2:0];
  assign row = alloc_base[9:3] + {6'b0, wrapped};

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
    stored <= {alloc_slot, row, word};
  end

  assign ram_csb = write_n;
  assign ram_web = write_n;
  assign ram_wmask = 4'b1111;
  assign ram_addr = stored[40:32];
  assign ram_din = stored[31:0];

endmodule
