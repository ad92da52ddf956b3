`timescale 1ns/1ps

module port_compare_top_tb;

  periphery_tb bench ();

  string clk_path;
  string ring_path;
  int clk_trace;
  int ring_trace;
  longint clk_cycle = 0;
  longint ring_cycle = 0;

  initial begin
    if (!$value$plusargs("clk_trace=%s", clk_path) || !$value$plusargs("ring_trace=%s", ring_path))
      $fatal(1, "port compare: +clk_trace=FILE and +ring_trace=FILE are needed");
    clk_trace = $fopen(clk_path, "w");
    ring_trace = $fopen(ring_path, "w");
    if (clk_trace == 0 || ring_trace == 0)
      $fatal(1, "port compare: cannot open %s or %s", clk_path, ring_path);
    $fdisplay(clk_trace, "cycle mtx_window_sel mtx_strobe evt_valid evt_data ring_out scan_out rst_n ring_rst_n ",
              "mtx_region_flag mtx_window_data trg_valid trg_stamp trg_bunch_reset evt_ready ring_in ring_load ",
              "scan_en test_mode scan_in");
    $fdisplay(ring_trace, "cycle ring_out ring_in ring_load ring_rst_n");
  end

  // Ports are read at the rising edge itself, before the edge's own updates, so each line holds what
  // the top presented to that edge. The bench drives its inputs at falling edges or between edges.
  always @(posedge bench.clk) begin
    $fdisplay(clk_trace, "%0d %h %b %b %h %b %h %b %b %h %h %b %h %b %b %b %b %b %b %h", clk_cycle,
              bench.dut.mtx_window_sel, bench.dut.mtx_strobe, bench.dut.evt_valid, bench.dut.evt_data,
              bench.dut.ring_out, bench.dut.scan_out, bench.dut.rst_n, bench.dut.ring_rst_n,
              bench.dut.mtx_region_flag, bench.dut.mtx_window_data, bench.dut.trg_valid, bench.dut.trg_stamp,
              bench.dut.trg_bunch_reset, bench.dut.evt_ready, bench.dut.ring_in, bench.dut.ring_load,
              bench.dut.scan_en, bench.dut.test_mode, bench.dut.scan_in);
    clk_cycle++;
  end

  always @(posedge bench.ring_clk) begin
    $fdisplay(ring_trace, "%0d %b %b %b %b", ring_cycle, bench.dut.ring_out, bench.dut.ring_in, bench.dut.ring_load,
              bench.dut.ring_rst_n);
    ring_cycle++;
  end

  final begin
    $fclose(clk_trace);
    $fclose(ring_trace);
  end

endmodule
