  // the ring as a model of its 212 bits; status bits are compared by the test that reads them
  logic [RING_BITS-1:0] ring_model;
  logic [RING_BITS-1:0] ring_known = '1;
  bit ring_in_reset = 1'b1;
  bit ring_reset_seen = 1'b0;
  int ring_release_edges = 0;
  int ring_edges = 0;

  typedef struct {
    int drops;
    int overflows;
    int events;
    bit synchronized;
  } status_t;

  function automatic logic [RING_BITS-1:0] ring_image(input config_t setting, input status_t status);
    logic [RING_BITS-1:0] image;
    for (int i = 0; i < 32; i++) begin
      image[180 + i] = setting.enable[i];
      image[148 + i] = setting.enable[32 + i];
      image[32 + i] = setting.enable[64 + i];
      image[i] = setting.enable[96 + i];
    end
    image[TOP_SEGMENT +: 8] = setting.length;
    image[TOP_SEGMENT + 8 +: 16] = setting.spacing;
    image[TOP_SEGMENT + 24 +: 11] = setting.latency;
    image[TOP_SEGMENT + 35 +: 16] = 16'(status.drops > 65535 ? 65535 : status.drops);
    image[TOP_SEGMENT + 51 +: 16] = 16'(status.overflows > 65535 ? 65535 : status.overflows);
    image[TOP_SEGMENT + 67 +: 16] = 16'(status.events);
    image[TOP_SEGMENT + 83] = status.synchronized;
    return image;
  endfunction

  function automatic config_t ring_setting(input logic [RING_BITS-1:0] image);
    config_t setting;
    for (int i = 0; i < 32; i++) begin
      setting.enable[i] = image[180 + i];
      setting.enable[32 + i] = image[148 + i];
      setting.enable[64 + i] = image[32 + i];
      setting.enable[96 + i] = image[i];
    end
    setting.length = image[TOP_SEGMENT +: 8];
    setting.spacing = image[TOP_SEGMENT + 8 +: 16];
    setting.latency = image[TOP_SEGMENT + 24 +: 11];
    return setting;
  endfunction

  function automatic status_t ring_status(input logic [RING_BITS-1:0] image);
    status_t status;
    status.drops = int'(image[TOP_SEGMENT + 35 +: 16]);
    status.overflows = int'(image[TOP_SEGMENT + 51 +: 16]);
    status.events = int'(image[TOP_SEGMENT + 67 +: 16]);
    status.synchronized = image[TOP_SEGMENT + 83];
    return status;
  endfunction

  function automatic status_t status_now();
    status_t status;
    status.drops = drops_since_reset;
    status.overflows = overflows_since_reset;
    status.events = events_since_reset % 65536;
    status.synchronized = dut_synchronized;
    return status;
  endfunction

  function automatic logic [RING_BITS-1:0] status_mask();
    logic [RING_BITS-1:0] mask;
    mask = '0;
    mask[TOP_SEGMENT + 35 +: 49] = '1;
    return mask;
  endfunction

  function automatic status_t zero_status();
    status_t status;
    status.drops = 0;
    status.overflows = 0;
    status.events = 0;
    status.synchronized = 1'b0;
    return status;
  endfunction

  initial begin
    ring_model = ring_image(default_config(), zero_status());
  end

  task automatic ring_reset_model();
    ring_model = ring_image(default_config(), zero_status());
    ring_known = '1;
    config_held = default_config();
  endtask

  always @(negedge ring_rst_n) begin
    ring_reset_model();
  end

  logic ring_out_seen;
  logic ring_reset_low_seen;

  always @(negedge ring_clk) begin
    ring_out_seen = ring_out;
    ring_reset_low_seen = !ring_rst_n;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges == 1 || !ring_reset_seen) begin
      ring_reset_seen = ring_rst_n === 1'b0;
    end
    if (!ring_reset_seen) begin
      ring_in_reset = 1'b1;
    end else if (!ring_rst_n) begin
      if (!ring_in_reset && trace_on) begin
        $display("TRACE %0d ring_reset 1", cycle);
      end
      ring_in_reset = 1'b1;
      ring_release_edges = 0;
      ring_reset_model();
      if (ring_reset_low_seen && ring_out_seen !== 1'b0) begin
        failure("ring_out is not low in ring reset");
      end
    end else if (ring_in_reset) begin
      ring_release_edges++;
      if (ring_release_edges <= 2 && ring_out_seen !== 1'b0) begin
        failure("ring_out is not low in ring reset");
      end
      if (ring_release_edges == 2 && !clk_in_reset) begin
        config_changes(config_held, "ring_reset");
      end
      // the levels may leave reset an edge apart, so the third edge moves the ring by an unknown amount
      if (ring_release_edges == 3) begin
        ring_in_reset = 1'b0;
        ring_known = '0;
        if (trace_on) begin
          $display("TRACE %0d ring_reset 0", cycle);
        end
      end
    end else begin
      check_count++;
      if (ring_known[0] && ring_out_seen !== ring_model[0]) begin
        failure($sformatf("ring_out is %b, the ring model holds %b", ring_out_seen, ring_model[0]));
      end
      if (ring_load) begin
        config_held = ring_setting(ring_model);
        ring_model = (ring_model & ~status_mask()) | (ring_image(config_held, status_now()) & status_mask());
        ring_known = ~status_mask();
        if (!clk_in_reset) begin
          config_changes(config_held, "load");
        end
      end else begin
        ring_model = {ring_in, ring_model[RING_BITS-1:1]};
        ring_known = {1'b1, ring_known[RING_BITS-1:1]};
      end
    end
  end

  // ring steps start and end just after a falling edge of ring_clk
  // shifts 212 bits through the ring, bit 0 first; returns what came out, which was the ring's content
  task automatic ring_shift(input logic [RING_BITS-1:0] bits_in, output logic [RING_BITS-1:0] bits_out);
    for (int i = 0; i < RING_BITS; i++) begin
      bits_out[i] = ring_out;
      ring_in = bits_in[i];
      ring_load = 1'b0;
      @(negedge ring_clk);
    end
    ring_in = 1'b0;
  endtask

  task automatic ring_load_pulse();
    ring_load = 1'b1;
    @(negedge ring_clk);
    ring_load = 1'b0;
  endtask

  // the ring is used from the fourth edge after its reset
  task automatic wait_ring_ready();
    @(negedge ring_clk);
    while (ring_in_reset || !ring_rst_n) begin
      @(negedge ring_clk);
    end
  endtask

  // writes a configuration with garbage in the status bits, then loads it
  task automatic program_ring(input config_t setting, input int loads = 1);
    logic [RING_BITS-1:0] image;
    logic [RING_BITS-1:0] out;
    status_t garbage;
    garbage.drops = random_below(65536);
    garbage.overflows = random_below(65536);
    garbage.events = random_below(65536);
    garbage.synchronized = random_word() & 1;
    wait_ring_ready();
    image = ring_image(setting, garbage);
    ring_shift(image, out);
    for (int i = 0; i < loads; i++) begin
      ring_load_pulse();
    end
    settle();
  endtask

  task automatic settle();
    repeat (config_delay_cycles + 2) @(negedge clk);
  endtask

  // writes the held configuration back, loads the status and shifts it out. The ring shifts at every edge
  // without a load, so it holds the configuration only right after a full shift. The shift in takes 21 us,
  // longer than the status may lag, so counters that are quiet from the start read exactly.
  task automatic read_status(output status_t status);
    logic [RING_BITS-1:0] image;
    logic [RING_BITS-1:0] out;
    image = ring_image(config_held, zero_status());
    wait_ring_ready();
    ring_shift(image, out);
    ring_load_pulse();
    ring_shift(image, out);
    status = ring_status(out);
    check_count++;
    if (trace_on) begin
      $display("TRACE %0d status %0d %0d %0d %0d", cycle, status.drops, status.overflows, status.events, status.synchronized);
    end
  endtask

  // A ring reset with ring_in low, then the ring read back from its first usable edge. Each level may
  // leave reset an edge apart, so each segment holds its reset value, or that value moved once towards
  // ring_out with an unknown bit at its top.
  task automatic check_segment(input logic [RING_BITS-1:0] seen, input int low, input int high, input string name);
    logic [RING_BITS-1:0] want;
    bit held_still;
    bit moved_once;
    want = ring_image(default_config(), zero_status());
    held_still = 1'b1;
    moved_once = 1'b1;
    for (int i = low; i <= high; i++) begin
      held_still &= seen[i] == want[i];
      if (i < high) begin
        moved_once &= seen[i] == want[i + 1];
      end
    end
    check_count++;
    if (!held_still && !moved_once) begin
      failure($sformatf("after a ring reset the %s segment reads %0h, its reset value is %0h", name,
                        seen[low +: 84] & ((84'd1 << (high - low + 1)) - 1), want[low +: 84] & ((84'd1 << (high - low + 1)) - 1)));
    end
  endtask

  task automatic ring_reset_readback(input logic [RING_BITS-1:0] image);
    logic [RING_BITS-1:0] out;
    wait_ring_ready();
    #(13.0);
    ring_in = 1'b0;
    ring_load = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    #(21.0);
    ring_rst_n = 1'b1;
    wait_ring_ready();
    ring_shift(image, out);
    check_segment(out, 180, 211, "u_column0");
    check_segment(out, 148, 179, "u_column1");
    check_segment(out, 64, 147, "top");
    check_segment(out, 32, 63, "u_column2");
    check_segment(out, 0, 31, "u_column3");
  endtask
