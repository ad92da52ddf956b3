`timescale 1ns/1ps

module four_state_top_tb;

  localparam realtime CLOCK_PERIOD = 12.475;
  localparam realtime RING_PERIOD = 100.0;
  localparam realtime RESET_START = 1.0;
  localparam realtime RESET_LENGTH = 500.0;
  localparam realtime WATCH_LENGTH = 5000.0;
  localparam realtime SETTLING_TIME = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic trg_bunch_reset = 1'b0;
  logic ring_load = 1'b0;
  wire [767:0] mtx_window_sel;
  wire mtx_strobe;
  wire evt_valid;
  wire [15:0] evt_data;
  wire ring_out;
  wire [24:0] scan_out;

  // idle inputs but the bunch reset and the ring load, link always ready
  periphery dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .mtx_region_flag (2048'd0),
    .mtx_window_data (2048'd0),
    .mtx_window_sel  (mtx_window_sel),
    .mtx_strobe      (mtx_strobe),
    .trg_valid       (1'b0),
    .trg_stamp       (12'd0),
    .trg_bunch_reset (trg_bunch_reset),
    .evt_valid       (evt_valid),
    .evt_data        (evt_data),
    .evt_ready       (1'b1),
    .ring_in         (1'b0),
    .ring_load       (ring_load),
    .ring_out        (ring_out),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (25'd0),
    .scan_out        (scan_out)
  );

  // the ring clock starts at another phase, since the clocks are asynchronous
  always #(CLOCK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PERIOD * 0.37);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // both resets fall from unknown and are held for their minimum length
  initial begin
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    #(RESET_START);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // the partitions' cluster words are not ports of the top, so they are read inside
  localparam int OUTPUTS = 10;
  localparam string NAMES [OUTPUTS] = '{"mtx_strobe", "mtx_window_sel", "evt_valid", "ring_out", "scan_out", "evt_data",
    "u_column0.clu_data", "u_column1.clu_data", "u_column2.clu_data", "u_column3.clu_data"};
  localparam bit CONTROL [OUTPUTS] = '{1, 1, 1, 1, 1, 0, 0, 0, 0, 0};

  realtime first_unknown [OUTPUTS];
  int unknown [OUTPUTS];
  int samples;
  bit watching = 1'b0;

  function automatic bit is_unknown(int index);
    case (index)
      0: return $isunknown(mtx_strobe);
      1: return $isunknown(mtx_window_sel);
      2: return $isunknown(evt_valid);
      3: return $isunknown(ring_out);
      4: return $isunknown(scan_out);
      5: return $isunknown(evt_data);
      6: return $isunknown(dut.u_column0.clu_data);
      7: return $isunknown(dut.u_column1.clu_data);
      8: return $isunknown(dut.u_column2.clu_data);
      default: return $isunknown(dut.u_column3.clu_data);
    endcase
  endfunction

  task automatic sample();
    samples++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (is_unknown(i)) begin
        if (unknown[i] == 0)
          first_unknown[i] = $realtime;
        unknown[i]++;
      end
    end
  endtask

  // sampled in the middle of each cycle of either clock
  always @(negedge clk)
    if (watching)
      sample();

  always @(negedge ring_clk)
    if (watching)
      sample();

  initial begin
    int failed;
    samples = 0;
    for (int i = 0; i < OUTPUTS; i++)
      unknown[i] = 0;
    #(RESET_START + RESET_LENGTH);
    watching = 1'b1;
    #(WATCH_LENGTH);
    watching = 1'b0;

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0)
        $display("%s: known in all %0d samples%s", NAMES[i], samples, CONTROL[i] ? "" : " (data)");
      else
        $display("%s: unknown in %0d of %0d samples, first at %.3f ns%s", NAMES[i], unknown[i], samples,
          first_unknown[i], CONTROL[i] ? "" : " (data)");
      if (CONTROL[i] && unknown[i] != 0)
        failed++;
    end
    if (failed == 0)
      $display("FOUR STATE PASS: periphery, every control output known from %.0f to %.0f ns",
        RESET_START + RESET_LENGTH, RESET_START + RESET_LENGTH + WATCH_LENGTH);
    else
      $error("FOUR STATE FAIL: periphery, %0d control outputs unknown after reset", failed);

    reset_rounds();
    $finish;
  end

  // the configuration as the frame logic gets it, from the hook that fits the design under test
  localparam int FIELDS = 3;
  localparam string FIELD_NAMES [FIELDS] = '{"frame_length", "strobe_spacing", "trigger_latency"};

  string hook = "";
  logic loaded;
  logic [34:0] config_data;
  logic toggle;

  bit load_watching = 1'b0;
  int loaded_samples;
  int taken_unknown;
  int field_unknown [FIELDS];
  realtime first_field_unknown [FIELDS];

  function automatic bit field_is_unknown(int index);
    case (index)
      0: return $isunknown(config_data[7:0]);
      1: return $isunknown(config_data[23:8]);
      default: return $isunknown(config_data[34:24]);
    endcase
  endfunction

  always @(negedge clk)
    if (load_watching) begin
      if ($isunknown(config_data))
        taken_unknown++;
      if (loaded !== 1'b0) begin
        loaded_samples++;
        for (int i = 0; i < FIELDS; i++)
          if (field_is_unknown(i) || $isunknown(loaded)) begin
            if (field_unknown[i] == 0)
              first_field_unknown[i] = $realtime;
            field_unknown[i]++;
          end
      end
    end

  // clock edges, to place a ring load against a load after a reset. The period is measured,
  // since the half period is rounded to the time precision.
  realtime clock_rise = 0.0;
  realtime clock_step = CLOCK_PERIOD;
  realtime ring_rise = 0.0;
  int release_edges = 0;
  int target_number = 0;
  realtime target_time = 0.0;

  always @(posedge clk) begin
    if (clock_rise > 0.0)
      clock_step = $realtime - clock_rise;
    clock_rise = $realtime;
    if (load_watching) begin
      release_edges++;
      if (release_edges == target_number)
        target_time = $realtime;
    end
  end

  always @(posedge ring_clk)
    ring_rise = $realtime;

  function automatic realtime next_clock_edge(realtime moment);
    return clock_rise + $ceil((moment - clock_rise) / clock_step) * clock_step;
  endfunction

  // A reset of clk alone, and a ring load whose edge falls 3 to 7 ns before clk edge
  // edge_number after the reset, where the crossing loads held with no toggle to show it
  // stable. Edge 5 takes the pending load. Edge 6 is where a crossing that compares the toggle
  // with its reset value would load again when the toggle stood at 1; a load there is not
  // required, so that round checks only what loaded shows. A bunch reset at the fourth edge lets the first
  // frame open as early as the configuration allows.
  task automatic reset_under_load(string name, bit toggle_before, int edge_number, bit load_required = 1'b1);
    realtime load_edge;
    realtime target_edge;
    logic toggle_at_reset;
    int failed;

    load_edge = ring_rise + 8.0 * RING_PERIOD;
    target_edge = next_clock_edge(load_edge);
    while (target_edge - load_edge < 3.0 || target_edge - load_edge > 7.0) begin
      load_edge += RING_PERIOD;
      target_edge = next_clock_edge(load_edge);
    end

    loaded_samples = 0;
    taken_unknown = 0;
    for (int i = 0; i < FIELDS; i++)
      field_unknown[i] = 0;
    release_edges = 0;
    target_number = edge_number;
    target_time = 0.0;
    fork
      begin
        #(load_edge - 0.5 * RING_PERIOD - $realtime);
        ring_load = 1'b1;
        #(RING_PERIOD);
        ring_load = 1'b0;
      end
      begin
        #(target_edge - (edge_number - 0.5) * clock_step - RESET_LENGTH - $realtime);
        rst_n = 1'b0;
        toggle_at_reset = toggle;
        #(RESET_LENGTH);
        rst_n = 1'b1;
        load_watching = 1'b1;
        #(3.0 * clock_step);
        trg_bunch_reset = 1'b1;
        #(clock_step);
        trg_bunch_reset = 1'b0;
        #(WATCH_LENGTH);
        load_watching = 1'b0;
      end
    join
    $display("%s: toggle %b before the clk reset, ring load at %.3f ns, held unknown to %.3f ns, clk edge %0d at %.3f ns",
      name, toggle_at_reset, load_edge, load_edge + SETTLING_TIME, edge_number, target_time);

    failed = 0;
    if (toggle_at_reset !== toggle_before) begin
      $display("%s: the toggle was not %b before the clk reset", name, toggle_before);
      failed++;
    end
    if (target_time <= load_edge || target_time >= load_edge + SETTLING_TIME) begin
      $display("%s: clk edge %0d missed the settling time of held", name, edge_number);
      failed++;
    end
    if (hook == "") begin
      $display("%s: no hook, neither the crossing nor the held register was found", name);
      failed++;
    end
    else if (taken_unknown == 0 && load_required) begin
      $display("%s: no load took held while unknown (%s)", name, hook);
      failed++;
    end
    else if (loaded_samples == 0) begin
      $display("%s: loaded never rose (%s)", name, hook);
      failed++;
    end
    else begin
      $display("%s: configuration taken unknown, in %0d samples after the clk reset (%s)", name, taken_unknown, hook);
      for (int i = 0; i < FIELDS; i++) begin
        if (field_unknown[i] == 0)
          $display("%s: %s: known in all %0d samples while loaded (%s)", name, FIELD_NAMES[i], loaded_samples, hook);
        else begin
          $display("%s: %s: unknown in %0d of %0d samples while loaded, first at %.3f ns (%s)", name, FIELD_NAMES[i],
            field_unknown[i], loaded_samples, first_field_unknown[i], hook);
          failed++;
        end
      end
    end
    if (failed == 0)
      $display("FOUR STATE PASS: periphery, %s, no unknown configuration while loaded", name);
    else
      $error("FOUR STATE FAIL: periphery, %s, %0d unknown after a ring load at a load after a clk reset", name, failed);
  endtask

  // the ring's first edge after its reset leaves the toggle high, and each round's load moves it
  task automatic reset_rounds();
    reset_under_load("toggle high, pending load", 1'b1, 5);
    reset_under_load("toggle low, pending load", 1'b0, 5);
    reset_under_load("toggle high, mismatch reload", 1'b1, 6, 1'b0);
  endtask

endmodule

// Held is unknown for its settling time after each ring load edge. The moved toggle reaches
// the synchronizer as late as that time allows, and its first sample resolves to the old value.
module top_rtl_hook;

  initial
    four_state_top_tb.hook = "rtl";

  logic toggle_old;

  // stage is a variable, so after the release it keeps the old value until the next edge
  always @(posedge four_state_top_tb.ring_clk)
    if (four_state_top_tb.ring_load === 1'b1) begin
      toggle_old = four_state_top_tb.dut.u_top_config.u_config_crossing.u_toggle_sync.stage;
      force four_state_top_tb.dut.u_top_config.u_config_crossing.u_toggle_sync.stage = toggle_old;
      force four_state_top_tb.dut.u_top_config.u_config_crossing.held = 35'bx;
      #(four_state_top_tb.SETTLING_TIME);
      release four_state_top_tb.dut.u_top_config.u_config_crossing.held;
      @(posedge four_state_top_tb.clk);
      @(negedge four_state_top_tb.clk);
      release four_state_top_tb.dut.u_top_config.u_config_crossing.u_toggle_sync.stage;
    end

  always @* begin
    four_state_top_tb.loaded = four_state_top_tb.dut.u_top_config.u_config_crossing.loaded;
    four_state_top_tb.config_data = four_state_top_tb.dut.u_top_config.u_config_crossing.data;
    four_state_top_tb.toggle = four_state_top_tb.dut.u_top_config.u_config_crossing.toggle;
  end

endmodule

// the same in the synthesized netlist, where held and the crossing are flat
`define TOP_HELD { \
  four_state_top_tb.dut.\u_top_config.held[34] , \
  four_state_top_tb.dut.\u_top_config.held[33] , \
  four_state_top_tb.dut.\u_top_config.held[32] , \
  four_state_top_tb.dut.\u_top_config.held[31] , \
  four_state_top_tb.dut.\u_top_config.held[30] , \
  four_state_top_tb.dut.\u_top_config.held[29] , \
  four_state_top_tb.dut.\u_top_config.held[28] , \
  four_state_top_tb.dut.\u_top_config.held[27] , \
  four_state_top_tb.dut.\u_top_config.held[26] , \
  four_state_top_tb.dut.\u_top_config.held[25] , \
  four_state_top_tb.dut.\u_top_config.held[24] , \
  four_state_top_tb.dut.\u_top_config.held[23] , \
  four_state_top_tb.dut.\u_top_config.held[22] , \
  four_state_top_tb.dut.\u_top_config.held[21] , \
  four_state_top_tb.dut.\u_top_config.held[20] , \
  four_state_top_tb.dut.\u_top_config.held[19] , \
  four_state_top_tb.dut.\u_top_config.held[18] , \
  four_state_top_tb.dut.\u_top_config.held[17] , \
  four_state_top_tb.dut.\u_top_config.held[16] , \
  four_state_top_tb.dut.\u_top_config.held[15] , \
  four_state_top_tb.dut.\u_top_config.held[14] , \
  four_state_top_tb.dut.\u_top_config.held[13] , \
  four_state_top_tb.dut.\u_top_config.held[12] , \
  four_state_top_tb.dut.\u_top_config.held[11] , \
  four_state_top_tb.dut.\u_top_config.held[10] , \
  four_state_top_tb.dut.\u_top_config.held[9] , \
  four_state_top_tb.dut.\u_top_config.held[8] , \
  four_state_top_tb.dut.\u_top_config.held[7] , \
  four_state_top_tb.dut.\u_top_config.held[6] , \
  four_state_top_tb.dut.\u_top_config.held[5] , \
  four_state_top_tb.dut.\u_top_config.held[4] , \
  four_state_top_tb.dut.\u_top_config.held[3] , \
  four_state_top_tb.dut.\u_top_config.held[2] , \
  four_state_top_tb.dut.\u_top_config.held[1] , \
  four_state_top_tb.dut.\u_top_config.held[0]  \
}

module top_netlist_hook;

  initial
    four_state_top_tb.hook = "netlist";

  logic toggle_old;

  // stage is a net here, so it is released after the edge at which its flop takes the new toggle
  always @(posedge four_state_top_tb.ring_clk)
    if (four_state_top_tb.ring_load === 1'b1) begin
      toggle_old = four_state_top_tb.dut.\u_top_config.u_config_crossing.u_toggle_sync.stage ;
      force four_state_top_tb.dut.\u_top_config.u_config_crossing.u_toggle_sync.stage = toggle_old;
      force `TOP_HELD = 35'bx;
      #(four_state_top_tb.SETTLING_TIME);
      release `TOP_HELD;
      @(posedge four_state_top_tb.clk);
      @(posedge four_state_top_tb.clk);
      @(negedge four_state_top_tb.clk);
      release four_state_top_tb.dut.\u_top_config.u_config_crossing.u_toggle_sync.stage ;
    end

  always @* begin
    four_state_top_tb.loaded = four_state_top_tb.dut.\u_top_config.u_config_crossing.settled$_DFF_PN0_ .Q;
    four_state_top_tb.toggle = four_state_top_tb.dut.\u_top_config.u_config_crossing.toggle ;
    four_state_top_tb.config_data = {
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[34]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[33]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[32]$_DFFE_PN1P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[31]$_DFFE_PN1P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[30]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[29]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[28]$_DFFE_PN1P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[27]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[26]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[25]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[24]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[23]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[22]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[21]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[20]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[19]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[18]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[17]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[16]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[15]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[14]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[13]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[12]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[11]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[10]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[9]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[8]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[7]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[6]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[5]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[4]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[3]$_DFFE_PN1P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[2]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[1]$_DFFE_PN0P_ .Q,
      four_state_top_tb.dut.\u_top_config.u_config_crossing.data[0]$_DFFE_PN0P_ .Q
    };
  end

endmodule

// only the hook whose place exists is bound
bind four_state_top_tb.dut.u_top_config.u_config_crossing top_rtl_hook rtl_hook();
bind four_state_top_tb.dut.\u_top_config.held[0]$_DFFE_PP_  top_netlist_hook netlist_hook();
