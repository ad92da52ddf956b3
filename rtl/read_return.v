module read_return #(
  parameter HALF = 0
) (
  input clk,
  input rst_n,
  input req_valid,
  input [2:0] req_bank,
  input [8:0] req_addr,
  output [3:0] ram_csb,
  output [8:0] ram_addr,
  input [63:0] pair_data,
  output [31:0] ret_data,
  input test_mode
);

  localparam SIDE = HALF;

  wire local_request;
  wire [3:0] select;
  wire address_clk;
  wire data_clk;
  reg [3:0] select_n;
  reg [8:0] address;
  reg read_at_sram;
  reg read_at_bank;
  reg read_at_return;
  reg [31:0] merged;

  assign local_request = req_valid & (req_bank[2] == SIDE[0]);

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_select
      assign select[bank] = local_request & (req_bank[1:0] == bank);
    end
  endgenerate

  // edge 1: address repeater
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_n <= 4'b1111;
    end else begin
      select_n <= ~select;
    end
  end

  clock_gate u_address_gate (
    .clk(clk),
    .enable(local_request),
    .test_enable(test_mode),
    .gated_clk(address_clk)
  );

  always @(posedge address_clk) begin
    address <= req_addr;
  end

  // read in flight, edges 2 to 4
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_at_sram <= 1'b0;
      read_at_bank <= 1'b0;
      read_at_return <= 1'b0;
    end else begin
      read_at_sram <= ~&select_n;
      read_at_bank <= read_at_sram;
      read_at_return <= read_at_bank;
    end
  end

  // edge 4: merge the half's two pairs; an unread bank returns zero
  clock_gate u_data_gate (
    .clk(clk),
    .enable(read_at_bank | read_at_return),
    .test_enable(test_mode),
    .gated_clk(data_clk)
  );

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      merged <= 32'b0;
    end else begin
      merged <= pair_data[31:0] | pair_data[63:32];
    end
  end

  assign ram_csb = select_n;
  assign ram_addr = address;
  assign ret_data = merged;

endmodule
