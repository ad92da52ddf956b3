source flow/setup.tcl
source flow/scan.tcl
read_db $build/3_pdn.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_wire_rc -signal -layers $signal_wire_layers
set_dont_use $dont_use
foreach pattern $direct_nets {
  set_dont_touch [get_nets $pattern]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set block [ord::get_db_block]

# The legalizer keeps cells of no group out of every region, and repair puts its
# buffers into the group of a load that may stand far away. So each new cell joins
# the region in which it stands, or none, and so does a cell of no group.
proc join_regions {block} {
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || ($group ne "NULL" && [$inst getSourceType] ne "TIMING")} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set home "NULL"
    foreach item $boxes {
      lassign $item left bottom right top candidate
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        set home $candidate
        break
      }
    }
    if {$home ne $group} {
      if {$group ne "NULL"} {
        $group removeInst $inst
      }
      if {$home ne "NULL"} {
        $home addInst $inst
      }
      incr moved
    }
  }
  return $moved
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
puts "regions: [join_regions $block] cells changed region after placement"
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
puts "regions: [join_regions $block] cells changed region after repair"
detailed_placement
check_placement

# timing at the slow corner
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner ss -group_path_count 5 -format end
report_checks -path_delay max -corner ss -fields {slew cap fanout}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/4_place.odb
write_def $build/4_place.def
