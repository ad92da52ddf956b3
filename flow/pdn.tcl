source flow/setup.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1|VDD)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1|VSS)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layers
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
foreach {layer width spacing pitch offset count} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -number_of_straps $count -extend_to_boundary
}
foreach pair $strap_connections {
  add_pdn_connect -grid core -layers $pair
}

# banks and partitions
foreach {name cells pair} $macro_grids {
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo 0
  add_pdn_connect -grid $name -layers $pair
}
pdngen

# supply pins where the straps meet the south edge, and nowhere else
foreach {net layer} $south_supply_pins {
  set supply [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $supply $net]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setIoType INOUT
  $bterm setSigType [$supply getSigType]
  set count 0
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box yMin] <= 0 && [[$box getTechLayer] getName] eq $layer} {
        incr count
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] 0 [$box xMax] [expr {int(2 * $dbu)}]
        $pin setPlacementStatus FIRM
      }
    }
  }
  puts "supply pins: $net $count on the south edge"
}

write_db $build/3_pdn.odb
