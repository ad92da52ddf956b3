source flow/setup.tcl
read_db $build/4_place.odb
read_sdc $sdc_file
load_wire_rc
set_wire_rc -signal -layers $signal_wire_layers
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_placement_padding -masters $tie_cell -left 1 -right 1

# clock trees
set tree_options {}
if {[info exists clock_cluster_size]} {
  lappend tree_options -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
}
# own trunk, with the tree builder below its taps
if {[info exists clock_trunk]} {
  source flow/clock_trunk.tcl
  set block [ord::get_db_block]
  lassign [build_clock_trunk {*}$clock_trunk] trunk_nets tree_nets
  create_ndr -name clock_trunk -spacing $clock_trunk_spacing
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  global_connect
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match [lindex $clock_trunk 0]_t* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }

  # The tree builder hung a partition's clock pin anywhere from the top of
  # its tap's tree to a leaf, up to 0.63 ns behind the top's mean register, so
  # the pins stay off the trees and take the tap itself, with delay cells
  # after the tree until they meet the top's registers.
  set partition_clocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $clock_trunk_masters} {
      set iterm [$inst findITerm [lindex $clock_trunk 0]]
      lappend partition_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }

  # the trees behind the clock gates first, so that the trees above them
  # are balanced to the latency they add
  set gated {}
  foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} {
      lappend gated [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options {*}$tree_options -clk_nets $gated
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $clock_ports && [$bterm getName] ne [lindex $clock_trunk 0]} {
      lappend tree_nets [$bterm getNet]
    }
  }
  lappend tree_options -clk_nets [lmap net $tree_nets {$net getName}]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# taps, then gated and ungated groups, against each other, then the partitions against them all
if {[info exists clock_balance_cell]} {
  balance_clock_taps [lindex $clock_trunk 0] $clock_tap_delay_cell
  balance_clock_groups [lindex $clock_trunk 0] $clock_balance_cell $clock_balance_quantile 3
}
if {[info exists partition_clocks]} {
  foreach item $partition_clocks {
    lassign $item iterm net
    $iterm connect $net
  }
  estimate_parasitics -placement
  balance_partition_clocks
  detailed_placement
}

# port delays count from the mean clock arrival of the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# timing after the tree, hold at every corner
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# report
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/5_cts.odb
write_def $build/5_cts.def
