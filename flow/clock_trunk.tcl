# H-tree trunk of a clock: from the clock port's net through a root buffer,
# two halves and four taps; each tap takes the sinks of its quarter of the die,
# or only those of the masters named, the rest staying on the port's net
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

proc build_clock_trunk {clock y root halves taps {masters {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set source [[$block findBTerm $clock] getNet]

  # sinks by quarter
  set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set quarters {}
  foreach iterm [$source getITerms] {
    if {[llength $masters] && [[[$iterm getInst] getMaster] getName] ni $masters} {
      continue
    }
    set x [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}]
    set quarter [expr {min(3, max(0, int(4 * $x / $width)))}]
    dict lappend quarters $quarter $iterm
    $iterm disconnect
  }

  # root, halves, taps; every hop is the same length
  set root_net [trunk_buffer ${clock}_trunk_root $root $y $source]
  set tap_nets {}
  foreach half {0 1} {
    set half_x [lindex $halves $half]
    set middle [expr {($root + $half_x) / 2}]
    set repeat_net [trunk_buffer ${clock}_trunk_repeat_$half $middle $y $root_net]
    set half_net [trunk_buffer ${clock}_trunk_half_$half $half_x $y $repeat_net]
    foreach quarter [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      set tap_net [trunk_buffer ${clock}_tap_$quarter [lindex $taps $quarter] $y $half_net]
      foreach iterm [dict get $quarters $quarter] {
        $iterm connect $tap_net
      }
      lappend tap_nets $tap_net
    }
  }
  return $tap_nets
}
