# run by make through $(PNR) (check-floorplan-LEVEL), with LEVEL (and DEF, else the placed one) in the environment;
# CASE names a script that spoils the layout first, for the check's own cases, and ITEMS limits the run to the
# items that it names
source flow/setup.tcl
set def $build/4_place.def
if {[info exists ::env(DEF)]} {
  set def $::env(DEF)
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
set failures 0

proc result {name passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "floorplan %-14s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return ""
  }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}

proc edge_of {box} {
  global die
  set margin 10
  if {[$box yMax] >= [$die yMax] - $margin} {
    return north
  } elseif {[$box yMin] <= [$die yMin] + $margin} {
    return south
  } elseif {[$box xMin] <= [$die xMin] + $margin} {
    return west
  } elseif {[$box xMax] >= [$die xMax] - $margin} {
    return east
  }
  return inside
}

proc bits {entries} {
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

proc halo_of {inst} {
  if {[[$inst getMaster] getName] eq $::sram && [info exists ::bank_halo]} {
    return $::bank_halo
  }
  if {[info exists ::partition_halo]} {
    return $::partition_halo
  }
  return {0 0}
}

proc is_tap {inst} {
  return [string match *TAP* [[$inst getMaster] getType]]
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      set inst [$candidate getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__s?dlclkp_} $master]} {
        set next [$inst findITerm CLK]
      } elseif {[regexp {__(clk)?(buf|inv)_|__clkbuf_|__clkinv_} $master]} {
        set next [$inst findITerm A]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# output of a buffer or inverter that repair may put into a chain
proc repeater_output {inst} {
  if {![regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# loads of a net, looking through buffers
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out [repeater_output $inst]
    if {$out ne ""} {
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[loads_through_buffers [$out getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc port_behind_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set input ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [repeater_output [$iterm getInst]] ne ""} {
        set inst [$iterm getInst]
        set input [$inst findITerm A]
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc ports_through_buffers {net} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out [repeater_output $inst]
    if {$out ne "" && [$out getNet] ne "NULL"} {
      lappend ports {*}[ports_through_buffers [$out getNet]]
    }
  }
  return $ports
}

# items asked for, all when ITEMS is unset
set items {}
if {[info exists ::env(ITEMS)]} {
  set items $::env(ITEMS)
}
set items_run {}

proc check {name body} {
  if {[llength $::items] > 0 && $name ni $::items} {
    puts [format "floorplan %-14s n/a   not among the items asked for (%s)" $name $::items]
    return
  }
  lappend ::items_run $name
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: $message"
    puts $::errorInfo
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# utilization
check utilization {
  set netlist_area 0.0
  set all_area 0.0
  set centre_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_tap $inst]} {
      continue
    }
    set cell [area [$inst getBBox]]
    set all_area [expr {$all_area + $cell}]
    if {[$inst getSourceType] ne "TIMING"} {
      set netlist_area [expr {$netlist_area + $cell}]
    }
    if {[info exists centre_region]} {
      lassign [centre [$inst getBBox]] x y
      lassign $centre_region left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set centre_area [expr {$centre_area + $cell}]
      }
    }
  }
  set free [area $core]
  foreach inst $macros {
    set box [$inst getBBox]
    lassign [halo_of $inst] halo_x halo_y
    set left [expr {max([um [$box xMin]] - $halo_x, [um [$core xMin]])}]
    set right [expr {min([um [$box xMax]] + $halo_x, [um [$core xMax]])}]
    set bottom [expr {max([um [$box yMin]] - $halo_y, [um [$core yMin]])}]
    set top [expr {min([um [$box yMax]] + $halo_y, [um [$core yMax]])}]
    if {$right > $left && $top > $bottom} {
      set free [expr {$free - ($right - $left) * ($top - $bottom)}]
    }
  }
  set before [expr {$netlist_area / $free}]
  set after [expr {$all_area / $free}]
  result utilization [expr {$before <= $core_utilization + 0.02}] \
    [format "cells from the netlist %.1f%% of %.0f um2 free core (target %.0f%%)" [expr {100 * $before}] $free [expr {100 * $core_utilization}]]
  result repair_growth [expr {$after <= $core_utilization + $repair_allowance}] \
    [format "all cells %.1f%% (target plus %.0f points for repair)" [expr {100 * $after}] [expr {100 * $repair_allowance}]]
  if {[info exists centre_region]} {
    lassign $centre_region left bottom right top
    set room [expr {($right - $left) * ($top - $bottom)}]
    result centre_region [expr {$centre_area / $room <= $core_utilization + $repair_allowance}] \
      [format "centre gap and read channel %.1f%% of %.0f um2" [expr {100 * $centre_area / $room}] $room]
  }
}

# keep-outs
check keep_outs {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      set halo_x [expr {int([lindex [halo_of $macro] 0] * $dbu)}]
      set halo_y [expr {int([lindex [halo_of $macro] 1] * $dbu)}]
      # the port buffer rows start closer above the partitions
      set halo_top $halo_y
      if {[info exists partition_north_gap] && [[$macro getMaster] getName] ne $sram} {
        set halo_top [expr {int($partition_north_gap * $dbu)}]
      }
      if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
          [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_top} {
        incr intruders
      }
    }
  }
  result keep_outs [expr {$intruders == 0}] "$intruders cells within the halo of a macro or partition"
}

# The columns guide global placement, and legalization and repair then move a
# cell by a few microns, so a cell may stand up to 5 um beyond its column.
set column_tolerance 5.0
check columns {
  if {[info exists dcol_pattern]} {
    set strays 0
    set counted 0
    foreach inst [$block getInsts] {
      if {![regexp $dcol_pattern [$inst getName] -> column]} {
        continue
      }
      incr counted
      lassign [centre [$inst getBBox]] x y
      if {$x < $column * $dcol_region_width - $column_tolerance || $x > ($column + 1) * $dcol_region_width + $column_tolerance} {
        incr strays
      }
    }
    result columns [expr {$counted > 0 && $strays == 0}] "$strays of $counted double-column cells more than $column_tolerance um outside their own column"
  }
}

# pin sides and the matrix order
check pin_sides {
  set planned {}
  foreach pin [bits $south_pins] {
    dict set planned $pin [list south $south_pin_layer]
  }
  foreach pin [bits $west_pins] {
    dict set planned $pin [list west $side_pin_layer]
  }
  foreach pin [bits $east_pins] {
    dict set planned $pin [list east $side_pin_layer]
  }
  if {[info exists centre_pins]} {
    foreach pin [bits $centre_pins] {
      dict set planned $pin [list north $matrix_pin_layer]
    }
  }
  set wrong {}
  set checked 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr checked
    set below 0
    if {[info exists pins_below]} {
      foreach pattern $pins_below {
        set below [expr {$below || [string match $pattern $name]}]
      }
    }
    if {[string match mtx_* $name] && ![dict exists $planned $name]} {
      set expected [list north $matrix_pin_layer]
    } elseif {$below && ![dict exists $planned $name]} {
      set expected [list south $south_pin_layer]
    } elseif {[dict exists $planned $name]} {
      set expected [dict get $planned $name]
    } else {
      lappend wrong "$name (no side planned)"
      continue
    }
    set box [pin_box $bterm]
    if {$box eq ""} {
      lappend wrong "$name (not placed)"
      continue
    }
    set found [list [edge_of $box] [[$box getTechLayer] getName]]
    if {$found ne $expected} {
      lappend wrong "$name ($found, planned $expected)"
    }
  }
  result pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] of $checked ports off their side or layer [lrange $wrong 0 4]"
}

check matrix_order {
  set partition_master ""
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "column_readout"} {
      set partition_master [$inst getMaster]
    }
  }
  set columns [expr {$partition_master eq "" ? $double_columns : 4 * $double_columns}]
  set misplaced 0
  set offsets {}
  set offset_spread 0.0
  for {set column 0} {$column < $columns} {incr column} {
    set previous -1
    set position 0
    foreach bus $matrix_buses {
      lassign $bus name width
      for {set bit 0} {$bit < $width} {incr bit} {
        set box [pin_box [$block findBTerm "$name\[[expr {$column * $width + $bit}]\]"]]
        if {$box eq ""} {
          incr misplaced
          continue
        }
        set x [lindex [centre $box] 0]
        set local [expr {$x - $column * $double_column_pitch}]
        if {$x <= $previous || $local < 0 || $local >= $double_column_pitch} {
          incr misplaced
        }
        if {$column == 0} {
          lappend offsets $local
        } else {
          set offset_spread [expr {max($offset_spread, abs($local - [lindex $offsets $position]))}]
        }
        set previous $x
        incr position
      }
    }
  }
  # snapping to met2 tracks moves a group by up to a track, and a partition's origin
  # on the top's grid by up to another
  set tolerance [expr {$partition_master eq "" ? 0.47 : 0.93}]
  result matrix_order [expr {$misplaced == 0 && $offset_spread <= $tolerance}] \
    [format "%d matrix pins out of column order, offsets within each double-column differ by up to %.2f um" $misplaced $offset_spread]
  if {$partition_master ne ""} {
    set apart 0
    set checked 0
    foreach inst $macros {
      if {[$inst getMaster] ne $partition_master} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        set aligned [string match mtx_* $pin_name]
        foreach pattern $pins_below {
          set aligned [expr {$aligned || [string match $pattern $pin_name]}]
        }
        if {!$aligned || [$iterm getNet] eq "NULL"} {
          continue
        }
        incr checked
        set inner [lindex [centre [$iterm getBBox]] 0]
        foreach bterm [[$iterm getNet] getBTerms] {
          set box [pin_box $bterm]
          if {$box eq "" || abs([lindex [centre $box] 0] - $inner) > 0.01} {
            incr apart
          }
        }
      }
    }
    result pins_aligned [expr {$checked > 0 && $apart == 0}] "$apart of $checked top matrix and partition scan pins not in line with their partition pin"
  }
}

# macro places, orientations and the bank pin sides
check macros {
  if {[llength $bank_gaps] > 0} {
    set banks {}
    set partitions {}
    foreach inst $macros {
      if {[regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        lappend banks [list $index $inst]
      } elseif {[regexp {u_column([0-9]+)$} [$inst getName] -> index]} {
        lappend partitions [list $index $inst]
      }
    }
    set wrong {}
    set x 0.0
    foreach item [lsort -integer -index 0 $banks] gap $bank_gaps {
      lassign $item index inst
      set x [expr {$x + $gap}]
      set box [$inst getBBox]
      set planned [expr {$index % 2 == 0 ? "MX" : "R180"}]
      if {[$inst getOrient] ne $planned || abs([um [$box xMin]] - $x) > 0.5 || abs([um [$box yMin]] - $bank_y) > 0.01} {
        lappend wrong "bank $index [$inst getOrient] at [um [$box xMin]] [um [$box yMin]]"
      }
      set x [um [$box xMax]]
    }
    foreach item $partitions {
      lassign $item index inst
      set box [$inst getBBox]
      if {[$inst getOrient] ne "R0" || abs([um [$box xMin]] - $partition_pitch * $index - $partition_offset) > 0.5 ||
          abs([um [$box yMax]] + $north_margin - [um [$die yMax]]) > 0.01} {
        lappend wrong "[$inst getName] [$inst getOrient] at [um [$box xMin]] [um [$box yMin]]"
      }
    }
    result macros [expr {[llength $banks] == 8 && [llength $partitions] == 4 && [llength $wrong] == 0}] \
      "[llength $banks] banks, [llength $partitions] partitions, misplaced: $wrong"

    set wrong {}
    foreach item $banks {
      lassign $item index inst
      set box [$inst getBBox]
      set outer [expr {$index % 2 == 0 ? "west" : "east"}]
      set pair [expr {$index % 2 == 0 ? "east" : "west"}]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        foreach {pattern side} $bank_pin_sides {
          if {![regexp "^($pattern)\$" $pin]} {
            continue
          }
          set side [string map [list outer $outer pair $pair] $side]
          lassign [centre [$iterm getBBox]] px py
          set distances [dict create \
            north [expr {[um [$box yMax]] - $py}] south [expr {$py - [um [$box yMin]]}] \
            west [expr {$px - [um [$box xMin]]}] east [expr {[um [$box xMax]] - $px}]]
          set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
          if {$nearest ne $side} {
            lappend wrong "bank $index $pin on $nearest, planned $side"
          }
          break
        }
      }
    }
    result bank_pin_sides [expr {[llength $banks] > 0 && [llength $wrong] == 0}] "[llength $wrong] bank pins off the planned side [lrange $wrong 0 3]"
  }
}

# scan chains
check scan_chains {
  # the spare flip-flops stand on no chain
  set plain {}
  set flops {}
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      lappend flops $inst
    } elseif {[regexp {__e?df[a-z]+_[0-9]+$} [$master getName]]} {
      if {[string match spare_* [$inst getName]]} {
        incr spares
      } else {
        lappend plain [$inst getName]
      }
    }
  }
  result scan_twins [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
    "[llength $flops] scan registers, [llength $plain] registers without a scan twin [lrange $plain 0 2], $spares spare flip-flops left out"

  set stitched {}
  set lengths {}
  set faults {}
  dict for {index clock} $scan_chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    set ended 0
    while {$net ne "NULL"} {
      if {"scan_out\[$index\]" in [ports_through_buffers $net]} {
        set ended 1
      }
      set next {}
      foreach iterm [loads_through_buffers $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend next [$iterm getInst]
        }
      }
      if {[llength $next] > 1} {
        lappend faults "chain $index forks after [llength $chain] registers"
        break
      }
      if {[llength $next] == 0 || [dict exists $stitched [lindex $next 0]]} {
        break
      }
      set flop [lindex $next 0]
      dict set stitched $flop $index
      lappend chain $flop
      set net [[$flop findITerm Q] getNet]
    }
    if {!$ended || [llength $chain] == 0} {
      lappend faults "chain $index does not reach scan_out\[$index\]"
    }
    set domains [lsort -unique [lmap flop $chain {clock_port [$flop findITerm CLK]}]]
    if {$domains ne [list $clock]} {
      lappend faults "chain $index on clocks {$domains}, planned $clock"
    }

    # a register whose output only feeds another register's data pin is a first stage,
    # which the chain must not leave for any register but that one
    foreach flop $chain following [lrange $chain 1 end] {
      set net [[$flop findITerm Q] getNet]
      set data {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
          lappend data $iterm
        }
      }
      if {[llength $data] != 1 || [llength [$net getBTerms]] > 0} {
        continue
      }
      set load [lindex $data 0]
      if {[[$load getMTerm] getName] eq "D" && [$load getInst] ne $following &&
          [[[$load getInst] getMaster] findMTerm SCD] ne "NULL" &&
          [clock_port [[$load getInst] findITerm CLK]] eq $clock} {
        lappend faults "chain $index leaves first stage [$flop getName]"
      }
    }
    dict lappend lengths $clock [llength $chain]
  }
  set unstitched [expr {[llength $flops] - [dict size $stitched]}]
  result scan_chains [expr {[llength $faults] == 0 && $unstitched == 0}] \
    "lengths by clock {$lengths}, $unstitched registers in no chain [lrange $faults 0 3]"
  set uneven {}
  dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > max(2, 0.02 * [tcl::mathfunc::max {*}$counts])} {
      lappend uneven "$clock $counts"
    }
  }
  result scan_balance [expr {[llength $uneven] == 0}] "chains of one clock within 2% of each other [lrange $uneven 0 3]"

  set partition_faults 0
  set partition_links 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "column_readout"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> direction bit]} {
        continue
      }
      incr partition_links
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        incr partition_faults
        continue
      }
      set ports [expr {$direction eq "in" ? [port_behind_buffers $net] : [ports_through_buffers $net]}]
      if {[llength [lsearch -all -inline $ports "scan_$direction\\\[*"]] != 1} {
        incr partition_faults
      }
    }
  }
  if {$partition_links > 0} {
    result partition_scan [expr {$partition_faults == 0}] "$partition_faults of $partition_links partition scan pins not on one top scan port"
  }
}

# repeater spacing
# The distance is the Manhattan distance between the centres of the driver's
# pin and each load's pin, on the DEF read. Clock nets are left out and only
# counted: the trunk's buffers stand at planned 800 um hops, which their pin
# offsets put a few microns either side of the bound, and the tree's slew and
# skew are held by sign-off.
check wire_length {
  if {![info exists max_wire_length]} {
    puts [format "floorplan %-14s n/a   $level sets no max_wire_length" wire_length]
  } else {
    set long {}
    set clock_long 0
    set checked 0
    foreach net [$block getNets] {
      set type [$net getSigType]
      if {[$net isSpecial] || $type in {POWER GROUND}} {
        continue
      }
      set drivers {}
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [centre [$iterm getBBox]]
        } elseif {[$iterm isInputSignal]} {
          lappend loads [centre [$iterm getBBox]]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [pin_box $bterm]
        if {$box eq ""} {
          continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
          lappend drivers [centre $box]
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
          lappend loads [centre $box]
        }
      }
      set longest 0.0
      foreach driver $drivers {
        lassign $driver driver_x driver_y
        foreach load $loads {
          lassign $load load_x load_y
          set longest [expr {max($longest, abs($load_x - $driver_x) + abs($load_y - $driver_y))}]
        }
      }
      # before the tree a clock port's net is not yet marked as a clock
      set clock_net [expr {$type eq "CLOCK"}]
      foreach bterm [$net getBTerms] {
        if {[info exists clock_ports] && [$bterm getName] in $clock_ports} {
          set clock_net 1
        }
      }
      if {$clock_net} {
        if {$longest > $max_wire_length} {
          incr clock_long
        }
        continue
      }
      incr checked
      if {$longest > $max_wire_length} {
        lappend long [list [$net getName] $longest]
      }
    }
    set long [lsort -real -decreasing -index 1 $long]
    set worst [lmap item [lrange $long 0 2] {format "%s %.0f um" {*}$item}]
    result wire_length [expr {$checked > 0 && [llength $long] == 0}] \
      "[llength $long] of $checked signal nets with a load more than $max_wire_length um from the driver $worst, clock nets left out ($clock_long over)"
  }
}

# north port band
# A port buffer stands under its pin, or east of it where a tap or the buffer
# before it in the row holds the sites under the pin.
set port_buffer_reach 1.38
check port_band {
  if {![info exists port_buffer_edge]} {
    puts [format "floorplan %-14s n/a   $level has no port buffer band" port_band]
  } else {
    set floor 0
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne $sram} {
        set floor [expr {max($floor, [[$inst getBBox] yMax] + int($partition_north_gap * $dbu))}]
      }
    }
    set band_bottom [$die yMax]
    set band_top 0
    foreach row [$block getRows] {
      lassign [$row getOrigin] x y
      set height [[$row getSite] getHeight]
      if {$y >= $floor && $y + $height <= [$die yMax]} {
        set band_bottom [expr {min($band_bottom, $y)}]
        set band_top [expr {max($band_top, $y + $height)}]
      }
    }

    # nets from each matrix port through repeaters
    set chain_nets {}
    set port_buffers {}
    set unbuffered {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {![regexp $port_buffer_edge $port] || [$bterm getNet] eq "NULL"} {
        continue
      }
      set buffered 0
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(input|output)[0-9]+$} [$inst getName]] && [repeater_output $inst] ne ""} {
          dict set port_buffers $inst $bterm
          set buffered 1
        }
      }
      if {!$buffered} {
        lappend unbuffered $port
      }
      set pending [list [$bterm getNet]]
      while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $chain_nets $net]} {
          continue
        }
        dict set chain_nets $net $port
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[repeater_output $inst] eq ""} {
            continue
          }
          foreach other [$inst getITerms] {
            if {[[$other getMTerm] getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
              lappend pending [$other getNet]
            }
          }
        }
      }
    }

    # the band's cells by kind
    set kinds [dict create port_buffer 0 tap 0 repair_buffer 0 repair_inverter 0 diode 0 fill 0 other 0]
    set others {}
    set placed 0
    set far {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] || [$box yMax] <= $band_bottom || [$box yMin] >= $band_top} {
        continue
      }
      set master [[$inst getMaster] getName]
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      set on_chain [expr {[llength $nets] > 0}]
      foreach net $nets {
        set on_chain [expr {$on_chain && [dict exists $chain_nets $net]}]
      }
      if {[dict exists $port_buffers $inst]} {
        set kind port_buffer
        set pin [pin_box [dict get $port_buffers $inst]]
        set offset [expr {[lindex [centre $box] 0] - [lindex [centre $pin] 0]}]
        if {$offset < -0.005 || $offset > $port_buffer_reach + 0.005} {
          lappend far [format "%s %.2f um" [$inst getName] $offset]
        }
        incr placed
      } elseif {[is_tap $inst]} {
        set kind tap
      } elseif {[info exists fill_cells] && $master in $fill_cells} {
        set kind fill
      } elseif {$on_chain && [regexp {__buf_[0-9]+$} $master]} {
        set kind repair_buffer
      } elseif {$on_chain && [regexp {__inv_[0-9]+$} $master]} {
        set kind repair_inverter
      } elseif {$on_chain && $master eq $antenna_diode} {
        set kind diode
      } else {
        set kind other
        lappend others "[$inst getName] ($master)"
      }
      dict incr kinds $kind
    }
    set counts [lmap {kind count} $kinds {format "%d %s" $count [string map {_ " "} $kind]}]
    result port_band [expr {$band_top > $band_bottom && [dict get $kinds other] == 0}] \
      [format "rows y = %.2f to %.2f um hold %s [lrange $others 0 3]" [um $band_bottom] [um $band_top] [join $counts ", "]]
    result port_buffers [expr {$placed > 0 && $placed == [dict size $port_buffers] && [llength $unbuffered] == 0 && [llength $far] == 0}] \
      "$placed of [dict size $port_buffers] matrix port buffers in the band, [llength $far] west of their pin or more than $port_buffer_reach um east of it [lrange $far 0 3], [llength $unbuffered] ports without a buffer [lrange $unbuffered 0 3]"
  }
}

# routing layers
check layers {
  set limits [open signoff/$level.limits.toml]
  set text [read $limits]
  close $limits
  regexp {top_layer\s*=\s*"(\w+)"} $text -> limit_layer
  set tech [[ord::get_db] getTech]
  set highest [[$tech findLayer $limit_layer] getRoutingLevel]
  set above {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $highest} {
          lappend above [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
          lappend above [$net getName]
        }
      }
    }
  }
  result layers [expr {$max_routing_layer eq $limit_layer && [llength $above] == 0}] \
    "flow up to $max_routing_layer, limit $limit_layer, [llength [lsort -unique $above]] pins or nets above it"
}

foreach item $items {
  if {$item ni $items_run} {
    result $item 0 "no such item"
  }
}

puts "floorplan check of $level ($def): [expr {$failures == 0 ? "pass" : "$failures failed"}]"
exit [expr {$failures == 0 ? 0 : 1}]
