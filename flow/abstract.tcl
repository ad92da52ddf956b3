source flow/setup.tcl
read_db $build/$abstract_source.odb
set corner [lindex $corners 0]

# the block's LEF, from its own layout
if {$corner eq [lindex [dict keys $corner_libs] 0]} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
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

set view_sdc [open $build/abstract_$corner.sdc w]
puts -nonewline $view_sdc [sdc_without_drivers $sdc_file]
close $view_sdc
source $platform/setRC.tcl
set_wire_rc -signal -layers $signal_wire_layers
set ::clock_tree_built [expr {$abstract_source ne "4_place"}]
read_sdc $build/abstract_$corner.sdc
# the extracted wires are timed only once read back from their SPEF
if {$abstract_source eq "6_route"} {
  extract_parasitics -ext_model_file [dict get $corner_rules $corner]
  write_spef $build/abstract_$corner.spef
  read_spef -corner $corner $build/abstract_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name ${level}_$corner $build/${level}_$corner.lib
