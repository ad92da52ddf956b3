# one side of the comparison a session: COMPARE_SIDE layout (netlists and SPEF) or model (the Liberty model in its wrapper)
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
  return $::env($name)
}

proc fail {text} {
  puts "compare views: FAIL, $text"
  exit 1
}

proc require {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$::name: missing $path"
  }
  return $path
}

proc slack_text {port property} {
  set value [get_property $port $property]
  if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e6} {
    return INF
  }
  return [format %.4f $value]
}

set side [setting COMPARE_SIDE]
set level [setting COMPARE_LEVEL]
set corner [setting COMPARE_CORNER]
set out [setting COMPARE_OUT]
set name "$level $corner $side"
if {$side ni {layout model}} {
  fail "unknown side '$side'"
}
if {$level ni {column_readout periphery}} {
  fail "unknown level '$level'"
}
set corner_names {ss ss_100C_1v60 ff ff_n40C_1v95}
if {![dict exists $corner_names $corner]} {
  fail "unknown corner '$corner'"
}

# inputs, all checked before anything is read
set views [setting COMPARE_VIEWS]
set cell_lib [require $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corner_names $corner].lib]
set sram_lib [require [setting COMPARE_SRAM_LIB]]
if {$side eq "layout"} {
  set sdc [require [setting COMPARE_SDC]]
  set partition_netlist [require $views/column_readout/column_readout.v]
  set partition_spef [require $views/column_readout/column_readout_$corner.spef]
  if {$level eq "periphery"} {
    set top_netlist [require $views/periphery/periphery.v]
    set top_spef [require $views/periphery/periphery_$corner.spef]
  }
} else {
  set model_lib [require [setting COMPARE_MODEL]]
  set wrapper [require $out/wrapper.v]
  set sdc [require $out/model.sdc]
}

if {[catch {
  read_liberty $cell_lib
  read_liberty $sram_lib

  if {$side eq "layout"} {
    # the partition is linked as its netlist, its wires read once for every placed copy
    read_verilog $partition_netlist
    if {$level eq "periphery"} {
      read_verilog $top_netlist
    }
    link_design $level

    # Coupling is kept as read, because grounding it on reading dropped the
    # coupling at each partition port's node where the net joins the top's
    # (3.65 fF of 11.35 fF on mtx_window_data[195]).
    if {$level eq "periphery"} {
      read_spef -keep_capacitive_coupling $top_spef
      foreach column {0 1 2 3} {
        read_spef -keep_capacitive_coupling -path u_column$column $partition_spef
      }
    } else {
      read_spef -keep_capacitive_coupling $partition_spef
    }

    # every driver with a load must have its wires, but for tie cells that abut their loads
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found\s+\d+\s+unannotated drivers} $annotation]} {
      fail "$name: no annotation summary"
    }
    set unannotated 0
    foreach line [split $annotation \n] {
      set pin [string trim $line]
      if {$pin eq "" || [regexp {^Found\s} $pin]} {
        continue
      }
      # an output that drives nothing has no wire
      set net [get_nets -quiet -of_objects [get_pins $pin]]
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
      if {$loads > 0 && ![string match sky130_fd_sc_hd__conb_* $cell]} {
        incr unannotated
      }
    }
    if {$unannotated > 0} {
      fail "$name: $unannotated drivers without wires"
    }
  } else {
    read_liberty $model_lib
    read_verilog $wrapper
    link_design ${level}_wrapper
    set model [get_cells u_model]
    if {[llength $model] != 1 || [get_property $model ref_name] ne $level || [get_property $model is_hierarchical]} {
      fail "$name: u_model is not the Liberty cell $level"
    }
  }

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  if {$side eq "layout"} {
    # the constraints as this session resolved them, and the clock arrival at each reference pin
    write_sdc -digits 6 $out/layout.sdc
    set source [open $out/layout.sdc]
    set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $source]]]
    close $source
    set file [open $out/references.txt w]
    foreach reference $references {
      regexp {\{([^\}]+)\}} $reference -> pin_name
      set pin [get_pins $pin_name]
      puts $file [format "reference %s %.6f %.6f" $pin_name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    close $file
  }

  # worst slack at every port, by the port's own transition
  set file [open $out/$side.ports w]
  set ports 0
  foreach port [get_ports *] {
    set line [list port [get_full_name $port] [get_property $port direction]]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend line [slack_text $port $property]
    }
    puts $file [join $line " "]
    incr ports
  }
  close $file
  if {$ports == 0} {
    fail "$name: no ports"
  }
} error]} {
  fail "$name: $error"
}

puts "compare views $name: $ports ports written"
exit 0
