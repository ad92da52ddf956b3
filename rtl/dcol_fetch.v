module dcol_fetch #(
  parameter PREFETCH_DEPTH = 2
) (
  input             clk,
  input             rst_n,
  input             test_enable,
  input             scan_en,
  input             flag_load,
  input             frame_load,
  input             enable,
  input      [15:0] region_flag,
  input      [15:0] window_data,
  output reg [5:0]  window_sel,
  input             grant,
  output            request,
  output            hold,
  output            out_valid,
  output     [5:0]  out_index,
  output     [15:0] out_bits,
  output            out_follow,
  output            idle
);

  // region flags of the frame
  wire flag_clock;
  reg [15:0] flags;

  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_load),
    .test_enable (test_enable),
    .gated_clk   (flag_clock)
  );

  always @(posedge flag_clock or negedge rst_n) begin
    if (!rst_n)
      flags <= 16'd0;
    else
      flags <= region_flag;
  end

  // next window to select
  reg fresh;
  reg active;
  reg [3:0] next_region;
  integer region;

  wire in_region = ~fresh & (window_sel[1:0] != 2'd3);
  wire [15:0] candidates = fresh ? flags : (flags & (16'hfffe << window_sel[5:2]));
  wire remaining = active & (in_region | (|candidates));
  wire [5:0] next_index = in_region ? (window_sel + 6'd1) : {next_region, 2'b00};

  always @* begin
    next_region = 4'd0;
    for (region = 15; region >= 0; region = region - 1) begin
      if (candidates[region])
        next_region = region[3:0];
    end
  end

  // windows selected and not yet captured
  reg select_valid;
  reg capture_valid;
  reg [5:0] capture_index;

  // window buffer
  localparam POINTER_WIDTH = (PREFETCH_DEPTH > 2) ? 2 : 1;
  localparam SLOTS = 1 << POINTER_WIDTH;
  localparam [31:0] DEPTH_VALUE = PREFETCH_DEPTH;
  localparam [31:0] LAST_VALUE = PREFETCH_DEPTH - 1;
  localparam [POINTER_WIDTH-1:0] LAST_SLOT = LAST_VALUE[POINTER_WIDTH-1:0];
  localparam [POINTER_WIDTH-1:0] FIRST_SLOT = 0;
  localparam [POINTER_WIDTH-1:0] ONE_SLOT = 1;
  localparam [3:0] CREDITS = DEPTH_VALUE[3:0];

  reg [POINTER_WIDTH-1:0] read_pointer;
  reg [POINTER_WIDTH-1:0] write_pointer;
  reg [2:0] buffer_count;
  reg [SLOTS-1:0] entry_follow;
  reg chained;
  wire [22*SLOTS-1:0] entries;

  wire buffer_empty = (buffer_count == 3'd0);
  wire buffer_single = (buffer_count == 3'd1);
  wire [POINTER_WIDTH-1:0] tail_pointer = (write_pointer == FIRST_SLOT) ? LAST_SLOT : (write_pointer - ONE_SLOT);
  wire [21:0] head = entries[22*read_pointer +: 22];
  wire [5:0] head_index = head[21:16];
  wire [15:0] head_bits = head[15:0];
  wire head_follow = entry_follow[read_pointer];

  // whether window w+1 will be selected after window w
  wire capture_follow = (capture_index[1:0] != 2'd3) | (|(flags & (16'h0002 << capture_index[5:2])));

  // capture and hand-over
  wire capture_empty = ~|window_data;
  wire sending = grant & (~buffer_empty | capture_valid);
  wire direct = sending & buffer_empty;
  wire pop = sending & ~buffer_empty;
  // an empty window is kept, not dropped, when the encoder already holds its predecessor and
  // waits for it. It then passes as a window without hits.
  wire awaited = buffer_empty & chained;
  wire push = capture_valid & ~direct & (~capture_empty | awaited);
  wire drop_after_entry = capture_valid & capture_empty & ~buffer_empty;
  wire tail_leaves = pop & buffer_single;
  wire clear_out_follow = drop_after_entry & tail_leaves;
  wire clear_tail_follow = drop_after_entry & ~tail_leaves;

  assign out_valid = sending;
  assign out_index = ({6{pop}} & head_index) | ({6{direct}} & capture_index);
  assign out_bits = ({16{pop}} & head_bits) | ({16{direct}} & window_data);
  assign out_follow = (pop & head_follow & ~clear_out_follow) | (direct & capture_follow);

  // a window leaves at the edge it is captured, so its credit returns at once
  wire [3:0] in_use = {3'd0, select_valid} + {3'd0, capture_valid} + {1'd0, buffer_count};
  wire issue = remaining & (in_use < CREDITS + {3'd0, sending});

  // The control registers below change only in a cycle of a frame load, a window issued, selected
  // or captured, or a window sent; in any other cycle each of them would take its own value again.
  // Their clock is gated by those terms, all of them registered state or logic that already feeds
  // the registers' own next state. The gate also opens in reset, so that a reset held from power-up,
  // which has no falling edge, still reaches the registers at a clock edge, as on the free clock.
  wire control_enable = frame_load | issue | select_valid | capture_valid | sending | ~rst_n;
  wire control_clock;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      // the last window, so that nothing is left to select
      window_sel <= 6'h3f;
      fresh <= 1'b0;
      active <= 1'b0;
      select_valid <= 1'b0;
      capture_valid <= 1'b0;
      capture_index <= 6'd0;
    end else begin
      if (issue)
        window_sel <= next_index;
      if (frame_load)
        fresh <= 1'b1;
      else if (issue)
        fresh <= 1'b0;
      if (frame_load)
        active <= enable;
      select_valid <= issue;
      capture_valid <= select_valid;
      if (select_valid)
        capture_index <= window_sel;
    end
  end

  // buffer entries, each behind its own clock gate
  genvar slot;
  generate
    for (slot = 0; slot < PREFETCH_DEPTH; slot = slot + 1) begin : g_entry
      wire entry_clock;
      reg [21:0] entry;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push & (write_pointer == slot)),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock)
        entry <= {capture_index, window_data};

      assign entries[22*slot +: 22] = entry;
    end
    for (slot = PREFETCH_DEPTH; slot < SLOTS; slot = slot + 1) begin : g_unused
      assign entries[22*slot +: 22] = 22'd0;
    end
  endgenerate

  // buffer pointers and follow flags
  wire [POINTER_WIDTH-1:0] read_next = (read_pointer == LAST_SLOT) ? FIRST_SLOT : (read_pointer + ONE_SLOT);
  wire [POINTER_WIDTH-1:0] write_next = (write_pointer == LAST_SLOT) ? FIRST_SLOT : (write_pointer + ONE_SLOT);
  integer position;

  always @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= FIRST_SLOT;
      write_pointer <= FIRST_SLOT;
      buffer_count <= 3'd0;
      entry_follow <= {SLOTS{1'b0}};
      chained <= 1'b0;
    end else begin
      if (pop)
        read_pointer <= read_next;
      if (push)
        write_pointer <= write_next;
      buffer_count <= buffer_count + push - pop;
      for (position = 0; position < PREFETCH_DEPTH; position = position + 1) begin
        if (push && write_pointer == position[POINTER_WIDTH-1:0])
          entry_follow[position] <= capture_follow;
        else if (clear_tail_follow && tail_pointer == position[POINTER_WIDTH-1:0])
          entry_follow[position] <= 1'b0;
      end
      if (sending)
        chained <= out_follow;
    end
  end

  // token requests, a cycle ahead of the transfer
  wire follow_leaving = buffer_empty ? capture_follow : head_follow;
  wire more_after_send = (buffer_count + capture_valid) >= 3'd2;
  wire items_left = ~buffer_empty | capture_valid;

  assign request = select_valid | items_left;
  assign hold = select_valid | (sending ? (more_after_send | follow_leaving) : (items_left | chained));

  // nothing left to select, capture or send in this frame
  assign idle = ~remaining & ~select_valid & ~capture_valid & buffer_empty;

endmodule
