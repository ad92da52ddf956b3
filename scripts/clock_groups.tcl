# one corner a session, run by make clock-report
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "clock groups: FAIL, $text"
  exit 1
}

proc require {path} {
  if {![file isfile $path]} {
    fail "missing $path"
  }
  return $path
}

set corner [setting CLOCK_CORNER ""]
if {$corner ni {ss_100C_1v60 ff_n40C_1v95}} {
  fail "unknown corner '$corner'"
}
set build [setting BUILD build]
set partition $build/column_readout
if {![file isfile $partition/7_final.v]} {
  set partition build/column_readout
}
set kit $build/kit
if {![file isdirectory $kit]} {
  set kit build/kit
}

# inputs, all checked before anything is read
set cell_lib [require $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
set sram_lib [require $kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set partition_netlist [require $partition/7_final.v]
set partition_spef [require $partition/7_final_$corner.spef]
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

  # the arrivals are kept only once the timing has been updated
  with_output_to_variable slack { report_worst_slack -max -digits 3 }
} error]} {
  fail $error
}

# arrival of the rising clk edge, midway between early and late, as in the clock report
proc arrival {pin} {
  set times {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> source edge] && $source eq "clk" && $edge eq "^"} {
          dict lappend times $side [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
  }
  if {![dict exists $times min] || ![dict exists $times max]} {
    fail "clk does not reach [get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}[dict get $times min]] + [tcl::mathfunc::max {*}[dict get $times max]]) / 2}]
}

# sinks below a net, through clock buffers and gates; the partitions' delay cells end the walk
proc walk {pin tap gate} {
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    if {![$load is_leaf]} {
      continue
    }
    set cell [get_cells -of_objects $load]
    set name [get_full_name $cell]
    set reference [get_property $cell ref_name]
    if {[string match *sdlclkp* $reference]} {
      if {[get_property $load lib_pin_name] eq "CLK"} {
        lappend ::sinks [list [get_full_name $load] gate $tap $gate]
        walk [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"] $tap $name
      }
    } elseif {[regexp {__(clk)?buf_} $reference] && ![regexp {^u_column[0-3]} $name]} {
      walk [get_pins -of_objects $cell -filter "direction == output"] $tap $gate
    } elseif {[string match sky130_sram_* $reference]} {
      lappend ::sinks [list [get_full_name $load] sram $tap $gate]
    } elseif {[get_property $load is_register_clock]} {
      lappend ::sinks [list [get_full_name $load] register $tap $gate]
    }
  }
}

proc unit_of {name} {
  foreach {unit pattern} {
    lanes {^g_lane\[[0-9]\]\.u_lane\.}
    "bank write units" {^g_bank\[[0-9]\]\.u_write\.}
    "bank read units" {^g_bank\[[0-9]\]\.u_read\.}
    "return halves" {^g_half\[[0-9]\]\.u_return\.}
    centre {^(u_frame_control|u_event_builder|u_top_config|u_reset_sync|u_ring_reset_sync)\.}
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

set sinks {}
set taps {}
if {[catch {
  foreach tap {0 1 2 3} {
    set pin [get_pins -quiet clk_tap_$tap/X]
    if {$pin eq ""} {
      fail "no clk_tap_$tap"
    }
    lappend taps [arrival $pin]
    walk $pin $tap ""
  }
  set rows {}
  foreach sink $sinks {
    lassign $sink pin kind tap gate
    lappend rows [list $pin $kind $tap $gate [unit_of $pin] [arrival [get_pins $pin]]]
  }
} error]} {
  fail $error
}

# groups
proc summary {label times} {
  if {[llength $times] == 0} {
    fail "no sinks in group '$label'"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-36s %5d %7.3f %7.3f %7.3f %7.3f" $label [llength $times] $low $mean $high [expr {$high - $low}]]
}

proc pick {rows test {value ""}} {
  set times {}
  foreach row $rows {
    lassign $row pin kind tap gate unit time
    if $test {
      lappend times $time
    }
  }
  return $times
}

puts [format "%-36s %5s %7s %7s %7s %7s" "clk, $corner" count min mean max spread]
summary "top registers" [pick $rows {$kind eq "register"}]
summary "SRAM clk0 and clk1" [pick $rows {$kind eq "sram"}]
summary "clock gates" [pick $rows {$kind eq "gate"}]
summary "registers behind clock gates" [pick $rows {$kind eq "register" && $gate ne ""}]
summary "ungated registers" [pick $rows {$kind eq "register" && $gate eq ""}]
foreach group {centre lanes "bank write units" "bank read units" "return halves"} {
  summary $group [pick $rows {$kind eq "register" && $unit eq $value} $group]
}
foreach group {0 1 2 3} {
  summary "registers below tap $group" [pick $rows {$kind eq "register" && $tap eq $value} $group]
}
summary "tap outputs" $taps

set out [setting CLOCK_OUT $build/periphery/clock_report]
file mkdir $out
set file [open $out/groups_$corner.tsv w]
puts $file [join {pin kind tap gate unit arrival_ns} \t]
foreach row $rows {
  puts $file [join [lreplace $row end end [format %.3f [lindex $row end]]] \t]
}
close $file
puts "clock groups $corner: written $out/groups_$corner.tsv"
exit 0
