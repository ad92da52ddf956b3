# synthesis, layout, simulation and equivalence
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# $(call synthesize,TOP,SDC,OUT,MACRO_LIBS,BLACKBOXES,FILES)
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) "$(4)" "$(5)" $(6)

# $(call synth_summary,LOG): the size and timing estimate at the end of a synthesis log
synth_summary = grep -E '^Note: \[FLOW-040\]' $(1)

# $(call prove,TOP,DATABASE,STAGES,OUT,FILES): the placed netlist against the RTL, scan held off
prove = tools/eqcheck/prove.sh $(1) $(2) $(3) $(4) $(5)

# the layout tool's own options on OpenROAD's commands, sourced by flow/setup.tcl
export LAYOUT_OPTIONS := tools/layout_options.tcl

# the router's own repair on routed layouts, sourced by flow/eco.tcl
export ROUTED_REPAIR := tools/routed_repair.tcl

# global routes kept to the detailed router's tracks, sourced by scripts/global_route_map.tcl
export TRACK_ROUTE := tools/track_route.tcl

# $(call route_map_summary,LOG): the crowded gcell edges and the totals of a global route map
route_map_summary = grep -E 'GRT-9010|^Total ' $(1)

# the equivalence job's own files, which its stamp follows
EQUIV_FILES := tools/eqcheck/job.yaml tools/eqcheck/prove.sh tools/eqcheck/netlist.tcl

# $(call route_summary,LOG): slack, global route overflow and detailed route violations of the route stage
route_summary = grep -E '^(worst slack)|GRT-9038|Number of violations' $(1) | tail -n 4
