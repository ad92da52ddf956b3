set macro_lefs {}
set macro_libs {ss {} ff {}}

# floorplan
set die_width 1580.0
set core_utilization 0.50
set repair_allowance 0.10
set core_margins {5.44 5.44 4.6 4.6}
set min_routing_layer met1
set max_routing_layer met4
set region_type INCLUSIVE
set bank_gaps {}
set tap_distance 14
set row_min_width 0

# matrix pins
set double_columns 32
set double_column_pitch 50.0
set matrix_pin_layer met2
# Pins two and one track apart in turn leave the top a free met2 track beside
# every other pin for the wires to its port buffers above, and the last group
# still ends inside the partition.
set matrix_pin_pitch {0.92 0.46}
set matrix_group_centre 15.0
set matrix_buses {{mtx_window_sel 6} {mtx_region_flag 16} {mtx_window_data 16}}

# other pins
set south_pin_layer met2
set south_pin_pitch 1.84
set south_pins {
  {scan_in 4 0} scan_en test_mode ring_load ring_rst_n rst_n frm_start frm_done
  clk ring_clk
  clu_valid clu_ready {clu_data 29 0} {scan_out 4 0}
}
set side_pin_layer met3
set west_pins {ring_in}
set east_pins {ring_out}

# power
set rail_width 0.48
set straps {met4 1.6 0 49.68 24.84 0}
set strap_connections {{met1 met4}}
set pin_layers {met4}
set macro_grids {}
set south_supply_pins {}

# placement
set case_ports {scan_en test_mode}
set direct_nets {}
set signal_wire_layers {met2 met3}
set dcol_pattern {^g_dcol\\?\[([0-9]+)\\?\]\.}
set dcol_region_width 49.375
set place_density 0.60

# scan
set scan_chains {0 clk 1 clk 2 clk 3 clk 4 ring_clk}
# Sign-off extracts with the kit's own rules, which gave the long matrix input
# paths 0.31 ns more than the flow's estimate, so repair keeps that much in hand
# from the tree on. At placement the margin took a double-column's inverters up
# to 930 um into the shared band, away from the column's own pins.
set setup_margin 0.3
set placement_setup_margin 0.0
set scan_band 20.0

# abstract
set abstract_source 6_eco

# clock tree
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew 0.3
set hold_margin 0.15

# routing
set route_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15}
set antenna_diode sky130_fd_sc_hd__diode_2
# Sign-off's extraction read edges of 0.754 and 0.788 ns where the global
# routes had them under the 0.75 ns limit, and a slew margin alone left them,
# so the repair on the global routes aims under a tighter limit.
set route_max_transition 0.65

# repair on the routed layout
# Detailed routing moved single paths by up to 0.18 ns from the global
# routes' estimate after their repair, so the routed layout is repaired
# again on its extraction, with the setup margin of the earlier repairs.
set routed_stage 6_eco
set routed_setup_margin 0.3
set routed_hold_margin 0.05
set routed_slew_margin 0
set routed_max_transition 0.65

# final
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set physical_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_*}

# spare cells, about 1% of the logic, where a change is most likely
set spare_groups {
  {token_chain {^u_token_chain\.} "token passing between the double-columns"}
  {cluster_encoder {^u_cluster_encoder\.} "window queue and cluster word encoding"}
  {cluster_port {^u_cluster_port\.} "cluster word port, frame handshake and idle"}
}
set spare_spread {fetch {^g_dcol\[INDEX\]\.u_fetch\.} 32 2 "fetch logic of double-columns INDEX"}

# The top balances its registers against those behind each clock pin, from
# the insertion that flow/insertion.tcl measures on the routed layout at two
# pin edges, between which the top takes its own pin's edge.
set clock_pin_clocks {clk}
set clock_pin_slews {0.10 0.45}
