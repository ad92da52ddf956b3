source flow/setup.tcl
read_db $build/6_route.odb
load_wire_rc kit
set_wire_rc -signal -layers $signal_wire_layers
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info exists routed_max_transition]} {
  set_max_transition $routed_max_transition [current_design]
}
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_placement_padding -masters $tie_cell -left 1 -right 1

# The router can stop a violation short among the wires over the banks, and
# leave an antenna on a long met5 wire into an SRAM pin, so rounds of antenna
# repair and routing go on from the wires left. Extraction refuses nets that
# touch, so the route must be clean before each extraction, and a route that
# the last round leaves unclean stops the ECO. Round 0 checks the layout as it
# stands, and a step whose new cells have no wires yet starts at round 1.
set route_rounds 3
if {[info exists ::env(ROUTE_ROUNDS)]} {
  set route_rounds $::env(ROUTE_ROUNDS)
}
proc finish_route {step first} {
  global build route_rounds antenna_diode min_routing_layer max_routing_layer
  set drc_report $build/6_eco_${step}_drc.rpt
  set antenna_report $build/6_eco_${step}_antenna.rpt
  for {set round $first} {1} {incr round} {
    if {$round == 0} {
      drt::check_drc -output_file $drc_report
    } else {
      repair_antennas $antenna_diode -ratio_margin 30
      detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    }
    set report [open $drc_report]
    set violations [regexp -all {violation type} [read $report]]
    close $report
    set antennas [check_antennas -report_file $antenna_report]
    puts "routing $step round $round: $violations violations, $antennas antenna nets"
    if {$violations == 0 && $antennas == 0} {
      return
    }
    if {$round >= $route_rounds} {
      error "routing $step: $violations violations and $antennas antenna nets left after round $round of $route_rounds ($drc_report, $antenna_report)"
    }
  }
}

# route as the route stage left it
finish_route route 0

# partitions' clocks against the top's registers, on the extracted wires
if {[info exists partition_insertion_file]} {
  extract_parasitics -ext_model_file [dict get $corner_rules ss]
  write_spef $build/6_eco_balance.spef
  read_spef -corner ss $build/6_eco_balance.spef
  if {[info exists clock_balance_cell]} {
    source flow/clock_trunk.tcl
    balance_clock_groups [lindex $clock_trunk 0] $clock_balance_cell $clock_balance_quantile 1 $clock_balance_step
  }
  balance_partition_clocks count
  detailed_placement
  finish_route balance 1
  extract_parasitics -ext_model_file [dict get $corner_rules ss]
  write_spef $build/6_eco_size.spef
  read_spef -corner ss $build/6_eco_size.spef
  balance_partition_clocks size
  detailed_placement
}

# The extracted wires read up to 0.1 ns worse for hold than the global routes
# at the partitions' inputs, and the antenna repeaters leave slow edges, so
# hold and the limits are repaired once more on the routed layout.
source $::env(ROUTED_REPAIR)

# the repair's last round can leave a new long net, such as one on met5 into
# an SRAM pin, that breaks an antenna rule; diodes, then routing again
if {[info exists block_pin_diode_length]} {
  block_pin_diodes
}
finish_route repair 1

# The routed repair keeps the constraints' case analysis, so the nets that the
# test ports hold constant get no slew repair there, and a long one into a
# clock gate's test pin read 0.762 ns at sign-off, which holds such nets to the
# limit too. With the ports free, the nets over a limit just under sign-off's
# are repaired once more; a tighter aim there reached the scan enable's whole
# tree and lost 0.7 ns of setup.
if {[info exists routed_case_limit]} {
  extract_parasitics -ext_model_file [dict get $corner_rules ss]
  write_spef $build/6_eco_limits.spef
  read_spef -corner ss $build/6_eco_limits.spef
  set_max_transition $routed_case_limit [current_design]
  repair_limits 0 0
  detailed_placement
  finish_route limits 1
}

# The antenna rounds can leave a driver farther than the repeater spacing
# from a load (two nets of 865 and 922 um on the first 1.5 top), so such
# nets get a buffer partway and are routed again.
if {[info exists max_wire_length] && [split_long_nets] > 0} {
  detailed_placement
  finish_route spacing 1
}

# report
foreach corner $corners {
  extract_parasitics -ext_model_file [dict get $corner_rules $corner]
  write_spef $build/6_eco_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build/6_eco_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/6_eco.odb
write_def $build/6_eco.def
