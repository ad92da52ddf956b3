include = "signoff/column_readout.limits.toml"
design = "designs/column_readout.json"

[files]
synth = "build/column_readout/1_synth.v"
def = "build/column_readout/7_final.def"
gds = "build/column_readout/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/column_readout_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/column_readout_shift.sdc"]

# port budgets from the four placed contexts, derived in constraints/README.rst
[[timing.port]]
name = ["mtx_region_flag", "mtx_window_data"]
modes = ["func"]
input_ns = [-0.3, 6.6]

[[timing.port]]
name = "mtx_window_sel"
modes = ["func"]
output_ns = [-0.8, 5.5]

[[timing.port]]
name = "clu_*"
modes = ["func"]
input_ns = [-0.3, 6.0]
output_ns = [-0.3, 6.0]

[[timing.port]]
name = "frm_*"
modes = ["func"]
input_ns = [-0.3, 6.0]
output_ns = [-0.3, 6.0]

[[timing.port]]
name = ["ring_in", "ring_load", "ring_out"]
modes = ["func"]
input_ns = [0.0, 50.0]
output_ns = [0.0, 50.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# ring_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_column_config.u_crossing.toggle"]
reason = "the load toggle of the held enable mask"

[[crossing]]
scheme = "synchroniser"
from = ["u_column_config.u_crossing.running"]
reason = "the ring side's running state, set at the first ring edge after a ring reset, which starts one load"

[[crossing]]
scheme = "qualified"
from = ["u_column_config.held"]
reason = "held enable mask, loaded in clk after the synchronized toggle has moved; the load after a clk reset counts only once a toggle moved by then has loaded it again, five edges on"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw resets from the top, asserted asynchronously and released through reset_sync"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and the chains stitched in the layout"

# release 1.5: the registers that hold are gated
[[goal]]
figure = "power_mw"
max = 8.0

# directed cases of the project's own: a clk reset while a double-column holds chained across windows,
# and test mode loading every waiting double-column's buffer at each edge
[[extra_bench]]
top = "fetch_state_tb"
files = ["tests/fetch_state_tb.sv"]
plusargs = ["+test=reset_chained", "+test=test_mode_entries"]

# directed cases of the project's own: frames started in the first cycles after a clk reset, and while the ring is still in reset
[[extra_bench]]
top = "reset_start_tb"
files = ["tests/reset_start_tb.sv"]
plusargs = ["+test=early_frames", "+test=late_ring"]
