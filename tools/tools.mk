# synthesis, layout, simulation and equivalence
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# $(call synthesize,TOP,SDC,OUT,MACRO_LIBS,BLACKBOXES,FILES)
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) "$(4)" "$(5)" $(6)

# $(call prove,TOP,DATABASE,STAGES,OUT,FILES): the placed netlist against the RTL, scan held off
prove = tools/eqcheck/prove.sh $(1) $(2) $(3) $(4) $(5)

# the router's own repair on routed layouts, sourced by flow/eco.tcl
export ROUTED_REPAIR := tools/routed_repair.tcl
