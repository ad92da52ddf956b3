source flow/setup.tcl
source flow/scan.tcl
read_verilog $build/1_synth.v
link_design $level
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc on_track {value layer} {
  lassign [dict get $::track_grid $layer] offset pitch
  return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# outline
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set scan_area [expr {$scan_area + [master_area $master]}]
}
set partitions {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram} {
    regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    lappend banks [list $index $inst]
  } elseif {[$master isBlock]} {
    regexp {([0-9]+)$} [$inst getName] -> index
    lappend partitions [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
set partitions [lsort -integer -index 0 $partitions]

set core_width [expr {$die_width - [lindex $core_margins 2] - [lindex $core_margins 3]}]
if {[llength $partitions] > 0} {
  set partition_master [[lindex $partitions 0 1] getMaster]
  set partition_height [microns [$partition_master getHeight]]
  set bank_height [microns [[$db findMaster $sram] getHeight]]
  set partition_y [expr {ceil(($bank_y + $bank_height + $write_channel) / 0.68) * 0.68}]
  set die_height [expr {$partition_y + $partition_height + $north_margin}]
  set core_height [expr {floor(($die_height - [lindex $core_margins 0] - [lindex $core_margins 1]) / $row_height) * $row_height}]
} else {
  set rows [expr {int(ceil($scan_area / $core_utilization / $core_width / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + [lindex $core_margins 0] + [lindex $core_margins 1]}]
}
puts [format "outline: cells %.0f um2, %.0f um2 with scan twins, die %.2f x %.2f um, core %.2f x %.2f um" \
  $cell_area $scan_area $die_width $die_height $core_width $core_height]
set core_x [lindex $core_margins 2]
set core_y [lindex $core_margins 0]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform/make_tracks.tcl

# partitions and banks
# A partition's origin sits on the top's met2, met3 and met4 tracks, so that its
# pins and straps line up with the top's; this moves it by up to 0.46 um.
foreach item $partitions {
  lassign $item index inst
  set x [snap [expr {$partition_pitch * $index + $partition_offset}] 0.92]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
}
set x 0.0
foreach item $banks gap [lrange $bank_gaps 0 [expr {[llength $banks] - 1}]] {
  lassign $item index inst
  set x [snap [expr {$x + $gap}] $site_width]
  set orientation [expr {$index % 2 == 0 ? "MX" : "R180"}]
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orientation -exact
  set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %s %s at %.2f %.2f to %.2f %.2f" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
foreach box $soft_blockages {
  create_blockage -region $box -soft
}

# pins
proc bus_bits {entries} {
  set pins {}
  foreach entry $entries {
    if {[llength $entry] == 3} {
      lassign $entry bus msb lsb
      set step [expr {$msb > $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend pins "$bus\[$bit\]"
      }
    } else {
      lappend pins $entry
    }
  }
  return $pins
}

proc place_pin_row {pins layer edge start pitch} {
  global die_width die_height pin_sizes
  set size [dict get $pin_sizes $layer]
  set depth [expr {[lindex $size [expr {$edge in {north south} ? 1 : 0}]] / 2}]
  set position $start
  foreach pin $pins {
    switch $edge {
      north {set location [list $position [expr {$die_height - $depth}]]}
      south {set location [list $position $depth]}
      west {set location [list $depth $position]}
      east {set location [list [expr {$die_width - $depth}] $position]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

set south [bus_bits $south_pins]
set south_start [expr {$die_width / 2 - $south_pin_pitch * ([llength $south] - 1) / 2}]
place_pin_row $south $south_pin_layer south [on_track $south_start $south_pin_layer] $south_pin_pitch
set side_y [expr {$die_height / 2}]
if {[llength $partitions] > 0} {
  set side_y [expr {$partition_y + $partition_height / 2}]
}
place_pin_row [bus_bits $west_pins] $side_pin_layer west [on_track $side_y $side_pin_layer] 1.36
place_pin_row [bus_bits $east_pins] $side_pin_layer east [on_track $side_y $side_pin_layer] 1.36

# matrix pins: the partition's by double-column, the top's above each partition pin
if {[llength $partitions] == 0} {
  for {set column 0} {$column < $double_columns} {incr column} {
    set pins {}
    foreach bus $matrix_buses {
      lassign $bus name width
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend pins "$name\[[expr {$column * $width + $bit}]\]"
      }
    }
    set start [expr {$column * $double_column_pitch + $matrix_group_centre - $matrix_pin_pitch * ([llength $pins] - 1) / 2}]
    place_pin_row $pins $matrix_pin_layer north [on_track $start $matrix_pin_layer] $matrix_pin_pitch
  }
} else {
  foreach item $partitions {
    set inst [lindex $item 1]
    set origin [microns [[$inst getBBox] xMin]]
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![string match mtx_* $pin_name]} {
        continue
      }
      set box [[$iterm getMTerm] getBBox]
      set x [expr {$origin + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      foreach bterm [[$iterm getNet] getBTerms] {
        place_pin_row [list [$bterm getName]] $matrix_pin_layer north $x 0
      }
    }
  }
  place_pin_row [bus_bits $centre_pins] $matrix_pin_layer north [on_track [expr {$die_width / 2}] $matrix_pin_layer] 0
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] -row_min_width $row_min_width

# scan twins
puts "scan: [swap_scan_flops $block scan_en] registers replaced by their scan twins"

# double-column regions over the shared units' band
if {[info exists dcol_pattern]} {
  set column_area 0.0
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $dcol_pattern [$inst getName] -> column]} {
      dict lappend members $column $inst
      set column_area [expr {$column_area + [master_area [$inst getMaster]]}]
    }
  }
  set shared_rows [expr {round((1.0 - $column_area / $scan_area) * $core_height / $row_height)}]
  set bottom [expr {int(($core_y + $shared_rows * $row_height) * $dbu)}]
  set top [expr {int(($core_y + $core_height) * $dbu)}]
  puts [format "regions: double-columns %.0f um2 of %.0f, shared band %d rows" $column_area $scan_area $shared_rows]
  dict for {column insts} $members {
    set left [expr {max(int($column * $dcol_region_width * $dbu), int($core_x * $dbu))}]
    set right [expr {min(int(($column + 1) * $dcol_region_width * $dbu), int(($core_x + $core_width) * $dbu))}]
    set region [odb::dbRegion_create $block "dcol_$column"]
    $region setRegionType $dcol_region_type
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region "dcol_$column"]
    foreach inst $insts {
      $group addInst $inst
    }
  }
}

write_db $build/2_floorplan.odb
