module cluster_encoder (
  input         clk,
  input         rst_n,
  input         test_enable,
  input         in_valid,
  input  [4:0]  in_column,
  input  [5:0]  in_index,
  input  [15:0] in_bits,
  input         in_follow,
  input         grant_valid,
  input         stage_valid,
  output        room,
  output        word_valid,
  output [29:0] word,
  input         word_ready,
  output        busy
);

  // every granted transfer reaches the queue four edges later and nothing upstream can stall,
  // so a grant is given only while the queue has room for all that may still arrive
  localparam QUEUE_DEPTH = 4;

  // input queue
  reg [1:0] read_pointer;
  reg [1:0] write_pointer;
  reg [2:0] queue_count;
  reg [QUEUE_DEPTH-1:0] queue_full;
  wire [28*QUEUE_DEPTH-1:0] queue_entries;

  wire queue_nonempty = (queue_count != 3'd0);
  wire [27:0] head = queue_entries[28*read_pointer +: 28];
  wire [4:0] head_column = head[27:23];
  wire [5:0] head_index = head[22:17];
  wire [15:0] head_bits = head[16:1];
  wire head_follow = head[0];

  genvar slot;
  generate
    for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : g_entry
      wire entry_clock;
      reg [27:0] entry;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (in_valid & (write_pointer == slot)),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock)
        entry <= {in_column, in_index, in_bits, in_follow};

      assign queue_entries[28*slot +: 28] = entry;
    end
  endgenerate

  // window being encoded, with the pixels that earlier clusters covered cleared
  reg current_valid;
  reg [4:0] current_column;
  reg [5:0] current_index;
  reg [15:0] current_pending;
  reg current_follow;

  // seed: first pending pixel
  reg [3:0] seed;
  integer position;

  always @* begin
    seed = 4'd0;
    for (position = 15; position >= 0; position = position - 1) begin
      if (current_pending[position])
        seed = position[3:0];
    end
  end

  wire has_seed = |current_pending;
  wire needs_next = current_follow & has_seed & (seed != 4'd0);
  wire next_present = ~needs_next | queue_nonempty;
  wire advance = current_valid & (~has_seed | (word_ready & next_present));
  wire load_current = (~current_valid | advance) & queue_nonempty;

  // the cluster may reach into the next window of the same double-column
  wire [15:0] next_bits = (current_follow & queue_nonempty) ? head_bits : 16'd0;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] shifted = {next_bits, current_pending} >> seed;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [14:0] bitmap = shifted[15:1];

  assign word_valid = current_valid & has_seed & next_present;
  assign word = {current_column, seed[0], current_index, seed[3:1], bitmap};

  // pixels of the next window that this cluster covers
  wire carry = advance & current_follow & has_seed;
  wire [15:0] carry_mask = carry ? (16'hffff << seed) : 16'hffff;

  wire current_clock;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (load_current),
    .test_enable (test_enable),
    .gated_clk   (current_clock)
  );

  always @(posedge current_clock) begin
    current_column <= head_column;
    current_index <= head_index;
    current_pending <= head_bits & carry_mask;
    current_follow <= head_follow;
  end

  // queue and window state
  wire [1:0] read_next = read_pointer + 2'd1;
  wire [1:0] write_next = write_pointer + 2'd1;
  integer entry;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      queue_count <= 3'd0;
      queue_full <= {QUEUE_DEPTH{1'b0}};
    end else begin
      if (load_current)
        current_valid <= 1'b1;
      else if (advance)
        current_valid <= 1'b0;
      if (load_current)
        read_pointer <= read_next;
      if (in_valid)
        write_pointer <= write_next;
      queue_count <= queue_count + in_valid - load_current;
      for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
        if (in_valid && write_pointer == entry[1:0])
          queue_full[entry] <= 1'b1;
        else if (load_current && read_pointer == entry[1:0])
          queue_full[entry] <= 1'b0;
      end
    end
  end

  // credit for one more grant
  wire [2:0] promised = queue_count + stage_valid + in_valid + grant_valid;

  assign room = promised < QUEUE_DEPTH + load_current;

  // a queued window with hits, or pending pixels, may still give a word
  reg queue_hits;
  integer queued;

  always @* begin
    queue_hits = 1'b0;
    for (queued = 0; queued < QUEUE_DEPTH; queued = queued + 1)
      queue_hits = queue_hits | (queue_full[queued] & (|queue_entries[28*queued+1 +: 16]));
  end

  assign busy = (current_valid & has_seed) | queue_hits;

endmodule
