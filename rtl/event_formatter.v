module event_formatter (
  input clk,
  input rst_n,
  input test_mode,
  input scan_en,
  input start,
  input [11:0] start_stamp,
  input [11:0] start_first,
  input [10:0] start_count,
  input [2:0] start_flags,
  output reg pending,
  input land,
  input [31:0] land_data,
  output pop,
  output reg evt_valid,
  output reg [15:0] evt_data,
  input evt_ready,
  input bunch_reset,
  output reg [15:0] stat_events
);

  localparam HEADER1 = 3'd0;
  localparam HEADER2 = 3'd1;
  localparam HIGH = 3'd2;
  localparam LOW = 3'd3;
  localparam TRAILER = 3'd4;

  // descriptor of the next event
  reg [11:0] pending_stamp;
  reg [11:0] pending_first;
  reg [10:0] pending_count;
  reg [2:0] pending_flags;
  wire pending_clk;

  clock_gate u_pending_gate (
    .clk(clk),
    .enable(start),
    .test_enable(test_mode),
    .gated_clk(pending_clk)
  );

  always @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_stamp <= 12'd0;
      pending_first <= 12'd0;
      pending_count <= 11'd0;
      pending_flags <= 3'd0;
    end else begin
      pending_stamp <= start_stamp;
      pending_first <= start_first;
      pending_count <= start_count;
      pending_flags <= start_flags;
    end
  end

  // word buffer, written by the read return at edge 5
  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  reg [3:0] buffered;
  wire [31:0] word [0:7];

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_word
      wire [2:0] index = i;
      wire word_clk;
      reg [31:0] value;

      clock_gate u_gate (
        .clk(clk),
        .enable(land & (write_pointer == index)),
        .test_enable(test_mode),
        .gated_clk(word_clk)
      );

      always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n)
          value <= 32'd0;
        else
          value <= land_data;
      end

      assign word[i] = value;
    end
  endgenerate

  wire [31:0] head_word = word[read_pointer];

  // event on the link
  reg active;
  reg [2:0] beat;
  reg [11:0] active_first;
  reg [10:0] active_count;
  reg [2:0] active_flags;
  reg [10:0] words_left;
  reg trailer_out;

  reg next_valid;
  reg [15:0] next_data;

  // bunch reset flag of header 1
  reg bunch_reset_seen;
  wire bunch_reset_flag = bunch_reset_seen | bunch_reset;

  always @(*) begin
    next_valid = 1'b1;
    next_data = 16'd0;
    if (!active) begin
      next_valid = pending;
      next_data = {4'b1000, pending_stamp};
    end else begin
      case (beat)
        HEADER1: next_data = {bunch_reset_flag, active_flags, active_first};
        HEADER2: next_data = {5'b00000, active_count};
        HIGH: begin
          next_valid = buffered != 4'd0;
          next_data = head_word[31:16];
        end
        LOW: next_data = head_word[15:0];
        default: next_data = {4'b1100, stat_events[11:0]};
      endcase
    end
  end

  // the output register reloads when it is empty or taken
  wire load = ~evt_valid | evt_ready;
  wire advance = load & next_valid;
  assign pop = advance & active & (beat == LOW);
  wire header1_load = advance & active & (beat == HEADER1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      active <= 1'b0;
      beat <= HEADER1;
      words_left <= 11'd0;
      trailer_out <= 1'b0;
      evt_valid <= 1'b0;
      evt_data <= 16'd0;
    end else begin
      if (start)
        pending <= 1'b1;
      else if (advance & ~active)
        pending <= 1'b0;
      if (load)
        evt_valid <= next_valid;
      if (advance) begin
        evt_data <= next_data;
        trailer_out <= active & (beat == TRAILER);
      end
      if (advance) begin
        if (!active) begin
          active <= 1'b1;
          beat <= HEADER1;
          words_left <= pending_count;
        end else begin
          case (beat)
            HEADER1: beat <= HEADER2;
            HEADER2: beat <= (active_count == 11'd0) ? TRAILER : HIGH;
            HIGH: beat <= LOW;
            LOW: begin
              beat <= (words_left == 11'd1) ? TRAILER : HIGH;
              words_left <= words_left - 11'd1;
            end
            default: active <= 1'b0;
          endcase
        end
      end
    end
  end

  // A bunch reset at the edge that loads header 1 goes into that header,
  // so it is not kept for the next event.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bunch_reset_seen <= 1'b0;
    else
      bunch_reset_seen <= bunch_reset_flag & ~header1_load;
  end

  // Header fields of the event on the link. The gate opens whenever a descriptor waits with no
  // event active, because evt_ready reaches the advance too late for the gate's early clock. The
  // fields may then load before the advance, but the descriptor holds while it waits, so they take
  // the value that the advance would give them and are read only once the event is active.
  wire active_clk;

  clock_gate u_active_gate (
    .clk(clk),
    .enable(pending & ~active),
    .test_enable(test_mode),
    .gated_clk(active_clk)
  );

  always @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_first <= 12'd0;
      active_count <= 11'd0;
      active_flags <= 3'd0;
    end else begin
      active_first <= pending_first;
      active_count <= pending_count;
      active_flags <= pending_flags;
    end
  end

  // buffer pointers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      buffered <= 4'd0;
    end else begin
      if (land)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      if (land & ~pop)
        buffered <= buffered + 4'd1;
      else if (pop & ~land)
        buffered <= buffered - 4'd1;
    end
  end

  // events sent, clocked while a trailer is offered and in reset, counted when it is taken
  wire event_counted = evt_valid & evt_ready & trailer_out;
  wire events_clk;

  clock_gate u_events_gate (
    .clk(clk),
    .enable((evt_valid & trailer_out) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(events_clk)
  );

  always @(posedge events_clk or negedge rst_n) begin
    if (!rst_n)
      stat_events <= 16'd0;
    else if (event_counted)
      stat_events <= stat_events + 16'd1;
  end

endmodule
