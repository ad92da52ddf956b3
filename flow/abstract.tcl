source flow/setup.tcl
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set abstract_source $::env(ABSTRACT_SOURCE)
}
set views $build
if {[info exists ::env(VIEWS)]} {
  set views $::env(VIEWS)
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set corner [lindex $corners 0]

# blocks' views of a corner that the level's own settings leave out
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $build/$abstract_source.odb

# the block's LEF, from its own layout
if {$corner eq [lindex [dict keys $corner_libs] 0]} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# timing view of one corner, from the constraints less the ports' driving cells,
# which the top's own wires and drivers replace
proc sdc_without_drivers {path} {
  set source [open $path]
  set lines [split [read $source] "\n"]
  close $source
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(.+)$} $line -> argument]} {
      set script [info script]
      info script $path
      set included [subst $argument]
      info script $script
      if {[file pathtype $included] eq "relative" || [string match [pwd]/* [file normalize $included]]} {
        append kept [sdc_without_drivers $included]
        continue
      }
      set line "source $included"
    }
    append kept $line "\n"
  }
  return $kept
}

set view_sdc [open $views/abstract_$corner.sdc w]
puts -nonewline $view_sdc [sdc_without_drivers $sdc_file]
close $view_sdc
load_wire_rc kit
set_wire_rc -signal -layers $signal_wire_layers
set ::clock_tree_built [expr {$abstract_source ne "4_place"}]
read_sdc $views/abstract_$corner.sdc
# the extracted wires are timed only once read back from their SPEF
if {$abstract_source ni {4_place 5_cts}} {
  extract_parasitics -ext_model_file [dict get $corner_rules $corner]
  write_spef $views/abstract_$corner.spef
  read_spef -corner $corner $views/abstract_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
