module window_mux (
  input              clk,
  input              rst_n,
  input              test_enable,
  input      [31:0]  grant,
  input      [31:0]  item_valid,
  input      [191:0] item_index,
  input      [511:0] item_bits,
  input      [31:0]  item_follow,
  output reg         out_valid,
  output reg [4:0]   out_column,
  output reg [5:0]   out_index,
  output reg [15:0]  out_bits,
  output reg         out_follow,
  output             stage_valid,
  output             stage_hits
);

  // first stage: one register for each group of eight double-columns
  reg [3:0] group_valid;
  wire [4*3-1:0] group_local;
  wire [4*6-1:0] group_index;
  wire [4*16-1:0] group_bits;
  wire [3:0] group_follow;

  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_group
      wire [7:0] member_grant = grant[8*group +: 8];
      wire group_clock;
      reg [2:0] member;
      reg [5:0] index;
      reg [15:0] bits;
      reg follow;
      reg [2:0] member_next;
      reg [5:0] index_next;
      reg [15:0] bits_next;
      integer column;

      always @* begin
        member_next = 3'd0;
        index_next = 6'd0;
        bits_next = 16'd0;
        for (column = 0; column < 8; column = column + 1) begin
          if (member_grant[column])
            member_next = member_next | column[2:0];
          index_next = index_next | item_index[6*(8*group+column) +: 6];
          bits_next = bits_next | item_bits[16*(8*group+column) +: 16];
        end
      end

      clock_gate u_group_gate (
        .clk         (clk),
        .enable      (|member_grant),
        .test_enable (test_enable),
        .gated_clk   (group_clock)
      );

      always @(posedge group_clock) begin
        member <= member_next;
        index <= index_next;
        bits <= bits_next;
        follow <= |item_follow[8*group +: 8];
      end

      assign group_local[3*group +: 3] = member;
      assign group_index[6*group +: 6] = index;
      assign group_bits[16*group +: 16] = bits;
      assign group_follow[group] = follow;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      group_valid <= 4'd0;
    else
      group_valid <= {|item_valid[31:24], |item_valid[23:16], |item_valid[15:8], |item_valid[7:0]};
  end

  // second stage: the valid group
  reg [4:0] column_next;
  reg [5:0] index_next;
  reg [15:0] bits_next;
  reg follow_next;
  reg [3:0] hits;
  integer source;

  always @* begin
    column_next = 5'd0;
    index_next = 6'd0;
    bits_next = 16'd0;
    follow_next = 1'b0;
    for (source = 0; source < 4; source = source + 1) begin
      hits[source] = group_valid[source] & (|group_bits[16*source +: 16]);
      if (group_valid[source]) begin
        column_next = column_next | {source[1:0], group_local[3*source +: 3]};
        index_next = index_next | group_index[6*source +: 6];
        bits_next = bits_next | group_bits[16*source +: 16];
        follow_next = follow_next | group_follow[source];
      end
    end
  end

  wire out_clock;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (|group_valid),
    .test_enable (test_enable),
    .gated_clk   (out_clock)
  );

  always @(posedge out_clock) begin
    out_column <= column_next;
    out_index <= index_next;
    out_bits <= bits_next;
    out_follow <= follow_next;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= |group_valid;
  end

  // words may still come out of these stages
  assign stage_valid = |group_valid;
  assign stage_hits = (|hits) | (out_valid & (|out_bits));

endmodule
