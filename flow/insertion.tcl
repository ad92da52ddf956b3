source flow/setup.tcl
read_db $build/7_final.odb
read_spef -corner ss $build/7_final_ss_100C_1v60.spef

# The pin takes its edge from the top's delay cell, so the clocks are set up
# here with an ideal source and a given edge, and without the constraints'
# port driver.
set ::clock_tree_built 1
foreach clock $clock_pin_clocks {
  create_clock -name $clock -period 10.0 [get_ports $clock]
}
set_case_analysis 0 [get_ports $case_ports]
set_propagated_clock [all_clocks]

# register mean behind the pin, at two edges
set out [open $build/clock_insertion.new w]
puts $out "# written by flow/insertion.tcl from $build/7_final.odb and its ss extraction"
puts $out "# clock, then pairs of pin edge and insertion at ss in ns"
foreach clock $clock_pin_clocks {
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  if {[llength $pins] == 0} {
    error "no registers on $clock"
  }
  set pairs {}
  foreach slew $clock_pin_slews {
    set_input_transition $slew [get_ports $clock]
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [clock_midway $pin]}]
    }
    set insertion [expr {$sum / [llength $pins] - [clock_midway [sta::get_port_pin [get_ports $clock]]]}]
    if {$insertion <= 0.0} {
      error "$clock: no insertion behind the pin ($insertion ns)"
    }
    puts [format "insertion: %s %d registers, pin edge %.3f ns, insertion %.3f ns" $clock [llength $pins] $slew $insertion]
    lappend pairs [format %.3f $slew] [format %.3f $insertion]
  }
  puts $out "set partition_insertion($clock) {$pairs}"
}
close $out
