source flow/setup.tcl
set views $::env(VIEWS)
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
read_db $build/7_final.odb
load_wire_rc kit

if {![info exists ::env(MODE)]} {
  # wires of one corner
  set corner [lindex $corners 0]
  extract_parasitics -ext_model_file [dict get $corner_rules $corner]
  write_spef $views/${level}_$corner.spef
} else {
  # a mode's constraints as the timer holds them on the extracted wires and tree
  foreach corner $corners {
    read_spef -corner $corner $views/${level}_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  write_sdc $views/${level}_$::env(MODE).sdc
}
