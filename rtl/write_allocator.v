module write_allocator (
  input clk,
  input rst_n,
  input test_mode,
  input frame_open,
  input active,
  input [1:0] frame_slot,
  input [3:0] lane_valid,
  output reg [3:0] alloc_valid,
  output reg [11:0] alloc_bank,
  output reg [35:0] alloc_addr,
  output reg [10:0] word_count,
  output reg overflow
);

  // candidate word numbers, ready before the lanes arrive
  wire [10:0] word_plus1 = word_count + 11'd1;
  wire [10:0] word_plus2 = word_count + 11'd2;
  wire [10:0] word_plus3 = word_count + 11'd3;
  wire [10:0] word_plus4 = word_count + 11'd4;

  // lane offsets in lane order
  wire [1:0] offset1 = {1'b0, lane_valid[0]};
  wire [1:0] offset2 = offset1 + {1'b0, lane_valid[1]};
  wire [1:0] offset3 = offset2 + {1'b0, lane_valid[2]};
  wire [2:0] total = {1'b0, offset3} + {2'b00, lane_valid[3]};

  reg [10:0] index1;
  reg [10:0] index2;
  reg [10:0] index3;
  reg [10:0] word_sum;

  always @(*) begin
    case (offset1)
      2'd0: index1 = word_count;
      default: index1 = word_plus1;
    endcase
    case (offset2)
      2'd0: index2 = word_count;
      2'd1: index2 = word_plus1;
      default: index2 = word_plus2;
    endcase
    case (offset3)
      2'd0: index3 = word_count;
      2'd1: index3 = word_plus1;
      2'd2: index3 = word_plus2;
      default: index3 = word_plus3;
    endcase
    case (total)
      3'd0: word_sum = word_count;
      3'd1: word_sum = word_plus1;
      3'd2: word_sum = word_plus2;
      3'd3: word_sum = word_plus3;
      default: word_sum = word_plus4;
    endcase
  end

  // words from 1024 on are dropped
  wire [3:0] keep;
  assign keep[0] = active & lane_valid[0] & ~word_count[10];
  assign keep[1] = active & lane_valid[1] & ~index1[10];
  assign keep[2] = active & lane_valid[2] & ~index2[10];
  assign keep[3] = active & lane_valid[3] & ~index3[10];

  wire advance = active & (|lane_valid);
  wire beyond = word_sum[10] & (|word_sum[9:0]);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_valid <= 4'b0000;
      word_count <= 11'd0;
      overflow <= 1'b0;
    end else begin
      alloc_valid <= keep;
      if (frame_open) begin
        word_count <= 11'd0;
        overflow <= 1'b0;
      end else if (advance) begin
        word_count <= word_sum[10] ? 11'd1024 : word_sum;
        overflow <= overflow | beyond;
      end
    end
  end

  // bank and address hold between words
  wire place_clk;

  clock_gate u_place_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_mode),
    .gated_clk(place_clk)
  );

  always @(posedge place_clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_bank <= 12'd0;
      alloc_addr <= 36'd0;
    end else begin
      alloc_bank[2:0] <= word_count[2:0];
      alloc_bank[5:3] <= index1[2:0];
      alloc_bank[8:6] <= index2[2:0];
      alloc_bank[11:9] <= index3[2:0];
      alloc_addr[8:0] <= {frame_slot, word_count[9:3]};
      alloc_addr[17:9] <= {frame_slot, index1[9:3]};
      alloc_addr[26:18] <= {frame_slot, index2[9:3]};
      alloc_addr[35:27] <= {frame_slot, index3[9:3]};
    end
  end

endmodule
