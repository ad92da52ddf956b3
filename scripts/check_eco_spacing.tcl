# The ECO's changed nets against the wires of nets with a nondefault rule:
# every shape of a changed net on a routing layer keeps the rule's spacing
# from every shape of such a net on that layer, measured edge to edge.
#   DEF    routed layout;  NETS   file of the changed nets' names
#   CASE   optional script that spoils the layout before the check
# Prints "eco spacing: PASS" or "eco spacing: FAIL" with the closest pairs.
source flow/setup.tcl
read_def $::env(DEF)
set block [ord::get_db_block]
set changed [split [string trim [read [set file [open $::env(NETS)]]]] \n]
close $file
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# boxes of a net's wires on routing layers: {layer x0 y0 x1 y1}
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } else {
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

set bin 20000
set missing {}
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "eco spacing: FAIL, [llength $missing] changed nets not in the layout: [lrange $missing 0 4]"
  exit 1
}

# shapes of the ruled nets, binned by layer and place
set ruled 0
set ruled_shapes 0
array set bins {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getName] in $changed} {
    continue
  }
  incr ruled
  foreach box [wire_boxes $net] {
    lassign $box layer x0 y0 x1 y1
    set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer $layer]]
    if {$layer_rule eq "NULL"} {
      continue
    }
    set spacing [$layer_rule getSpacing]
    incr ruled_shapes
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        lappend bins($layer,$bx,$by) [list [$net getName] $spacing $x0 $y0 $x1 $y1]
      }
    }
  }
}
if {$ruled == 0 || $ruled_shapes == 0} {
  puts "eco spacing: FAIL, no routed net with a nondefault rule in the layout"
  exit 1
}

# every changed shape against the ruled shapes within reach
set checked 0
set close {}
set reach 5000
foreach name $changed {
  set boxes [wire_boxes [$block findNet $name]]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    incr checked
    set seen {}
    for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
      for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
        if {![info exists bins($layer,$bx,$by)]} {
          continue
        }
        foreach other $bins($layer,$bx,$by) {
          lassign $other other_name spacing u0 v0 u1 v1
          set dx [expr {max(0, max($u0 - $x1, $x0 - $u1))}]
          set dy [expr {max(0, max($v0 - $y1, $y0 - $v1))}]
          set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
          if {$gap < $spacing} {
            set key "$name $other_name $layer"
            if {![info exists worst($key)] || $gap < [lindex $worst($key) 0]} {
              set worst($key) [list $gap $spacing $u0 $v0]
            }
          }
        }
      }
    }
  }
}
if {$checked == 0} {
  puts "eco spacing: FAIL, the changed nets have no routed shapes"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set pairs [lsort [array names worst]]
puts "eco spacing: [llength $changed] changed nets, $checked shapes, against $ruled_shapes shapes of $ruled nets with a nondefault rule"
if {[llength $pairs]} {
  foreach key $pairs {
    lassign $worst($key) gap spacing x y
    puts [format "eco spacing: %s %.3f um against %.3f um near (%.2f, %.2f)" $key [expr {$gap / $dbu}] [expr {double($spacing) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts "eco spacing: FAIL, [llength $pairs] pairs of a changed net and a ruled net closer than the rule"
  exit 1
}
puts "eco spacing: PASS"
