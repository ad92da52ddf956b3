module register_activity_tb;

  // the locked bench drives the workload; this one only dumps the design's signals
  `BENCH bench ();

  initial begin
    string file;
    if (!$value$plusargs("vcd=%s", file))
      file = "register_activity.vcd";
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

endmodule
