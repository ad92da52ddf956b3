module periphery (
  input clk,
  input ring_clk,
  input rst_n,
  input ring_rst_n,
  input [2047:0] mtx_region_flag,
  input [2047:0] mtx_window_data,
  output [767:0] mtx_window_sel,
  output mtx_strobe,
  input trg_valid,
  input [11:0] trg_stamp,
  input trg_bunch_reset,
  output evt_valid,
  output [15:0] evt_data,
  input evt_ready,
  input ring_in,
  input ring_load,
  output ring_out,
  input scan_en,
  input test_mode,
  input [24:0] scan_in,
  output [24:0] scan_out
);

  wire reset_n;
  wire ring_reset_n;

  // one start register for each partition, placed beside its frame pins
  wire [3:0] frm_start;
  wire [3:0] frm_done;
  wire [3:0] clu_valid;
  wire [3:0] clu_ready;
  wire [119:0] clu_data;
  wire [3:0] lane_valid;
  wire [127:0] lane_data;

  wire [3:0] alloc_valid;
  wire [11:0] alloc_bank;
  wire [35:0] alloc_addr;
  wire [11:0] alloc_place;
  wire [9:0] alloc_base;
  wire [1:0] alloc_slot;

  wire [7:0] slot_state;
  wire [47:0] slot_first;
  wire [47:0] slot_last;
  wire [3:0] slot_expired;
  wire [43:0] slot_count;
  wire [3:0] slot_overflow;
  wire [3:0] slot_release;

  wire rd_valid;
  wire [2:0] rd_bank;
  wire [8:0] rd_addr;
  wire [63:0] rd_data;

  wire [7:0] ram_write_csb;
  wire [7:0] ram_write_web;
  wire [31:0] ram_write_wmask;
  wire [71:0] ram_write_addr;
  wire [255:0] ram_write_din;
  wire [7:0] ram_read_csb;
  wire [17:0] ram_read_addr;
  wire [255:0] ram_read_dout;
  wire [255:0] bank_data;
  wire [255:0] partner_data;

  wire [7:0] cfg_frame_length;
  wire [15:0] cfg_strobe_spacing;
  wire [10:0] cfg_trigger_latency;
  wire cfg_loaded;
  wire [15:0] stat_trigger_drop;
  wire [15:0] stat_overflow;
  wire [15:0] stat_events;
  wire stat_synchronized;

  wire ring_column0;
  wire ring_column1;
  wire ring_top;
  wire ring_column2;

  // reset synchronizers
  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(ring_reset_n)
  );

  // partitions, west to east
  column_readout u_column0 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .mtx_region_flag(mtx_region_flag[511:0]),
    .mtx_window_data(mtx_window_data[511:0]),
    .mtx_window_sel(mtx_window_sel[191:0]),
    .frm_start(frm_start[0]),
    .frm_done(frm_done[0]),
    .clu_valid(clu_valid[0]),
    .clu_ready(clu_ready[0]),
    .clu_data(clu_data[29:0]),
    .ring_in(ring_in),
    .ring_load(ring_load),
    .ring_out(ring_column0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4:0]),
    .scan_out(scan_out[4:0])
  );

  column_readout u_column1 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .mtx_region_flag(mtx_region_flag[1023:512]),
    .mtx_window_data(mtx_window_data[1023:512]),
    .mtx_window_sel(mtx_window_sel[383:192]),
    .frm_start(frm_start[1]),
    .frm_done(frm_done[1]),
    .clu_valid(clu_valid[1]),
    .clu_ready(clu_ready[1]),
    .clu_data(clu_data[59:30]),
    .ring_in(ring_column0),
    .ring_load(ring_load),
    .ring_out(ring_column1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:5]),
    .scan_out(scan_out[9:5])
  );

  column_readout u_column2 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .mtx_region_flag(mtx_region_flag[1535:1024]),
    .mtx_window_data(mtx_window_data[1535:1024]),
    .mtx_window_sel(mtx_window_sel[575:384]),
    .frm_start(frm_start[2]),
    .frm_done(frm_done[2]),
    .clu_valid(clu_valid[2]),
    .clu_ready(clu_ready[2]),
    .clu_data(clu_data[89:60]),
    .ring_in(ring_top),
    .ring_load(ring_load),
    .ring_out(ring_column2),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[14:10]),
    .scan_out(scan_out[14:10])
  );

  column_readout u_column3 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .mtx_region_flag(mtx_region_flag[2047:1536]),
    .mtx_window_data(mtx_window_data[2047:1536]),
    .mtx_window_sel(mtx_window_sel[767:576]),
    .frm_start(frm_start[3]),
    .frm_done(frm_done[3]),
    .clu_valid(clu_valid[3]),
    .clu_ready(clu_ready[3]),
    .clu_data(clu_data[119:90]),
    .ring_in(ring_column2),
    .ring_load(ring_load),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:15]),
    .scan_out(scan_out[19:15])
  );

  // top chains are stitched in the layout
  assign scan_out[24:20] = 5'b0;

  // cluster lanes
  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_lane
      cluster_lane #(
        .INDEX(j)
      ) u_lane (
        .clk(clk),
        .rst_n(reset_n),
        .clu_valid(clu_valid[j]),
        .clu_ready(clu_ready[j]),
        .clu_data(clu_data[30*j+29:30*j]),
        .lane_valid(lane_valid[j]),
        .lane_data(lane_data[32*j+31:32*j]),
        .test_mode(test_mode)
      );
    end
  endgenerate

  // frame control and write allocation
  frame_control u_frame_control (
    .clk(clk),
    .rst_n(reset_n),
    .trg_bunch_reset(trg_bunch_reset),
    .cfg_frame_length(cfg_frame_length),
    .cfg_strobe_spacing(cfg_strobe_spacing),
    .cfg_trigger_latency(cfg_trigger_latency),
    .cfg_loaded(cfg_loaded),
    .mtx_strobe(mtx_strobe),
    .frm_start(frm_start),
    .frm_done(frm_done),
    .lane_valid(lane_valid),
    .alloc_valid(alloc_valid),
    .alloc_bank(alloc_bank),
    .alloc_addr(alloc_addr),
    .slot_state(slot_state),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_expired(slot_expired),
    .slot_count(slot_count),
    .slot_overflow(slot_overflow),
    .slot_release(slot_release),
    .stat_overflow(stat_overflow),
    .stat_synchronized(stat_synchronized),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // Allocation broadcast to the banks: lane valids, the frame's word base
  // and its slot, 16 wires in place of a bank and address for each lane.
  // The first lane with a word holds the base, the others follow in order.
  assign alloc_place = alloc_valid[0] ? {alloc_addr[8:0], alloc_bank[2:0]} :
                       alloc_valid[1] ? {alloc_addr[17:9], alloc_bank[5:3]} :
                       alloc_valid[2] ? {alloc_addr[26:18], alloc_bank[8:6]} :
                       {alloc_addr[35:27], alloc_bank[11:9]};
  assign alloc_base = alloc_place[9:0];
  assign alloc_slot = alloc_place[11:10];

  // banks: write register, macro, read data register
  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      bank_write #(
        .BANK(b)
      ) u_write (
        .clk(clk),
        .rst_n(reset_n),
        .alloc_valid(alloc_valid),
        .alloc_base(alloc_base),
        .alloc_slot(alloc_slot),
        .lane_data(lane_data),
        .ram_csb(ram_write_csb[b]),
        .ram_web(ram_write_web[b]),
        .ram_wmask(ram_write_wmask[4*b+3:4*b]),
        .ram_addr(ram_write_addr[9*b+8:9*b]),
        .ram_din(ram_write_din[32*b+31:32*b]),
        .test_mode(test_mode)
      );

      bank_ram u_ram (
        .clk(clk),
        .rst_n(reset_n),
        .w_csb(ram_write_csb[b]),
        .w_web(ram_write_web[b]),
        .w_wmask(ram_write_wmask[4*b+3:4*b]),
        .w_addr(ram_write_addr[9*b+8:9*b]),
        .w_din(ram_write_din[32*b+31:32*b]),
        .r_csb(ram_read_csb[b]),
        .r_addr(ram_read_addr[9*(b/4)+8:9*(b/4)]),
        .r_dout(ram_read_dout[32*b+31:32*b]),
        .test_mode(test_mode)
      );

      // the odd bank of a pair merges its partner's read data
      if (b % 2 == 1) begin : g_merge
        assign partner_data[32*b+31:32*b] = bank_data[32*b-1:32*b-32];
      end else begin : g_alone
        assign partner_data[32*b+31:32*b] = 32'b0;
      end

      bank_read u_read (
        .clk(clk),
        .rst_n(reset_n),
        .ram_csb(ram_read_csb[b]),
        .ram_dout(ram_read_dout[32*b+31:32*b]),
        .partner(partner_data[32*b+31:32*b]),
        .data(bank_data[32*b+31:32*b]),
        .test_mode(test_mode)
      );
    end
  endgenerate

  // read repeaters: west half banks 0 to 3, east half 4 to 7
  genvar h;
  generate
    for (h = 0; h < 2; h = h + 1) begin : g_half
      read_return #(
        .HALF(h)
      ) u_return (
        .clk(clk),
        .rst_n(reset_n),
        .req_valid(rd_valid),
        .req_bank(rd_bank),
        .req_addr(rd_addr),
        .ram_csb(ram_read_csb[4*h+3:4*h]),
        .ram_addr(ram_read_addr[9*h+8:9*h]),
        .pair_data({bank_data[128*h+127:128*h+96], bank_data[128*h+63:128*h+32]}),
        .ret_data(rd_data[32*h+31:32*h]),
        .test_mode(test_mode)
      );
    end
  endgenerate

  // trigger matching, read engine and event link
  event_builder u_event_builder (
    .clk(clk),
    .rst_n(reset_n),
    .trg_valid(trg_valid),
    .trg_stamp(trg_stamp),
    .trg_bunch_reset(trg_bunch_reset),
    .slot_state(slot_state),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_expired(slot_expired),
    .slot_count(slot_count),
    .slot_overflow(slot_overflow),
    .slot_release(slot_release),
    .rd_valid(rd_valid),
    .rd_bank(rd_bank),
    .rd_addr(rd_addr),
    .rd_data_west(rd_data[31:0]),
    .rd_data_east(rd_data[63:32]),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .evt_ready(evt_ready),
    .stat_trigger_drop(stat_trigger_drop),
    .stat_events(stat_events),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // top ring segment, between u_column1 and u_column2
  top_config u_top_config (
    .clk(clk),
    .rst_n(reset_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_in(ring_column1),
    .ring_load(ring_load),
    .ring_out(ring_top),
    .cfg_frame_length(cfg_frame_length),
    .cfg_strobe_spacing(cfg_strobe_spacing),
    .cfg_trigger_latency(cfg_trigger_latency),
    .cfg_loaded(cfg_loaded),
    .stat_trigger_drop(stat_trigger_drop),
    .stat_overflow(stat_overflow),
    .stat_events(stat_events),
    .stat_synchronized(stat_synchronized),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

endmodule
