# Every diode is taken out of the routed top, which leaves long nets into the
# SRAM and partition pins over the antenna ratio, and the first buffer by the
# south pins is moved two rows up onto the wires there, which shorts its pins.
source flow/setup.tcl
read_db build/periphery/6_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $antenna_diode} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

set moved ""
foreach inst [$block getInsts] {
  if {[regexp {__buf_[0-9]+$} [[$inst getMaster] getName]] && [[$inst getBBox] yMin] < 20 * $dbu} {
    set box [$inst getBBox]
    $inst setLocation [$box xMin] [expr {[$box yMin] + int(2 * $row_height * $dbu)}]
    set moved [$inst getName]
    break
  }
}
puts "case: $removed diodes removed, $moved moved"
write_db $build/6_route.odb
