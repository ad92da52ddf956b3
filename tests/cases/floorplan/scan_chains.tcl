# the scan input of one register is cut, so the chain ends there
set seen 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
    incr seen
    if {$seen == 2000} {
      $scan_data disconnect
      break
    }
  }
}
