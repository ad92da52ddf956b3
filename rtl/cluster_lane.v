module cluster_lane #(
  parameter INDEX = 0
) (
  input clk,
  input rst_n,
  input clu_valid,
  output clu_ready,
  input [29:0] clu_data,
  output lane_valid,
  output [31:0] lane_data,
  input test_mode
);

  localparam [1:0] PARTITION = INDEX;

  reg ready;
  reg valid;
  reg [29:0] word;
  reg [29:0] held;
  wire take;
  wire word_clk;
  wire held_clk;

  assign take = clu_valid & ready;

  // handshake and lane valid
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      valid <= 1'b0;
    end else begin
      ready <= 1'b1;
      valid <= take;
    end
  end

  // edge 0: transfer
  clock_gate u_word_gate (
    .clk(clk),
    .enable(take),
    .test_enable(test_mode),
    .gated_clk(word_clk)
  );

  always @(posedge word_clk) begin
    word <= clu_data;
  end

  // edge 1: held while the allocation is made
  clock_gate u_held_gate (
    .clk(clk),
    .enable(valid),
    .test_enable(test_mode),
    .gated_clk(held_clk)
  );

  always @(posedge held_clk) begin
    held <= word;
  end

  assign clu_ready = ready;
  assign lane_valid = valid;
  assign lane_data = {PARTITION, held};

endmodule
