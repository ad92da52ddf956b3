module frame_control (
  input clk,
  input rst_n,
  input trg_bunch_reset,
  input [7:0] cfg_frame_length,
  input [15:0] cfg_strobe_spacing,
  input [10:0] cfg_trigger_latency,
  input cfg_loaded,
  output reg mtx_strobe,
  output reg [3:0] frm_start,
  input [3:0] frm_done,
  input [3:0] lane_valid,
  output [3:0] alloc_valid,
  output [11:0] alloc_bank,
  output [35:0] alloc_addr,
  output [7:0] slot_state,
  output [47:0] slot_first,
  output [47:0] slot_last,
  output [3:0] slot_expired,
  output [43:0] slot_count,
  output [3:0] slot_overflow,
  input [3:0] slot_release,
  output reg [15:0] stat_overflow,
  output reg stat_synchronized,
  input test_mode,
  input scan_en
);

  localparam IDLE = 3'd0;
  localparam STROBE = 3'd1;
  localparam SETTLE = 3'd2;
  localparam READOUT = 3'd3;
  localparam DRAIN = 3'd4;

  // bunch crossing phase and counts
  reg second_cycle;
  reg [11:0] bunch_count;
  reg [15:0] crossing_time;

  // trg_bunch_reset acts at the edge that ends its own cycle, the first of
  // crossing 0, so no crossing starts there and the next cycle is the second
  wire crossing_start = second_cycle & ~trg_bunch_reset;
  wire [11:0] count_next = trg_bunch_reset ? 12'd0 : bunch_count + {11'd0, second_cycle};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_cycle <= 1'b0;
      bunch_count <= 12'd0;
      crossing_time <= 16'd0;
      stat_synchronized <= 1'b0;
    end else begin
      second_cycle <= trg_bunch_reset | ~second_cycle;
      bunch_count <= count_next;
      if (crossing_start)
        crossing_time <= crossing_time + 16'd1;
      if (trg_bunch_reset)
        stat_synchronized <= 1'b1;
    end
  end

  // frame sequence
  reg [2:0] frame_phase;
  reg [1:0] frame_slot;
  reg [7:0] strobe_left;
  reg [15:0] spacing_left;
  reg [1:0] wait_left;
  reg strobe_new;
  reg [3:0] done_q;
  reg [3:0] low_seen;
  reg [3:0] done_seen;

  wire [3:0] slot_free;
  wire any_free = |slot_free;
  wire [1:0] free_slot = slot_free[0] ? 2'd0 :
                         slot_free[1] ? 2'd1 :
                         slot_free[2] ? 2'd2 : 2'd3;

  wire can_open = stat_synchronized & cfg_loaded & any_free & (spacing_left == 16'd0) & (&done_q);
  wire frame_open = crossing_start & (frame_phase == IDLE) & can_open;
  wire strobe_fall = crossing_start & (frame_phase == STROBE) & (strobe_left == 8'd0);
  wire stamp_taken = (crossing_start | trg_bunch_reset) & (frame_phase == STROBE) & ~strobe_fall;
  wire all_done = &done_seen;
  wire complete = (frame_phase == DRAIN) & (wait_left == 2'd0);
  wire [7:0] length_sample = (cfg_frame_length == 8'd0) ? 8'd1 : cfg_frame_length;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= IDLE;
      mtx_strobe <= 1'b0;
      frm_start <= 4'b0000;
      frame_slot <= 2'd0;
      strobe_left <= 8'd0;
      spacing_left <= 16'd0;
      wait_left <= 2'd0;
      strobe_new <= 1'b0;
    end else begin
      frm_start <= 4'b0000;
      strobe_new <= frame_open;
      if (crossing_start & (spacing_left != 16'd0))
        spacing_left <= spacing_left - 16'd1;
      if (crossing_start & (frame_phase == STROBE))
        strobe_left <= strobe_left - 8'd1;
      if (wait_left != 2'd0)
        wait_left <= wait_left - 2'd1;
      case (frame_phase)
        IDLE: begin
          if (frame_open) begin
            frame_phase <= STROBE;
            mtx_strobe <= 1'b1;
            frame_slot <= free_slot;
            strobe_left <= length_sample - 8'd1;
            spacing_left <= (cfg_strobe_spacing == 16'd0) ? 16'd0 : cfg_strobe_spacing - 16'd1;
          end
        end
        STROBE: begin
          if (strobe_fall) begin
            frame_phase <= SETTLE;
            mtx_strobe <= 1'b0;
            wait_left <= 2'd3;
          end
        end
        SETTLE: begin
          if (wait_left == 2'd0) begin
            frame_phase <= READOUT;
            frm_start <= 4'b1111;
          end
        end
        READOUT: begin
          if (all_done) begin
            frame_phase <= DRAIN;
            wait_left <= 2'd1;
          end
        end
        default: begin
          if (complete)
            frame_phase <= IDLE;
        end
      endcase
    end
  end

  // completion: every partition drops frm_done after frm_start and raises it again
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 4'b0000;
      low_seen <= 4'b0000;
      done_seen <= 4'b0000;
    end else begin
      done_q <= frm_done;
      if (frame_phase != READOUT) begin
        low_seen <= 4'b0000;
        done_seen <= 4'b0000;
      end else begin
        low_seen <= low_seen | ~done_q;
        done_seen <= done_seen | (low_seen & done_q);
      end
    end
  end

  // write allocation
  wire [10:0] word_count;
  wire word_overflow;

  write_allocator u_allocator (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .frame_open(frame_open),
    .active(frame_phase == READOUT),
    .frame_slot(frame_slot),
    .lane_valid(lane_valid),
    .alloc_valid(alloc_valid),
    .alloc_bank(alloc_bank),
    .alloc_addr(alloc_addr),
    .word_count(word_count),
    .overflow(word_overflow)
  );

  // slot table
  // A bunch reset in the first cycle of the strobe's first crossing also
  // rewrites the first stamp, which the crossing start had set one count early.
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slot
      wire [1:0] index = s;
      wire opens = frame_open & (free_slot == index);
      wire selected = frame_slot == index;

      // registered cycles that hold every open, extend, restart and completion of the slot
      wire may_open = second_cycle & (frame_phase == IDLE) & can_open & (free_slot == index);
      wire strobed = (frame_phase == STROBE) & selected;
      wire entry_window = may_open | strobed | (complete & selected);

      frame_slot u_slot (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .crossing_start(crossing_start),
        .stamp(count_next),
        .crossing_time(crossing_time),
        .trigger_latency(cfg_trigger_latency),
        .open(opens),
        .extend(stamp_taken & selected),
        .restart(trg_bunch_reset & strobe_new & selected),
        .frame_length(length_sample),
        .complete(complete & selected),
        .entry_window(entry_window),
        .word_count(word_count),
        .word_overflow(word_overflow),
        .release_request(slot_release[s]),
        .state(slot_state[2*s+1:2*s]),
        .first(slot_first[12*s+11:12*s]),
        .last(slot_last[12*s+11:12*s]),
        .expired(slot_expired[s]),
        .count(slot_count[11*s+10:11*s]),
        .overflow(slot_overflow[s])
      );

      assign slot_free[s] = slot_state[2*s+1:2*s] == 2'd0;
    end
  endgenerate

  // overflow status, saturating, clocked at a count and in reset
  wire overflow_counted = complete & word_overflow & (stat_overflow != 16'hffff);
  wire overflow_clk;

  clock_gate u_overflow_gate (
    .clk(clk),
    .enable(overflow_counted | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(overflow_clk)
  );

  always @(posedge overflow_clk or negedge rst_n) begin
    if (!rst_n)
      stat_overflow <= 16'd0;
    else if (overflow_counted)
      stat_overflow <= stat_overflow + 16'd1;
  end

endmodule
