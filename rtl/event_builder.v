module event_builder (
  input clk,
  input rst_n,
  input trg_valid,
  input [11:0] trg_stamp,
  input trg_bunch_reset,
  input [7:0] slot_state,
  input [47:0] slot_first,
  input [47:0] slot_last,
  input [3:0] slot_expired,
  input [43:0] slot_count,
  input [3:0] slot_overflow,
  output reg [3:0] slot_release,
  output reg rd_valid,
  output reg [2:0] rd_bank,
  output reg [8:0] rd_addr,
  input [31:0] rd_data_west,
  input [31:0] rd_data_east,
  output evt_valid,
  output [15:0] evt_data,
  input evt_ready,
  output reg [15:0] stat_trigger_drop,
  output [15:0] stat_events,
  input test_mode,
  input scan_en
);

  localparam WAITING = 2'd2;
  localparam BUFFER = 4'd8;

  // trigger input register
  reg input_valid;
  reg [11:0] input_stamp;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_stamp <= 12'd0;
    end else begin
      input_valid <= trg_valid;
      input_stamp <= trg_stamp;
    end
  end

  // matching against the slot table, in the cycle after the input register
  wire [3:0] covers;
  wire [3:0] waiting;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_match
      wire [1:0] state = slot_state[2*s+1:2*s];
      wire [11:0] first = slot_first[12*s+11:12*s];
      wire [11:0] last = slot_last[12*s+11:12*s];
      wire [11:0] offset = input_stamp - first;
      wire [11:0] span = last - first;
      wire live = (state == 2'd1) | (state == 2'd2);

      assign covers[s] = live & ~slot_expired[s] & (offset <= span);
      assign waiting[s] = state == WAITING;
    end
  endgenerate

  wire found = |covers;
  wire [1:0] match = covers[0] ? 2'd0 :
                     covers[1] ? 2'd1 :
                     covers[2] ? 2'd2 : 2'd3;

  // queue: a trigger that finds 16 held is dropped, even if the head leaves at this edge
  wire [4:0] queued;
  wire [15:0] head;
  wire push = input_valid & (queued != 5'd16);
  wire drop = input_valid & (queued == 5'd16);
  reg lost_pending;
  wire pop;

  trigger_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(push),
    .push_entry({lost_pending, found, match, input_stamp}),
    .pop(pop),
    .head(head),
    .count(queued)
  );

  wire head_lost = head[15];
  wire head_matched = head[14];
  wire [1:0] head_slot = head[13:12];
  wire [11:0] head_stamp = head[11:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pending <= 1'b0;
    end else begin
      if (push)
        lost_pending <= 1'b0;
      else if (drop)
        lost_pending <= 1'b1;
    end
  end

  // dropped triggers, saturating, clocked at a count and in reset
  wire drop_counted = drop & (stat_trigger_drop != 16'hffff);
  wire drop_clk;

  clock_gate u_drop_gate (
    .clk(clk),
    .enable(drop_counted | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(drop_clk)
  );

  always @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n)
      stat_trigger_drop <= 16'd0;
    else if (drop_counted)
      stat_trigger_drop <= stat_trigger_drop + 16'd1;
  end

  // head of the queue starts an event once its slot is complete
  reg engine_busy;
  reg [9:0] engine_next;
  reg [10:0] engine_words;
  reg [1:0] engine_slot;
  wire pending;

  wire [10:0] head_count = slot_count[11*head_slot +: 11];
  wire [11:0] head_first = slot_first[12*head_slot +: 12];
  wire head_overflow = slot_overflow[head_slot];
  wire head_ready = ~head_matched | waiting[head_slot];
  wire head_starts = (queued != 5'd0) & ~engine_busy & ~pending & head_ready;
  wire [10:0] event_count = head_matched ? head_count : 11'd0;
  wire [11:0] event_first = head_matched ? head_first : 12'd0;
  wire [2:0] event_flags = {head_lost, head_matched & head_overflow, ~head_matched};

  // read engine: credit covers every read in flight and every word buffered
  reg [3:0] outstanding;
  wire word_taken;
  wire issue = engine_busy & (outstanding < BUFFER);
  wire last_issue = issue & ({1'b0, engine_next} == engine_words - 11'd1);

  assign pop = (head_starts & (event_count == 11'd0)) | last_issue;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_next <= 10'd0;
      engine_words <= 11'd0;
      engine_slot <= 2'd0;
      outstanding <= 4'd0;
      rd_valid <= 1'b0;
      rd_bank <= 3'd0;
      rd_addr <= 9'd0;
    end else begin
      if (head_starts & (event_count != 11'd0)) begin
        engine_busy <= 1'b1;
        engine_next <= 10'd0;
        engine_words <= event_count;
        engine_slot <= head_slot;
      end else if (last_issue)
        engine_busy <= 1'b0;
      else if (issue)
        engine_next <= engine_next + 10'd1;
      if (issue & ~word_taken)
        outstanding <= outstanding + 4'd1;
      else if (word_taken & ~issue)
        outstanding <= outstanding - 4'd1;
      rd_valid <= issue;
      if (issue) begin
        rd_bank <= engine_next[2:0];
        rd_addr <= {engine_slot, engine_next[9:3]};
      end
    end
  end

  // reads in flight from the request register to the data register
  reg [3:0] flight_valid;
  reg [7:0] flight_slot;
  reg [1:0] request_slot;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_slot <= 2'd0;
      flight_valid <= 4'd0;
      flight_slot <= 8'd0;
    end else begin
      if (issue)
        request_slot <= engine_slot;
      flight_valid <= {flight_valid[2:0], rd_valid};
      flight_slot <= {flight_slot[5:0], request_slot};
    end
  end

  // queued counts and release
  reg [4:0] named [0:3];
  wire [3:0] in_flight;

  // the counts move only at a push that finds its slot or a pop of a matched head
  wire named_clk;

  clock_gate u_named_gate (
    .clk(clk),
    .enable((push & found) | (pop & head_matched) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(named_clk)
  );

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slot
      wire [1:0] index = s;
      wire named_up = push & found & (match == index);
      wire named_down = pop & head_matched & (head_slot == index);

      assign in_flight[s] = (rd_valid & (request_slot == index)) |
                            (flight_valid[0] & (flight_slot[1:0] == index)) |
                            (flight_valid[1] & (flight_slot[3:2] == index)) |
                            (flight_valid[2] & (flight_slot[5:4] == index)) |
                            (flight_valid[3] & (flight_slot[7:6] == index));

      always @(posedge named_clk or negedge rst_n) begin
        if (!rst_n) begin
          named[s] <= 5'd0;
        end else begin
          if (named_up & ~named_down)
            named[s] <= named[s] + 5'd1;
          else if (named_down & ~named_up)
            named[s] <= named[s] - 5'd1;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_release[s] <= 1'b0;
        end else begin
          slot_release[s] <= waiting[s] & slot_expired[s] & (named[s] == 5'd0) & ~in_flight[s] & ~slot_release[s];
        end
      end
    end
  endgenerate

  // formatter and link
  event_formatter u_formatter (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .start(head_starts),
    .start_stamp(head_stamp),
    .start_first(event_first),
    .start_count(event_count),
    .start_flags(event_flags),
    .pending(pending),
    .land(flight_valid[3]),
    .land_data(rd_data_west | rd_data_east),
    .pop(word_taken),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .evt_ready(evt_ready),
    .bunch_reset(trg_bunch_reset),
    .stat_events(stat_events)
  );

endmodule
