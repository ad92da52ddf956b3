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
  set partition_y [expr {ceil(($bank_y + $bank_height + $write_channel + $partition_north_gap) / $row_height) * $row_height - $partition_north_gap}]
  set die_height [expr {$partition_y + $partition_height + $north_margin}]
  set core_height [expr {floor(($die_height - [lindex $core_margins 0] - [lindex $core_margins 1]) / $row_height + 1e-6) * $row_height}]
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

# banks, then partitions
# Rows are cut around the banks with their halo before the partitions are
# placed, so that the taps' cut keeps the partitions' smaller halo.
set x 0.0
foreach item $banks gap [lrange $bank_gaps 0 [expr {[llength $banks] - 1}]] {
  lassign $item index inst
  set x [snap [expr {$x + $gap}] $site_width]
  set orientation [expr {$index % 2 == 0 ? "MX" : "R180"}]
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orientation -exact
  set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
}
if {[llength $banks] > 0} {
  cut_rows -halo_width_x [lindex $bank_halo 0] -halo_width_y [lindex $bank_halo 1] -row_min_width $row_min_width
}

# A partition's origin sits on the top's met2, met3 and met4 tracks, so that its
# pins and straps line up with the top's; this moves it by up to 0.46 um.
foreach item $partitions {
  lassign $item index inst
  set x [snap [expr {$partition_pitch * $index + $partition_offset}] 0.92]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %s %s at %.2f %.2f to %.2f %.2f" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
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
  set step 0
  foreach pin $pins {
    switch $edge {
      north {set location [list $position [expr {$die_height - $depth}]]}
      south {set location [list $position $depth]}
      west {set location [list $depth $position]}
      east {set location [list [expr {$die_width - $depth}] $position]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + [lindex $pitch [expr {$step % [llength $pitch]}]]}]
    incr step
  }
}

# the span of a row of pins whose pitches repeat in turn
proc row_span {count pitch} {
  set span 0.0
  for {set step 0} {$step < $count - 1} {incr step} {
    set span [expr {$span + [lindex $pitch [expr {$step % [llength $pitch]}]]}]
  }
  return $span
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

# matrix pins: the partition's by double-column, the top's above each partition
# pin, and the top's ports of each partition's chains below its pins
if {[llength $partitions] == 0} {
  for {set column 0} {$column < $double_columns} {incr column} {
    set pins {}
    foreach bus $matrix_buses {
      lassign $bus name width
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend pins "$name\[[expr {$column * $width + $bit}]\]"
      }
    }
    set start [expr {$column * $double_column_pitch + $matrix_group_centre - [row_span [llength $pins] $matrix_pin_pitch] / 2}]
    place_pin_row $pins $matrix_pin_layer north [on_track $start $matrix_pin_layer] $matrix_pin_pitch
  }
} else {
  foreach item $partitions {
    set inst [lindex $item 1]
    set origin [microns [[$inst getBBox] xMin]]
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      set edge ""
      if {[string match mtx_* $pin_name]} {
        set edge north
      }
      foreach pattern $pins_below {
        if {[string match $pattern $pin_name]} {
          set edge south
        }
      }
      if {$edge eq "" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [[$iterm getMTerm] getBBox]
      set x [expr {$origin + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set layer [expr {$edge eq "north" ? $matrix_pin_layer : $south_pin_layer}]
      foreach bterm [[$iterm getNet] getBTerms] {
        place_pin_row [list [$bterm getName]] $layer $edge $x 0
      }
    }
  }
  place_pin_row [bus_bits $centre_pins] $matrix_pin_layer north [on_track [expr {$die_width / 2}] $matrix_pin_layer] 0
}

# taps
set tap_halo [expr {[llength $partitions] > 0 ? $partition_halo : {0 0}}]
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x [lindex $tap_halo 0] -halo_width_y [lindex $tap_halo 1] -row_min_width $row_min_width

# The cut around the partitions also takes the rows above them whenever
# fewer than five fit below the north edge, so those rows and their taps are
# made again here.
if {[llength $partitions] > 0} {
  set row_dbu [expr {int($row_height * $dbu)}]
  set floor [expr {int(ceil(($partition_y + $partition_height + $partition_north_gap) * $dbu))}]
  set first [expr {($floor + $row_dbu - 1) / $row_dbu}]
  set last [expr {int(round(($core_y + $core_height) * $dbu)) / $row_dbu - 1}]
  set kept {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_site [$row getSite]
    set flipped [expr {$row_y / $row_dbu % 2}]
    set orients [list [$row getOrient] [expr {[$row getOrient] eq "R0" ? "MX" : "R0"}]]
    set even_orient [lindex $orients $flipped]
    set odd_orient [lindex $orients [expr {1 - $flipped}]]
    lappend kept $row_y
  }
  set tap_master [$db findMaster $tap_cell]
  set tap_pitch [expr {int(2 * $tap_distance * $dbu)}]
  set sites [expr {int(round($core_width / $site_width))}]
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {$index * $row_dbu}]
    if {$y in $kept} {
      continue
    }
    set orient [expr {$index % 2 ? $odd_orient : $even_orient}]
    odb::dbRow_create $block NORTH_ROW_$index $row_site [expr {int($core_x * $dbu)}] $y $orient HORIZONTAL $sites [expr {int($site_width * $dbu)}]
    set site_dbu [expr {int($site_width * $dbu)}]
    set x [expr {$index % 2 ? $tap_pitch / 2 : 0}]
    set x [expr {$x / $site_dbu * $site_dbu}]
    for {} {$x + [$tap_master getWidth] <= int(($core_x + $core_width) * $dbu)} {incr x $tap_pitch} {
      set x [expr {$x / $site_dbu * $site_dbu}]
      set tap [odb::dbInst_create $block $tap_master NORTH_TAP_${index}_$x]
      $tap setOrient $orient
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
    }
  }
}

# scan twins
puts "scan: [swap_scan_flops $block scan_en] registers replaced by their scan twins"

# regions
proc make_region {name boxes insts} {
  global block dbu region_type
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $region_type
  foreach box $boxes {
    lassign $box left bottom right top
    odb::dbBox_create $region [expr {int($left * $dbu)}] [expr {int($bottom * $dbu)}] [expr {int($right * $dbu)}] [expr {int($top * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

proc pin_span {inst pattern} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[regexp $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [microns [$box xMin]] [microns [$box xMax]]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

proc members {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> index]} {
      dict lappend found $index $inst
    }
  }
  return $found
}

# double-columns under their own pins, over the shared units' band
if {[info exists dcol_pattern]} {
  set columns [members $dcol_pattern]
  set column_area 0.0
  dict for {column insts} $columns {
    foreach inst $insts {
      set column_area [expr {$column_area + [master_area [$inst getMaster]]}]
    }
  }
  set shared_rows [expr {round((1.0 - $column_area / $scan_area) * $core_height / $row_height)}]
  set bottom [expr {$core_y + $shared_rows * $row_height}]
  set top [expr {$core_y + $core_height}]
  puts [format "regions: double-columns %.0f um2 of %.0f, shared band %d rows" $column_area $scan_area $shared_rows]
  dict for {column insts} $columns {
    set left [expr {max($column * $dcol_region_width, $core_x)}]
    set right [expr {min(($column + 1) * $dcol_region_width, $core_x + $core_width)}]
    make_region dcol_$column [list [list $left $bottom $right $top]] $insts
  }
}

# top units beside the pins they drive
if {[llength $banks] > 0} {
  lassign $bank_halo halo_x halo_y
  set bank_top [expr {$bank_y + $bank_height}]
  set read_top [expr {$bank_y - $halo_y}]
  set write_bottom [expr {$bank_top + $halo_y}]
  set write_top [expr {$partition_y - [lindex $partition_halo 1]}]
  set write_middle [expr {($write_bottom + $write_top) / 2}]
  set bank_middle [expr {$bank_y + $bank_height / 2}]
  set edges {}
  foreach item $banks {
    set box [[lindex $item 1] getBBox]
    lappend edges [microns [$box xMin]] [microns [$box xMax]]
  }
  set edges [concat $core_x $edges [expr {$core_x + $core_width}]]

  # each bank's write unit over its data pins and in its half of the outer gap, its
  # read unit under its data pins, whose load limit (0.03 pF) leaves it no room to
  # stray into the pair gap
  set writes [members $unit_patterns(write)]
  set reads [members $unit_patterns(read)]
  foreach item $banks {
    set index [lindex $item 0]
    lassign [lrange $edges [expr {2 * $index}] [expr {2 * $index + 3}]] west_limit left right east_limit
    set west_gap [list [expr {max($west_limit + $halo_x, ($west_limit + $left) / 2, $left - $outer_strip)}] [expr {$left - $halo_x}]]
    set east_gap [list [expr {$right + $halo_x}] [expr {min($east_limit - $halo_x, ($right + $east_limit) / 2, $right + $outer_strip)}]]
    if {$index % 2 == 0} {
      set outer $west_gap
    } else {
      set outer $east_gap
    }
    lassign [pin_span [lindex $item 1] $write_pins] write_left write_right
    lassign [pin_span [lindex $item 1] $read_pins] read_left read_right
    make_region bank_write_$index [list \
      [list [expr {$write_left - $pin_reach}] $write_bottom [expr {$write_right + $pin_reach}] $write_middle] \
      [list [lindex $outer 0] $bank_middle [lindex $outer 1] $bank_top]] [dict get $writes $index]
    make_region bank_read_$index [list \
      [list [expr {$read_left - $pin_reach}] $core_y [expr {$read_right + $pin_reach}] $read_top]] [dict get $reads $index]
  }
  # each port's clock gate at the port's clock pin
  if {[info exists gate_patterns]} {
    foreach {pin pattern} $gate_patterns {
      set gates [members $pattern]
      foreach item $banks {
        set index [lindex $item 0]
        set box [[[lindex $item 1] findITerm $pin] getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        make_region bank_${pin}_gate_$index [list [list [expr {max($core_x, $x - $gate_reach)}] [expr {max($core_y, $y - $gate_reach)}] \
          [expr {min($core_x + $core_width, $x + $gate_reach)}] [expr {$y + $gate_reach}]]] [dict get $gates $index]
      }
    }
  }

  # The odd bank of each pair merges the pair's read data, and its read unit lies
  # east of its partner's. In the west half both pairs' data head east, so its
  # repeaters sit at the centre gap's west edge. In the east half they head away
  # from the centre, and repeaters at the centre would have three buses under
  # bank 4, so they sit in the outer gap between banks 5 and 6.
  dict for {half insts} [members $unit_patterns(half)] {
    if {$half == 0} {
      set left [expr {[lindex $edges 8] + $halo_x}]
      set right [expr {[lindex $edges 8] + $outer_strip}]
    } else {
      set left [expr {[lindex $edges 12] + $halo_x}]
      set right [expr {[lindex $edges 13] - $halo_x}]
    }
    make_region read_return_$half [list [list $left $core_y $right $bank_middle]] $insts
  }

  # lanes under each partition's cluster port, the central units in the centre gap
  # below the write channel, which the lane buses cross
  dict for {index insts} [members $unit_patterns(lane)] {
    set middle [expr {[microns [[[lindex $partitions $index 1] getBBox] xMin]] + [microns [$partition_master getWidth]] / 2}]
    make_region lane_$index [list [list [expr {$middle - $lane_width / 2}] $write_middle [expr {$middle + $lane_width / 2}] $write_top]] $insts
  }
  set centre_left [expr {[lindex $edges 8] + $outer_strip}]
  set centre_right [expr {[lindex $edges 9] - $outer_strip}]
  set central {}
  dict for {name insts} [members $unit_patterns(centre)] {
    lappend central {*}$insts
  }
  make_region centre [list [list $centre_left $core_y $centre_right $bank_top]] $central

  # nothing goes into the partition row, only into the rows north of it
  create_blockage -region [list 0 $write_top $die_width [expr {$partition_y + $partition_height + $partition_north_gap}]]
  foreach item $banks {
    set box [[lindex $item 1] getBBox]
    create_blockage -region [list [expr {[microns [$box xMin]] - $halo_x}] [expr {$bank_y - $halo_y}] \
      [expr {[microns [$box xMax]] + $halo_x}] [expr {$bank_top + $halo_y}]]
  }

  # soft blockages at the mouths of the pair and outer gaps keep room for their wires
  foreach {left right} [lrange $edges 2 end-2] {
    if {$right - $left > 2 * $outer_strip} {
      continue
    }
    create_blockage -region [list $left [expr {$bank_top - $mouth_depth}] $right $bank_top] -soft
    create_blockage -region [list $left $bank_y $right [expr {$bank_y + $mouth_depth}]] -soft
  }
}

write_db $build/2_floorplan.odb
