`timescale 1ns/1ps

module port_compare_tb;

  column_readout_tb bench ();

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
    $fdisplay(clk_trace, "cycle clu_valid clu_data frm_done mtx_window_sel scan_out clu_ready frm_start");
    $fdisplay(ring_trace, "cycle ring_out ring_in ring_load");
  end

  // Ports are read at the rising edge itself, before the edge's own updates, so each line holds what
  // the partition presented to that edge. The bench drives its inputs at falling edges.
  always @(posedge bench.clk) begin
    $fdisplay(clk_trace, "%0d %b %h %b %h %h %b %b", clk_cycle, bench.dut.clu_valid, bench.dut.clu_data,
              bench.dut.frm_done, bench.dut.mtx_window_sel, bench.dut.scan_out, bench.dut.clu_ready,
              bench.dut.frm_start);
    clk_cycle++;
  end

  always @(posedge bench.ring_clk) begin
    $fdisplay(ring_trace, "%0d %b %b %b", ring_cycle, bench.dut.ring_out, bench.dut.ring_in, bench.dut.ring_load);
    ring_cycle++;
  end

  final begin
    $fclose(clk_trace);
    $fclose(ring_trace);
  end

endmodule
