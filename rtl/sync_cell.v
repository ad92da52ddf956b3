module sync_cell (
  input      clk,
  input      rst_n,
  input      d,
  output reg q
);

  reg stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      q <= 1'b0;
    end else begin
      stage <= d;
      q <= stage;
    end
  end

endmodule
