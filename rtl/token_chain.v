module token_chain (
  input             clk,
  input             rst_n,
  input             test_enable,
  input      [31:0] request,
  input      [31:0] hold,
  input             allow,
  output reg [31:0] grant,
  output reg        grant_valid
);

  // or of every bit at and below each position, in five levels
  function [31:0] prefix_or;
    input [31:0] value;
    integer span;
    begin
      prefix_or = value;
      for (span = 1; span < 32; span = span * 2)
        prefix_or = prefix_or | (prefix_or << span);
    end
  endfunction

  // the token holder, one hot
  reg [31:0] owner;

  wire owner_holds = |(owner & hold);

  // round robin: first request above the owner, else the first from position 0
  wire [31:0] above_owner = prefix_or(owner) & ~owner;
  wire [31:0] later = request & above_owner;
  wire [31:0] later_first = later & ~(prefix_or(later) << 1);
  wire [31:0] wrapped_first = request & ~(prefix_or(request) << 1);
  wire [31:0] pick = (|later) ? later_first : wrapped_first;

  wire [31:0] next_owner = (owner_holds | ~|request) ? owner : pick;
  wire next_active = |(next_owner & (request | hold));
  wire next_grant = allow & next_active;

  // The owner moves only when it does not hold and a request is up; otherwise next_owner is the
  // owner, and grant, which always equals grant_valid ? owner : 0, changes only with grant_valid.
  // The registers' clock is gated by those two terms, which leave out the round-robin pick, and is
  // open in reset, so that a reset held from power-up reaches them at an edge.
  wire owner_moves = ~owner_holds & (|request);
  wire grant_changes = (allow & (|(owner & (request | hold)))) ^ grant_valid;
  wire token_clock;

  clock_gate u_token_gate (
    .clk         (clk),
    .enable      (owner_moves | grant_changes | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (token_clock)
  );

  always @(posedge token_clock or negedge rst_n) begin
    if (!rst_n) begin
      owner <= 32'h8000_0000;
      grant <= 32'd0;
      grant_valid <= 1'b0;
    end else begin
      owner <= next_owner;
      grant <= next_grant ? next_owner : 32'd0;
      grant_valid <= next_grant;
    end
  end

endmodule
