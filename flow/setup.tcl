set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set sdc_file constraints/${level}_func.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set site unithd
set row_height 2.72
set site_width 0.46
set track_grid {met2 {0.23 0.46} met3 {0.34 0.68} met4 {0.46 0.92} met5 {1.70 3.40}}
set pin_sizes {met2 {0.14 0.5} met3 {0.8 0.3} met4 {0.3 0.8}}
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
source flow/$level.tcl
set_thread_count 4

# options that the layout tool adds to OpenROAD's commands, empty without it
set repair_design_options {}
set repair_timing_options {}
set clock_tree_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
}

# Nets held constant by case analysis get no repair, yet sign-off holds their
# slew to the limit too, so repair runs with the test ports free.
proc repair_limits {{margin 0} {bound_length 1}} {
  set ports [get_ports $::case_ports]
  unset_case_analysis $ports
  set length {}
  if {$bound_length && [info exists ::repair_wire_length]} {
    set length [list -max_wire_length $::repair_wire_length]
  }
  repair_design {*}$::repair_design_options -slew_margin $margin -cap_margin $margin {*}$length
  set_case_analysis 0 $ports
}

# A block's input pin counts its gates only from the layer that its view
# names, and an SRAM's only from the gate area given in its run-time LEF, so a
# long wire into one can break an antenna rule at sign-off while the router's
# own repair leaves it: such pins get a diode beside them, once.
proc block_pin_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster $::antenna_diode]
  set diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] ni $::diode_blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$net getTermBBox]
      if {max([$box dx], [$box dy]) < $::block_pin_diode_length * $dbu} {
        continue
      }
      set guarded 0
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq $::antenna_diode} {
          set guarded 1
        }
      }
      if {$guarded} {
        continue
      }
      set pin [$iterm getBBox]
      set name [$inst getName]_diode_[$iterm getId]
      set suffix 0
      while {[$block findInst $name] ne "NULL"} {
        set name [$inst getName]_diode_[$iterm getId]_[incr suffix]
      }
      set diode [odb::dbInst_create $block $diode_master $name]
      $diode setLocation [$pin xMin] [$pin yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      incr diodes
    }
  }
  puts "antenna: $diodes diodes at block input pins"
  global_connect
  detailed_placement
  check_placement
}

# Wire and via resistance. The platform's settings give via3 and via4 a
# ninth and a sixtieth of the resistance that the kit's technology LEF
# states, so every extraction takes the kit's figures for all cut layers.
# The estimates keep the platform's, on which the trees were planned: with
# the kit's, the tree builder gave one tap's tree of the top 1 ns more
# latency than the other three on the same placement.
proc load_wire_rc {{vias platform}} {
  source $::platform/setRC.tcl
  if {$vias ne "kit"} {
    return
  }
  set tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  set file [open $tech_lef]
  set layer ""
  set cut 0
  set count 0
  foreach line [split [read $file] \n] {
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE CUT} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE ([0-9.eE+-]+)} $line -> ohms]} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
      incr count
    }
  }
  close $file
  if {$count != 5} {
    error "$tech_lef: $count cut layers with a resistance, not 5"
  }
}

# libraries
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
if {[file exists build/kit/sky130_fd_sc_hd.tlef]} {
  set tech_lef build/kit/sky130_fd_sc_hd.tlef
}
read_lef $tech_lef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $macro_lefs {
  read_lef $lef
}
set corner_libs [dict create \
  ss $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  ff $cell_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set corners [dict keys $corner_libs]
set corner_names [dict create ss ss_100C_1v60 ff ff_n40C_1v95 tt tt_025C_1v80]
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set corner_rules [dict create ss $rcx_rules.max.calibre ff $rcx_rules.min.calibre tt $rcx_rules.nom.calibre]
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
}

# the typical corner serves a block's timing view alone
set view_libs [dict merge $corner_libs [dict create tt $cell_lib/sky130_fd_sc_hd__tt_025C_1v80.lib]]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $view_libs $corner]
  if {[dict exists $macro_libs $corner]} {
    foreach lib [dict get $macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# The matrix ports' buffers fill about half of the rows north of the
# partitions, more than global placement leaves near a pin, so each is put
# under its own pin here, the rows taken in turn, and held in place.
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_top [[$block getDieArea] yMax]
  set floor 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set floor [expr {max($floor, [[$inst getBBox] yMax] + int($::partition_north_gap * $dbu))}]
    }
  }
  set rows {}
  set orients {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {$y >= $floor && $y + [[$row getSite] getHeight] <= $die_top} {
      dict set rows $y {}
      dict set orients $y [$row getOrient]
    }
  }
  set levels [lsort -integer [dict keys $rows]]
  if {[llength $levels] == 0} {
    error "no rows between the partitions' halo and the north edge for the port buffers"
  }

  # cells already held in these rows, such as taps
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::tap_cell} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $rows [$box yMin]]} {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set buffers {}
  foreach bterm [$block getBTerms] {
    if {![regexp $::port_buffer_edge [$bterm getName]]} {
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE" && [regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        lappend buffers [list $x $inst]
      }
    }
  }

  set site [expr {int($::site_width * $dbu)}]
  set ends [dict create]
  foreach level $levels {
    dict set ends $level -1
  }
  set turn 0
  set moved 0
  foreach item [lsort -integer -index 0 $buffers] {
    lassign $item x inst
    set level [lindex $levels [expr {$turn % [llength $levels]}]]
    incr turn
    set width [[$inst getMaster] getWidth]
    set left [expr {max(($x - $width / 2) / $site * $site, [dict get $ends $level])}]
    set clear 0
    while {!$clear} {
      set clear 1
      foreach span [dict get $rows $level] {
        lassign $span low high
        if {$left < $high && $left + $width > $low} {
          set left [expr {($high + $site - 1) / $site * $site}]
          set clear 0
        }
      }
    }
    $inst setOrient [dict get $orients $level]
    $inst setLocation $left $level
    $inst setPlacementStatus FIRM
    dict set ends $level [expr {$left + $width}]
    incr moved
  }

  # a fence over the rows keeps the other cells, repair's too, out of them
  set region [odb::dbRegion_create $block port_rows]
  $region setRegionType EXCLUSIVE
  set top [expr {[lindex $levels end] + [[[lindex [$block getRows] 0] getSite] getHeight]}]
  odb::dbBox_create $region [[$block getCoreArea] xMin] [lindex $levels 0] [[$block getCoreArea] xMax] $top
  set group [odb::dbGroup_create $region port_rows]
  foreach item $buffers {
    $group addInst [lindex $item 1]
  }
  puts "ports: $moved port buffers in [llength $levels] rows under their pins"
}

# Repair measures a wire by its own segments, and the timing repair after the
# clock tree adds buffers with no length bound, so a driver can stay farther
# than max_wire_length from a load. Such loads get a buffer partway towards
# them, on the driver's side of any macro in between.
proc split_long_nets {} {
  set total 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # a little inside the bound, since legalization moves the new buffers
  set limit [expr {0.95 * $::max_wire_length * $dbu}]
  set step [expr {0.75 * $limit}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  for {set round 1} {$round <= 4} {incr round} {
    set count 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
      }
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
          set driver [list $x $y]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set box [$bterm getBBox]
          set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign $driver driver_x driver_y
      set far {}
      set sum_x 0
      set sum_y 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
          lappend far [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
          incr sum_x $x
          incr sum_y $y
        }
      }
      if {[llength $far] == 0} {
        continue
      }
      set target_x [expr {$sum_x / [llength $far]}]
      set target_y [expr {$sum_y / [llength $far]}]
      set distance [expr {abs($target_x - $driver_x) + abs($target_y - $driver_y)}]
      set fraction [expr {min(0.5, $step / double($distance))}]
      set x [expr {$driver_x + $fraction * ($target_x - $driver_x)}]
      set y [expr {$driver_y + $fraction * ($target_y - $driver_y)}]
      foreach box $macros {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set y $driver_y
        }
      }
      insert_buffer -buffer_cell $::long_net_buffer -load_pins $far -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name long_net -net_name long_net
      incr count
    }
    puts "long nets: round $round, $count buffers"
    incr total $count
    if {$count == 0} {
      break
    }
  }
  return $total
}

# Each partition clock pin takes its tap through a chain of delay cells
# that brings its registers to the top's mean register at ss: the pin's
# arrival plus the insertion that the partition's build measured at the
# pin's edge. Arrivals are taken midway between early and late, since the
# derates would otherwise count the top's tree against the insertion. After
# the tree, on estimated wires, the count is rounded down and kept at two or
# more, since routing put the partitions' registers 0.11 to 0.28 ns later
# against the top's, and one cell left a copy 0.13 ns late with no cell to
# take out. On the routed layout's extracted wires the chain gains or loses
# cells, never its last one, whose removal rewires the tap's own net and
# took 0.5 ns at once. Once those are routed and extracted, the cell before
# the pin takes the size that the timer finds nearest the target, within the edges that the
# partition's insertion was measured at.
proc clock_midway {pin {corner ss}} {
  set times {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
          dict lappend times $side [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
  }
  if {![dict exists $times min] || ![dict exists $times max]} {
    error "no $corner clock arrival at [get_full_name $pin]"
  }
  set early [tcl::mathfunc::min {*}[dict get $times min]]
  set late [tcl::mathfunc::max {*}[dict get $times max]]
  return [expr {($early + $late) / 2.0}]
}

# the partition's insertion at a pin edge, on the line through its two measures
proc partition_insertion_at {clock slew} {
  if {![info exists ::partition_insertion($clock)]} {
    error "no measured insertion of the partition's $clock ($::partition_insertion_file)"
  }
  lassign $::partition_insertion($clock) slew_a insertion_a slew_b insertion_b
  return [expr {$insertion_a + ($slew - $slew_a) * ($insertion_b - $insertion_a) / ($slew_b - $slew_a)}]
}

# the registers' arrival behind a partition's clock pin
proc partition_registers_at {pin clock} {
  set slew [get_property $pin slew_max_rise]
  return [expr {[clock_midway $pin] + [partition_insertion_at $clock $slew]}]
}

# the delay cells before a partition's clock pin, the pin's own driver first
proc partition_clock_chain {iterm} {
  set prefix [[$iterm getInst] getName]_clock_delay
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0
        || ![string match $prefix* [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}

# wires of a cell's nets, routed again by the repair's routing
proc unroute_cell {cell} {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# takes out the delay cell that drives the pin
proc remove_partition_clock_delay {iterm cell} {
  set output_net [$iterm getNet]
  set input_net [[$cell findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output_net
  $iterm connect $input_net
  if {[$input_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$input_net getWire]
  }
}

proc balance_partition_clocks {{step tree}} {
  set clock [lindex $::clock_trunk 0]
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $::clock_trunk_masters || [string match *sram* $master] || [string match *dlclkp* $master]} {
      continue
    }
    set sum [expr {$sum + [clock_midway $pin]}]
    incr count
  }
  if {$count == 0} {
    error "no register clock pins at the top"
  }
  set target [expr {$sum / $count}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::clock_trunk_masters} {
      lappend partitions $inst
    }
  }
  foreach inst $partitions {
    set name [$inst getName]
    set iterm [$inst findITerm $clock]
    set pin [get_pins $name/$clock]
    set before [partition_registers_at $pin $clock]
    set steps [expr {($target - $before) / $::partition_clock_step}]
    set chain [partition_clock_chain $iterm]
    if {$step eq "tree"} {
      set steps [expr {max(int(floor($steps)), 2 - [llength $chain])}]
    } elseif {$step eq "count"} {
      set steps [expr {int(round($steps))}]
    } else {
      set steps 0
    }

    # cells in or out
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] / double($dbu) - 2.0}]
    set added 0
    set removed 0
    for {} {$added < $steps} {incr added} {
      insert_buffer -buffer_cell $::partition_clock_delay -load_pins $pin -location [list $x $y] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    }
    while {$removed < -$steps && [llength [set chain [partition_clock_chain $iterm]]] > 1} {
      remove_partition_clock_delay $iterm [lindex $chain 0]
      incr removed
    }

    # size of the cell before the pin, on the extracted wires
    set size ""
    if {$step eq "size"} {
      set cell [lindex [partition_clock_chain $iterm] 0]
      set original [[$cell getMaster] getName]
      set best ""
      set slew_limit [lindex $::partition_insertion($clock) end-1]
      foreach master $::partition_clock_sizes {
        replace_cell [$cell getName] $master
        set error [expr {abs([partition_registers_at $pin $clock] - $target)}]
        if {[get_property $pin slew_max_rise] > $slew_limit && $master ne $original} {
          continue
        }
        if {$best eq "" || $error < $best_error} {
          set best $master
          set best_error $error
        }
      }
      replace_cell [$cell getName] $best
      if {$best ne $original} {
        unroute_cell $cell
      }
      set size ", [string map {sky130_fd_sc_hd__ {}} $best] before the pin"
    }
    set after [partition_registers_at $pin $clock]
    puts [format "clock balance: %s +%d -%d delay cells%s, registers at %.3f ns, then %.3f ns, against the top's mean %.3f ns" \
      $name $added $removed $size $before $after $target]
  }
}

# The top's registers on a partition's frame pins sit in the row nearest
# under those pins, so that the wire across the die lies between two of the
# top's own registers and not in the partition's port budget.
proc place_partition_registers {} {
  set block [ord::get_db_block]
  set site [expr {int($::site_width * [$block getDbUnitsPerMicron])}]
  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_trunk_masters} {
      continue
    }
    set floor [[$inst getBBox] yMin]
    foreach pin_name $::partition_register_pins {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set registers {}
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && [[$cell getMaster] isSequential]} {
          lappend registers $cell
        }
      }
      if {[llength $registers] != 1} {
        error "[$inst getName]/$pin_name meets [llength $registers] registers at the top, not one"
      }
      set register [lindex $registers 0]

      # the highest row under the partition that reaches the pin
      set best {}
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $floor && [$box xMin] <= $x && [$box xMax] >= $x
            && ($best eq "" || [$box yMin] > [[$best getBBox] yMin])} {
          set best $row
        }
      }
      if {$best eq ""} {
        error "no row under [$inst getName]/$pin_name"
      }
      set row_box [$best getBBox]
      set y [$row_box yMin]

      # the first free sites at or east of the pin
      set spans {}
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other isFixed] && [$other_box yMin] < [$row_box yMax] && [$other_box yMax] > $y} {
          lappend spans [list [$other_box xMin] [$other_box xMax]]
        }
      }
      set width [[$register getMaster] getWidth]
      set origin [$row_box xMin]
      set left [expr {$origin + ($x - $origin) / $site * $site}]
      set clear 0
      while {!$clear} {
        set clear 1
        foreach span $spans {
          lassign $span low high
          if {$left < $high && $left + $width > $low} {
            set left [expr {$origin + ($high - $origin + $site - 1) / $site * $site}]
            set clear 0
          }
        }
      }
      set group [$register getGroup]
      if {$group ne "NULL"} {
        $group removeInst $register
      }
      $register setOrient [$best getOrient]
      $register setLocation $left $y
      $register setPlacementStatus FIRM
      incr placed
    }
  }
  puts "frame registers: $placed placed under the partitions' pins"
}
