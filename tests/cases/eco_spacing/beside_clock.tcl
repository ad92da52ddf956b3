# Spoiled route: the first changed net's wiring is replaced by one met2
# segment beside a met2 wire of a clock net whose nondefault rule asks for more
# than the layer's own spacing, halfway between the two spacings, so that the
# layer's rule holds and the net's does not. Sourced by scripts/check_eco_spacing.tcl before it checks.
set spoiled [$block findNet [lindex $changed 0]]
set tech [ord::get_db_tech]
set met2 [$tech findLayer met2]
set found {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  set layer_rule [$rule getLayerRule $met2]
  if {$layer_rule eq "NULL" || [$layer_rule getSpacing] <= [$met2 getSpacing]} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met2" &&
        [$shape yMax] - [$shape yMin] > 10 * ([$shape xMax] - [$shape xMin])} {
      set found [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$layer_rule getSpacing]]
      break
    }
  }
  if {[llength $found]} {
    break
  }
}
if {![llength $found]} {
  error "eco spacing case: no upright met2 wire of a ruled net"
}
lassign $found clock x0 y0 x1 y1 rule_spacing
set width [$met2 getWidth]
set gap [expr {([$met2 getSpacing] + $rule_spacing) / 10 * 5}]
set x [expr {$x1 + $gap + $width / 2}]
odb::dbWire_destroy [$spoiled getWire]
set wire [odb::dbWire_create $spoiled]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $met2 ROUTED
$encoder addPoint $x $y0
$encoder addPoint $x $y1
$encoder end
puts "eco spacing case beside_clock: [$spoiled getName] on met2 at x [expr {double($x) / [$block getDbUnitsPerMicron]}] um, [expr {double($gap) / [$block getDbUnitsPerMicron]}] um from $clock"
