module reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output rst_n_sync
);

  reg stage;
  reg release_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      release_q <= 1'b0;
    end else begin
      stage <= 1'b1;
      release_q <= stage;
    end
  end

  // scan shift drives the flops' resets from the pin
  assign rst_n_sync = test_mode ? rst_n : release_q;

endmodule
