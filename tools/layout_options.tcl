# the layout tool's own options on OpenROAD's commands, sourced by flow/setup.tcl

# nets under case analysis are repaired too
set repair_design_options {-case_ports}

set repair_timing_options {-skip_remap}

# The tree builder spends skew on timing unless a bound is given.
set clock_tree_options [list -max_skew $clock_max_skew]
