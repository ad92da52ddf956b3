module sky130_sram_2kbyte_1rw1r_32x512_8 (
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  input clk0;
  input csb0;
  input web0;
  input [3:0] wmask0;
  input [8:0] addr0;
  input [31:0] din0;
  output [31:0] dout0;
  input clk1;
  input csb1;
  input [8:0] addr1;
  output [31:0] dout1;

  reg [31:0] memory [0:511];

  reg select0;
  reg write0_n;
  reg [3:0] mask0;
  reg [8:0] address0;
  reg [31:0] data0;
  reg [31:0] read0;

  reg select1;
  reg [8:0] address1;
  reg [31:0] read1;

  // inputs are registered at the rising edge
  always @(posedge clk0) begin
    select0 <= ~csb0;
    write0_n <= web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  always @(posedge clk1) begin
    select1 <= ~csb1;
    address1 <= addr1;
  end

  // port 0 writes at the falling edge, by byte
  always @(negedge clk0) begin
    if (select0 && !write0_n) begin
      if (mask0[0]) begin
        memory[address0][7:0] <= data0[7:0];
      end
      if (mask0[1]) begin
        memory[address0][15:8] <= data0[15:8];
      end
      if (mask0[2]) begin
        memory[address0][23:16] <= data0[23:16];
      end
      if (mask0[3]) begin
        memory[address0][31:24] <= data0[31:24];
      end
    end
  end

  // Reads take the array as it was before this falling edge, so a read
  // and a write of one address in one cycle return the old word. The
  // outputs hold between reads.
  always @(negedge clk0) begin
    if (select0 && write0_n) begin
      read0 <= memory[address0];
    end
  end

  always @(negedge clk1) begin
    if (select1) begin
      read1 <= memory[address1];
    end
  end

  assign dout0 = read0;
  assign dout1 = read1;

endmodule
