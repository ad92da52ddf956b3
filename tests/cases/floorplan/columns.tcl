# a register of double-column 3 is placed under double-column 20
foreach inst [$block getInsts] {
  if {[string match {g_dcol\\\[3\\\].u_fetch.*} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setLocation [expr {[$box xMin] + int(17 * 49.375 * $dbu)}] [$box yMin]
    break
  }
}
