module bank_clocks_tb;

  // the top-level bench drives the traffic; this bench only watches the banks' clock and select pins
  periphery_tb bench ();

  localparam int BANKS = 8;
  localparam int PORTS = 2;

  // Besides its accesses a port takes the edge after the last access of a run, which deselects the macro,
  // and the edges of a reset up to the third after rst_n rises: two in the reset synchronizer, one in the
  // gate's closing register. Edges before the first reset count with the reset, since the state is not yet
  // defined there. Any other edge is an extra one.
  localparam int BOUND = 0;
  localparam int RESET_EDGES = 3;

  // probe points
  // a routed netlist keeps instance names but not net names, so these are the macros' own pins
  wire sram_clock [BANKS][PORTS];
  wire sram_select_n [BANKS][PORTS];

`ifdef NETLIST
  `include "bank_clocks_probes.svh"
`else
  for (genvar b = 0; b < BANKS; b++) begin : macro
    assign sram_clock[b][0] = bench.dut.g_bank[b].u_ram.u_sram.clk0;
    assign sram_clock[b][1] = bench.dut.g_bank[b].u_ram.u_sram.clk1;
    assign sram_select_n[b][0] = bench.dut.g_bank[b].u_ram.u_sram.csb0;
    assign sram_select_n[b][1] = bench.dut.g_bank[b].u_ram.u_sram.csb1;
  end
`endif

  // spoiled runs for the check itself: +open_write_gate=B holds bank B's write gate open, and
  // +no_read_closing=B (RTL only) holds bank B's read closing register low
`ifdef NETLIST
  `include "bank_clocks_open_gate.svh"
`else
  for (genvar b = 0; b < BANKS; b++) begin : open_gate
    initial begin
      int open_bank;
      int unclosed_bank;
      if ($value$plusargs("open_write_gate=%d", open_bank) && open_bank == b) begin
        force bench.dut.g_bank[b].u_ram.u_write_gate.test_enable = 1'b1;
      end
      if ($value$plusargs("no_read_closing=%d", unclosed_bank) && unclosed_bank == b) begin
        force bench.dut.g_bank[b].u_ram.r_closing = 1'b0;
      end
    end
  end
`endif

  // A cycle runs from one falling edge of clk to the next, so it holds exactly one rising edge of clk.
  // Select is sampled at the falling edge before that rising edge, where it is settled, and every edge
  // at the macro's clock pin is charged to the cycle that it falls in, wherever in the cycle it comes.
  int cycles = 0;
  bit counting = 1'b0;
  bit access_next [BANKS][PORTS];
  bit access_last [BANKS][PORTS];
  int edges_now [BANKS][PORTS];
  int accesses [BANKS][PORTS];
  int closing [BANKS][PORTS];
  int resets [BANKS][PORTS];
  int clocked [BANKS][PORTS];
  int extra [BANKS][PORTS];
  int missed [BANKS][PORTS];
  int unclosed [BANKS][PORTS];
  int clk_edges_now = 0;
  int since_reset = 0;
  bit reset_seen = 1'b0;
  bit reset_now = 1'b0;

  // edges of a reset, counted from the rise of rst_n
  always @(negedge bench.rst_n) begin
    since_reset = 0;
    reset_seen = 1'b1;
  end

  always @(posedge bench.clk) begin
    clk_edges_now++;
    reset_now = !reset_seen || bench.rst_n !== 1'b1 || since_reset < RESET_EDGES;
    if (reset_seen && bench.rst_n === 1'b1 && since_reset < RESET_EDGES) begin
      since_reset++;
    end else if (bench.rst_n !== 1'b1) begin
      since_reset = 0;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : bank
    for (genvar p = 0; p < PORTS; p++) begin : port
      always @(posedge sram_clock[b][p]) begin
        edges_now[b][p]++;
      end
    end
  end

  always @(negedge bench.clk) begin
    if (counting) begin
      cycles += clk_edges_now;
      for (int b = 0; b < BANKS; b++) begin
        for (int p = 0; p < PORTS; p++) begin
          clocked[b][p] += edges_now[b][p];
          if (access_next[b][p]) begin
            accesses[b][p]++;
            if (edges_now[b][p] == 0) begin
              missed[b][p]++;
            end else begin
              extra[b][p] += edges_now[b][p] - 1;
            end
          end else if (reset_now) begin
            resets[b][p] += edges_now[b][p];
            extra[b][p] += edges_now[b][p] > 1 ? edges_now[b][p] - 1 : 0;
          end else if (access_last[b][p]) begin
            closing[b][p]++;
            if (edges_now[b][p] == 0) begin
              unclosed[b][p]++;
            end else begin
              extra[b][p] += edges_now[b][p] - 1;
            end
          end else begin
            extra[b][p] += edges_now[b][p];
          end
          access_last[b][p] = access_next[b][p];
        end
      end
    end
    counting = 1'b1;
    clk_edges_now = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        edges_now[b][p] = 0;
        access_next[b][p] = sram_select_n[b][p] === 1'b0 && bench.test_mode === 1'b0;
      end
    end
  end

  // report
  final begin
    string port_name [PORTS] = '{"write", "read"};
    string port_column [PORTS] = '{"write", "read "};
    string reason;
    $display("bank clocks over %0d clk cycles of %0.3f ns", cycles, bench.clk_period_ns);
    $display("bank  port   accesses  closing  reset   clocked  extra  missed  unclosed");
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        $display("%4d  %s  %9d  %7d  %5d  %8d  %5d  %6d  %8d", b, port_column[p], accesses[b][p], closing[b][p],
                 resets[b][p], clocked[b][p], extra[b][p], missed[b][p], unclosed[b][p]);
      end
    end
    reason = "";
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (accesses[b][p] == 0) begin
          reason = {reason, $sformatf(", bank %0d %s port has no access", b, port_name[p])};
        end
        if (extra[b][p] > BOUND) begin
          reason = {reason, $sformatf(", bank %0d %s port has %0d extra edges", b, port_name[p], extra[b][p])};
        end
        if (missed[b][p] > 0) begin
          reason = {reason, $sformatf(", bank %0d %s port missed %0d accesses", b, port_name[p], missed[b][p])};
        end
        if (unclosed[b][p] > 0) begin
          reason = {reason, $sformatf(", bank %0d %s port left %0d runs selected", b, port_name[p], unclosed[b][p])};
        end
      end
    end
    if (cycles == 0) begin
      reason = {reason, ", no clk cycle counted"};
    end
    if (reason == "") begin
      $display("bank clocks: PASS, %0d cycles, every port clocked at its accesses, the edge after each run and in reset (at most %0d extra edges)",
               cycles, BOUND);
    end else begin
      $display("bank clocks: FAIL%s", reason);
      $error("bank clocks: every port must be clocked at each access and after each run, with at most %0d extra edges", BOUND);
    end
  end

endmodule
