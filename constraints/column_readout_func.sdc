# clocks
create_clock -name clk -period 12.475 [get_ports clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

source [file join [file dirname [info script]] common.sdc]

# functional mode: scan shift, open clock gates and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# matrix
set_input_delay {*}$main -max 6.6 [get_ports {mtx_region_flag[*] mtx_window_data[*]}]
set_input_delay {*}$main -min -0.3 [get_ports {mtx_region_flag[*] mtx_window_data[*]}]
set_output_delay {*}$main -max 5.5 [get_ports {mtx_window_sel[*]}]
set_output_delay {*}$main -min -0.8 [get_ports {mtx_window_sel[*]}]

# cluster port and frame handshake
# The top's registers sit beside these pins, so, as on the matrix ports, the
# hold padding for the clock skew between the levels goes inside the partition.
set_input_delay {*}$main -max 6.0 [get_ports clu_ready]
set_input_delay {*}$main -min -0.3 [get_ports clu_ready]
set_output_delay {*}$main -max 6.0 [get_ports {clu_valid clu_data[*]}]
set_output_delay {*}$main -min -0.3 [get_ports {clu_valid clu_data[*]}]
set_input_delay {*}$main -max 6.0 [get_ports frm_start]
set_input_delay {*}$main -min -0.3 [get_ports frm_start]
set_output_delay {*}$main -max 6.0 [get_ports frm_done]
set_output_delay {*}$main -min -0.3 [get_ports frm_done]

# configuration ring
# The top's ring load and the ring's first and last hops cross the die through
# the top's repeaters (up to 8.6 ns at ss), so the partition keeps 15 ns less
# than the top's ring budget.
set_input_delay {*}$ring -max 65.0 [get_ports {ring_in ring_load}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in ring_load}]
set_output_delay {*}$ring -max 65.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# scan, chain 4 on ring_clk
# half the cycle, the top's 20% and its wires from the south scan pins, which
# took up to 2.85 ns more at ss
set main_scan [expr {0.5 * 12.475}]
set ring_scan [expr {0.5 * 100.0}]
set_input_delay {*}$main -max $main_scan [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$main -min 0.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$main -max $main_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$main -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring -max $ring_scan [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max $ring_scan [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[4]}]
