// The simulator orders the kit's flip-flop primitives by their data, so with zero delay a shift register passes
// a bit through every stage at one edge. The netlist bench takes these models of the sequential cells instead,
// and the kit's models of the rest.

// scan flip-flop, reset low
module sky130_fd_sc_hd__sdfrtp_1 (
  output reg Q,
  input CLK,
  input D,
  input SCD,
  input SCE,
  input RESET_B
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
  end

endmodule

// flip-flop, reset low (the layout's spare flip-flops)
module sky130_fd_sc_hd__dfrtp_1 (
  output reg Q,
  input CLK,
  input D,
  input RESET_B
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
  end

endmodule

// scan flip-flop, set low
module sky130_fd_sc_hd__sdfstp_1 (
  output reg Q,
  input CLK,
  input D,
  input SCD,
  input SCE,
  input SET_B
);

  always @(posedge CLK or negedge SET_B) begin
    if (!SET_B)
      Q <= 1'b1;
    else
      Q <= SCE ? SCD : D;
  end

endmodule

// scan flip-flop without reset
module sky130_fd_sc_hd__sdfxtp_1 (
  output reg Q,
  input CLK,
  input D,
  input SCD,
  input SCE
);

  always @(posedge CLK) begin
    Q <= SCE ? SCD : D;
  end

endmodule

// clock gate: the enable is latched while the clock is low
module sky130_fd_sc_hd__sdlclkp_1 (
  output GCLK,
  input SCE,
  input GATE,
  input CLK
);

  reg enable;

  always_latch begin
    if (!CLK)
      enable <= GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

// larger drive strengths
module sky130_fd_sc_hd__dfrtp_2 (output Q, input CLK, input D, input RESET_B);
  sky130_fd_sc_hd__dfrtp_1 base (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
endmodule

module sky130_fd_sc_hd__dfrtp_4 (output Q, input CLK, input D, input RESET_B);
  sky130_fd_sc_hd__dfrtp_1 base (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
endmodule

module sky130_fd_sc_hd__sdfrtp_2 (output Q, input CLK, input D, input SCD, input SCE, input RESET_B);
  sky130_fd_sc_hd__sdfrtp_1 base (.Q(Q), .CLK(CLK), .D(D), .SCD(SCD), .SCE(SCE), .RESET_B(RESET_B));
endmodule

module sky130_fd_sc_hd__sdfrtp_4 (output Q, input CLK, input D, input SCD, input SCE, input RESET_B);
  sky130_fd_sc_hd__sdfrtp_1 base (.Q(Q), .CLK(CLK), .D(D), .SCD(SCD), .SCE(SCE), .RESET_B(RESET_B));
endmodule

module sky130_fd_sc_hd__sdfstp_2 (output Q, input CLK, input D, input SCD, input SCE, input SET_B);
  sky130_fd_sc_hd__sdfstp_1 base (.Q(Q), .CLK(CLK), .D(D), .SCD(SCD), .SCE(SCE), .SET_B(SET_B));
endmodule

module sky130_fd_sc_hd__sdfstp_4 (output Q, input CLK, input D, input SCD, input SCE, input SET_B);
  sky130_fd_sc_hd__sdfstp_1 base (.Q(Q), .CLK(CLK), .D(D), .SCD(SCD), .SCE(SCE), .SET_B(SET_B));
endmodule

module sky130_fd_sc_hd__sdfxtp_2 (output Q, input CLK, input D, input SCD, input SCE);
  sky130_fd_sc_hd__sdfxtp_1 base (.Q(Q), .CLK(CLK), .D(D), .SCD(SCD), .SCE(SCE));
endmodule

module sky130_fd_sc_hd__sdfxtp_4 (output Q, input CLK, input D, input SCD, input SCE);
  sky130_fd_sc_hd__sdfxtp_1 base (.Q(Q), .CLK(CLK), .D(D), .SCD(SCD), .SCE(SCE));
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (output GCLK, input SCE, input GATE, input CLK);
  sky130_fd_sc_hd__sdlclkp_1 base (.GCLK(GCLK), .SCE(SCE), .GATE(GATE), .CLK(CLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (output GCLK, input SCE, input GATE, input CLK);
  sky130_fd_sc_hd__sdlclkp_1 base (.GCLK(GCLK), .SCE(SCE), .GATE(GATE), .CLK(CLK));
endmodule
