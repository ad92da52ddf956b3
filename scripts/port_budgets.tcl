# one corner a session, run by scripts/port_budgets.sh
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

set corner [setting PORT_CORNER ""]
if {$corner eq "ss_100C_1v60"} {
  set sides {max min}
} elseif {$corner eq "ff_n40C_1v95"} {
  set sides {min}
} else {
  fail "unknown corner '$corner'"
}
set name "periphery func $corner"
set out [setting PORT_OUT build/periphery/port_budgets]

# inputs, all checked before anything is read
set cell_lib [require $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
set sram_lib [require [setting PORT_SRAM_LIB build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]]
set partition_netlist [require [setting PORT_PARTITION_NETLIST build/column_readout/7_final.v]]
set partition_spef [require [setting PORT_PARTITION_SPEF build/column_readout/7_final_$corner.spef]]
set top_netlist [require [setting PORT_TOP_NETLIST build/periphery/7_final.v]]
set top_spef [require [setting PORT_TOP_SPEF build/periphery/7_final_$corner.spef]]
set top_sdc [require [setting PORT_TOP_SDC constraints/periphery_func.sdc]]
set partition_sdc [require [setting PORT_PARTITION_SDC constraints/column_readout_func.sdc]]

# matrix budgets as {direction bus side} -> ns, read from the SDC text
set buses {mtx_region_flag input mtx_window_data input mtx_window_sel output}

proc budgets {path} {
  set file [open $path]
  set text [read $file]
  close $file

  # delays must count from the registers' mean arrival of clk
  set references {}
  foreach {match variable} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+clk\]\s*$} $text] {
    lappend references $variable
  }

  set found {}
  set number 0
  foreach line [split $text \n] {
    incr number
    if {![regexp {^\s*set_(input|output)_delay\M} $line]} {
      continue
    }
    set named {}
    dict for {bus direction} $::buses {
      if {[string first $bus $line] >= 0} {
        lappend named $bus
      }
    }
    if {[llength $named] == 0} {
      continue
    }
    if {![regexp {^\s*set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9]+(?:\.[0-9]+)?)\s+\[get_ports\s+\{([^{}]*)\}\]\s*$} \
      $line -> direction reference side value ports]} {
      fail "$::name: unparsed line $path:$number: [string trim $line]"
    }
    if {$reference ni $references} {
      fail "$::name: $path:$number counts from \$$reference, which is not set from at_mean_arrival clk"
    }
    foreach bus $named {
      if {"$bus\[*\]" ni $ports} {
        fail "$::name: $path:$number names $bus other than as $bus\[*\]: [string trim $line]"
      }
      if {[dict get $::buses $bus] ne $direction} {
        fail "$::name: $path:$number sets an $direction delay on $bus"
      }
      if {[dict exists $found $bus $side]} {
        fail "$::name: $path:$number sets the -$side delay of $bus a second time"
      }
      dict set found $bus $side $value
    }
  }

  dict for {bus direction} $::buses {
    foreach side {max min} {
      if {![dict exists $found $bus $side]} {
        fail "$::name: $path has no set_${direction}_delay -$side line for $bus\[*\]"
      }
    }
  }
  return $found
}

set top_budget [budgets $top_sdc]
set partition_budget [budgets $partition_sdc]

# the top's share must lie within the difference of the two budgets
proc limit {bus side} {
  return [expr {[dict get $::partition_budget $bus $side] - [dict get $::top_budget $bus $side]}]
}

# cells, netlists and parasitics, loaded as scripts/flat_timing.tcl loads them
if {[catch {
  read_liberty $cell_lib
  read_liberty $sram_lib
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design periphery

  read_spef $top_spef
  foreach column {0 1 2 3} {
    read_spef -path u_column$column $partition_spef
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }

  set ::clock_tree_built 1
  read_sdc $top_sdc
  set_propagated_clock [all_clocks]
  with_output_to_variable slack {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
  }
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
  if {$text eq "" || [string match Found* $text]} {
    continue
  }
  dict set bare $text 1
  set object [get_pins -quiet $text]
  if {$object eq ""} {
    set object [get_ports -quiet $text]
  }
  if {$object ne ""} {
    dict set bare [get_full_name $object] 1
  }
}

proc annotated {pin} {
  if {[dict exists $::bare [get_full_name $pin]]} {
    fail "$::name: [get_full_name $pin] drives a net without parasitics on a matrix path"
  }
}

# latency of the clock's rising edge at a pin, midway between the early and the late arrival
proc latency {pin} {
  set rise [sta::time_sta_ui [[lindex [get_clocks clk] 0] time rise]]
  set times {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> source edge kind]} {
          continue
        }
        if {$source ne "clk" || $edge ne "^"} {
          continue
        }
        if {$kind ne "prop"} {
          fail "$::name: clk reaches [get_full_name $pin] as an ideal clock"
        }
        dict lappend times $side [sta::time_sta_ui [$path arrival]]
      }
      $paths finish
    }
  }
  if {![dict exists $times min] || ![dict exists $times max]} {
    fail "$::name: clk does not reach [get_full_name $pin]"
  }
  set early [tcl::mathfunc::min {*}[dict get $times min]]
  set late [tcl::mathfunc::max {*}[dict get $times max]]
  return [expr {($early + $late) / 2 - $rise}]
}

# latest (max) or earliest (min) data arrival of clk at a pin, over both transitions
proc arrival {pin side} {
  set times {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[regexp {^\S+ \S+ \S+ clk [v^] } $tag] && ![string match "*(clock *" $tag]} {
          lappend times [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
  }
  if {[llength $times] == 0} {
    fail "$::name: no $side arrival of clk at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$times]
}

# a top port's pin has no net in the timer, so its net is found by name
proc net_of {pin} {
  if {[$pin is_top_level_port]} {
    set net [get_nets -quiet [get_full_name $pin]]
    if {[get_full_name $pin] ni [lmap port [get_ports -quiet -of_objects $net] {get_full_name $port}]} {
      fail "$::name: no net of port [get_full_name $pin]"
    }
    return $net
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return ""
  }
  return $net
}

proc leaf_pins {net direction} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    if {[$pin is_leaf]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Forward from a driver through cells of one input and one output. Returns
# {end load driver} for every partition pin or output port reached, the load
# being the first pin of its branch; a branch that drives nothing ends quietly.
proc follow {start label} {
  set ends {}
  set queue [list [list $start ""]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item driver first
    set net [net_of $driver]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $ports] == 0} {
      continue
    }
    if {[$driver is_leaf] || [$driver is_top_level_port]} {
      annotated $driver
    }
    foreach port $ports {
      set port [sta::get_port_pin_error port $port]
      lappend ends [list $port [expr {$first eq "" ? $port : $first}] $driver]
    }
    foreach load $loads {
      set branch [expr {$first eq "" ? $load : $first}]
      if {![$load is_leaf]} {
        lappend ends [list $load $branch $driver]
        continue
      }
      set cell [get_cells -of_objects $load]
      set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
      set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {[llength $inputs] == 1 && [llength $outputs] == 0} {
        continue
      }
      if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        fail "$::name: $label reaches [get_full_name $load] ([get_property $cell ref_name]), which is no buffer"
      }
      lappend queue [list [lindex $outputs 0] $branch]
    }
  }
  return $ends
}

if {[catch {
  # mean clock arrival of each level's registers, as clock_report.tcl groups them
  foreach place {top u_column0 u_column1 u_column2 u_column3} {
    set registers($place) {}
  }
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sky130_sram_* $cell] || [string match sky130_fd_sc_hd__sdlclkp* $cell]} {
      continue
    }
    set place top
    regexp {^(u_column[0-3])/} [get_full_name $pin] -> place
    lappend registers($place) $pin
  }
  foreach place {top u_column0 u_column1 u_column2 u_column3} {
    if {[llength $registers($place)] == 0} {
      fail "$name: no clk registers in $place"
    }
    set times [lmap pin $registers($place) {latency $pin}]
    set mean($place) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }

  set rows {}
  set paired {}
  set wire 0.0

  # inputs: top port, through the top's cells, to the partition pin
  foreach bus {mtx_region_flag mtx_window_data} {
    set ports [get_ports -quiet "$bus\[*\]"]
    if {[llength $ports] == 0} {
      fail "$name: no top ports $bus\[*\]"
    }
    foreach port $ports {
      set label [get_full_name $port]
      set ends [follow [sta::get_port_pin_error port $port] $label]
      if {[llength $ends] != 1} {
        fail "$name: $label reaches [llength $ends] ends ([join [lmap end $ends {get_full_name [lindex $end 0]}] {, }]), one partition pin expected"
      }
      lassign [lindex $ends 0] pin first driver
      set pin_name [get_full_name $pin]
      if {![regexp [format {^(u_column[0-3])/%s\[[0-9]+\]$} $bus] $pin_name -> column]} {
        fail "$name: $label reaches $pin_name, not a partition pin of $bus"
      }
      if {[dict exists $paired $pin_name]} {
        fail "$name: $pin_name is reached from [dict get $paired $pin_name] and from $label"
      }
      dict set paired $pin_name $label

      # the pin read on both sides of the edge: the top's last driver and the partition's first loads
      set inside [leaf_pins [get_nets $pin_name] input]
      if {[llength $inside] == 0} {
        fail "$name: $pin_name drives no cell inside the partition"
      }
      foreach side $sides {
        set port_time [arrival [sta::get_port_pin_error port $port] $side]
        set outer [arrival $driver $side]
        set inner [tcl::mathfunc::$side {*}[lmap load $inside {arrival $load $side}]]
        set wire [expr {max($wire, abs($inner - $outer))}]
        set pin_time [tcl::mathfunc::$side $inner $outer]
        set share [expr {$pin_time - $port_time + $mean(top) - $mean($column)}]
        lappend rows [list input $side $label $pin_name $port_time $pin_time $mean(top) $mean($column) $share [limit $bus $side]]
      }
    }
  }

  # outputs: partition pin, through the top's cells, to the top port
  set pins [get_pins -quiet {u_column*/mtx_window_sel[*]}]
  if {[llength $pins] == 0} {
    fail "$name: no partition pins mtx_window_sel\[*\]"
  }
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    if {![regexp {^(u_column[0-3])/} $pin_name -> column]} {
      fail "$name: $pin_name lies outside the four partitions"
    }
    set ends [follow $pin $pin_name]
    if {[llength $ends] != 1} {
      fail "$name: $pin_name reaches [llength $ends] ends ([join [lmap end $ends {get_full_name [lindex $end 0]}] {, }]), one top port expected"
    }
    lassign [lindex $ends 0] port first driver
    set label [get_full_name $port]
    if {![$port is_top_level_port] || ![regexp {^mtx_window_sel\[[0-9]+\]$} $label]} {
      fail "$name: $pin_name reaches $label, not a top port of mtx_window_sel"
    }
    if {[dict exists $paired $label]} {
      fail "$name: $label is reached from [dict get $paired $label] and from $pin_name"
    }
    dict set paired $label $pin_name

    set inside [leaf_pins [get_nets $pin_name] output]
    if {[llength $inside] != 1} {
      fail "$name: $pin_name has [llength $inside] drivers inside the partition"
    }
    set source [lindex $inside 0]
    annotated $source
    foreach side $sides {
      set port_time [arrival $port $side]
      set inner [arrival $source $side]
      set outer [arrival $first $side]
      set wire [expr {max($wire, abs($inner - $outer))}]
      set pin_time [expr {$side eq "max" ? min($inner, $outer) : max($inner, $outer)}]
      set share [expr {$port_time - $pin_time + $mean($column) - $mean(top)}]
      lappend rows [list output $side $label $pin_name $port_time $pin_time $mean(top) $mean($column) $share [limit mtx_window_sel $side]]
    }
  }

  # every top port and every partition pin of the matrix in exactly one pair
  set top_ports [llength [get_ports -quiet {mtx_region_flag[*] mtx_window_data[*] mtx_window_sel[*]}]]
  set partition_pins [llength [get_pins -quiet {u_column*/mtx_region_flag[*] u_column*/mtx_window_data[*] u_column*/mtx_window_sel[*]}]]
  set pairs [dict size $paired]
  if {$pairs != $top_ports || $pairs != $partition_pins} {
    fail "$name: $pairs pairs for $top_ports top ports and $partition_pins partition pins"
  }
} error]} {
  fail "$name: $error"
}

# verdict by direction and side, on the smallest margin
proc margin {row} {
  lassign $row direction side port pin port_time pin_time top partition share limit
  return [expr {$side eq "max" ? $limit - $share : $share - $limit}]
}

file mkdir $out
set table $out/$corner.tsv
set file [open $table w]
puts $file [join {direction side port pin port_ns pin_ns top_mean_ns partition_mean_ns share_ns limit_ns margin_ns} \t]
foreach row $rows {
  puts $file [join [concat [lrange $row 0 3] [lmap value [concat [lrange $row 4 end] [margin $row]] {format %.4f $value}]] \t]
}
close $file

puts [format "clk register means: top %.3f, u_column0 %.3f, u_column1 %.3f, u_column2 %.3f, u_column3 %.3f ns" \
  $mean(top) $mean(u_column0) $mean(u_column1) $mean(u_column2) $mean(u_column3)]
puts [format "boundary wire between the two readings of a partition pin: at most %.4f ns" $wire]
set layout "%-6s %-4s %5s  %-22s %-31s %7s %7s %7s %7s %7s %7s %7s  %s"
puts [format $layout check side ports "worst port" "partition pin" port pin top_M part_M share limit margin verdict]
set status PASS
foreach direction {input output} {
  foreach side $sides {
    set group [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $rows $direction] $side]
    if {[llength $group] == 0} {
      fail "$name: no $direction ports checked at -$side"
    }
    set worst [lindex $group 0]
    foreach row $group {
      if {[margin $row] < [margin $worst]} {
        set worst $row
      }
    }
    lassign $worst - - port pin port_time pin_time top partition share limit
    set left [margin $worst]
    set verdict [expr {$left >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set status FAIL
    }
    set relation [expr {$side eq "max" ? "<=" : ">="}]
    puts [format $layout $direction $side [llength $group] $port $pin \
      [format %.3f $port_time] [format %.3f $pin_time] [format %.3f $top] [format %.3f $partition] \
      [format %+.3f $share] "$relation[format %+.3f $limit]" [format %+.3f $left] $verdict]
  }
}
puts "port budgets $name: [dict size $paired] ports, written $table"
puts "port budgets $name: $status"
exit [expr {$status eq "PASS" ? 0 : 2}]
