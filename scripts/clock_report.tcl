# one level and corner a session, run by scripts/clock_report.sh
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "clock report: FAIL, $text"
  exit 1
}

proc require {path} {
  if {![file isfile $path]} {
    fail "$::name: missing $path"
  }
  return $path
}

set level [setting CLOCK_LEVEL periphery]
set corner [setting CLOCK_CORNER ""]
if {$level ni {periphery column_readout}} {
  fail "unknown level '$level'"
}
if {$corner ni {ss_100C_1v60 ff_n40C_1v95}} {
  fail "unknown corner '$corner'"
}
set name "$level func $corner"
# the partitions' registers lie within this of the top's mean in every copy (plan, Clock structure)
set offset_limit 0.15
set offsets {}
set out [setting CLOCK_OUT build/$level/clock_report]

# inputs, all checked before anything is read
set cell_lib [require $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
set partition_netlist [require [setting CLOCK_PARTITION_NETLIST build/column_readout/7_final.v]]
set partition_spef [require [setting CLOCK_PARTITION_SPEF build/column_readout/7_final_$corner.spef]]
set sdc [require constraints/${level}_func.sdc]
if {$level eq "periphery"} {
  set sram_lib [require [setting CLOCK_SRAM_LIB build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]]
  set top_netlist [require [setting CLOCK_TOP_NETLIST build/periphery/7_final.v]]
  set top_spef [require [setting CLOCK_TOP_SPEF build/periphery/7_final_$corner.spef]]
}

# cells, netlists and parasitics, loaded as scripts/flat_timing.tcl loads them
if {[catch {
  read_liberty $cell_lib
  if {$level eq "periphery"} {
    read_liberty $sram_lib
  }
  read_verilog $partition_netlist
  if {$level eq "periphery"} {
    read_verilog $top_netlist
  }
  link_design $level

  if {$level eq "periphery"} {
    read_spef -keep_capacitive_coupling $top_spef
    foreach column {0 1 2 3} {
      read_spef -keep_capacitive_coupling -path u_column$column $partition_spef
    }
  } else {
    read_spef -keep_capacitive_coupling $partition_spef
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  with_output_to_variable slack { report_worst_slack -max -digits 3 }
} error]} {
  fail "$name: $error"
}

# every net in a clock network must have its wire
if {![regexp {Found\s+\d+\s+unannotated drivers} $annotation]} {
  fail "$name: no annotation summary from report_parasitic_annotation"
}
set bare {}
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  set pin [get_pins -quiet $pin]
  if {$pin eq ""} {
    continue
  }
  # an output that drives nothing has the net NULL
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0 && [sta::is_clock $pin]} {
    lappend bare [get_full_name $pin]
  }
}
foreach port [get_ports -quiet {clk ring_clk}] {
  if {[string first " [get_full_name $port]\n" "\n$annotation\n"] >= 0} {
    lappend bare [get_full_name $port]
  }
}
if {[llength $bare] > 0} {
  fail "$name: [llength $bare] clock pins on nets without parasitics: [join [lrange $bare 0 4] {, }]"
}

# latency of the clock's rising edge at a pin, midway between the early and the late arrival
proc arrival {pin clock} {
  set rise [sta::time_sta_ui [[lindex [get_clocks $clock] 0] time rise]]
  set times {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> source edge kind]} {
          continue
        }
        if {$source ne $clock || $edge ne "^"} {
          continue
        }
        if {$kind ne "prop"} {
          fail "$::name: $clock reaches [get_full_name $pin] as an ideal clock"
        }
        dict lappend times $side [sta::time_sta_ui [$path arrival]]
      }
      $paths finish
    }
  }
  if {![dict exists $times min] || ![dict exists $times max]} {
    return ""
  }
  set early [tcl::mathfunc::min {*}[dict get $times min]]
  set late [tcl::mathfunc::max {*}[dict get $times max]]
  return [expr {($early + $late) / 2 - $rise}]
}

proc measure {clock label pins} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin $clock]
    if {$time eq ""} {
      fail "$::name: $clock does not reach [get_full_name $pin] ($label)"
    }
    lappend times $time
  }
  if {[llength $times] == 0} {
    fail "$::name: no pins in group '$label' of $clock"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend ::rows [list $clock $label [llength $times] $low $mean $high [expr {$high - $low}] ""]
  return $mean
}

proc difference {clock label value} {
  lappend ::rows [list $clock $label "" "" "" "" "" $value]
}

# the loads behind a clock pin, since the timer keeps no arrival at a hierarchical pin
proc pin_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[$pin is_leaf]} {
      lappend loads $pin
    }
  }
  return $loads
}

# groups by place: flip-flops and clock gates of the top or of one partition copy
proc place_of {pin} {
  if {[regexp {^(u_column[0-3])/} [get_full_name $pin] -> instance]} {
    return $instance
  }
  return top
}

if {[catch {
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
  set gate_pins [get_pins -quiet -of_objects $gates -filter "lib_pin_name == CLK"]
  if {[llength $gate_pins] != [llength $gates]} {
    fail "$name: [llength $gates] clock gates but [llength $gate_pins] gate clock pins"
  }
  set places [expr {$level eq "periphery" ? {top u_column0 u_column1 u_column2 u_column3} : {top}}]
  set rows {}

  foreach clock {clk ring_clk} {
    foreach place $places {
      set flops($place) {}
      set gated($place) {}
    }
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match sky130_sram_* $cell] || [string match sky130_fd_sc_hd__sdlclkp* $cell]} {
        continue
      }
      lappend flops([place_of $pin]) $pin
    }
    foreach pin $gate_pins {
      if {[arrival $pin $clock] ne ""} {
        lappend gated([place_of $pin]) $pin
      }
    }

    if {$level eq "periphery"} {
      set top [measure $clock "top registers" $flops(top)]
      if {[llength $gated(top)] > 0 || $clock eq "clk"} {
        measure $clock "top clock gates" $gated(top)
      }
      if {$clock eq "clk"} {
        set banks {}
        foreach cell [get_cells -hierarchical -quiet -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] {
          if {![regexp {^g_bank\[([0-7])\]\.u_ram\.u_sram$} [get_full_name $cell] -> bank]} {
            fail "$name: SRAM [get_full_name $cell] outside the bank names"
          }
          dict set banks $bank $cell
        }
        if {[dict size $banks] != 8} {
          fail "$name: [dict size $banks] SRAM banks found, 8 expected"
        }
        set sram_pins {}
        foreach bank [lsort [dict keys $banks]] {
          foreach port {clk0 clk1} {
            set pin [get_pins -quiet -of_objects [dict get $banks $bank] -filter "lib_pin_name == $port"]
            if {[llength $pin] != 1} {
              fail "$name: no $port on bank $bank"
            }
            measure $clock "bank $bank $port" $pin
            lappend sram_pins $pin
          }
        }
        set sram [measure $clock "SRAM clock pins" $sram_pins]
      }
      set partition_regs {}
      foreach column {0 1 2 3} {
        set instance u_column$column
        set net [get_nets -quiet $instance/$clock]
        if {$net eq ""} {
          fail "$name: no net behind $instance/$clock"
        }
        set entry($column) [measure $clock "$instance/$clock loads" [pin_loads $net]]
        set regs($column) [measure $clock "$instance registers" $flops($instance)]
        set partition_regs [concat $partition_regs $flops($instance)]
      }
      set partitions [measure $clock "partition registers" $partition_regs]

      difference $clock "partition registers - top registers" [expr {$partitions - $top}]
      if {$clock eq "clk"} {
        difference $clock "SRAM clock pins - top registers" [expr {$sram - $top}]
      }
      set order [lsort -real -stride 2 -index 1 [concat {*}[lmap column {0 1 2 3} {list $column $regs($column)}]]]
      difference $clock "partition registers, u_column[lindex $order end-1] - u_column[lindex $order 0]" \
        [expr {[lindex $order end] - [lindex $order 1]}]
      foreach column {0 1 2 3} {
        difference $clock "u_column$column insertion (registers - clock pin loads)" [expr {$regs($column) - $entry($column)}]
      }

      # each copy's registers against the top's, held to the plan's bound on clk
      if {$clock eq "clk"} {
        foreach column {0 1 2 3} {
          set offset [expr {$regs($column) - $top}]
          difference $clock "u_column$column registers - top registers" $offset
          if {abs($offset) > $offset_limit} {
            lappend offsets [format "u_column%d registers %+.3f ns from the top's mean" $column $offset]
          }
        }
      }
    } else {
      set port [arrival [sta::get_port_pin_error port [get_ports $clock]] $clock]
      if {$port eq ""} {
        fail "$name: $clock does not reach its own port"
      }
      set net [get_nets -quiet $clock]
      set loads [measure $clock "$clock loads" [pin_loads $net]]
      set registers [measure $clock "registers" $flops(top)]
      if {[llength $gated(top)] > 0 || $clock eq "clk"} {
        measure $clock "clock gates" $gated(top)
      }
      difference $clock "insertion (registers - clock pin loads)" [expr {$registers - $loads}]
      difference $clock "registers - clock port" [expr {$registers - $port}]
    }
  }
} error]} {
  fail "$name: $error"
}

proc register_arrival {pin} {
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[sta::is_clock $clock_pin]} {
      set time [arrival $clock_pin clk]
      if {$time ne ""} {
        return $time
      }
    }
  }
  fail "$::name: no clk arrival at the register of [get_full_name $pin]"
}

# derate pessimism on the worst paths between top and partition registers:
# each path is timed again with the clock paths' derates at 1.0
if {$level eq "periphery"} {
  if {[catch {
    set top_cells {}
    set partition_cells {}
    foreach cell [all_registers -clock clk -edge_triggered -cells] {
      set cell_name [get_property $cell ref_name]
      if {[string match sky130_sram_* $cell_name] || [string match sky130_fd_sc_hd__sdlclkp* $cell_name]} {
        continue
      }
      if {[regexp {^u_column[0-3]/} [get_full_name $cell]]} {
        lappend partition_cells $cell
      } else {
        lappend top_cells $cell
      }
    }
    set paths {}
    foreach {label check from to} [list \
      "top to partition" max $top_cells $partition_cells \
      "partition to top" max $partition_cells $top_cells \
      "top to partition" min $top_cells $partition_cells \
      "partition to top" min $partition_cells $top_cells] {
      set ends [find_timing_paths -path_delay $check -from $from -to $to -group_path_count 1]
      if {[llength $ends] == 0} {
        fail "$name: no $check path $label"
      }
      set end [lindex $ends 0]
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint]
      lappend paths [list $label $check $start $finish [sta::time_sta_ui [$end slack]] \
        [register_arrival $start] [register_arrival $finish]]
    }
    foreach side {early late} {
      set_timing_derate -clock -cell_delay -$side 1.0
      set_timing_derate -clock -net_delay -$side 1.0
    }
    foreach path $paths {
      lassign $path label check start end slack launch capture
      set plain [lindex [find_timing_paths -path_delay $check -from $start -to $end] 0]
      set type [expr {$check eq "max" ? "setup" : "hold"}]
      lappend pessimism [list "$type, $label" [get_full_name $start] [get_full_name $end] \
        $slack [sta::time_sta_ui [$plain slack]] $launch $capture]
    }
  } error]} {
    fail "$name: $error"
  }
}

# table and file
proc fields {row} {
  lassign $row clock item count low mean high spread change
  set fields [list $clock $item $count]
  foreach value [list $low $mean $high $spread $change] {
    if {$value ne ""} {
      set value [format %.3f $value]
    }
    lappend fields $value
  }
  return $fields
}

file mkdir $out
set table $out/$corner.tsv
set file [open $table w]
puts $file [join {clock item count min_ns mean_ns max_ns spread_ns difference_ns} \t]
foreach row $rows {
  puts $file [join [fields $row] \t]
}
close $file

set layout "%-8s %-56s %6s %7s %7s %7s %7s %7s"
puts [format $layout clock item count min mean max spread diff]
foreach row $rows {
  puts [format $layout {*}[fields $row]]
}
if {[info exists pessimism]} {
  set layout "%-36s %8s %8s %8s %8s %8s"
  puts [format $layout "derate pessimism, clk" slack plain cost launch capture]
  foreach row $pessimism {
    lassign $row label start end slack plain launch capture
    puts [format "%-36s %8.3f %8.3f %8.3f %8.3f %8.3f" $label $slack $plain [expr {$plain - $slack}] $launch $capture]
    puts "  $start -> $end"
  }
  set file [open $out/${corner}_pessimism.tsv w]
  puts $file [join {path startpoint endpoint slack_ns plain_slack_ns cost_ns launch_latency_ns capture_latency_ns} \t]
  foreach row $pessimism {
    lassign $row label start end slack plain launch capture
    puts $file [join [list $label $start $end [format %.3f $slack] [format %.3f $plain] [format %.3f [expr {$plain - $slack}]] \
      [format %.3f $launch] [format %.3f $capture]] \t]
  }
  close $file
}
puts "clock report $name: written $table"
if {[llength $offsets] > 0} {
  puts "clock report: FAIL, $name: [join $offsets {, }], beyond $offset_limit ns"
  exit 1
}
exit 0
