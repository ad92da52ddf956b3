source flow/setup.tcl
read_db $build/6_route.odb

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement

write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells $physical_cells $build/7_final.v

# timing on extracted wires
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef
write_sdc $build/7_final.sdc
report_checks -path_delay max -corner ss -group_path_count 5 -format end
report_checks -path_delay min -corner ff -group_path_count 5 -format end
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
