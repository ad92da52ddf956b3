`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 5;
  parameter real PERIOD_NS = 50.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift mode: both resets held high, synchronizers bypassed, gates open
  `LEVEL dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // both clocks at the shift period, in phase
  always #(PERIOD_NS / 2.0) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  int last_edge;

  // a random bit for each chain and shift, the same in every simulator
  function automatic bit random_bit(int chain, int shift);
    logic [31:0] x;
    x = shift * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca77;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b3c6d;
    x = x ^ (x >> 12);
    return x[7];
  endfunction

  // zeros, a walking one, zeros and a random word, each part longer than the chain
  function automatic bit pattern(int chain, int shift);
    int part;
    part = length[chain] + 8;
    if (shift == part)
      return 1'b1;
    if (shift > 2 * part && shift <= 3 * part)
      return random_bit(chain, shift);
    return 1'b0;
  endfunction

  int mismatches [CHAINS];
  int unknown [CHAINS];
  int checked [CHAINS];
  int measured [CHAINS];
  int first_miss [CHAINS];

  initial begin
    string name;
    int value;
    int failed;

    last_edge = 0;
    for (int c = 0; c < CHAINS; c++) begin
      name = $sformatf("chain%0d=%%d", c);
      value = 0;
      void'($value$plusargs(name, value));
      length[c] = value;
      if (length[c] < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", c);
        $finish;
      end
      mismatches[c] = 0;
      unknown[c] = 0;
      checked[c] = 0;
      measured[c] = -1;
      first_miss[c] = -1;
      if (length[c] + 3 * (length[c] + 8) + 8 > last_edge)
        last_edge = length[c] + 3 * (length[c] + 8) + 8;
    end

    // the bit driven at falling edge n leaves the chain at falling edge n + length
    for (int n = 0; n <= last_edge; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (measured[c] < 0 && n >= length[c] + 8 && n < 3 * (length[c] + 8) && scan_out[c] === 1'b1)
          measured[c] = n - (length[c] + 8);
        if (n >= length[c] && n - length[c] <= 3 * (length[c] + 8) + 8) begin
          checked[c]++;
          if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1)
            unknown[c]++;
          if (scan_out[c] !== pattern(c, n - length[c])) begin
            mismatches[c]++;
            if (first_miss[c] < 0)
              first_miss[c] = n;
          end
        end
        scan_in[c] = pattern(c, n);
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: length %0d, walking one after %0d shifts, %0d of %0d bits wrong, %0d unknown",
        c, length[c], measured[c], mismatches[c], checked[c], unknown[c]);
      if (first_miss[c] >= 0)
        $display("chain %0d: first wrong bit at falling edge %0d", c, first_miss[c]);
      if (mismatches[c] != 0 || measured[c] != length[c] || checked[c] == 0)
        failed++;
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

  initial begin
    #(PERIOD_NS * 40000);
    $display("SCAN SHIFT FAIL: time-out");
    $finish;
  end

endmodule
