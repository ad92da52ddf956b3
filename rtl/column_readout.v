module column_readout #(
  parameter PREFETCH_DEPTH = 4
) (
  input          clk,
  input          ring_clk,
  input          rst_n,
  input          ring_rst_n,
  input  [511:0] mtx_region_flag,
  input  [511:0] mtx_window_data,
  output [191:0] mtx_window_sel,
  input          frm_start,
  output         frm_done,
  output         clu_valid,
  input          clu_ready,
  output [29:0]  clu_data,
  input          ring_in,
  input          ring_load,
  output         ring_out,
  input          scan_en,
  input          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [4:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [4:0]   scan_out
);

  // resets and test controls
  wire core_rst_n;
  wire ring_core_rst_n;
  // The gates of release 1.5 are exact, so their test pin is scan_en alone and capture observes their
  // enables; the older gates stay open in test mode, which the test-mode behaviour rests on.
  wire test_enable = scan_en | test_mode;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_core_rst_n)
  );

  // chains are stitched in the layout
  assign scan_out = 5'd0;

  // enable mask from the ring
  wire [31:0] cfg_enable;
  wire cfg_loaded;

  column_config u_column_config (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_core_rst_n),
    .test_enable (scan_en),
    .ring_in    (ring_in),
    .ring_load  (ring_load),
    .ring_out   (ring_out),
    .cfg_enable (cfg_enable),
    .cfg_loaded (cfg_loaded)
  );

  // double-columns
  wire flag_load;
  wire frame_load;
  wire [31:0] grant;
  wire [31:0] request;
  wire [31:0] hold;
  wire [31:0] item_valid;
  wire [191:0] item_index;
  wire [511:0] item_bits;
  wire [31:0] item_follow;
  wire [31:0] fetch_idle;

  genvar column;
  generate
    for (column = 0; column < 32; column = column + 1) begin : g_dcol
      dcol_fetch #(
        .PREFETCH_DEPTH (PREFETCH_DEPTH)
      ) u_fetch (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .scan_en     (scan_en),
        .flag_load   (flag_load),
        .frame_load  (frame_load),
        .enable      (cfg_enable[column]),
        .region_flag (mtx_region_flag[16*column +: 16]),
        .window_data (mtx_window_data[16*column +: 16]),
        .window_sel  (mtx_window_sel[6*column +: 6]),
        .grant       (grant[column]),
        .request     (request[column]),
        .hold        (hold[column]),
        .out_valid   (item_valid[column]),
        .out_index   (item_index[6*column +: 6]),
        .out_bits    (item_bits[16*column +: 16]),
        .out_follow  (item_follow[column]),
        .idle        (fetch_idle[column])
      );
    end
  endgenerate

  // grant and selection
  wire room;
  wire grant_valid;
  wire window_valid;
  wire [4:0] window_column;
  wire [5:0] window_index;
  wire [15:0] window_bits;
  wire window_follow;
  wire stage_valid;
  wire stage_hits;

  token_chain u_token_chain (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .request     (request),
    .hold        (hold),
    .allow       (room),
    .grant       (grant),
    .grant_valid (grant_valid)
  );

  window_mux u_window_mux (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .grant       (grant),
    .item_valid  (item_valid),
    .item_index  (item_index),
    .item_bits   (item_bits),
    .item_follow (item_follow),
    .out_valid   (window_valid),
    .out_column  (window_column),
    .out_index   (window_index),
    .out_bits    (window_bits),
    .out_follow  (window_follow),
    .stage_valid (stage_valid),
    .stage_hits  (stage_hits)
  );

  // clusters
  wire word_valid;
  wire [29:0] word;
  wire word_ready;
  wire encoder_busy;

  cluster_encoder u_cluster_encoder (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .in_valid    (window_valid),
    .in_column   (window_column),
    .in_index    (window_index),
    .in_bits     (window_bits),
    .in_follow   (window_follow),
    .grant_valid (grant_valid),
    .stage_valid (stage_valid),
    .room        (room),
    .word_valid  (word_valid),
    .word        (word),
    .word_ready  (word_ready),
    .busy        (encoder_busy)
  );

  cluster_port u_cluster_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .word_valid    (word_valid),
    .word          (word),
    .word_ready    (word_ready),
    .clu_valid     (clu_valid),
    .clu_data      (clu_data),
    .clu_ready     (clu_ready),
    .frm_start     (frm_start),
    .config_loaded (cfg_loaded),
    .flag_load     (flag_load),
    .frame_load    (frame_load),
    .fetch_idle    (fetch_idle),
    .pipeline_busy (stage_hits | encoder_busy),
    .frm_done      (frm_done)
  );

endmodule
