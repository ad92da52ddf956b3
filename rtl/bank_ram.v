module bank_ram (
  input clk,
  input w_csb,
  input w_web,
  input [3:0] w_wmask,
  input [8:0] w_addr,
  input [31:0] w_din,
  input r_csb,
  input [8:0] r_addr,
  output [31:0] r_dout
);

  // port 0 only writes, so its read data is left open
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0(clk),
    .csb0(w_csb),
    .web0(w_web),
    .wmask0(w_wmask),
    .addr0(w_addr),
    .din0(w_din),
    .dout0(),
    .clk1(clk),
    .csb1(r_csb),
    .addr1(r_addr),
    .dout1(r_dout)
  );

endmodule
