# uncertainty and variation
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 0.75 [current_design]

# resets
# Both resets are asserted asynchronously and released through a two-flop
# synchronizer (and, in shift, reach every flop through its bypass), so they
# get a bound on the wire to the flops' clear pins in place of a port budget.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings from ring_clk to clk
# The held configuration is loaded in clk by a toggle that has passed two
# sync_cell stages, and the ring's reset state has a sync_cell of its own.
# A bound below one clk period keeps every held bit settled before the
# synchronized toggle selects it. The load after a clk reset is not selected
# by the toggle and may take held while it changes; by the same bound, the
# toggle of that change reaches the synchronizer within a clk period, and the
# configuration counts as loaded only five edges after that load, once the
# toggle's own load has taken the settled value. Hold has no meaning between
# the two clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
