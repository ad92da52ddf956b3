# An antenna buffer of the ECO is placed 900 um from the cell that drives it, as
# when the antenna repair puts a buffer where a diode stood at the far end of a net.
set die_box [$block getDieArea]
set reach [expr {int(900 * $dbu)}]
foreach inst [$block getInsts] {
  set input [$inst findITerm A]
  if {![string match antbuf* [$inst getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set x [expr {[[$driver getBBox] xMin] + $reach}]
  if {$x > [$die_box xMax] - $reach} {
    set x [expr {[[$driver getBBox] xMin] - $reach}]
  }
  $inst setLocation $x [[$inst getBBox] yMin]
  puts "case: [$inst getName] placed at x = [expr {$x / double($dbu)}] um, 900 um from [[$driver getInst] getName]"
  break
}
