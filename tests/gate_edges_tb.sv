module gate_edges_tb;

  // the partition's bench drives the workload; this bench only watches the gated clocks and their registers
  column_readout_tb bench ();

  localparam int COLUMNS = 32;
  localparam int SLOTS = 4;
  localparam int TOKEN = COLUMNS;
  localparam int DATA = COLUMNS + 1;
  localparam int HELD = COLUMNS + 2;
  localparam int GROUPS = COLUMNS + 3;
  localparam int WIDTH = 65;
  localparam int OLDER = COLUMNS * (1 + SLOTS) + 12;

  // probe points
  // a routed netlist keeps instance names but not net names, so the netlist probes are the gates' GCLK pins
  // and the registers' Q pins
  wire gate_clock [GROUPS];
  wire [WIDTH-1:0] state [GROUPS];
  wire older_clock [OLDER];
  wire frame_load;
  int registers [GROUPS];

`ifdef NETLIST
  `include "gate_edges_probes.svh"
`else
`define FETCH_CONTROL(unit) {unit.window_sel, unit.fresh, unit.select_valid, unit.capture_valid, unit.capture_index, \
    unit.read_pointer, unit.write_pointer, unit.buffer_count, unit.entry_follow, unit.chained}
`define TOKEN_STATE(unit) {unit.owner, unit.grant, unit.grant_valid}

  for (genvar k = 0; k < COLUMNS; k++) begin : fetch
    assign gate_clock[k] = bench.dut.g_dcol[k].u_fetch.u_control_gate.u_cell.GCLK;
    assign state[k] = WIDTH'(`FETCH_CONTROL(bench.dut.g_dcol[k].u_fetch));
    assign older_clock[k * (1 + SLOTS)] = bench.dut.g_dcol[k].u_fetch.u_flag_gate.u_cell.GCLK;
    for (genvar s = 0; s < SLOTS; s++) begin : entry
      assign older_clock[k * (1 + SLOTS) + 1 + s] = bench.dut.g_dcol[k].u_fetch.g_entry[s].u_entry_gate.u_cell.GCLK;
    end
    initial registers[k] = $bits(`FETCH_CONTROL(bench.dut.g_dcol[k].u_fetch));
  end

  assign gate_clock[TOKEN] = bench.dut.u_token_chain.u_token_gate.u_cell.GCLK;
  assign state[TOKEN] = WIDTH'(`TOKEN_STATE(bench.dut.u_token_chain));
  assign gate_clock[DATA] = bench.dut.u_column_config.u_crossing.u_data_gate.u_cell.GCLK;
  assign state[DATA] = WIDTH'(bench.dut.u_column_config.u_crossing.data);
  assign gate_clock[HELD] = bench.dut.u_column_config.u_held_gate.u_cell.GCLK;
  assign state[HELD] = WIDTH'(bench.dut.u_column_config.held);

  initial begin
    registers[TOKEN] = $bits(`TOKEN_STATE(bench.dut.u_token_chain));
    registers[DATA] = $bits(bench.dut.u_column_config.u_crossing.data);
    registers[HELD] = $bits(bench.dut.u_column_config.held);
  end

  for (genvar s = 0; s < 4; s++) begin : mux_group
    assign older_clock[COLUMNS * (1 + SLOTS) + s] = bench.dut.u_window_mux.g_group[s].u_group_gate.u_cell.GCLK;
  end
  assign older_clock[COLUMNS * (1 + SLOTS) + 4] = bench.dut.u_window_mux.u_out_gate.u_cell.GCLK;
  for (genvar s = 0; s < 4; s++) begin : encoder_entry
    assign older_clock[COLUMNS * (1 + SLOTS) + 5 + s] = bench.dut.u_cluster_encoder.g_entry[s].u_entry_gate.u_cell.GCLK;
  end
  assign older_clock[COLUMNS * (1 + SLOTS) + 9] = bench.dut.u_cluster_encoder.u_current_gate.u_cell.GCLK;
  assign older_clock[COLUMNS * (1 + SLOTS) + 10] = bench.dut.u_cluster_port.u_output_gate.u_cell.GCLK;
  assign older_clock[COLUMNS * (1 + SLOTS) + 11] = bench.dut.u_cluster_port.u_skid_gate.u_cell.GCLK;
  assign frame_load = bench.dut.u_cluster_port.frame_load;
`endif

  // spoiled run for the check itself: +open_control_gate=K holds the fetch control gate of double-column K open
`ifdef NETLIST
  `include "gate_edges_open_gate.svh"
`else
  for (genvar k = 0; k < COLUMNS; k++) begin : open_gate
    initial begin
      int open_column;
      if ($value$plusargs("open_control_gate=%d", open_column) && open_column == k) begin
        force bench.dut.g_dcol[k].u_fetch.u_control_gate.u_cell.SCE = 1'b1;
      end
    end
  end
`endif

  // names, in the order of the probes
  string group_name [GROUPS];
  string group_gate [GROUPS];
  string older_name [OLDER];
  string older_kind [OLDER];

  initial begin
    for (int k = 0; k < COLUMNS; k++) begin
      group_name[k] = $sformatf("fetch[%0d]", k);
      group_gate[k] = $sformatf("g_dcol[%0d].u_fetch.u_control_gate", k);
      older_name[k * (1 + SLOTS)] = $sformatf("g_dcol[%0d].u_fetch.u_flag_gate", k);
      older_kind[k * (1 + SLOTS)] = "fetch_flags";
      for (int s = 0; s < SLOTS; s++) begin
        older_name[k * (1 + SLOTS) + 1 + s] = $sformatf("g_dcol[%0d].u_fetch.g_entry[%0d].u_entry_gate", k, s);
        older_kind[k * (1 + SLOTS) + 1 + s] = "fetch_entries";
      end
    end
    group_name[TOKEN] = "token_chain";
    group_gate[TOKEN] = "u_token_chain.u_token_gate";
    group_name[DATA] = "config_data";
    group_gate[DATA] = "u_column_config.u_crossing.u_data_gate";
    group_name[HELD] = "held_mask";
    group_gate[HELD] = "u_column_config.u_held_gate";
    for (int s = 0; s < 4; s++) begin
      older_name[COLUMNS * (1 + SLOTS) + s] = $sformatf("u_window_mux.g_group[%0d].u_group_gate", s);
      older_kind[COLUMNS * (1 + SLOTS) + s] = "mux_groups";
      older_name[COLUMNS * (1 + SLOTS) + 5 + s] = $sformatf("u_cluster_encoder.g_entry[%0d].u_entry_gate", s);
      older_kind[COLUMNS * (1 + SLOTS) + 5 + s] = "encoder_entries";
    end
    older_name[COLUMNS * (1 + SLOTS) + 4] = "u_window_mux.u_out_gate";
    older_kind[COLUMNS * (1 + SLOTS) + 4] = "mux_output";
    older_name[COLUMNS * (1 + SLOTS) + 9] = "u_cluster_encoder.u_current_gate";
    older_kind[COLUMNS * (1 + SLOTS) + 9] = "encoder_current";
    older_name[COLUMNS * (1 + SLOTS) + 10] = "u_cluster_port.u_output_gate";
    older_kind[COLUMNS * (1 + SLOTS) + 10] = "port_output";
    older_name[COLUMNS * (1 + SLOTS) + 11] = "u_cluster_port.u_skid_gate";
    older_kind[COLUMNS * (1 + SLOTS) + 11] = "port_skid";
  end

  // Counting starts where each domain's reset is released. A cycle runs from one falling edge of its clock to
  // the next, so it holds one rising edge; the registers are sampled at the falling edges, where they are
  // settled, and a group's edges are charged to the cycle they fall in.
  bit clk_counting = 1'b0;
  bit ring_counting = 1'b0;
  int clk_cycles = 0;
  int ring_cycles = 0;
  int clk_edges_now = 0;
  int ring_edges_now = 0;
  int frame_loads = 0;
  int load_cycles = 0;
  int load_pulses = 0;
  int ring_starts = 0;
  bit load_last = 1'b0;
  int edges_now [GROUPS];
  int edges [GROUPS];
  int changing [GROUPS];
  int idle [GROUPS];
  int missed [GROUPS];
  int cycles [GROUPS];
  logic [WIDTH-1:0] state_last [GROUPS];
  int older_now [OLDER];
  int older_edges [OLDER];

  function automatic void account(int g, int domain_edges);
    cycles[g] += domain_edges;
    edges[g] += edges_now[g];
    if (state[g] !== state_last[g]) begin
      if (edges_now[g] == 0) begin
        missed[g]++;
      end else begin
        changing[g]++;
        idle[g] += edges_now[g] - 1;
      end
    end else begin
      idle[g] += edges_now[g];
    end
    state_last[g] = state[g];
    edges_now[g] = 0;
  endfunction

  // reset release of each domain
  int clk_releases = 0;

  always @(posedge bench.rst_n) begin
    clk_counting = 1'b1;
    clk_releases++;
    for (int g = 0; g < HELD; g++) begin
      edges_now[g] = 0;
      state_last[g] = state[g];
    end
  end

  always @(negedge bench.rst_n) begin
    clk_counting = 1'b0;
  end

  always @(posedge bench.ring_rst_n) begin
    ring_counting = 1'b1;
    ring_starts++;
    edges_now[HELD] = 0;
    state_last[HELD] = state[HELD];
  end

  always @(negedge bench.ring_rst_n) begin
    ring_counting = 1'b0;
  end

  // edges
  for (genvar g = 0; g < GROUPS; g++) begin : group
    always @(posedge gate_clock[g]) begin
      if (g == HELD ? ring_counting : clk_counting) begin
        edges_now[g]++;
      end
    end
  end

  for (genvar i = 0; i < OLDER; i++) begin : older
    always @(posedge older_clock[i]) begin
      if (clk_counting) begin
        older_now[i]++;
      end
    end
  end

  always @(posedge bench.clk) begin
    if (clk_counting) begin
      clk_edges_now++;
    end
  end

  always @(posedge bench.ring_clk) begin
    if (ring_counting) begin
      ring_edges_now++;
      if (bench.ring_load === 1'b1) begin
        load_cycles++;
        if (!load_last) begin
          load_pulses++;
        end
      end
      load_last = bench.ring_load === 1'b1;
    end
  end

  // cycles
  always @(negedge bench.clk) begin
    if (clk_counting) begin
      clk_cycles += clk_edges_now;
      if (frame_load === 1'b1) begin
        frame_loads++;
      end
      for (int g = 0; g < HELD; g++) begin
        account(g, clk_edges_now);
      end
      for (int i = 0; i < OLDER; i++) begin
        older_edges[i] += older_now[i];
      end
    end
    clk_edges_now = 0;
    for (int i = 0; i < OLDER; i++) begin
      older_now[i] = 0;
    end
  end

  always @(negedge bench.ring_clk) begin
    if (ring_counting) begin
      ring_cycles += ring_edges_now;
      account(HELD, ring_edges_now);
    end
    ring_edges_now = 0;
  end

  // The bounds: a fetch unit and the token chain may take one idle edge per frame load, the configuration
  // data one edge per ring load and START_LOADS after a reset, and the held mask one edge per ring_clk cycle
  // with ring_load high, one more, and the start edge of each ring reset.
  // The crossing loads twice after a reset: once at its pending load, as soon as the ring runs, and once more
  // a cycle later, when the toggle of the ring's first edge arrives through its extra flop.
  // The clk gates are open in reset, and the reset synchronizer holds the domain in reset up to the second edge
  // after rst_n rises, so each release adds two edges to every clk group.
  localparam int START_LOADS = 2;
  localparam int RELEASE_EDGES = 2;

  function automatic int bound_of(int g);
    if (g == DATA) begin
      return START_LOADS + load_pulses + RELEASE_EDGES * clk_releases;
    end else if (g == HELD) begin
      return 1 + load_cycles + ring_starts;
    end
    return frame_loads + RELEASE_EDGES * clk_releases;
  endfunction

  function automatic int bounded_of(int g);
    return g == DATA || g == HELD ? edges[g] : idle[g];
  endfunction

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // report
  final begin
    string reason;
    string kinds [$];
    longint gated;
    longint ungated;
    $display("gate edges over %0d clk cycles of %0.3f ns and %0d ring_clk cycles: %0d frame loads, %0d ring loads in %0d cycles, %0d ring starts",
             clk_cycles, bench.clock_period, ring_cycles, frame_loads, load_pulses, load_cycles, ring_starts);
    $display("the bound is on idle edges for the fetch units and the token chain, on all edges for the configuration data and held mask");
    $display("group        registers  cycles   edges  changing   idle  bound  missed");
    for (int g = 0; g < GROUPS; g++) begin
      $display("%s %9d  %6d  %6d  %8d  %5d  %5d  %6d", padded(group_name[g], 12), registers[g], cycles[g], edges[g], changing[g],
               idle[g], bound_of(g), missed[g]);
    end

    // older gates by kind
    $display("older gates      gates   edges");
    for (int i = 0; i < OLDER; i++) begin
      bit known;
      known = 1'b0;
      foreach (kinds[n]) begin
        known |= kinds[n] == older_kind[i];
      end
      if (!known) begin
        kinds.push_back(older_kind[i]);
      end
    end
    foreach (kinds[n]) begin
      int count;
      int sum;
      count = 0;
      sum = 0;
      for (int i = 0; i < OLDER; i++) begin
        if (older_kind[i] == kinds[n]) begin
          count++;
          sum += older_edges[i];
        end
      end
      $display("%s %5d  %6d", padded(kinds[n], 15), count, sum);
    end

    // clock pin edges at the new groups' registers, with the gates and as they were without them
    gated = 0;
    ungated = 0;
    for (int g = 0; g < GROUPS; g++) begin
      gated += longint'(registers[g]) * edges[g];
      ungated += longint'(registers[g]) * cycles[g];
    end
    $display("register clock edges: %0d gated, %0d ungated (%0.1f%%)", gated, ungated,
             ungated > 0 ? 100.0 * gated / ungated : 0.0);
    for (int g = 0; g < GROUPS; g++) begin
      $display("gate %s %0d %0d", group_gate[g], registers[g], edges[g]);
    end
    for (int i = 0; i < OLDER; i++) begin
      $display("gate %s 0 %0d", older_name[i], older_edges[i]);
    end

    reason = "";
    // Every group must be seen clocked and changing, so that a probe on a dead net cannot pass. The
    // configuration data keeps its reset value unless the ring loads another mask, so it is held to its
    // edges alone when the run has no ring load.
    for (int g = 0; g < GROUPS; g++) begin
      if (edges[g] == 0 || (changing[g] == 0 && !(g == DATA && load_pulses == 0))) begin
        reason = {reason, $sformatf(", %s has %0d edges and %0d with a change", group_name[g], edges[g], changing[g])};
      end
      if (bounded_of(g) > bound_of(g)) begin
        string counted;
        counted = g == DATA || g == HELD ? "clocked" : "idle";
        reason = {reason, $sformatf(", %s has %0d %s edges above its bound of %0d", group_name[g], bounded_of(g),
                                    counted, bound_of(g))};
      end
      if (missed[g] > 0) begin
        reason = {reason, $sformatf(", %s changed without an edge %0d times", group_name[g], missed[g])};
      end
    end
    if (clk_cycles == 0 || ring_cycles == 0 || frame_loads == 0) begin
      reason = {reason, ", no cycle or frame load counted"};
    end
    if (reason == "") begin
      $display("gate edges: PASS, %0d groups within their bounds over %0d cycles, no register change without an edge",
               GROUPS, clk_cycles);
    end else begin
      $display("gate edges: FAIL%s", reason);
      $error("gate edges: every gated group must stay within its bound and change only at an edge of its clock");
    end
  end

endmodule
