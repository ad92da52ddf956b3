module trigger_queue (
  input clk,
  input rst_n,
  input test_mode,
  input push,
  input [15:0] push_entry,
  input pop,
  output [15:0] head,
  output reg [4:0] count
);

  reg [3:0] write_pointer;
  reg [3:0] read_pointer;
  wire [15:0] entry [0:15];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      if (push & ~pop)
        count <= count + 5'd1;
      else if (pop & ~push)
        count <= count - 5'd1;
    end
  end

  // one clock gate for each entry
  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_entry
      wire [3:0] index = i;
      wire entry_clk;
      reg [15:0] value;

      clock_gate u_gate (
        .clk(clk),
        .enable(push & (write_pointer == index)),
        .test_enable(test_mode),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n)
          value <= 16'd0;
        else
          value <= push_entry;
      end

      assign entry[i] = value;
    end
  endgenerate

  assign head = entry[read_pointer];

endmodule
