module encoder_waits_tb;

  // the top-level bench drives the traffic; this bench only watches each partition's encoder and fetches
  periphery_tb bench ();

  localparam int PARTITIONS = 4;
  localparam int DCOLS = 32;

  // Forced stimulus for the check itself: +stall_fetch=N holds every double-column's window selection
  // off in every Nth cycle, so that a double-column can run dry behind a followed window.
  int stall_period = 0;

  initial begin
    void'($value$plusargs("stall_fetch=%d", stall_period));
  end

  // probe points
  wire core_reset_n [PARTITIONS];
  wire current_valid [PARTITIONS];
  wire needs_next [PARTITIONS];
  wire queue_nonempty [PARTITIONS];
  wire [DCOLS-1:0] chained [PARTITIONS];
  wire [DCOLS-1:0] buffer_empty [PARTITIONS];
  wire [DCOLS-1:0] capture_valid [PARTITIONS];
  wire [DCOLS-1:0] followed_send [PARTITIONS];

  `define WATCH_PARTITION(J) \
    assign core_reset_n[J] = bench.dut.u_column``J``.core_rst_n; \
    assign current_valid[J] = bench.dut.u_column``J``.u_cluster_encoder.current_valid; \
    assign needs_next[J] = bench.dut.u_column``J``.u_cluster_encoder.needs_next; \
    assign queue_nonempty[J] = bench.dut.u_column``J``.u_cluster_encoder.queue_nonempty; \
    for (genvar d = 0; d < DCOLS; d++) begin : g_column``J \
      assign chained[J][d] = bench.dut.u_column``J``.g_dcol[d].u_fetch.chained; \
      assign buffer_empty[J][d] = bench.dut.u_column``J``.g_dcol[d].u_fetch.buffer_empty; \
      assign capture_valid[J][d] = bench.dut.u_column``J``.g_dcol[d].u_fetch.capture_valid; \
      assign followed_send[J][d] = bench.dut.u_column``J``.g_dcol[d].u_fetch.out_valid & \
        bench.dut.u_column``J``.g_dcol[d].u_fetch.out_follow; \
      always @(negedge bench.clk) begin \
        if (stall_period > 0 && bench.cycle % stall_period == 0) begin \
          force bench.dut.u_column``J``.g_dcol[d].u_fetch.issue = 1'b0; \
        end else begin \
          release bench.dut.u_column``J``.g_dcol[d].u_fetch.issue; \
        end \
      end \
    end

  `WATCH_PARTITION(0)
  `WATCH_PARTITION(1)
  `WATCH_PARTITION(2)
  `WATCH_PARTITION(3)

  // counts by partition, functional cycles apart from those with test_mode or scan_en high
  longint cycles [PARTITIONS];
  longint held [PARTITIONS];
  longint waits [PARTITIONS];
  longint sends [PARTITIONS];
  longint gaps [PARTITIONS];
  longint test_cycles [PARTITIONS];
  longint test_waits [PARTITIONS];
  longint test_gaps [PARTITIONS];

  // sampled in the middle of each cycle, as the top bench samples its outputs
  always @(negedge bench.clk) begin
    bit testing;
    bit waiting;
    int dry;
    testing = bench.test_mode !== 1'b0 || bench.scan_en !== 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (core_reset_n[p] !== 1'b1) begin
        continue;
      end
      waiting = current_valid[p] === 1'b1 && needs_next[p] === 1'b1 && queue_nonempty[p] === 1'b0;
      dry = $countones(chained[p] & buffer_empty[p] & ~capture_valid[p]);
      if (testing) begin
        test_cycles[p]++;
        test_waits[p] += waiting;
        test_gaps[p] += dry;
        continue;
      end
      cycles[p]++;
      held[p] += current_valid[p] === 1'b1 && needs_next[p] === 1'b1;
      waits[p] += waiting;
      sends[p] += $countones(followed_send[p]);
      gaps[p] += dry;
    end
  end

  final begin
    bit good;
    good = 1'b1;
    $display("encoder waits, functional cycles (test mode cycles apart)");
    $display("partition  cycles  reaching next  waits  followed sends  gaps  test cycles  test waits  test gaps");
    for (int p = 0; p < PARTITIONS; p++) begin
      $display("%9d  %6d  %13d  %5d  %14d  %4d  %11d  %10d  %9d", p, cycles[p], held[p], waits[p], sends[p], gaps[p],
               test_cycles[p], test_waits[p], test_gaps[p]);
      good &= cycles[p] > 0 && waits[p] == 0 && gaps[p] == 0;
    end
    if (good) begin
      $display("ENCODER WAITS PASS");
    end else begin
      $display("ENCODER WAITS FAIL");
      $error("encoder waits: an encoder waited for the next window, or a double-column ran dry behind a followed window");
    end
  end

endmodule
