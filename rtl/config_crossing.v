module config_crossing #(
  parameter WIDTH = 32,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input                  clk,
  input                  rst_n,
  input                  ring_clk,
  input                  ring_rst_n,
  input                  test_enable,
  input                  load,
  input      [WIDTH-1:0] held,
  output reg [WIDTH-1:0] data,
  output                 loaded
);

  // ring side: one toggle per load, and one at the first edge after reset
  reg toggle;
  reg running;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      toggle <= 1'b0;
      running <= 1'b0;
    end else begin
      toggle <= toggle ^ (load | ~running);
      running <= 1'b1;
    end
  end

  // clk side synchronizers
  wire toggle_synced;
  wire ring_running;

  sync_cell u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (toggle_synced)
  );

  // the held data takes its reset value at the edge that sets running, so a load after a ring
  // reset waits for running rather than for the end of the reset itself
  sync_cell u_ring_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (running),
    .q     (ring_running)
  );

  // the toggle passes one flop more than the ring's reset state. A reset of the ring clears the
  // toggle, and that change must not reach the load before the reset itself is seen here.
  reg toggle_delayed;
  reg toggle_seen;
  reg pending;
  reg [4:0] settling;
  reg settled;

  wire toggle_changed = toggle_delayed ^ toggle_seen;
  wire load_now = ring_running & (pending | toggle_changed);
  wire pending_next = ~ring_running | (pending & ~load_now);

  // The load after a reset has no tie to the ring side, so held may change under it. Whatever
  // load moved held then has moved the toggle by the next clk edge. Five edges later that toggle
  // has passed the synchronizer, even one resolved late, and has loaded held again, so loaded
  // waits for them. A toggle that had already passed the synchronizer at that load is taken as
  // seen, since held was settled then; the toggle's reset value would otherwise load held again
  // at the next edge, with nothing to show that it was settled.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_delayed <= 1'b0;
      toggle_seen <= 1'b0;
      pending <= 1'b1;
      settling <= 5'd0;
      settled <= 1'b0;
    end else begin
      toggle_delayed <= toggle_synced;
      toggle_seen <= (pending & load_now) ? toggle_synced : toggle_delayed;
      pending <= pending_next;
      settling <= {settling[3:0], pending & load_now} & {5{~pending_next}};
      settled <= ~pending_next & (settled | settling[4]);
    end
  end

  // held data; its clock passes at a load and in reset
  wire data_clock;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_now | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (data_clock)
  );

  always @(posedge data_clock or negedge rst_n) begin
    if (!rst_n)
      data <= RESET_VALUE;
    else if (load_now)
      data <= held;
  end

  assign loaded = settled;

endmodule
