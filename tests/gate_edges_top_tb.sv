module gate_edges_top_tb;

  // the top's bench drives the workload; this bench only watches the gated clocks and their registers
  periphery_tb bench ();

  localparam int SLOTS = 4;
  localparam int CONFIG = SLOTS;
  localparam int OVERFLOWS = SLOTS + 1;
  localparam int DROPS = SLOTS + 2;
  localparam int QUEUED = SLOTS + 3;
  localparam int EVENTS = SLOTS + 4;
  localparam int ENTRY = SLOTS + 5;
  localparam int HEADER = 2 * SLOTS + 5;
  localparam int GROUPS = 2 * SLOTS + 6;
  localparam int WIDTH = 60;

  // probe points, written by tests/run_gate_edges_top.sh from its list of groups: the gates' GCLK pins, the
  // registers' values (their Q pins in a netlist), the register counts, the names and the case's forces
  wire gate_clock [GROUPS];
  wire [WIDTH-1:0] state [GROUPS];
  int registers [GROUPS];
  string group_name [GROUPS];
  string group_gate [GROUPS];

  `include "gate_edges_top_probes.svh"

  // Counting starts where each domain's reset is released. A cycle runs from one falling edge of clk to the
  // next, so it holds one rising edge; the registers and the outputs are sampled at the falling edges, where
  // they are settled, and the inputs at the rising edges, since the bench drives them at the falling edges.
  bit clk_counting = 1'b0;
  bit ring_counting = 1'b0;
  int clk_cycles = 0;
  int clk_edges_now = 0;
  int clk_releases = 0;
  int ring_starts = 0;
  int load_pulses = 0;
  bit load_last = 1'b0;
  int edges_now [GROUPS];
  int edges [GROUPS];
  int changing [GROUPS];
  int idle [GROUPS];
  int missed [GROUPS];
  int cycles [GROUPS];
  logic [WIDTH-1:0] state_last [GROUPS];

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
  always @(posedge bench.rst_n) begin
    clk_counting = 1'b1;
    clk_releases++;
    for (int g = 0; g < GROUPS; g++) begin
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
  end

  always @(negedge bench.ring_rst_n) begin
    ring_counting = 1'b0;
  end

  // edges
  for (genvar g = 0; g < GROUPS; g++) begin : group
    always @(posedge gate_clock[g]) begin
      if (clk_counting) begin
        edges_now[g]++;
      end
    end
  end

  always @(posedge bench.ring_clk) begin
    if (ring_counting) begin
      if (bench.ring_load === 1'b1 && !load_last) begin
        load_pulses++;
      end
      load_last = bench.ring_load === 1'b1;
    end
  end

  // What the ports show: strobe edges and frames, triggers and bunch resets, and the link's words by
  // their place in the event (header 0, header 1, header 2 with the word count, two per word, trailer).
  localparam int AT_HEADER0 = 0;
  localparam int AT_HEADER1 = 1;
  localparam int AT_HEADER2 = 2;
  localparam int AT_WORDS = 3;
  localparam int AT_TRAILER = 4;

  int strobe_edges = 0;
  int frames = 0;
  int triggers = 0;
  int bunch_resets = 0;
  int trailer_stalls = 0;
  int events_sent = 0;
  int link_place = AT_HEADER0;
  int halves_left = 0;
  bit strobe_now = 1'b0;
  bit strobe_last = 1'b0;
  bit valid_now = 1'b0;
  logic [15:0] data_now;

  always @(posedge bench.clk) begin
    if (clk_counting) begin
      clk_edges_now++;
      if (strobe_now) begin
        strobe_edges++;
      end
      if (bench.trg_valid === 1'b1) begin
        triggers++;
      end
      if (bench.trg_bunch_reset === 1'b1) begin
        bunch_resets++;
      end
      if (valid_now && bench.evt_ready !== 1'b1 && link_place == AT_TRAILER) begin
        trailer_stalls++;
      end
      if (valid_now && bench.evt_ready === 1'b1) begin
        case (link_place)
          AT_HEADER0: link_place = AT_HEADER1;
          AT_HEADER1: link_place = AT_HEADER2;
          AT_HEADER2: begin
            halves_left = 2 * int'(data_now[10:0]);
            link_place = halves_left == 0 ? AT_TRAILER : AT_WORDS;
          end
          AT_WORDS: begin
            halves_left--;
            if (halves_left == 0) begin
              link_place = AT_TRAILER;
            end
          end
          default: begin
            events_sent++;
            link_place = AT_HEADER0;
          end
        endcase
      end
    end else begin
      link_place = AT_HEADER0;
    end
  end

  // cycles
  always @(negedge bench.clk) begin
    if (clk_counting) begin
      clk_cycles += clk_edges_now;
      for (int g = 0; g < GROUPS; g++) begin
        account(g, clk_edges_now);
      end
      strobe_now = bench.mtx_strobe === 1'b1;
      if (strobe_now && !strobe_last) begin
        frames++;
      end
      strobe_last = strobe_now;
      valid_now = bench.evt_valid === 1'b1;
      data_now = bench.evt_data;
    end
    clk_edges_now = 0;
  end

  // The bounds, on the edges at which none of a group's registers changes. Each gate is open in every cycle
  // in which one of its registers can change, and in reset, so beyond the two edges after each release of
  // the clk reset (the reset synchronizer holds the domain in reset up to the second edge after rst_n rises):
  // - the slots' age limits and the overflow and dropped trigger counts take no idle edge;
  // - the queued counts take one where a push and a pop meet on one slot, at most one per trigger;
  // - the sent event count is clocked while a trailer waits on the link, so it takes one per cycle in which
  //   the link holds a trailer that is not taken;
  // - a slot's entry gate is open through every strobe and at the completion, and the slot may take an idle
  //   edge at each strobe edge, at each frame's completion and where a bunch reset meets a possible open;
  //   the ports do not show which slot a frame has, so each slot is held to the sum over all frames;
  // - the event header loads while a descriptor waits and no event is active, once at its advance (at most
  //   one per trigger) and once per cycle in which the previous trailer waits on the link.
  // The configuration data is held on all its edges, as in the partition: two loads after a reset, one per
  // ring load and the release edges. The entry gates and the header gate have no reset term.
  localparam int START_LOADS = 2;
  localparam int RELEASE_EDGES = 2;

  function automatic int bound_of(int g);
    int release_edges;
    release_edges = RELEASE_EDGES * clk_releases;
    if (g == CONFIG) begin
      return START_LOADS + load_pulses + release_edges;
    end else if (g == QUEUED) begin
      return release_edges + triggers;
    end else if (g == EVENTS) begin
      return release_edges + trailer_stalls;
    end else if (g >= ENTRY && g < ENTRY + SLOTS) begin
      return strobe_edges + frames + bunch_resets;
    end else if (g == HEADER) begin
      return triggers + trailer_stalls;
    end
    return release_edges;
  endfunction

  function automatic int bounded_of(int g);
    return g == CONFIG ? edges[g] : idle[g];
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
    longint gated;
    longint ungated;
    $display("gate edges over %0d clk cycles of %0.3f ns: %0d frames with %0d strobe edges, %0d triggers, %0d bunch resets, %0d events sent, %0d cycles with a trailer not taken, %0d ring loads, %0d ring starts",
             clk_cycles, bench.clk_period_ns, frames, strobe_edges, triggers, bunch_resets, events_sent, trailer_stalls,
             load_pulses, ring_starts);
    $display("the bound is on idle edges, on all edges for the configuration data");
    $display("group            registers  cycles   edges  changing   idle  bound  missed");
    for (int g = 0; g < GROUPS; g++) begin
      $display("%s %9d  %6d  %6d  %8d  %5d  %5d  %6d", padded(group_name[g], 16), registers[g], cycles[g], edges[g],
               changing[g], idle[g], bound_of(g), missed[g]);
    end

    // clock pin edges at the groups' registers, with the gates and as they would be on the free clock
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

    // Every group must be seen clocked, and each that the workload moves seen changing, so that a probe on a
    // dead net cannot pass. The workload overflows no frame and drops no trigger, and the configuration data
    // keeps its reset value unless the ring loads another.
    reason = "";
    for (int g = 0; g < GROUPS; g++) begin
      if (edges[g] == 0 || (changing[g] == 0 && g != OVERFLOWS && g != DROPS && !(g == CONFIG && load_pulses == 0))) begin
        reason = {reason, $sformatf(", %s has %0d edges and %0d with a change", group_name[g], edges[g], changing[g])};
      end
      if (bounded_of(g) > bound_of(g)) begin
        reason = {reason, $sformatf(", %s has %0d %s edges above its bound of %0d", group_name[g], bounded_of(g),
                                    g == CONFIG ? "clocked" : "idle", bound_of(g))};
      end
      if (missed[g] > 0) begin
        reason = {reason, $sformatf(", %s changed without an edge %0d times", group_name[g], missed[g])};
      end
    end
    if (clk_cycles == 0 || frames == 0 || events_sent == 0) begin
      reason = {reason, ", no cycle, frame or event counted"};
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
