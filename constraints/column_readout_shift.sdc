# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

source [file join [file dirname [info script]] common.sdc]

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

# The top gives its ports 10 ns in shift. The matrix ports keep the top the
# same share as in the functional mode, and the ring and scan ports, which
# the top's wires and repeaters reach from its edges, another 10 ns.

# matrix
set_input_delay {*}$main -max 11.0 [get_ports {mtx_region_flag[*] mtx_window_data[*]}]
set_input_delay {*}$main -min -0.3 [get_ports {mtx_region_flag[*] mtx_window_data[*]}]
set_output_delay {*}$main -max 10.5 [get_ports {mtx_window_sel[*]}]
set_output_delay {*}$main -min -0.8 [get_ports {mtx_window_sel[*]}]

# cluster and frame ports, with the same hold padding as in the functional mode
set inputs [get_ports {clu_ready frm_start}]
set outputs [get_ports {clu_valid clu_data[*] frm_done}]
set_input_delay {*}$main -max 10.0 $inputs
set_input_delay {*}$main -min -0.3 $inputs
set_output_delay {*}$main -max 10.0 $outputs
set_output_delay {*}$main -min -0.3 $outputs

# scan on clk
set inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$main -max 20.0 $inputs
set_input_delay {*}$main -min 0.0 $inputs
set_output_delay {*}$main -max 20.0 $outputs
set_output_delay {*}$main -min 0.0 $outputs

# ports on ring_clk, chain 4 among them; the ring load reached u_column3
# 12.6 ns after the top's own budget at ss
set inputs [get_ports {ring_in ring_load scan_in[4]}]
set outputs [get_ports {ring_out scan_out[4]}]
set_input_delay {*}$ring -max 25.0 $inputs
set_input_delay {*}$ring -min 0.0 $inputs
set_output_delay {*}$ring -max 25.0 $outputs
set_output_delay {*}$ring -min 0.0 $outputs
