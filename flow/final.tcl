source flow/setup.tcl
set routed 6_route
if {[info exists routed_stage]} {
  set routed $routed_stage
}
if {[info exists ::env(ROUTED_DEF)]} {
  read_def $::env(ROUTED_DEF)
} else {
  read_db $build/$routed.odb
}

# The fence of the port buffer rows is not handed on: OpenROAD's placement
# check stops on the region with a range error.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement

write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells $physical_cells $build/7_final.v

# timing on extracted wires
# each corner's wires from the kit's extraction rules for that corner
load_wire_rc kit
foreach corner $corners {
  extract_parasitics -ext_model_file [dict get $corner_rules $corner]
  write_spef $build/7_final_[dict get $corner_names $corner].spef
}
foreach corner $corners {
  read_spef -corner $corner $build/7_final_[dict get $corner_names $corner].spef
}

# the port budgets take their reference register from the extracted tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
write_sdc $build/7_final.sdc
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
