source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
source flow/reset_trunk.tcl
read_db $build/3_pdn.odb
read_sdc $sdc_file
load_wire_rc
set_wire_rc -signal -layers $signal_wire_layers
set_dont_use $dont_use
foreach pattern $direct_nets {
  set_dont_touch [get_nets $pattern]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set block [ord::get_db_block]

if {[info exists partition_register_pins]} {
  place_partition_registers
}

# first placement, for the scan order
set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -density $place_density -skip_io
set chains [stitch_scan_chains $block $scan_chains $scan_band]
foreach {index clock length} $chains {
  puts "scan: chain $index on $clock, $length registers"
}

# placement with the chains
global_placement -density $place_density -timing_driven -incremental -keep_resize_below_overflow 0

# The regions guide global placement alone: the legalizer would keep repair's
# buffers out of them and take those over macros far away.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI
buffer_ports
if {[info exists port_buffer_edge]} {
  place_port_buffers
}
if {[info exists reset_trunk]} {
  build_reset_trunk {*}$reset_trunk
}
set spares [insert_spare_groups $block [spare_groups]]
puts "spares: $spares cells in [llength [spare_groups]] groups"
estimate_parasitics -placement
repair_limits
repair_timing -setup -setup_margin $placement_setup_margin {*}$repair_timing_options

# The repair sized a double-column's inverter that drives a net of the shared
# units and moved it 400 um out of its column, so after each repair every
# double-column cell outside its own column goes back to the column's nearer
# edge before legalization.
proc return_to_columns {} {
  if {![info exists ::dcol_pattern]} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set returned 0
  foreach inst [$block getInsts] {
    if {![regexp $::dcol_pattern [$inst getName] -> column]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {round($column * $::dcol_region_width * $dbu)}]
    set right [expr {round(($column + 1) * $::dcol_region_width * $dbu) - [$box getDX]}]
    set x [$box xMin]
    if {$x < $left || $x > $right} {
      $inst setLocation [expr {min(max($x, $left), $right)}] [$box yMin]
      incr returned
    }
  }
  puts "regions: $returned double-column cells returned to their columns"
}
return_to_columns
detailed_placement

# Repair puts some buffers over macros, from where legalization takes them far
# away, so the limits are repaired once more on legal places.
estimate_parasitics -placement
repair_limits
return_to_columns
detailed_placement
check_placement

# timing at the slow corner
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/4_place.odb
write_def $build/4_place.def
