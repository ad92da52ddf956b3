# ENABLES_NETLIST names the top's netlist and ENABLES_PARTITION the partition's, both synthesized by default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "gate enables: FAIL, $text"
  exit 1
}

proc require {path} {
  if {![file isfile $path]} {
    fail "missing $path"
  }
  return $path
}

set cell_lib [require $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
set sram_lib [require [setting ENABLES_SRAM_LIB build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]]
set partition_netlist [require [setting ENABLES_PARTITION build/column_readout/1_synth.v]]
set top_netlist [require [setting ENABLES_NETLIST build/periphery/1_synth.v]]
set sdc [require constraints/periphery_func.sdc]

# The partitions are linked as netlists, so that a path from a port through a
# partition and back into a top gate is followed too. The functional mode's
# case analysis holds scan_en and test_mode low, which cuts the reset bypass.
if {[catch {
  read_liberty $cell_lib
  read_liberty $sram_lib
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design periphery
  read_sdc $sdc
} error]} {
  fail $error
}

set inputs {}
foreach port [get_ports -filter "direction == input"] {
  lappend inputs [get_full_name $port]
}
if {[llength $inputs] < 20} {
  fail "$top_netlist has [llength $inputs] input ports"
}

# the top's own gates, and the ports in the fanin of each enable up to the first register
set gates 0
set driven 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
  set name [get_full_name $gate]
  if {[regexp {^u_column[0-3]/} $name]} {
    continue
  }
  incr gates
  set ports {}
  foreach start [get_fanin -to [get_pins $name/GATE] -flat -startpoints_only -trace_arcs enabled] {
    set start_name [get_full_name $start]
    if {$start_name in $inputs} {
      lappend ports $start_name
    }
  }
  if {$ports ne ""} {
    incr driven
    puts "gate enables: [string map {.u_cell {}} $name] from [join [lsort $ports] {, }]"
  }
}

if {$gates == 0} {
  fail "$top_netlist holds no clock gate of the top"
}
if {$driven > 0} {
  fail "$driven of $gates top clock gates have an enable that an input port drives without a register between"
}
puts "gate enables: PASS, none of $gates top clock gates has an enable that an input port drives without a register between"
exit 0
