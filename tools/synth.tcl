# gatesyn tools/synth.tcl TOP SDC OUT MACRO_LIBS BLACKBOXES FILES..
lassign $argv top sdc out macro_libs blackboxes
set files [lrange $argv 5 end]
file mkdir $out
set_thread_count 4

# libraries, the slow corner first since it sets the units
set kit $env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef -tech $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# Scan flops and enable flops stay out of the netlist: the layout swaps every
# flop for its scan twin, and an enable flop's twin is slower than a mux.
set_dont_use {
  sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}

# registers pair by name with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every module is kept, so each cell's name starts with its unit
# (g_dcol[i].u_fetch), which the floorplan places by.
set_keep_hierarchy -all

set options {}
foreach box $blackboxes {
  lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$files
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out/synth_stages
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 -format end > $out/synth_checks.txt
report_cell_usage > $out/synth_cells_by_module.txt
write_netlist -flat -paths $out/1_synth.v

# cells by unit; buffers and ties are counted apart, as sign-off does
set counts {}
set netlist [open $out/1_synth.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(sky130_\S+)\s+\\?(\S+)\s*\($} $line -> cell name]} continue
  if {[string match sky130_sram_* $cell]} continue
  set parts [split $name .]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
  if {[regsub {\[[0-9]+\]$} $unit {[*]} unit]} {
    append unit .[lindex $parts 1]
  }
  if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|conb)} $cell]} {
    set kind drivers
  } elseif {[regexp {__(s?df|s?edf|dl[xr])} $cell]} {
    set kind registers
  } else {
    set kind logic
  }
  dict incr counts $unit,$kind
  dict incr counts total,$kind
}
close $netlist
set units [lsort -unique [lmap key [dict keys $counts] {lindex [split $key ,] 0}]]
set table [open $out/synth_units.txt w]
puts $table [format "%-28s %8s %10s %8s" unit logic registers drivers]
foreach unit [concat [lsearch -all -inline -not $units total] total] {
  foreach kind {logic registers drivers} {
    set $kind [expr {[dict exists $counts $unit,$kind] ? [dict get $counts $unit,$kind] : 0}]
  }
  puts $table [format "%-28s %8d %10d %8d" $unit [expr {$logic + $registers}] $registers $drivers]
}
close $table
