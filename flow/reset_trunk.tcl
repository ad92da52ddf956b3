# The synchronized reset leaves its synchronizer on a trunk of buffers in
# the channel above the bank row, one every trunk pitch, and each trunk
# buffer feeds a tap that takes the loads nearest to it. The trunk's and
# the taps' cells are kept from the repairs, which otherwise string all
# loads of the die on one chain of 25 to 33 buffers whose length decides
# reset recovery at the end banks, and which had sized the taps down to
# clkbuf_1.
proc reset_cell {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {int(($x - [$cell getWidth] / 2.0 / $dbu) * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $output
  return [list $inst $output]
}

proc build_reset_trunk {unit pitch buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # the synchronizer's output: its gate whose net leaves the unit
  set source ""
  foreach inst [$block getInsts] {
    if {![regexp $unit [$inst getName]] || [[$inst getMaster] isSequential]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![regexp $unit [[$iterm getInst] getName]]} {
        set source [$output getNet]
        set source_inst [$inst getName]
      }
    }
  }
  if {$source eq ""} {
    error "reset trunk: no output of $unit"
  }

  # loads below the inverter pairs of synthesis
  set loads {}
  set removed {}
  set queue [list [list $source 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clk)?inv_} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        lappend removed $inst
      } elseif {[regexp {__(clk)?buf_} $master]} {
        lappend queue [list [[$inst findITerm X] getNet] $inversions]
        lappend removed $inst
      } elseif {$inversions % 2} {
        error "reset trunk: [$inst getName] takes the inverted reset"
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set nets {}
  foreach inst $removed {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }

  # the channel between the bank row and the partitions
  set partition_bottom {}
  set bank_top {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $::clock_trunk_masters} {
      lappend partition_bottom [[$inst getBBox] yMin]
    } elseif {[$master isBlock]} {
      lappend bank_top [[$inst getBBox] yMax]
    }
  }
  set row [expr {$::row_height * $dbu}]
  set y [expr {floor(([tcl::mathfunc::max {*}$bank_top] + [tcl::mathfunc::min {*}$partition_bottom]) / 2.0 / $row - 2) * $row / $dbu}]

  # taps across the die, each load on the nearest
  set width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set taps {}
  for {set x [expr {$pitch / 2}]} {$x < $width} {set x [expr {$x + $pitch}]} {
    lappend taps $x
  }
  set groups [dict create]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x
    set x [expr {$x / double($dbu)}]
    set nearest [expr {min([llength $taps] - 1, max(0, int($x / $pitch)))}]
    dict lappend groups $nearest $iterm
  }

  # root beside the synchronizer, then both ways along the channel
  lassign [[[$block findInst $source_inst] findITerm X] getAvgXY] found root_x
  set root_x [expr {$root_x / double($dbu)}]
  lassign [reset_cell reset_trunk_root $buffer $root_x $y $source] root_inst root_net
  set kept [list $root_inst]
  set trunk_nets [list $root_net]
  set west {}
  set east {}
  foreach x $taps {
    if {$x < $root_x} {
      set west [linsert $west 0 $x]
    } else {
      lappend east $x
    }
  }
  foreach side [list $west $east] {
    set input $root_net
    foreach x $side {
      set index [lsearch -real $taps $x]
      lassign [reset_cell reset_trunk_$index $buffer $x $y $input] trunk_inst input
      lassign [reset_cell reset_tap_$index $buffer $x [expr {$y - $::row_height}] $input] tap_inst tap_net
      lappend kept $trunk_inst $tap_inst
      lappend trunk_nets $input
      set group {}
      if {[dict exists $groups $index]} {
        set group [dict get $groups $index]
      }
      foreach iterm $group {
        $iterm connect $tap_net
      }
      puts [format "reset trunk: tap %d at x = %.1f um, %d loads" $index $x [llength $group]]
    }
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }

  # The trunk's nets run beside others for up to 700 um, and the routed
  # repair found neighbours that could move two of them by two thirds of
  # the supply, so they take the clock trunk's spacing, and are left to the
  # repairs, which could not mend them while they were kept.
  create_ndr -name reset_trunk -spacing $::reset_trunk_spacing
  foreach net $trunk_nets {
    assign_ndr -ndr reset_trunk -net [$net getName]
  }
  puts [format "reset trunk: %d loads from %s, %d cells of synthesis removed, root at x = %.1f um, y = %.2f um" \
    [llength $loads] $source_inst [llength $removed] $root_x $y]
}
