# window data bits 3 and 4 of double-column 7 change places
set boxes {}
foreach name {mtx_window_data[115] mtx_window_data[116]} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  lappend boxes [list $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach item $boxes other [lreverse $boxes] {
  lassign $item pin layer
  lassign $other - - left bottom right top
  set bterm [$pin getBTerm]
  odb::dbBPin_destroy $pin
  set moved [odb::dbBPin_create $bterm]
  odb::dbBox_create $moved $layer $left $bottom $right $top
  $moved setPlacementStatus PLACED
}
