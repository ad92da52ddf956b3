source flow/setup.tcl
source flow/eco_wires.tcl
read_def $build/8_patch.def
set block [ord::get_db_block]
set changed [split [string trim [read [set file [open $build/8_patch.nets]]]] \n]
close $file

# Every other net becomes special, with its wires as special wires, so that
# the router routes the changed nets alone and moves nothing else.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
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
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held, [llength $changed] to route"

# the changed nets on the lower metals alone
set layers [split $::env(ECO_LAYERS) -]
set_routing_layers -signal [join $layers -]
global_route -verbose
detailed_route -output_drc $build/8_route_drc.rpt -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1]
set report [open $build/8_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "eco route: $violations violations"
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

# only the changed nets are taken from here, so the held wires go
foreach net [$block getNets] {
  if {[$net getName] ni $changed} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $build/8_route.def
