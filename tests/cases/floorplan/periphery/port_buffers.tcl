# the buffer of mtx_window_data[100] stands four sites east of its pin
foreach iterm [[[$block findBTerm {mtx_window_data[100]}] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^input[0-9]+$} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] + 4 * int(0.46 * $dbu)}] [$box yMin]
  }
}
