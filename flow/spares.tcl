# spare cells for later metal-only changes

# Every input is tied low, the flops' resets too, so that an unused spare holds
# still. The flops take their group's clock from the start, since a new clock
# sink would change the tree's cells: the level's main clock, or the clocks
# that a group names after its reason, one for each flop in turn. The flops stay free of dont_touch, which the
# tree builder refuses on a sink, so they are listed at the smallest size,
# which the repairs would leave them at anyway.
set spare_cells {
  inv0 sky130_fd_sc_hd__inv_2
  inv1 sky130_fd_sc_hd__inv_2
  nand2 sky130_fd_sc_hd__nand2_2
  nor2 sky130_fd_sc_hd__nor2_2
  aoi21 sky130_fd_sc_hd__a21oi_2
  oai21 sky130_fd_sc_hd__o21ai_2
  mux2 sky130_fd_sc_hd__mux2_2
  xor2 sky130_fd_sc_hd__xor2_2
  buf sky130_fd_sc_hd__buf_2
  flop0 sky130_fd_sc_hd__dfrtp_1
  flop1 sky130_fd_sc_hd__dfrtp_1
}
set spare_clock clk

# A unit's centre can fall on a macro between its parts, so a group goes to
# the unit's cell nearest that centre.
proc spare_centre {block pattern} {
  set sum_x 0
  set sum_y 0
  set points {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $pattern $name] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend points $x $y
  }
  set count [expr {[llength $points] / 2}]
  if {$count == 0} {
    error "spares: no placed cell matches $pattern"
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set best {}
  foreach {x y} $points {
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  return [list [lindex $best 1] [lindex $best 2] $count]
}

proc insert_spare_groups {block groups} {
  set db [ord::get_db]
  set tie_master [$db findMaster $::tie_cell]
  set added 0
  foreach group $groups {
    lassign $group name pattern reason clocks
    if {$clocks eq ""} {
      set clocks $::spare_clock
    }
    set clock_nets {}
    foreach clock $clocks {
      set clock_net [$block findNet $clock]
      if {$clock_net eq "NULL"} {
        error "spares: no net $clock for group $name"
      }
      lappend clock_nets $clock_net
    }
    lassign [spare_centre $block $pattern] x y members

    set tie [odb::dbInst_create $block $tie_master spare_${name}_tie]
    set low [odb::dbNet_create $block spare_${name}_low]
    [$tie findITerm LO] connect $low
    set cells [list $tie]
    set flops 0
    foreach {kind master_name} $::spare_cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${name}_$kind]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect [lindex $clock_nets [expr {min($flops, [llength $clock_nets] - 1)}]]
          incr flops
        } else {
          $iterm connect $low
        }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
    if {[llength $clock_nets] > $flops} {
      error "spares: group $name names [llength $clock_nets] clocks for $flops flops"
    }
    $tie setDoNotTouch 1
    $low setDoNotTouch 1

    foreach inst $cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr added [expr {[llength $cells] - 1}]
    puts [format "spares: %-18s %2d cells at (%.1f, %.1f) um, beside %d cells, flops on %s" $name \
      [expr {[llength $cells] - 1}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $members [join $clocks ", "]]
  }
  global_connect
  return $added
}

# the groups that a level asks for: its own list, and groups spread along
# numbered units, each over an equal run of their indices
proc spare_groups {} {
  set groups $::spare_groups
  if {[info exists ::spare_spread]} {
    lassign $::spare_spread name pattern units span reason
    for {set first 0} {$first < $units} {incr first $span} {
      set indices {}
      for {set index $first} {$index < $first + $span} {incr index} {
        lappend indices $index
      }
      set unit_pattern [string map [list INDEX ([join $indices |])] $pattern]
      lappend groups [list ${name}_$first $unit_pattern [string map [list INDEX [join $indices " and "]] $reason]]
    }
  }
  return $groups
}
