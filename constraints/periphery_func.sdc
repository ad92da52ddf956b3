# clocks
create_clock -name clk -period 12.475 [get_ports clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

source [file join [file dirname [info script]] common.sdc]

# banks
# The SRAM has a typical view only, so its own delays get the wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# crossings from clk to ring_clk
# Status is copied into ring_clk by a request and acknowledge pair, each
# through a sync_cell, and the held value stays still from the request to
# its acknowledge. The bound keeps the held bits settled within one clk
# period of the request. Hold has no meaning between the two clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# functional mode: scan shift, open clock gates and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# matrix
set_input_delay {*}$main -max 5.6 [get_ports {mtx_region_flag[*] mtx_window_data[*]}]
set_input_delay {*}$main -min 0.0 [get_ports {mtx_region_flag[*] mtx_window_data[*]}]
set_output_delay {*}$main -max 5.0 [get_ports {mtx_window_sel[*] mtx_strobe}]
set_output_delay {*}$main -min 0.0 [get_ports {mtx_window_sel[*] mtx_strobe}]

# trigger
set_input_delay {*}$main -max 6.8 [get_ports {trg_valid trg_stamp[*] trg_bunch_reset}]
set_input_delay {*}$main -min 0.0 [get_ports {trg_valid trg_stamp[*] trg_bunch_reset}]

# event link
set_input_delay {*}$main -max 4.4 [get_ports evt_ready]
set_input_delay {*}$main -min 0.0 [get_ports evt_ready]
set_output_delay {*}$main -max 4.4 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$main -min 0.0 [get_ports {evt_valid evt_data[*]}]

# configuration ring
set_input_delay {*}$ring -max 50.0 [get_ports {ring_in ring_load}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in ring_load}]
set_output_delay {*}$ring -max 50.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# scan, chains 4, 9, 14, 19 and 24 on ring_clk
set main_chains {0 1 2 3 5 6 7 8 10 11 12 13 15 16 17 18 20 21 22 23}
set ring_chains {4 9 14 19 24}
set main_scan [expr {0.2 * 12.475}]
set ring_scan [expr {0.2 * 100.0}]
set inputs [get_ports [concat scan_en test_mode [lmap chain $main_chains {string cat scan_in\[$chain\]}]]]
set outputs [get_ports [lmap chain $main_chains {string cat scan_out\[$chain\]}]]
set_input_delay {*}$main -max $main_scan $inputs
set_input_delay {*}$main -min 0.0 $inputs
set_output_delay {*}$main -max $main_scan $outputs
set_output_delay {*}$main -min 0.0 $outputs
set inputs [get_ports [lmap chain $ring_chains {string cat scan_in\[$chain\]}]]
set outputs [get_ports [lmap chain $ring_chains {string cat scan_out\[$chain\]}]]
set_input_delay {*}$ring -max $ring_scan $inputs
set_input_delay {*}$ring -min 0.0 $inputs
set_output_delay {*}$ring -max $ring_scan $outputs
set_output_delay {*}$ring -min 0.0 $outputs
