set partition_build build/column_readout
if {[info exists ::env(PARTITION_BUILD)]} {
  set partition_build $::env(PARTITION_BUILD)
}
set sram_liberty $sram_dir/lib/${sram}_TT_1p8V_25C.lib
if {[file exists build/kit/${sram}_TT_1p8V_25C.lib]} {
  set sram_liberty build/kit/${sram}_TT_1p8V_25C.lib
}
set sram_lef $sram_dir/lef/$sram.lef
if {[file exists build/kit/$sram.lef]} {
  set sram_lef build/kit/$sram.lef
}
set macro_lefs [list $sram_lef $partition_build/column_readout.lef]
set macro_libs [dict create \
  ss [list $sram_liberty $partition_build/column_readout_ss.lib] \
  ff [list $sram_liberty $partition_build/column_readout_ff.lib]]

# floorplan
set die_width 6400.0
set core_utilization 0.45
set repair_allowance 0.10
# The core reaches the south edge: rows in the 30 um read channel under a bank's
# 10 um halo are cut away unless they span 14 um or more.
set core_margins {0.0 1.36 0.0 0.0}
# Two rows north of the partitions hold the matrix ports' buffers, each under
# its pin. They start 3.4 um above the partitions, since with a rail 0.68 um
# above the partition's pins the router could not reach them.
set north_margin 10.2
set port_buffer_edge {^mtx_}
set partition_north_gap 3.4
set min_routing_layer met1
set max_routing_layer met5
set partition_pitch 1600.0
set partition_offset 10.0
# Every bank_write takes all four lanes, so the 128 lane wires and the allocation
# run the whole width in the write channel, and the pair data and the return buses
# in the read channel. Met5 over a macro is reachable only through met4 in the
# gaps, so the channels carry these buses on their own tracks: the busiest cut
# had 271 nets, which 50 and 25 um carried at global route, but the east half's
# read channel then left met5 shorts over bank 5, so it is 30 um.
set bank_y 30.0
set write_channel 50.0
set bank_gaps {30.0 50.0 60.0 50.0 555.2 50.0 60.0 50.0}
set bank_halo {10.0 10.0}
set partition_halo {5.0 5.0}
set tap_distance 14
set row_min_width 14
set region_type INCLUSIVE
set outer_strip 30.0
set write_pins {^(din0|wmask0)\[}
set read_pins {^dout1\[}
set pin_reach 10.0
set lane_width 300.0
set mouth_depth 10.0
array set unit_patterns {
  lane {^g_lane\\?\[([0-9])\\?\]\.u_lane\.}
  write {^g_bank\\?\[([0-9])\\?\]\.u_write\.}
  read {^g_bank\\?\[([0-9])\\?\]\.u_read\.}
  half {^g_half\\?\[([0-9])\\?\]\.u_return\.}
  centre {^(u_frame_control|u_event_builder|u_top_config|u_reset_sync|u_ring_reset_sync)\.}
}
set centre_region {2922.4 0.0 3477.6 446.54}
# each SRAM port's clock gate and its closing register within 30 um of the
# port's clock pin
set gate_patterns {
  clk0 {^g_bank\\?\[([0-9])\\?\]\.u_ram\.(?:u_write_gate\.|w_closing)}
  clk1 {^g_bank\\?\[([0-9])\\?\]\.u_ram\.(?:u_read_gate\.|r_closing)}
}
set gate_reach 30.0
set bank_pin_sides {
  {din0\[[0-9]+\]|wmask0\[[0-9]\]|addr0\[[01]\]|addr1\[[78]\]} north
  {addr0\[[2-8]\]|csb0|web0|clk0} outer
  {addr1\[[2-6]\]|csb1} pair
  {dout1\[[0-9]+\]|addr1\[[01]\]|clk1} south
}

# pins
set double_columns 32
set double_column_pitch 50.0
set matrix_buses {{mtx_window_sel 6} {mtx_region_flag 16} {mtx_window_data 16}}
set matrix_pin_layer met2
set centre_pins {mtx_strobe}
set south_pin_layer met2
set south_pin_pitch 1.84
set pins_below {scan_in* scan_out*}
set south_pins {
  {scan_in 24 20} scan_en test_mode
  trg_bunch_reset trg_valid {trg_stamp 11 0}
  ring_rst_n rst_n clk ring_clk
  evt_ready evt_valid {evt_data 15 0}
  {scan_out 24 20}
}
set side_pin_layer met3
set west_pins {ring_in ring_load}
set east_pins {ring_out}

# power
set rail_width 0.48
# The met4 pairs at 27.6 um stay clear of the channels between partitions, which
# get a wide pair each, and of the die edges beside the outer partitions, which get
# a narrow pair each. Met5 lies on its tracks, four pairs over the partition row and
# six over the bank row as the track budget allows, with one pair more in the write
# channel for the met4 pieces there.
set straps {
  met4 3.0 1.6 27.6 10.3 0
  met4 6.0 1.6 1599.88 1596.26 3
  met4 2.6 0.8 6392.0 2.3 0
  met5 1.6 0 68.0 18.7 0
  met5 1.6 18.8 100.0 456.5 1
}
set strap_connections {{met1 met4} {met4 met5}}
set pin_layers {}
set macro_grids [list banks $sram {met4 met5} partitions column_readout {met4 met5}]
set south_supply_pins {VDD met4 VSS met4}

# placement
set case_ports {scan_en test_mode}
set partition_register_pins {frm_start frm_done}
set direct_nets {}
set signal_wire_layers {met4 met5}
# The top's cells fill about a sixth of their room; a low density spreads the
# lanes and bank units out of the pin columns where their wires meet.
set place_density 0.25
set setup_margin 0.0
set placement_setup_margin 0.0
set scan_band 40.0
# The synchronized reset reaches 1,657 loads across the whole width. Left to
# the repairs it became one chain of up to 33 buffers, 9 to 11.5 ns at ss, so
# it runs on a trunk with a tap every 350 um. At 700 um the repairs put three
# or four buffers on each trunk net for slew and for neighbours that could
# flip it, and bank 0 kept 2.06 ns of recovery; at 350 um they add none.
set reset_trunk {{^u_reset_sync\.} 350.0 sky130_fd_sc_hd__buf_16}
set reset_trunk_spacing {li1 0.17 met1 0.14 met2 0.14 met3 0.6 met4 0.6 met5 1.6}

# spare cells beside the logic that a change is most likely to reach
set spare_groups {
  {event_formatter {^u_event_builder\.u_formatter\.} "header and data half-words of the link"}
  {event_builder {^u_event_builder\.(?!u_)} "event assembly and bank read requests"}
  {trigger_queue {^u_event_builder\.u_queue\.} "trigger decisions waiting for their events"}
  {frame_control_0 {^u_frame_control\.(frm_start|done_q)\[0\]} "frame start and done registers under partition 0"}
  {frame_control_1 {^u_frame_control\.(frm_start|done_q)\[1\]} "frame start and done registers under partition 1"}
  {frame_control_2 {^u_frame_control\.(frm_start|done_q)\[2\]} "frame start and done registers under partition 2"}
  {frame_control_3 {^u_frame_control\.(frm_start|done_q)\[3\]} "frame start and done registers under partition 3"}
  {write_allocator {^u_frame_control\.u_allocator\.} "bank and address allocation of frame writes"}
  {bank_0 {^g_bank\[0\]\.u_(read|write)\.} "read and write logic of bank 0"}
  {bank_1 {^g_bank\[1\]\.u_(read|write)\.} "read and write logic of bank 1"}
  {bank_2 {^g_bank\[2\]\.u_(read|write)\.} "read and write logic of bank 2"}
  {bank_3 {^g_bank\[3\]\.u_(read|write)\.} "read and write logic of bank 3"}
  {bank_4 {^g_bank\[4\]\.u_(read|write)\.} "read and write logic of bank 4"}
  {bank_5 {^g_bank\[5\]\.u_(read|write)\.} "read and write logic of bank 5"}
  {bank_6 {^g_bank\[6\]\.u_(read|write)\.} "read and write logic of bank 6"}
  {bank_7 {^g_bank\[7\]\.u_(read|write)\.} "read and write logic of bank 7"}
  {configuration {^u_top_config\.} "configuration ring and status registers" {ring_clk clk}}
}

# scan
set scan_chains {20 clk 21 clk 22 clk 23 clk 24 ring_clk}

# Repeaters at most 800 um apart: a single repeater at the east return
# half drove 1,600 um of met2 and met3 to the event builder, 0.83 ns of slew
# at sign-off.
set max_wire_length 800
# The repair measures a wire by its own segments, not from driver to load, and
# at 800 um it left 71 drivers farther than that from a load at placement; at
# 500 um it cut them all.
set repair_wire_length 500
set long_net_buffer sky130_fd_sc_hd__buf_8

# clock tree
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
# The H-tree of clk runs from its south pin to a root in the channel between
# the bank row and the partitions, and from there through two halves to a tap
# beside each partition's clock pin. Each tap also takes the top's sinks
# nearest to it, and the tree builder builds below the taps, where it balances
# the partitions' measured insertion against the top's own tree.
# The trunk uses buf_16, which by the slow corner's tables drives a 0.3 pF
# stage about 0.08 ns faster than clkbuf_16. A half that drove both of its
# taps' 800 um runs gave the taps 0.755 ns of slew at sign-off, so each run
# has a buffer of its own, and the 1,600 um from the root to each half is cut
# in two, since one buffer left 0.756 ns at the half. The trunk's nets get double spacing on met3 and
# met4, and the router takes them to met5 along the channel.
set clock_trunk {clk column_readout}
set clock_trunk_buffer sky130_fd_sc_hd__buf_16
set clock_trunk_spacing {li1 0.17 met1 0.14 met2 0.14 met3 0.6 met4 0.6 met5 1.6}
set clock_ports {clk ring_clk}
set clock_trunk_masters {column_readout}
# the partition's registers behind its clock pin, as its own build measured them
set partition_insertion_file build/column_readout/clock_insertion.tcl
source $partition_insertion_file
set partition_clock_delay sky130_fd_sc_hd__clkbuf_2
set partition_clock_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
# a clkbuf_2 before a partition pin takes 0.153 to 0.156 ns at ss on the routed layout
set partition_clock_step 0.155
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew 0.3
# The tree builder holds each tap's tree to the skew bound alone, and builds
# the trees behind the clock gates before the rest, so the four trees and the
# groups below them are evened out after it with delay cells. At ss with
# placement parasitics a clkbuf_2 after a tap adds 0.23 to 0.42 ns and a clkbuf_1
# before a gate or leaf driver about 0.14 ns. The groups are raised to the 90th
# percentile of their means, and those above it are left. Routing moves the
# groups by different amounts, so the ECO evens them out once more on the
# extracted wires, where a clkbuf_1 takes 0.18 ns (median of 177 on the routed
# layout).
set clock_tap_delay_cell sky130_fd_sc_hd__clkbuf_2
set clock_balance_cell sky130_fd_sc_hd__clkbuf_1
set clock_balance_quantile 0.9
set clock_balance_step 0.18
# Leaves of at most 20 registers within 60 um: with the default clusters the
# tree ran 5.0 to 6.8 ns at the slow corner and hold missed by 0.13 ns after
# it, with these 2.9 to 4.6 ns and 0.04 ns. The tree moves far with small
# changes of the placement, so these were chosen on the last one.
set clock_cluster_size 20
set clock_cluster_diameter 60
set hold_margin 0.15

# routing
# A 6.9 um gcell holds two met5 tracks, which any adjustment rounds down to one.
set route_adjustments {met1 0.3 met2 0.3 met3 0.1 met4 0.1 met5 0.0}
set antenna_diode sky130_fd_sc_hd__diode_2
set diode_blocks [list column_readout $sram]
set block_pin_diode_length 100.0

# The flow's extraction reads long wires in the read channel up to a fifth
# faster than the kit's slow rules at sign-off, and a routed net is only
# resized, so the global routes get their repeaters with a margin.
set route_slew_margin 30

# repair on the routed layout
set routed_stage 6_eco
set routed_hold_margin 0.05
# The repair prices most nets by a quick extraction, which read setup up to
# 0.22 ns better than the final extraction on the same routes.
set routed_setup_margin 0.25
set routed_slew_margin 40
# The routed repair takes less margin than asked where many pins would fall in
# it, and a 1,560 um wire from the east return half then read 0.78 ns at
# sign-off, so the repair aims under a tighter limit than the constraints'.
set routed_max_transition 0.6
# slew limit of the last repair, with the test ports free of case analysis
set routed_case_limit 0.68

# final
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set physical_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_*}
