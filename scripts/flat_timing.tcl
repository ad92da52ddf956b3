# one mode and corner a session: FLAT_MODE (func, shift) and FLAT_CORNER (ss_100C_1v60, ff_n40C_1v95)
# FLAT_LEVEL column_readout times the partition alone; the FLAT_*_NETLIST and FLAT_*_SPEF variables name other files,
# where {corner} in a SPEF's name stands for the corner
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "flat timing: FAIL, $text"
  exit 1
}

proc require {path} {
  if {![file isfile $path]} {
    fail "$::name: missing $path"
  }
  return $path
}

set level [setting FLAT_LEVEL periphery]
set mode [setting FLAT_MODE ""]
set corner [setting FLAT_CORNER ""]
if {$level ni {periphery column_readout}} {
  fail "unknown level '$level'"
}
if {$mode ni {func shift}} {
  fail "unknown mode '$mode'"
}
if {$corner ni {ss_100C_1v60 ff_n40C_1v95}} {
  fail "unknown corner '$corner'"
}
set name "$level $mode $corner"
set out [setting FLAT_OUT build/$level/flat]
file mkdir $out
set report $out/${mode}_$corner.rpt

# inputs, all checked before anything is read
set cell_lib [require $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
set partition_netlist [require [setting FLAT_PARTITION_NETLIST build/column_readout/7_final.v]]
set partition_spef [require [string map [list {{corner}} $corner] [setting FLAT_PARTITION_SPEF build/column_readout/7_final_{corner}.spef]]]
set sdc [require constraints/${level}_$mode.sdc]
if {$level eq "periphery"} {
  set sram_lib [require build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
  set top_netlist [require [setting FLAT_TOP_NETLIST build/periphery/7_final.v]]
  set top_spef [require [string map [list {{corner}} $corner] [setting FLAT_TOP_SPEF build/periphery/7_final_{corner}.spef]]]
}

if {[catch {
  # cells and netlists; the partition is linked as its netlist, never as its abstract
  read_liberty $cell_lib
  if {$level eq "periphery"} {
    read_liberty $sram_lib
  }
  read_verilog $partition_netlist
  if {$level eq "periphery"} {
    read_verilog $top_netlist
  }
  link_design $level

  # Parasitics of each level, the partition's once for every placed copy.
  # Coupling is kept as read: grounded file by file, the partition's coupling
  # at its port nodes was lost (up to 3.65 fF a net).
  if {$level eq "periphery"} {
    read_spef -keep_capacitive_coupling $top_spef
    foreach column {0 1 2 3} {
      read_spef -keep_capacitive_coupling -path u_column$column $partition_spef
    }
  } else {
    read_spef -keep_capacitive_coupling $partition_spef
  }

  # A copy whose path misses its instance would leave its wires unannotated.
  # Tie cells that abut their loads have no wire, so they are not counted.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found\s+(\d+)\s+unannotated drivers} $annotation]} {
    fail "$name: no annotation summary from report_parasitic_annotation"
  }
  set unannotated 0
  set partial 0
  set ties 0
  set open 0
  set section ""
  foreach line [split $annotation \n] {
    set pin [string trim $line]
    if {[regexp {^Found\s+\d+\s+(partially )?unannotated} $pin -> section]} {
      continue
    }
    if {$pin eq ""} {
      continue
    }
    set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
    # an output that drives nothing (an SRAM's unused read port, an antenna
    # load gate) has no wire to annotate
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    set loads 0
    if {$net ne ""} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads == 0} {
      incr open
    } elseif {$section ne ""} {
      incr partial
    } elseif {[string match sky130_fd_sc_hd__conb_* $cell]} {
      incr ties
    } else {
      incr unannotated
    }
  }

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # worst paths of both kinds
  with_output_to_variable setup_paths {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3
  }
  with_output_to_variable hold_paths {
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3
  }
  with_output_to_variable totals {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_tns -min -digits 3
  }
} error]} {
  fail "$name: $error"
}

if {![regexp {worst slack max\s+(-?[0-9.]+)} $totals -> setup] || ![regexp {worst slack min\s+(-?[0-9.]+)} $totals -> hold]} {
  fail "$name: no worst slack in\n$totals"
}

set summary [format "flat timing %s: setup %+.3f ns, hold %+.3f ns, %d drivers unannotated and %d partly, besides %d ties and %d outputs that drive nothing" \
  $name $setup $hold $unannotated $partial $ties $open]
set file [open $report w]
puts $file $summary
puts $file $annotation
puts $file $totals
puts $file $setup_paths
puts $file $hold_paths
close $file

puts $summary
if {$setup < 0 || $hold < 0 || $unannotated > 0 || $partial > 0} {
  puts "flat timing $name: FAIL, see $report"
  exit 1
}
puts "flat timing $name: PASS"
exit 0
