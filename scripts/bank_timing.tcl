# worst setup and hold of the bank paths in flat timing of the extracted top, one corner a session;
# BANK_BUILD names the build folder, BANK_CORNER the corner
proc fail {text} {
  puts "bank timing: FAIL, $text"
  exit 1
}

proc require {path} {
  if {![file isfile $path]} {
    fail "missing $path"
  }
  return $path
}

set build build
if {[info exists ::env(BANK_BUILD)]} {
  set build $::env(BANK_BUILD)
}
set corner $::env(BANK_CORNER)
if {$corner ni {ss_100C_1v60 ff_n40C_1v95}} {
  fail "unknown corner '$corner'"
}

# inputs
set cell_lib [require $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
set sram_lib [require $build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set partition_netlist [require $build/column_readout/7_final.v]
set partition_spef [require $build/column_readout/7_final_$corner.spef]
set top_netlist [require $build/periphery/7_final.v]
set top_spef [require $build/periphery/7_final_$corner.spef]

if {[catch {
  read_liberty $cell_lib
  read_liberty $sram_lib
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design periphery
  read_spef -keep_capacitive_coupling $top_spef
  foreach column {0 1 2 3} {
    read_spef -keep_capacitive_coupling -path u_column$column $partition_spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/periphery_func.sdc
  set_propagated_clock [all_clocks]
} error]} {
  fail "$corner: $error"
}

# path groups: read data into the half-cycle register, the macros' inputs, the gates' enables
set srams [get_cells -hierarchical *u_sram]
if {[llength $srams] != 8} {
  fail "$corner: [llength $srams] SRAM instances, not 8"
}
set groups [list \
  read_data [get_pins -of_objects $srams -filter "direction == output"] [get_pins -hierarchical g_bank*u_read.word*/D] \
  sram_inputs {} [get_pins -of_objects $srams -filter "direction == input && is_clock == 0"] \
]
set gates [get_cells -quiet -hierarchical g_bank*u_ram.u_*_gate.u_cell]
if {[llength $gates]} {
  lappend groups gate_enables {} [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
}

foreach {group from to} $groups {
  if {[llength $to] == 0} {
    fail "$corner: no endpoints in $group"
  }
  foreach delay {max min} {
    if {[llength $from]} {
      set paths [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay $delay -to $to -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      fail "$corner: no $delay path in $group"
    }
    set path [lindex $paths 0]
    puts [format "bank timing %s %-12s %s slack %7.3f ns at %s" $corner $group [expr {$delay eq "max" ? "setup" : "hold "}] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
