proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::clock_trunk_buffer]
  set inst [odb::dbInst_create $block $master $name]
  set left [expr {int(($x - [$master getWidth] / 2.0 / $dbu) * $dbu)}]
  $inst setLocation $left [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# the floorplan's units: a kind with its index, the centre's units as one
proc unit_of {name} {
  foreach kind [array names ::unit_patterns] {
    if {[regexp $::unit_patterns($kind) $name -> index]} {
      return [expr {[string is integer $index] ? "$kind$index" : $kind}]
    }
  }
  return ""
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# H-tree of a clock from its port to the clock pins of the four blocks named:
# a root and two halves, each with a buffer for each direction, and four taps,
# on one line in the channel under the blocks. Every other sink of the port
# goes on the tap nearest to it, a unit of the floorplan as a whole but for
# its fixed registers. Returns
# the trunk's nets and the tap nets, on which the tree builder builds.
proc build_clock_trunk {clock block_master} {
  set block [ord::get_db_block]
  set source [[$block findBTerm $clock] getNet]

  # blocks' clock pins, west to east
  set taps {}
  set block_bottom {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
      lappend taps [microns [lindex [[$inst findITerm $clock] getAvgXY] 1]]
      lappend block_bottom [microns [[$inst getBBox] yMin]]
    }
  }
  if {[llength $taps] != 4} {
    error "clock trunk: [llength $taps] $block_master instances, four expected"
  }
  set taps [lsort -real $taps]
  set block_bottom [tcl::mathfunc::min {*}$block_bottom]

  # the channel between the macro row and the blocks
  set macro_top {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" && [$master getName] ne $block_master} {
      set top [microns [[$inst getBBox] yMax]]
      if {$top <= $block_bottom} {
        lappend macro_top $top
      }
    }
  }
  set macro_top [tcl::mathfunc::max {*}$macro_top]
  set row [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set y [expr {floor(($macro_top + $block_bottom) / 2 / $row) * $row}]

  # sinks by nearest tap, a unit by its mean place
  set places {}
  set items {}
  foreach iterm [$source getITerms] {
    set x [microns [lindex [$iterm getAvgXY] 1]]
    set unit [unit_of [[$iterm getInst] getName]]

    # a register fixed away from its unit, such as a frame register beside
    # a partition, takes the tap nearest to it
    if {[[$iterm getInst] getPlacementStatus] eq "FIRM"} {
      set unit ""
    }
    if {$unit ne ""} {
      dict lappend places $unit $x
    }
    lappend items [list $iterm $x $unit]
  }
  set sinks {}
  foreach item $items {
    lassign $item iterm x unit
    if {$unit ne ""} {
      set x [expr {[tcl::mathop::+ {*}[dict get $places $unit]] / [llength [dict get $places $unit]]}]
    }
    set nearest 0
    foreach tap {1 2 3} {
      if {abs($x - [lindex $taps $tap]) < abs($x - [lindex $taps $nearest])} {
        set nearest $tap
      }
    }
    dict lappend sinks $nearest $iterm
    $iterm disconnect
  }

  # root, halves, taps; no buffer drives more than one run of wire
  set halves [list [expr {([lindex $taps 0] + [lindex $taps 1]) / 2}] [expr {([lindex $taps 2] + [lindex $taps 3]) / 2}]]
  set root [expr {([lindex $halves 0] + [lindex $halves 1]) / 2}]
  set root_net [trunk_buffer ${clock}_trunk_root $root $y $source]
  set trunk_nets [list $source $root_net]
  set tap_nets {}
  foreach half {0 1} {
    set side_net [trunk_buffer ${clock}_trunk_side_$half $root $y $root_net]
    set middle [expr {($root + [lindex $halves $half]) / 2}]
    set middle_net [trunk_buffer ${clock}_trunk_middle_$half $middle $y $side_net]
    set half_net [trunk_buffer ${clock}_trunk_half_$half [lindex $halves $half] $y $middle_net]
    lappend trunk_nets $side_net $middle_net $half_net
    foreach tap [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      set quarter_net [trunk_buffer ${clock}_trunk_quarter_$tap [lindex $halves $half] $y $half_net]
      set tap_net [trunk_buffer ${clock}_tap_$tap [lindex $taps $tap] $y $quarter_net]
      foreach iterm [dict get $sinks $tap] {
        $iterm connect $tap_net
      }
      lappend trunk_nets $quarter_net $tap_net
      lappend tap_nets $tap_net
    }
  }
  puts [format "clock trunk: %s at y = %.2f um, root at x = %.2f um, halves at %.2f and %.2f um, taps at %s um" \
    $clock $y $root {*}$halves [join [lmap tap $taps {format %.2f $tap}] {, }]]
  return [list $trunk_nets $tap_nets]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Register and SRAM clock pins below a clock net, each with the place where a
# delay cell moves it: the clock pin of its clock gate, or else the input of
# the cell that drives it.
proc clock_sinks {net {gate ""}} {
  set sinks {}
  set driver [[$net getFirstOutput] getInst]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match *sdlclkp* [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set sinks [concat $sinks [clock_sinks [[$inst findITerm GCLK] getNet] [list [$inst getName] CLK]]]
      }
    } elseif {[regexp {__(clk)?buf_} [$master getName]]} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm X] getNet] $gate]]
    } elseif {[$master getName] eq $::sram || (![$inst isBlock] && [$master isSequential])} {
      set place [expr {$gate eq "" ? [list [$driver getName] A] : $gate}]
      lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] {*}$place]
    }
  }
  return $sinks
}

# kept from the repairs after it, which would size it away
proc delay_cell {cell pin name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst [get_full_name [get_cells -of_objects [lindex $pin 0]]]] getBBox]
  insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name $name -net_name $name
  set net [get_nets -of_objects [lindex $pin 0]]
  set inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set_dont_touch $inst
  return [get_full_name $inst]
}

# The tree builder holds each tap's tree to the skew bound alone, and the four
# trees come out up to 0.35 ns apart, so the early taps get delay cells before
# their trees until their registers come within half a cell of the latest tap's.
proc balance_clock_taps {clock cell} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[regexp "^${clock}_tap_(\[0-9\])\$" [$inst getName] -> tap]} {
      set pins($tap) [lmap sink [clock_sinks [[$inst findITerm X] getNet]] {lindex $sink 0}]
      set mean($tap) [mean_arrival $pins($tap)]
      lappend taps $tap
    }
  }
  set target [tcl::mathfunc::max {*}[lmap tap $taps {set mean($tap)}]]
  foreach tap [lsort $taps] {
    set before $mean($tap)
    set cells 0
    set step 0.0
    set driver ${clock}_tap_$tap
    while {$target - $mean($tap) > $step / 2 && $cells < 4} {
      set tree [get_pins -of_objects [get_nets -of_objects [get_pins $driver/X]] -filter "direction == input"]
      incr cells
      set driver [delay_cell $cell $tree ${clock}_tap_${tap}_delay]
      estimate_parasitics -placement
      set last $mean($tap)
      set mean($tap) [mean_arrival $pins($tap)]
      set step [expr {$mean($tap) - $last}]
    }
    puts [format "clock balance: %s_tap_%s %d delay cells, registers at %.3f ns, %.3f ns after, latest tap %.3f ns" \
      $clock $tap $cells $before $mean($tap) $target]
  }
}

# The trees behind the clock gates are built first and matched to the rest only
# coarsely, which leaves up to 0.3 ns between the groups below one tap. Each
# gate's registers, and each group of ungated sinks on one driver, that lie
# early against the given quantile of all groups get delay cells before their
# gate or driver, in rounds that measure each cell's delay on estimated wires.
# On a routed layout a step is given instead, and the cells go in at once,
# since their new wires have no parasitics until they are routed.
proc balance_clock_groups {clock cell quantile rounds {fixed_step 0}} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp "^${clock}_tap_\[0-9\]\$" [$inst getName]]} {
      foreach sink [clock_sinks [[$inst findITerm X] getNet]] {
        dict lappend groups [lrange $sink 1 2] [lindex $sink 0]
      }
    }
  }
  set means [dict map {place pins} $groups {mean_arrival $pins}]
  set sorted [lsort -real [dict values $means]]
  set target [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
  set count 0
  if {$fixed_step > 0} {
    dict for {place mean} $means {
      lassign $place name pin
      for {set cells [expr {int(round(($target - $mean) / $fixed_step))}]} {$cells > 0} {incr cells -1} {
        incr count
        delay_cell $cell [get_pins $name/$pin] ${clock}_routed_balance
      }
    }
    puts [format "clock balance: %d delay cells of %.3f ns against %.3f ns, group means %.3f to %.3f ns before" \
      $count $fixed_step $target [lindex $sorted 0] [lindex $sorted end]]
    return
  }
  set step 0.0
  for {set round 1} {$round <= $rounds} {incr round} {
    set moved {}
    dict for {place mean} $means {
      if {$target - $mean > max($step / 2, 0.03)} {
        lassign $place name pin
        incr count
        delay_cell $cell [get_pins $name/$pin] ${clock}_balance
        lappend moved $place
      }
    }
    if {[llength $moved] == 0} {
      break
    }
    estimate_parasitics -placement
    set before $means
    set means [dict map {place pins} $groups {mean_arrival $pins}]
    set gain 0.0
    foreach place $moved {
      set gain [expr {$gain + [dict get $means $place] - [dict get $before $place]}]
    }
    set step [expr {$gain / [llength $moved]}]
    puts [format "clock balance: round %d, %d of %d groups delayed by %.3f ns on average, against %.3f ns" \
      $round [llength $moved] [dict size $groups] $step $target]
  }
  set sorted [lsort -real [dict values $means]]
  puts [format "clock balance: %d delay cells, group means %.3f to %.3f ns" $count [lindex $sorted 0] [lindex $sorted end]]
}
