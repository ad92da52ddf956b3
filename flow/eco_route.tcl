source flow/setup.tcl
source flow/eco_wires.tcl
read_def $build/8_patch.def
set block [ord::get_db_block]
set changed [split [string trim [read [set file [open $build/8_patch.nets]]]] \n]
close $file

# Every other net becomes special, with its wires as special wires, so that
# the router routes the changed nets alone and moves nothing else.
set held 0
set ruled 0
set obstructions {}
# A held net with a nondefault rule keeps its spacing: each of its shapes on a
# routing layer is bloated by the rule's spacing less the layer's own, as an
# obstruction, from which the router keeps the layer's own spacing.
proc keep_rule_spacing {block rule shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  } else {
    set boxes [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      continue
    }
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra <= 0} {
      continue
    }
    lappend ::obstructions [odb::dbObstruction_create $block $layer [expr {$x0 - $extra}] [expr {$y0 - $extra}] [expr {$x1 + $extra}] [expr {$y1 + $extra}]]
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    incr ruled
  }
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      if {$rule ne "NULL"} {
        keep_rule_spacing $block $rule $shape
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held, [llength $changed] to route, $ruled held nets with a nondefault rule kept by [llength $obstructions] obstructions"

# the changed nets on the lower metals alone
set layers [split $::env(ECO_LAYERS) -]
set_routing_layers -signal [join $layers -]
global_route -verbose
detailed_route -output_drc $build/8_route_drc.rpt -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1]
# A held shape beside an obstruction of a held net's rule is left as the
# layout had it; every other violation counts.
set report [open $build/8_route_drc.rpt]
set text [read $report]
close $report
set violations 0
set kept 0
foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
  set nets [regexp -all -inline {net:(\S+)} $entry]
  set touched 0
  foreach {- name} $nets {
    if {$name in $changed} {
      set touched 1
    }
  }
  if {!$touched && [string match "*obstruction*" $entry]} {
    incr kept
    continue
  }
  incr violations
}
puts "eco route: $violations violations, $kept between held shapes and the rules' obstructions left out"
if {$violations} {
  error "eco route: $violations violations ($build/8_route_drc.rpt)"
}
# the new wires keep off the held layers
set held_layers [lrange [split $::env(ECO_HELD) " "] 0 end]
foreach name $changed {
  set net [$block findNet $name]
  foreach layer [wire_layers $net] {
    if {$layer in $held_layers} {
      error "eco route: $name is routed on $layer"
    }
  }
}

# only the changed nets are taken from here, so the held wires and the
# rules' obstructions go
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach net [$block getNets] {
  if {[$net getName] ni $changed} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $build/8_route.def
