source flow/setup.tcl
read_db $build/5_cts.odb
load_wire_rc
set_wire_rc -signal -layers $signal_wire_layers
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# diodes beside block input pins on long nets (setup.tcl)
if {[info exists block_pin_diode_length]} {
  block_pin_diodes
}

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The top's tree reads up to 0.4 ns slower on the global routes than on the
# extracted wires, where the partitions' clocks are balanced, so hold across
# the partition pins waits for the ECO and is not repaired here.
if {[info exists partition_insertion_file]} {
  set partitions [get_cells -filter "ref_name == [lindex $clock_trunk_masters 0]"]
  set_false_path -hold -to [get_pins -of_objects $partitions -filter "direction == input"]
  set_false_path -hold -through [get_pins -of_objects $partitions -filter "direction == output"]
}

# repair on the global routes, then route again around the moved cells
set margin 0
if {[info exists route_slew_margin]} {
  set margin $route_slew_margin
}
if {[info exists route_max_transition]} {
  set_max_transition $route_max_transition [current_design]
}
repair_limits $margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold buffers load their drivers once more. The wire length bound is left
# out here: buffering the long nets again after the setup repair strung the
# allocation bus through three banks and lost 3 to 6 ns at the top.
repair_limits $margin 0
if {[info exists max_wire_length]} {
  split_long_nets
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement
global_route -congestion_report_file $build/6_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_antennas $antenna_diode -ratio_margin 30

# detailed route
detailed_route -output_drc $build/6_route_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
check_antennas -report_file $build/6_antenna.rpt

write_db $build/6_route.odb
write_def $build/6_route.def
