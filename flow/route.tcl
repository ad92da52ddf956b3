source flow/setup.tcl
read_db $build/5_cts.odb
source $platform/setRC.tcl
set_wire_rc -signal -layers $signal_wire_layers
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# A block's input pin counts its gates only from the layer that its view
# names, so a long wire on a lower metal into it breaks the side-area ratio at
# sign-off while the router's own check passes: such pins get a diode beside
# them.
if {[info exists block_pin_diode_length]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] ni $diode_blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$net getTermBBox]
      if {max([$box dx], [$box dy]) < $block_pin_diode_length * $dbu} {
        continue
      }
      set pin [$iterm getBBox]
      set diode [odb::dbInst_create $block $diode_master [$inst getName]_diode_[incr diodes]]
      $diode setLocation [$pin xMin] [expr {[$pin yMin] - int(6 * $dbu)}]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
    }
  }
  puts "antenna: $diodes diodes at block input pins"
  global_connect
  detailed_placement
  check_placement
}

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair on the global routes, then route again around the moved cells
set margin 0
if {[info exists route_slew_margin]} {
  set margin $route_slew_margin
}
repair_limits $margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
