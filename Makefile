SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:
.DEFAULT_GOAL := ci

BUILD := build
SIGNOFF := signoff
SIGNOFF_CORES := 6
LEVELS := column_readout periphery

include tools/tools.mk

.PHONY: ci signoff signoff-column_readout signoff-periphery checks synth model bench early equivalence floorplan-check views clean FORCE
FORCE:

# content stamps
# A stamp is rewritten only when the sha256 of its files changes, so a stage is
# redone after a change of its inputs' content, never after a new date alone.
define stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# sources, as each level's design description lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
FILES_column_readout := $(call design_files,column_readout)
FILES_periphery := $(call design_files,periphery)
BLACKBOXES_column_readout :=
BLACKBOXES_periphery := column_readout

# run-time copy of the SRAM view without its 0.04 ns pin slew limit, which no
# cell meets; the constraints set the limit there instead
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB := $(BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib

$(SRAM_LIB): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -E '/^\s*max_transition\s*:\s*0\.04\s*;/d' $< > $@.new
	! grep -q 'max_transition *: *0.04' $@.new
	mv $@.new $@

# The SRAM's LEF gives its inputs no gate area, so nets into them would pass
# the router's antenna check and sign-off's unseen; the copy gives each the
# gate area of 0.06 um2, below that of any input of the kit's cells
SRAM_LEF := $(BUILD)/kit/$(SRAM).lef

$(SRAM_LEF): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
	@mkdir -p $(@D)
	sed -E 's/^( *)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@.new
	test "$$(grep -c 'ANTENNAGATEAREA 0.06 ;' $@.new)" -eq "$$(grep -c 'DIRECTION INPUT ;' $<)"
	test "$$(grep -c 'DIRECTION INPUT ;' $<)" -gt 0
	mv $@.new $@

# The kit's DRC deck asks for a least hole area on met3, met4 and met5 (0.2,
# 0.2 and 0.14 um2) that the technology LEF states for met1 and met2 alone, so
# the router could close a hole under 0.2 um2 with a via's pad; the run-time
# copy states the three
TECH_LEF := $(BUILD)/kit/sky130_fd_sc_hd.tlef

$(TECH_LEF): $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
	@mkdir -p $(@D)
	awk 'BEGIN { area["met3"] = 0.2; area["met4"] = 0.2; area["met5"] = 0.14 } \
		{ print } /^LAYER / { layer = $$2 } /^  TYPE ROUTING ;/ && (layer in area) { print "  MINENCLOSEDAREA " area[layer] " ;" }' $< > $@.new
	test "$$(grep -c 'MINENCLOSEDAREA' $@.new)" -eq 5
	test "$$(grep -c 'MINENCLOSEDAREA' $<)" -eq 2
	mv $@.new $@

# layout stages, which build on the stamps and kit copies above
-include flow/flow.mk

# synthesis
SYNTH_INPUTS = designs/$(1).json $(FILES_$(1)) constraints/$(1)_func.sdc constraints/common.sdc tools/synth.tcl $(SRAM_LIB)
$(foreach level,$(LEVELS),$(eval $(call stamp_rule,$(BUILD)/$(level)/1_synth.sha256,$(call SYNTH_INPUTS,$(level)))))

$(BUILD)/%/1_synth.done: $(BUILD)/%/1_synth.sha256
	@test -n "$(FILES_$*)" || { echo "designs/$*.json lists no files"; exit 1; }
	rm -rf $(BUILD)/$*/synth
	$(call synthesize,$*,constraints/$*_func.sdc,$(BUILD)/$*/synth,$(SRAM_LIB),$(BLACKBOXES_$*),$(FILES_$*)) > $(BUILD)/$*/synth.log 2>&1 || { tail -n 20 $(BUILD)/$*/synth.log; exit 1; }
	$(call synth_summary,$(BUILD)/$*/synth.log)
	cat $(BUILD)/$*/synth/synth_units.txt
	cmp -s $(BUILD)/$*/synth/1_synth.v $(BUILD)/$*/1_synth.v || cp $(BUILD)/$*/synth/1_synth.v $(BUILD)/$*/1_synth.v
	touch $@

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.done ;

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)

# models of the slot protocol, outside CI
model:
	$(MAKE) -C model/murphi

# bench, line and branch coverage, design and mutants of each level
bench: $(foreach level,$(LEVELS),bench-$(level))
bench-%:
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench/$*

# constraints held to the limits before routing: the placed partition, and the
# top's synthesized netlist, since CI does not place the top
EARLY_column_readout := $(BUILD)/column_readout/4_place.def
EARLY_periphery := $(BUILD)/periphery/1_synth.v
early: $(foreach level,$(LEVELS),early-$(level))
early-%:
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$*.toml --early $(EARLY_$*) --out $(BUILD)/signoff_early/$*
early-column_readout: $(EARLY_column_readout)
early-periphery: $(EARLY_periphery) $(SRAM_LEF)
bench-periphery: $(SRAM_LEF)

# the partition's placed netlist against its RTL, scan held off
EQUIV_INPUTS := $(BUILD)/column_readout/4_place.odb $(BUILD)/column_readout/1_synth.v $(FILES_column_readout) $(EQUIV_FILES)
$(eval $(call stamp_rule,$(BUILD)/column_readout/equivalence.sha256,$(EQUIV_INPUTS)))

$(BUILD)/column_readout/equivalence.done: $(BUILD)/column_readout/equivalence.sha256
	$(call prove,column_readout,$(BUILD)/column_readout/4_place.odb,$(BUILD)/column_readout/synth/synth_stages,$(BUILD)/column_readout/equivalence,$(FILES_column_readout))
	touch $@

equivalence: $(BUILD)/column_readout/equivalence.done

# floorplan and scan targets on the placed partition, and the check's own spoiled cases
floorplan-check: check-floorplan-column_readout check-floorplan-cases

# CI: benches with coverage, synthesis of both levels, the partition through global placement;
# .ci/run takes three of these at a time
ci: bench synth early equivalence floorplan-check

# the project's own checks of what sign-off does not measure
CHECKS := tests/run_depth1.sh tests/run_encoder_waits.sh tests/check_event_model.sh tests/run_read_path.sh tests/run_bank_clocks.sh
CHECKS += scripts/scan_shift.sh scripts/four_state.sh scripts/flat_timing.sh scripts/port_budgets.sh
checks: $(CHECKS)
	status=0; for check in $(CHECKS); do $$check || status=1; done; tests/run_read_path.sh netlist || status=1; \
	tests/run_bank_clocks.sh netlist || status=1; \
	$(MAKE) bank-clocks-cases || status=1; \
	$(MAKE) port-compare port-compare-cases port-compare-top port-compare-top-cases || status=1; \
	$(MAKE) gate-edges-netlist gate-edges-cases gate-edges-top-netlist gate-edges-top-cases || status=1; \
	$(MAKE) gate-enables gate-enables-cases || status=1; \
	$(MAKE) fetch-state fetch-state-cases || status=1; \
	$(MAKE) clock-report clock-report-cases || status=1; \
	$(MAKE) eco-exercise || status=1; \
	$(final_check) || status=1; $(final_cases) || status=1; exit $$status

# the encoder's waits for a next window over the top bench's runs
.PHONY: encoder-waits
encoder-waits:
	tests/run_encoder_waits.sh

# SRAM port clocks over the workload run, and the cases of a gate held open and of a port left selected
.PHONY: bank-clocks bank-clocks-netlist bank-clocks-cases
bank-clocks:
	tests/run_bank_clocks.sh rtl
bank-clocks-netlist:
	tests/run_bank_clocks.sh netlist
bank-clocks-cases:
	tests/run_bank_clocks.sh rtl --case open_gate
	tests/run_bank_clocks.sh rtl --case no_closing

# the partition's ports, cycle by cycle, against release 1.5 with this tree's configuration crossing, over every bench run
.PHONY: port-compare port-compare-cases
port-compare:
	tests/run_port_compare.sh
port-compare-cases:
	tests/run_port_compare.sh --case late_done

# the top's ports against release 1.5, with the same crossing, over the top bench, and the cases of a late matrix strobe and of
# slot 2's open time loaded at the wrong edges (sign-off's surviving mutant 17)
.PHONY: port-compare-top port-compare-top-cases
port-compare-top:
	tests/run_port_compare.sh periphery
port-compare-top-cases:
	tests/run_port_compare.sh periphery --case late_strobe
	tests/run_port_compare.sh periphery --case slot_open_time

# top clock gates whose enable an input port drives without a register between, which must be none, and
# the case of the dropped trigger count's gate enabled from evt_ready
GATE_ENABLE_CASES := $(wildcard tests/cases/gate_enables/*.sh)
.PHONY: gate-enables gate-enables-cases
gate-enables: $(BUILD)/periphery/1_synth.v $(BUILD)/column_readout/1_synth.v $(SRAM_LIB)
	sta -no_splash -exit scripts/gate_enables.tcl
gate-enables-cases: $(BUILD)/periphery/1_synth.v $(BUILD)/column_readout/1_synth.v $(SRAM_LIB) $(GATE_ENABLE_CASES)
	@for case in $(GATE_ENABLE_CASES); do \
		name=$$(basename $$case .sh); \
		folder=$(BUILD)/gate_enables/cases/$$name; \
		rm -rf $$folder; \
		mkdir -p $$folder; \
		expected=$$(bash -eu $$case $$folder $(BUILD)/periphery/1_synth.v) || { echo "gate enables case $$name: the case did not apply"; exit 1; }; \
		ENABLES_NETLIST=$$folder/1_synth.v sta -no_splash -exit scripts/gate_enables.tcl > $$folder.out 2>&1 && \
			{ echo "gate enables case $$name: the check passed a spoiled netlist"; exit 1; }; \
		grep -E "$$expected" $$folder.out | head -n 1 | grep . || \
			{ echo "gate enables case $$name: no finding matching '$$expected'"; tail -n 5 $$folder.out; exit 1; }; \
		echo "gate enables case $$name: FAIL on the spoiled gate, as it must"; \
	done

# the partition's gated groups over the workload run, and the case of a fetch control gate held open
.PHONY: gate-edges gate-edges-netlist gate-edges-cases
gate-edges:
	tests/run_gate_edges.sh rtl
gate-edges-netlist:
	tests/run_gate_edges.sh netlist
gate-edges-cases:
	tests/run_gate_edges.sh rtl --case open_gate

# the top's gated groups over the workload run, and the case of the queued counts' gate held open
GATE_EDGE_CASES := $(basename $(notdir $(wildcard tests/cases/gate_edges/*.txt)))
.PHONY: gate-edges-top gate-edges-top-netlist gate-edges-top-cases
gate-edges-top:
	tests/run_gate_edges_top.sh rtl
gate-edges-top-netlist:
	tests/run_gate_edges_top.sh netlist
gate-edges-top-cases:
	test -n "$(GATE_EDGE_CASES)"
	for case in $(GATE_EDGE_CASES); do tests/run_gate_edges_top.sh rtl --case $$case; done

# fetch state that a clk reset in mid-transfer and test_mode reach, and the cases of a double-column that
# keeps chained through the reset and of a buffer entry gate shut in test_mode
.PHONY: fetch-state fetch-state-cases
fetch-state:
	tests/run_fetch_state.sh
fetch-state-cases:
	tests/run_fetch_state.sh --case chained_without_reset
	tests/run_fetch_state.sh --case entry_gate_closed

# Repeater spacing is checked again on the top's final layout, because the ECO's
# antenna repair can put a buffer far along a net after placement. The other items
# count fill or were held on the placed layout, so they print n/a there.
FINAL_DEF := $(BUILD)/periphery/7_final.def
FINAL_CASES := $(wildcard tests/cases/floorplan/final/*.tcl)
final_found = test -s $(FINAL_DEF) || { echo "floorplan check of periphery: no $(FINAL_DEF) (make final-periphery)"; exit 1; }
final_check = ($(final_found); LEVEL=periphery DEF=$(FINAL_DEF) ITEMS=wire_length $(PNR) -exit scripts/check_floorplan.tcl 2>&1 | grep -E '^floorplan')
final_cases = ($(final_found); export DEF=$(FINAL_DEF) ITEMS=wire_length; $(call floor_cases,periphery,$(FINAL_CASES)))
.PHONY: check-floorplan-final check-floorplan-final-cases
check-floorplan-final: scripts/check_floorplan.tcl
	$(final_check)
check-floorplan-final-cases: scripts/check_floorplan.tcl $(FINAL_CASES)
	@$(final_cases)

# clock arrivals and skew by level and group, and the top's clk sinks by tap,
# gate and unit; it fails where a partition copy's clk registers lie more
# than 0.15 ns from the top's mean
.PHONY: clock-report clock-report-cases
clock-report:
	BUILD=$(BUILD) scripts/clock_report.sh
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
		log=$(BUILD)/periphery/clock_report/groups_$$corner.log; \
		BUILD=$(BUILD) CLOCK_CORNER=$$corner sta -no_splash -exit scripts/clock_groups.tcl > $$log 2>&1 || true; \
		grep -q '^clock groups .*: written' $$log || { grep 'clock groups' $$log || tail -n 5 $$log; exit 1; }; \
		sed -n '/^clk, /,/^clock groups /p' $$log; \
	done

# a copy of the top whose u_column0 is clocked late must fail the partitions' bound
CLOCK_CASES := $(wildcard tests/cases/clock_report/*.sh)
clock-report-cases: $(CLOCK_CASES)
	@test -n "$(CLOCK_CASES)"
	@for case in $(CLOCK_CASES); do \
		name=$$(basename $$case .sh); \
		folder=$(BUILD)/clock_report_cases/$$name; \
		rm -rf $$folder; \
		expected=$$(bash -eu $$case $$folder) || { echo "clock report case $$name: the case did not apply"; exit 1; }; \
		BUILD=$$folder scripts/clock_report.sh > $$folder.out 2>&1 && \
			{ echo "clock report case $$name: the report passed a spoiled top"; exit 1; }; \
		grep -E "^clock report: FAIL.*$$expected" $$folder.out | head -n 1 | grep . || \
			{ echo "clock report case $$name: no failure naming '$$expected'"; tail -n 5 $$folder.out; exit 1; }; \
	done

# every partition port in each placed copy and mode against the partition's budgets, into $(BUILD)/periphery/port_budgets;
# port-budgets-commit also refreshes constraints/contexts/ and doc/generated/, port-budgets-cases runs the spoiled cases
.PHONY: port-budgets port-budgets-commit port-budgets-cases
port-budgets:
	BUILD=$(BUILD) scripts/port_budgets.sh
port-budgets-commit:
	BUILD=$(BUILD) scripts/port_budgets.sh --commit
port-budgets-cases:
	BUILD=$(BUILD) scripts/context_budgets.sh --cases

# every level to GDS and through sign-off, the partition first, then the own checks
signoff: signoff-column_readout signoff-periphery
	$(MAKE) checks
signoff-column_readout: $(BUILD)/column_readout/7_final.gds
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/column_readout.toml
signoff-periphery: signoff-column_readout $(BUILD)/periphery/7_final.gds
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/periphery.toml

# hand-off views of both levels from their final layouts (make -j3 views), then their check
views: $(foreach level,$(LEVELS),views-$(level))
	$(VIEW_PYTHON) scripts/check_views.py build/views $(LEVELS)

# each level's models timed against its netlists and SPEF at ss and ff, and the comparison's own spoiled cases,
# which reuse the layout side of the partition's ss run
.PHONY: views-timing views-timing-cases
views-timing: $(foreach level,$(LEVELS),views-$(level))
	PYTHON=$(VIEW_PYTHON) scripts/compare_views.sh

TIMING_CASES := $(wildcard tests/cases/views/timing/*.sh)
views-timing-cases: scripts/compare_views.sh scripts/compare_views.tcl scripts/compare_views.py $(TIMING_CASES)
	@layout=build/views/timing/column_readout_ss; \
	test -f $$layout/layout.ports || { echo "views timing cases: no $$layout/layout.ports (make views-timing)"; exit 1; }; \
	for case in $(TIMING_CASES); do \
		name=$$(basename $$case .sh); \
		folder=build/views/timing/cases/$$name; \
		rm -rf $$folder; \
		mkdir -p $$folder/layout; \
		cp build/views/column_readout/column_readout_ss.lib $$folder/model.lib; \
		cp $$layout/layout.sdc $$layout/references.txt $$layout/layout.ports $$folder/layout/; \
		expected=$$(PYTHON=$(VIEW_PYTHON) bash -eu $$case $$folder) || { echo "views timing case $$name: the case did not apply"; exit 1; }; \
		PYTHON=$(VIEW_PYTHON) scripts/compare_views.sh --only column_readout_ss --model $$folder/model.lib --layout-from $$folder/layout \
			--out $$folder/out > $$folder.out 2>&1 && { echo "views timing case $$name: the comparison passed a spoiled input"; exit 1; }; \
		grep -E "$$expected" $$folder.out | head -n 1 | grep . || \
			{ echo "views timing case $$name: no failure matching '$$expected'"; tail -n 20 $$folder.out; exit 1; }; \
	done

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/kit $(BUILD)/signoff $(BUILD)/signoff_bench $(BUILD)/signoff_early

# power by group from each level's last sign-off run, and the bank paths' slack in
# flat timing of the extracted top at both corners
.PHONY: power-groups bank-timing
power-groups:
	for level in $(LEVELS); do python3 scripts/power_groups.py $(BUILD)/signoff/$$level; done
bank-timing:
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
		BANK_BUILD=$(BUILD) BANK_CORNER=$$corner sta -no_splash -exit scripts/bank_timing.tcl > $(BUILD)/periphery/bank_timing_$$corner.log 2>&1; \
		grep '^bank timing' $(BUILD)/periphery/bank_timing_$$corner.log; \
		! grep -q 'bank timing: FAIL' $(BUILD)/periphery/bank_timing_$$corner.log; \
	done

# power by unit, kind and register group from each level's last sign-off run, and the share of the
# workload's cycles in which each register group changes, on the current RTL and on release 1.4's
.PHONY: power-breakdown power-breakdown-cases register-activity register-activity-14 register-activity-vectors-14 rtl-14
RELEASE_14 := cac8715
RTL_14 := $(BUILD)/power_breakdown/rtl_1.4
power-breakdown:
	status=0; for level in $(LEVELS); do python3 scripts/power_breakdown.py $$level || status=1; done; exit $$status
register-activity:
	status=0; for level in $(LEVELS); do tests/register_activity.sh $$level || status=1; done; exit $$status
rtl-14:
	rm -rf $(RTL_14)
	mkdir -p $(RTL_14)
	files=$$(git ls-tree --name-only $(RELEASE_14) rtl/); test -n "$$files"; \
	for file in $$files; do git show $(RELEASE_14):$$file > $(RTL_14)/$$(basename $$file); done
register-activity-14: rtl-14
	status=0; for level in $(LEVELS); do tests/register_activity.sh $$level --rtl $(RTL_14) || status=1; done; exit $$status

# free-clock registers by vector, with their power from the last sign-off runs, which must be of release 1.4
register-activity-vectors-14: rtl-14
	status=0; for level in $(LEVELS); do tests/register_activity.sh $$level --rtl $(RTL_14) --by-vector || status=1; done; \
	exit $$status

# each case spoils a copy of the partition's run or netlist, and the breakdown must fail with its message
POWER_CASES := $(wildcard tests/cases/power_breakdown/*.sh)
power-breakdown-cases: scripts/power_breakdown.py $(POWER_CASES)
	@for case in $(POWER_CASES); do \
		name=$$(basename $$case .sh); \
		folder=$(BUILD)/power_breakdown/cases/$$name; \
		rm -rf $$folder; \
		mkdir -p $$folder; \
		expected=$$(bash -eu $$case $$folder) || { echo "power breakdown case $$name: the case did not apply"; exit 1; }; \
		python3 scripts/power_breakdown.py column_readout $$folder/7_final.v --run $$folder/run --out $$folder/out \
			> $$folder.out 2>&1 && { echo "power breakdown case $$name: the breakdown passed a spoiled input"; exit 1; }; \
		grep -E "$$expected" $$folder.out | tail -n 1 | grep . || \
			{ echo "power breakdown case $$name: no failure matching '$$expected'"; tail -n 5 $$folder.out; exit 1; }; \
	done
