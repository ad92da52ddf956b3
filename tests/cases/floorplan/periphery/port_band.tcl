# a register of the event builder is placed in the port buffer rows above u_column1
foreach inst [$block getInsts] {
  if {[string match {u_event_builder.*} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    $inst setLocation [expr {int(2000 * $dbu)}] [expr {int(761.6 * $dbu)}]
    break
  }
}
