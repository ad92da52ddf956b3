# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

source [file join [file dirname [info script]] common.sdc]

# banks
# The SRAM has a typical view only, so its own delays get the wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# crossings from clk to ring_clk
# Status is copied into ring_clk by a request and acknowledge pair, each
# through a sync_cell, and the held value stays still from the request to
# its acknowledge. Hold has no meaning between the two clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# shift mode: every flop shifts, clock gates are open and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets high while the chains shift. Through the
# bypass they would otherwise reach ring_out and every clear pin directly.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ports on clk
set main_chains {0 1 2 3 5 6 7 8 10 11 12 13 15 16 17 18 20 21 22 23}
set ring_chains {4 9 14 19 24}
set inputs [get_ports [concat {mtx_region_flag[*] mtx_window_data[*] trg_valid trg_stamp[*] trg_bunch_reset evt_ready scan_en test_mode} [lmap chain $main_chains {string cat scan_in\[$chain\]}]]]
set outputs [get_ports [concat {mtx_window_sel[*] mtx_strobe evt_valid evt_data[*]} [lmap chain $main_chains {string cat scan_out\[$chain\]}]]]
set_input_delay {*}$main -max 10.0 $inputs
set_input_delay {*}$main -min 0.0 $inputs
set_output_delay {*}$main -max 10.0 $outputs
set_output_delay {*}$main -min 0.0 $outputs

# ports on ring_clk, chains 4, 9, 14, 19 and 24 among them
set inputs [get_ports [concat ring_in ring_load [lmap chain $ring_chains {string cat scan_in\[$chain\]}]]]
set outputs [get_ports [concat ring_out [lmap chain $ring_chains {string cat scan_out\[$chain\]}]]]
set_input_delay {*}$ring -max 10.0 $inputs
set_input_delay {*}$ring -min 0.0 $inputs
set_output_delay {*}$ring -max 10.0 $outputs
set_output_delay {*}$ring -min 0.0 $outputs
