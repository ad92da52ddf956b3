# one mode and corner a session, run by scripts/port_budgets.sh; scripts/context_budgets.tcl compares the
# figures written here with the partition's budgets
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "port budgets: FAIL, $text"
  exit 1
}

proc require {path} {
  if {![file isfile $path]} {
    fail "$::name: missing $path"
  }
  return $path
}

set mode [setting PORT_MODE ""]
set corner [setting PORT_CORNER ""]
if {$mode ni {func shift}} {
  fail "unknown mode '$mode'"
}
if {$corner ni {ss_100C_1v60 ff_n40C_1v95}} {
  fail "unknown corner '$corner'"
}
set name "periphery $mode $corner"
set out [setting PORT_OUT build/periphery/port_budgets]

# inputs, all checked before anything is read
set cell_lib [require $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
set sram_lib [require [setting PORT_SRAM_LIB build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]]
set partition_netlist [require [setting PORT_PARTITION_NETLIST build/column_readout/7_final.v]]
set partition_spef [require [setting PORT_PARTITION_SPEF build/column_readout/7_final_$corner.spef]]
set top_netlist [require [setting PORT_TOP_NETLIST build/periphery/7_final.v]]
set top_spef [require [setting PORT_TOP_SPEF build/periphery/7_final_$corner.spef]]
set top_sdc [require [setting PORT_TOP_SDC constraints/periphery_$mode.sdc]]

# cells, netlists and parasitics, loaded as scripts/flat_timing.tcl loads them
if {[catch {
  read_liberty $cell_lib
  read_liberty $sram_lib
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design periphery

  read_spef -keep_capacitive_coupling $top_spef
  set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name == column_readout" *] {get_full_name $cell}]]
  if {[llength $instances] == 0} {
    fail "$name: no instance of column_readout at the top"
  }
  foreach instance $instances {
    read_spef -keep_capacitive_coupling -path $instance $partition_spef
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }

  set ::clock_tree_built 1
  read_sdc $top_sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 3
  sta::find_requireds
} error]} {
  fail "$name: $error"
}

# drivers without parasitics, by full name
if {![regexp {Found\s+\d+\s+unannotated drivers} $annotation]} {
  fail "$name: no annotation summary from report_parasitic_annotation"
}
set bare {}
foreach line [split $annotation \n] {
  set text [string trim $line]
  if {$text ne "" && ![string match Found* $text]} {
    dict set bare $text 1
  }
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set infinity 1e29

# {clock tr side} -> {arrival required} of every path at a pin, in ns from the clock's rising edge at 0;
# data paths only, or clock paths only with clock_paths
proc paths {pin {clock_paths 0}} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach side {max min} {
      foreach transition {rise fall} {
        set iterator [$vertex path_iterator $transition $side]
        while {[$iterator has_next]} {
          set path [$iterator next]
          set tag [$path tag]
          if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) } $tag -> clock]} {
            fail "$::name: unread tag '$tag' at [get_full_name $pin]"
          }
          if {[string match "*(clock *" $tag] != $clock_paths} {
            continue
          }
          dict lappend found [list $clock $transition $side] \
            [list [sta::time_sta_ui [$path arrival]] [sta::time_sta_ui [$path required]]]
        }
        $iterator finish
      }
    }
  }
  return $found
}

# worst arrival of each {clock tr side}: latest for max, earliest for min
proc arrivals {pin {clock_paths 0}} {
  set worst {}
  dict for {key times} [paths $pin $clock_paths] {
    set side [lindex $key 2]
    dict set worst $key [tcl::mathfunc::$side {*}[lmap time $times {lindex $time 0}]]
  }
  return $worst
}

# tightest required time of each {clock tr side}, with its path's arrival; none where nothing is checked
proc requireds {pin} {
  set worst {}
  dict for {key times} [paths $pin] {
    set side [lindex $key 2]
    foreach time $times {
      lassign $time arrival required
      if {abs($required) >= $::infinity} {
        continue
      }
      if {![dict exists $worst $key]
          || ($side eq "max" && $required < [lindex [dict get $worst $key] 1])
          || ($side eq "min" && $required > [lindex [dict get $worst $key] 1])} {
        dict set worst $key [list $arrival $required]
      }
    }
  }
  return $worst
}

proc annotated {pin} {
  if {[dict exists $::bare [get_full_name $pin]]} {
    fail "$::name: [get_full_name $pin] drives a partition port's net without parasitics"
  }
}

# leaf pins on the flat net of a partition pin, split into this copy's side and the top's side
proc connected {pin instance} {
  set found {inner_drivers {} inner_loads {} outer_drivers {} outer_loads {}}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_leaf] && ![$other is_top_level_port]} {
      continue
    }
    set place [expr {[string match "$instance/*" [get_full_name $other]] ? "inner" : "outer"}]
    if {[$other is_top_level_port]} {
      set role [expr {[get_property $other direction] eq "input" ? "drivers" : "loads"}]
    } elseif {[$other is_driver]} {
      set role drivers
    } elseif {[$other is_load]} {
      set role loads
    } else {
      continue
    }
    dict lappend found ${place}_$role $other
  }
  $iterator finish
  return $found
}

set rows {}
proc row {args} {
  lappend ::rows $args
}

if {[catch {
  # mean clock arrival of each copy's registers, midway between early and late; clock gates and macros are no
  # sinks, as for the SDC's at_mean_arrival
  foreach clock $clocks {
    set latencies {}
    set spreads {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set place ""
      foreach instance $instances {
        if {[string match "$instance/*" [get_full_name $pin]]} {
          set place $instance
        }
      }
      if {$place eq ""} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        continue
      }
      if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
        continue
      }
      set times {}
      dict for {key time} [arrivals $pin 1] {
        lassign $key source transition side
        if {$source eq $clock && $transition eq "rise"} {
          lappend times $time
        }
      }
      if {[llength $times] == 0} {
        fail "$name: $clock does not reach [get_full_name $pin] as a propagated clock"
      }
      dict lappend latencies $place [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
      dict lappend spreads $place [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) / 2}]
    }
    foreach place $instances {
      if {![dict exists $latencies $place]} {
        fail "$name: no registers on $clock in $place"
      }
      set times [dict get $latencies $place]
      row mean $place - - $clock mid [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]
      set times [dict get $spreads $place]
      row mean $place - - $clock half [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]
    }
  }

  foreach instance $instances {
    set pins [get_pins -quiet $instance/*]
    if {[llength $pins] == 0} {
      fail "$name: $instance has no pins"
    }
    foreach pin $pins {
      set port [string range [get_full_name $pin] [string length $instance/] end]
      set direction [get_property $pin direction]
      set net [connected $pin $instance]

      if {$direction eq "input"} {
        set drivers [dict get $net outer_drivers]
        set loads [dict get $net inner_loads]
        if {[llength $drivers] != 1 || [llength [dict get $net inner_drivers]] != 0} {
          fail "$name: $instance/$port has [llength $drivers] drivers outside the copy and [llength [dict get $net inner_drivers]] inside"
        }
        if {[llength $loads] == 0} {
          row unloaded $instance $port $direction - - - -
          continue
        }
        set driver [lindex $drivers 0]
        if {![$driver is_top_level_port]} {
          annotated $driver
        }

        # a clock pin: its latency read on both sides of the edge
        set clock_times [arrivals $driver 1]
        if {[dict size $clock_times] > 0} {
          foreach load $loads {
            dict for {key time} [arrivals $load 1] {
              dict set clock_times $key [tcl::mathfunc::[lindex $key 2] $time [dict get $clock_times $key]]
            }
          }
          dict for {key time} $clock_times {
            lassign $key clock transition side
            if {$transition eq "rise"} {
              row clock $instance $port $direction $clock [expr {$side eq "max" ? "late" : "early"}] $time -
            }
          }
          continue
        }

        # data: the worse reading of the top's driver and this copy's first loads
        set times [arrivals $driver]
        foreach load $loads {
          dict for {key time} [arrivals $load] {
            if {[dict exists $times $key]} {
              set time [tcl::mathfunc::[lindex $key 2] $time [dict get $times $key]]
            }
            dict set times $key $time
          }
        }
        if {[dict size $times] == 0} {
          set value [sta::pin_sim_logic_value $driver]
          if {$value in {0 1}} {
            row constant $instance $port $direction - - $value -
          } else {
            row untimed $instance $port $direction - - - "no arrival at [get_full_name $driver]"
          }
          continue
        }
        set worst {}
        dict for {key time} $times {
          lassign $key clock transition side
          set group [list $clock $side]
          if {![dict exists $worst $group]
              || ($side eq "max" && $time > [dict get $worst $group])
              || ($side eq "min" && $time < [dict get $worst $group])} {
            dict set worst $group $time
          }
        }

        # slack left at this copy's first loads, for the bounds
        set slacks {}
        foreach load $loads {
          dict for {key time} [requireds $load] {
            lassign $key clock transition side
            lassign $time arrival required
            set slack [expr {$side eq "max" ? $required - $arrival : $arrival - $required}]
            set group [list $clock $side]
            if {![dict exists $slacks $group] || $slack < [dict get $slacks $group]} {
              dict set slacks $group $slack
            }
          }
        }
        dict for {group time} $worst {
          lassign $group clock side
          set slack [expr {[dict exists $slacks $group] ? [dict get $slacks $group] : "-"}]
          row arrival $instance $port $direction $clock $side $time $slack
        }
        continue
      }

      # outputs: this copy's driver and the top's loads, at which the required time is read back across the wire
      set drivers [dict get $net inner_drivers]
      set loads [dict get $net outer_loads]
      if {[llength $drivers] != 1 || [llength [dict get $net outer_drivers]] != 0} {
        fail "$name: $instance/$port has [llength $drivers] drivers inside the copy and [llength [dict get $net outer_drivers]] outside"
      }
      if {[llength $loads] == 0} {
        row unloaded $instance $port $direction - - - -
        continue
      }
      set driver [lindex $drivers 0]
      annotated $driver
      set source [arrivals $driver]
      if {[dict size $source] == 0} {
        set value [sta::pin_sim_logic_value $driver]
        if {$value in {0 1}} {
          row constant $instance $port $direction - - $value -
        } else {
          row untimed $instance $port $direction - - - "no arrival at [get_full_name $driver]"
        }
        continue
      }
      set worst {}
      set slacks {}
      foreach load $loads {
        dict for {key time} [requireds $load] {
          lassign $key clock transition side
          lassign $time arrival required
          if {![dict exists $source $key]} {
            continue
          }
          set at_pin [expr {$required - ($arrival - [dict get $source $key])}]
          set slack [expr {$side eq "max" ? $required - $arrival : $arrival - $required}]
          set group [list $clock $side]
          if {![dict exists $worst $group]
              || ($side eq "max" && $at_pin < [dict get $worst $group])
              || ($side eq "min" && $at_pin > [dict get $worst $group])} {
            dict set worst $group $at_pin
          }
          if {![dict exists $slacks $group] || $slack < [dict get $slacks $group]} {
            dict set slacks $group $slack
          }
        }
      }
      if {[dict size $worst] == 0} {
        row unrequired $instance $port $direction - - - "no check beyond [join [lmap load $loads {get_full_name $load}] {, }]"
        continue
      }
      dict for {group time} $worst {
        lassign $group clock side
        row required $instance $port $direction $clock $side $time [dict get $slacks $group]
      }
    }
  }
} error]} {
  fail "$name: $error"
}

file mkdir $out
set table $out/${mode}_$corner.tsv
set file [open $table w]
puts $file [join {kind instance port direction clock side value extra} \t]
foreach row $rows {
  puts $file [join [lmap value $row {expr {[string is double -strict $value] ? [format %.4f $value] : $value}}] \t]
}
close $file

set counts {}
foreach row $rows {
  dict incr counts [lindex $row 0]
}
puts "port budgets $name: [join [lmap {kind count} $counts {string cat "$count $kind"}] {, }] rows for [llength $instances] copies, written $table"
puts "port budgets $name: MEASURED"
exit 0
