module bank_ram (
  input clk,
  input rst_n,
  input w_csb,
  input w_web,
  input [3:0] w_wmask,
  input [8:0] w_addr,
  input [31:0] w_din,
  input r_csb,
  input [8:0] r_addr,
  output [31:0] r_dout,
  input test_mode
);

  wire w_clk;
  wire r_clk;
  reg w_closing;
  reg r_closing;

  // The macro clears its own select only at a rising edge, and its word line
  // stays on while its clock is low, so each port gets one more edge after the
  // last access of a run, at which it takes csb high. Reset opens both gates,
  // so that the macros are deselected while the bank is in reset.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_closing <= 1'b1;
      r_closing <= 1'b1;
    end else begin
      w_closing <= ~w_csb;
      r_closing <= ~r_csb;
    end
  end

  // Each gate's enable comes from the registered request that drives the
  // port's csb. In test mode the gates are open, as every clock gate is.
  clock_gate u_write_gate (
    .clk(clk),
    .enable(~w_csb | w_closing),
    .test_enable(test_mode),
    .gated_clk(w_clk)
  );

  clock_gate u_read_gate (
    .clk(clk),
    .enable(~r_csb | r_closing),
    .test_enable(test_mode),
    .gated_clk(r_clk)
  );

  // port 0 only writes, so its read data is left open
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0(w_clk),
    .csb0(w_csb),
    .web0(w_web),
    .wmask0(w_wmask),
    .addr0(w_addr),
    .din0(w_din),
    .dout0(),
    .clk1(r_clk),
    .csb1(r_csb),
    .addr1(r_addr),
    .dout1(r_dout)
  );

endmodule
