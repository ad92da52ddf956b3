module cluster_port (
  input             clk,
  input             rst_n,
  input             test_enable,
  input             word_valid,
  input      [29:0] word,
  output reg        word_ready,
  output reg        clu_valid,
  output reg [29:0] clu_data,
  input             clu_ready,
  input             frm_start,
  input             config_loaded,
  output reg        flag_load,
  output reg        frame_load,
  input      [31:0] fetch_idle,
  input             pipeline_busy,
  output            frm_done
);

  // output register and skid buffer
  reg skid_valid;
  reg [29:0] skid_data;

  wire accept = word_valid & word_ready;
  wire output_free = ~clu_valid | clu_ready;
  wire load_output = output_free & (skid_valid | accept);
  wire load_skid = ~output_free & accept;
  wire skid_valid_next = ~output_free & (skid_valid | accept);

  wire output_clock;
  wire skid_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (test_enable),
    .gated_clk   (skid_clock)
  );

  always @(posedge output_clock)
    clu_data <= skid_valid ? skid_data : word;

  always @(posedge skid_clock)
    skid_data <= word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clu_valid <= 1'b0;
      skid_valid <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      clu_valid <= ~output_free | skid_valid | accept;
      skid_valid <= skid_valid_next;
      word_ready <= ~skid_valid_next;
    end
  end

  // frame start and completion
  reg busy;
  reg all_idle;
  reg configured;
  reg start_waiting;
  reg idle;

  // after a reset of clk the mask is loaded from the ring again, and a frame asked for before
  // then waits for it
  wire start_asked = frm_start | start_waiting;

  // all_idle lags the double-columns by one cycle, less than any window takes to reach the port
  wire port_drains = ~skid_valid & output_free;
  wire frame_complete = busy & ~frame_load & ~start_waiting & all_idle & ~pipeline_busy & port_drains;
  wire busy_next = frm_start | (busy & ~frame_complete);

  // frm_start comes from the far side of the die and is registered before it fans out to the
  // double-columns. They take the flags one edge later, while the flags are still valid, even
  // when the frame itself must wait for the mask.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configured <= 1'b0;
      flag_load <= 1'b0;
      start_waiting <= 1'b0;
      frame_load <= 1'b0;
      all_idle <= 1'b0;
      busy <= 1'b0;
      idle <= 1'b0;
    end else begin
      configured <= configured | config_loaded;
      flag_load <= frm_start;
      start_waiting <= start_asked & ~configured;
      frame_load <= start_asked & configured;
      all_idle <= ~frame_load & (&fetch_idle);
      busy <= busy_next;
      idle <= ~busy_next;
    end
  end

  // frm_done comes straight from a register, so it rises at the first edge after the reset ends
  assign frm_done = idle;

endmodule
