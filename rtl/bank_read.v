module bank_read (
  input clk,
  input rst_n,
  input ram_csb,
  input [31:0] ram_dout,
  input [31:0] partner,
  output [31:0] data,
  input test_mode
);

  reg selected;
  reg loaded;
  reg [31:0] word;
  wire word_clk;

  // edge 2: the macro captures its address, this flag follows it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 1'b0;
      loaded <= 1'b0;
    end else begin
      selected <= ~ram_csb;
      loaded <= selected;
    end
  end

  // edge 3: read data, cleared again in the next cycle
  clock_gate u_word_gate (
    .clk(clk),
    .enable(selected | loaded),
    .test_enable(test_mode),
    .gated_clk(word_clk)
  );

  always @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 32'b0;
    end else begin
      word <= {32{selected}} & ram_dout;
    end
  end

  // the pair's two banks merge here, in the pair gap
  assign data = word | partner;

endmodule
