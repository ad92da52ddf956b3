# layout stages of both levels, run by the place and route tool (PNR, tools/tools.mk)
FLOW_LEVELS := column_readout periphery
FLOW_SRAM_LIB := build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
FLOW_SRAM_LEF := build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
FLOW_PARTITION_VIEWS := build/column_readout/column_readout.lef build/column_readout/column_readout_ss.lib build/column_readout/column_readout_ff.lib
FLOW_KIT_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
FLOW_LEFS_column_readout := $(FLOW_KIT_LEFS)
FLOW_LEFS_periphery := $(FLOW_KIT_LEFS) $(FLOW_SRAM_LEF) build/column_readout/column_readout.lef
FLOW_KIT_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
FLOW_GDS_column_readout := $(FLOW_KIT_GDS)
FLOW_GDS_periphery := $(FLOW_KIT_GDS) $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds build/column_readout/7_final.gds
FLOW_BLOCKS_column_readout :=
FLOW_BLOCKS_periphery := column_readout
FLOW_CONSTRAINTS = constraints/$(1)_func.sdc constraints/common.sdc

# A stage's scripts and settings are held by content stamps, so that a new date
# alone redoes nothing; the databases before it are held by date.
define flow_stamp
build/$(1)/$(2).sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) $(LAYOUT_OPTIONS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call flow_run,LEVEL,SCRIPT,LOG,SETTINGS): one session of the tool
flow_run = LEVEL=$(1) $(4) $(PNR) -exit -log build/$(1)/$(3).log $(2) > build/$(1)/$(3).out 2>&1 \
	|| { tail -n 30 build/$(1)/$(3).out; exit 1; }

define flow_level
$(call flow_stamp,$(1),2_floorplan,flow/floorplan.tcl flow/setup.tcl flow/scan.tcl flow/$(1).tcl)
$(call flow_stamp,$(1),3_pdn,flow/pdn.tcl flow/setup.tcl flow/$(1).tcl)
$(call flow_stamp,$(1),4_place,flow/place.tcl flow/spares.tcl flow/reset_trunk.tcl flow/setup.tcl flow/scan.tcl flow/$(1).tcl $(call FLOW_CONSTRAINTS,$(1)))
$(call flow_stamp,$(1),5_cts,flow/cts.tcl flow/clock_trunk.tcl flow/setup.tcl flow/$(1).tcl $(call FLOW_CONSTRAINTS,$(1)))
$(call flow_stamp,$(1),6_route,flow/route.tcl flow/setup.tcl flow/$(1).tcl $(call FLOW_CONSTRAINTS,$(1)))
$(call flow_stamp,$(1),7_final,flow/final.tcl flow/stream_gds.py flow/setup.tcl flow/$(1).tcl $(call FLOW_CONSTRAINTS,$(1)))

build/$(1)/2_floorplan.odb: build/$(1)/1_synth.v build/$(1)/2_floorplan.sha256 $(TECH_LEF)
	$$(call flow_run,$(1),flow/floorplan.tcl,2_floorplan)
	grep -E '^(outline|regions|scan):' build/$(1)/2_floorplan.log

build/$(1)/3_pdn.odb: build/$(1)/2_floorplan.odb build/$(1)/3_pdn.sha256
	$$(call flow_run,$(1),flow/pdn.tcl,3_pdn)

build/$(1)/4_place.odb build/$(1)/4_place.def &: build/$(1)/3_pdn.odb build/$(1)/4_place.sha256
	$$(call flow_run,$(1),flow/place.tcl,4_place)
	grep -E '^(scan:|spares:|worst slack|tns)' build/$(1)/4_place.log

build/$(1)/5_cts.odb build/$(1)/5_cts.def &: build/$(1)/4_place.odb build/$(1)/5_cts.sha256
	$$(call flow_run,$(1),flow/cts.tcl,5_cts)
	grep -E '^(worst slack|tns)' build/$(1)/5_cts.log

build/$(1)/6_route.odb build/$(1)/6_route.def &: build/$(1)/5_cts.odb build/$(1)/6_route.sha256
	$$(call flow_run,$(1),flow/route.tcl,6_route)
	$$(call route_summary,build/$(1)/6_route.log)

build/$(1)/7_final.odb build/$(1)/7_final.def build/$(1)/7_final.v build/$(1)/7_final_ss_100C_1v60.spef build/$(1)/7_final_ff_n40C_1v95.spef build/$(1)/7_final.sdc &: build/$(1)/6_route.odb build/$(1)/7_final.sha256
	$$(call flow_run,$(1),flow/final.tcl,7_final)
	grep -E '^(worst slack|tns)' build/$(1)/7_final.log

build/$(1)/7_final.gds: build/$(1)/7_final.def $(FLOW_GDS_$(1))
	klayout -zz -rd in_def=$$< -rd out=$$(@:.gds=.new.gds) -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		-rd lefs="$(FLOW_LEFS_$(1))" -rd gds="$(FLOW_GDS_$(1))" -rd blocks="$(FLOW_BLOCKS_$(1))" \
		-r flow/stream_gds.py > build/$(1)/gds.out 2>&1 || { tail -n 20 build/$(1)/gds.out; exit 1; }
	mv $$(@:.gds=.new.gds) $$@

floorplan-$(1): build/$(1)/2_floorplan.odb
pdn-$(1): build/$(1)/3_pdn.odb
place-$(1): build/$(1)/4_place.def
cts-$(1): build/$(1)/5_cts.def
route-$(1): build/$(1)/6_route.def
final-$(1): build/$(1)/7_final.gds
check-floorplan-$(1): build/$(1)/4_place.def scripts/check_floorplan.tcl
	LEVEL=$(1) $(PNR) -exit scripts/check_floorplan.tcl 2>&1 | grep -E '^floorplan'

doc/images/$(1)_place.png: build/$(1)/4_place.def scripts/layout_image.tcl
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen DEF=$$< IMAGE=$$@ LEFS="$(FLOW_LEFS_$(1))" openroad -no_init -exit scripts/layout_image.tcl > build/$(1)/image.out 2>&1 \
		|| { tail -n 20 build/$(1)/image.out; exit 1; }

doc/generated/spare_groups_$(1).rst: build/$(1)/7_final.def scripts/spare_table.tcl flow/spares.tcl flow/$(1).tcl
	LEVEL=$(1) $(PNR) -exit scripts/spare_table.tcl > build/$(1)/spare_table.out 2>&1 || { tail -n 20 build/$(1)/spare_table.out; exit 1; }
	grep '^spares:' build/$(1)/spare_table.out

.PHONY: floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) check-floorplan-$(1)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# each level's repair on its routed layout
define eco_level
$(call flow_stamp,$(1),6_eco,flow/eco.tcl flow/clock_trunk.tcl $(ROUTED_REPAIR) flow/setup.tcl flow/$(1).tcl $(call FLOW_CONSTRAINTS,$(1)))
build/$(1)/6_eco.odb build/$(1)/6_eco.def &: build/$(1)/6_route.odb build/$(1)/6_eco.sha256
	$$(call flow_run,$(1),flow/eco.tcl,6_eco)
	grep -E '^(routing |worst slack|tns)' build/$(1)/6_eco.log
build/$(1)/7_final.odb build/$(1)/7_final.def build/$(1)/7_final.v build/$(1)/7_final_ss_100C_1v60.spef build/$(1)/7_final_ff_n40C_1v95.spef build/$(1)/7_final.sdc: build/$(1)/6_eco.odb
eco-$(1): build/$(1)/6_eco.def
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call eco_level,$(level))))

# the ECO must stop on each spoiled copy of the routed top when no round may mend it
ECO_CASES := $(wildcard tests/cases/eco/*.tcl)
check-eco-cases: build/periphery/6_route.odb flow/eco.tcl $(ECO_CASES)
	@for case in $(ECO_CASES); do \
		name=$$(basename $$case .tcl); \
		folder=build/periphery/eco_case_$$name; \
		rm -rf $$folder; \
		mkdir -p $$folder; \
		LEVEL=periphery BUILD=$$folder $(PNR) -exit $$case > $$folder/case.out 2>&1 || \
			{ echo "eco case $$name: the case did not apply"; tail -n 20 $$folder/case.out; exit 1; }; \
		LEVEL=periphery BUILD=$$folder ROUTE_ROUNDS=0 $(PNR) -exit flow/eco.tcl > $$folder/eco.out 2>&1 && \
			{ echo "eco case $$name: the ECO passed a spoiled route"; exit 1; }; \
		grep -E "^routing route round 0: " $$folder/eco.out; \
		grep -E "routing route: [0-9]+ violations and [0-9]+ antenna nets left after round 0" $$folder/eco.out || \
			{ echo "eco case $$name: no routing error"; tail -n 20 $$folder/eco.out; exit 1; }; \
	done
.PHONY: eco-periphery check-eco-cases

# the partition's clock insertion, measured on its routed layout, which the
# top's tree is balanced against
$(eval $(call flow_stamp,column_readout,insertion,flow/insertion.tcl flow/setup.tcl flow/column_readout.tcl))
build/column_readout/clock_insertion.tcl: build/column_readout/7_final.odb build/column_readout/7_final_ss_100C_1v60.spef build/column_readout/insertion.sha256
	$(call flow_run,column_readout,flow/insertion.tcl,insertion,CORNER=ss)
	grep '^insertion:' build/column_readout/insertion.log
	cmp -s build/column_readout/clock_insertion.new $@ || mv build/column_readout/clock_insertion.new $@
	rm -f build/column_readout/clock_insertion.new
insertion: build/column_readout/clock_insertion.tcl
.PHONY: insertion

# the top reads the partition's views, its insertion and the SRAM's run-time
# view, and its sign-off the typical view too
build/periphery/2_floorplan.odb: $(FLOW_PARTITION_VIEWS) build/column_readout/clock_insertion.tcl $(FLOW_SRAM_LIB) $(FLOW_SRAM_LEF)
build/periphery/7_final.gds: build/column_readout/column_readout_tt.lib

# the partition's abstract and timing views, one corner a session
$(eval $(call flow_stamp,column_readout,abstract,flow/abstract.tcl flow/setup.tcl flow/column_readout.tcl $(call FLOW_CONSTRAINTS,column_readout)))
build/column_readout/column_readout.lef build/column_readout/column_readout_ss.lib &: build/column_readout/6_eco.odb build/column_readout/abstract.sha256
	$(call flow_run,column_readout,flow/abstract.tcl,abstract_ss,CORNER=ss)
build/column_readout/column_readout_ff.lib: build/column_readout/6_eco.odb build/column_readout/abstract.sha256
	$(call flow_run,column_readout,flow/abstract.tcl,abstract_ff,CORNER=ff)
build/column_readout/column_readout_tt.lib: build/column_readout/6_eco.odb build/column_readout/abstract.sha256
	$(call flow_run,column_readout,flow/abstract.tcl,abstract_tt,CORNER=tt)
abstract: $(FLOW_PARTITION_VIEWS) build/column_readout/column_readout_tt.lib

# $(call floor_cases,LEVEL,CASES): the floorplan check must fail on each spoiled copy of the placed level
floor_cases = for case in $(2); do \
		name=$$(basename $$case .tcl); \
		LEVEL=$(1) CASE=$$case $(PNR) -exit scripts/check_floorplan.tcl > build/$(1)/case_$$name.out 2>&1 && \
			{ echo "floorplan case $$name: the check passed a spoiled layout"; exit 1; }; \
		grep -E "^floorplan $$name +FAIL" build/$(1)/case_$$name.out || \
			{ echo "floorplan case $$name: no failure of $$name"; tail -n 20 build/$(1)/case_$$name.out; exit 1; }; \
	done

FLOOR_CASES := $(wildcard tests/cases/floorplan/*.tcl)
check-floorplan-cases: build/column_readout/4_place.def scripts/check_floorplan.tcl $(FLOOR_CASES)
	@$(call floor_cases,column_readout,$(FLOOR_CASES))

# the port buffer band's cases, on the placed top
FLOOR_CASES_periphery := $(wildcard tests/cases/floorplan/periphery/*.tcl)
check-floorplan-cases-periphery: build/periphery/4_place.def scripts/check_floorplan.tcl $(FLOOR_CASES_periphery)
	@$(call floor_cases,periphery,$(FLOOR_CASES_periphery))

# where the top's global route crowds its gcells, on the tracks the detailed router has
doc/images/periphery_congestion.png: build/periphery/5_cts.odb build/periphery/2_floorplan.odb scripts/global_route_map.tcl $(TRACK_ROUTE) scripts/congestion_image.py
	@mkdir -p $(@D)
	LEVEL=periphery STAGE=5_cts $(PNR) -exit -log build/periphery/congestion_map.log scripts/global_route_map.tcl > build/periphery/congestion_map.out 2>&1 \
		|| { tail -n 20 build/periphery/congestion_map.out; exit 1; }
	$(call route_map_summary,build/periphery/congestion_map.log)
	python3 scripts/congestion_image.py build/periphery/congestion.ppm build/periphery/2_floorplan.log build/periphery/5_cts.guide build/periphery/5_cts_congestion.rpt
	convert build/periphery/congestion.ppm $@

spare-tables: $(foreach level,$(FLOW_LEVELS),doc/generated/spare_groups_$(level).rst)

images: doc/images/column_readout_place.png doc/images/periphery_place.png doc/images/periphery_congestion.png

.PHONY: spare-tables abstract check-floorplan-cases check-floorplan-cases-periphery images

# hand-off views of both levels, from their final layouts, under build/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_THREADS := 1
VIEW_PYTHON := $(or $(PYTHON_EXE),python3)
VIEW_FILES = $(addprefix build/views/$(1)/$(1),.gds .v .lef $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc))
VIEW_FINAL_column_readout := $(addprefix build/column_readout/,7_final.odb 7_final.v 7_final.gds column_readout.lef $(VIEW_CORNERS:%=column_readout_%.lib))
VIEW_FINAL_periphery := $(addprefix build/periphery/,7_final.odb 7_final.v 7_final.gds)
VIEW_SCRIPTS = flow/views.tcl flow/abstract.tcl flow/setup.tcl flow/$(1).tcl $(VIEW_MODES:%=constraints/$(1)_%.sdc) constraints/common.sdc

# The final layouts are held by content and are no prerequisites, so that the
# views take the layout as it stands and never start a layout stage.
define view_stamp
build/views/$(1)/final.sha256: FORCE
	@mkdir -p $$(@D)/log
	@sha256sum $(VIEW_FINAL_$(1)) > $$@.new || { rm -f $$@.new; echo "views: no final layout of $(1) (make final-$(1))"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call view_run,LEVEL,SCRIPT,LOG,SETTINGS): one session of the tool on a level's final layout
view_run = LEVEL=$(1) THREADS=$(VIEW_THREADS) $(4) $(PNR) -exit -log build/views/$(1)/log/$(3).log $(2) > build/views/$(1)/log/$(3).out 2>&1 \
	|| { tail -n 30 build/views/$(1)/log/$(3).out; exit 1; }

define view_level
$(call view_stamp,$(1))
$(call flow_stamp,views/$(1),scripts,$(call VIEW_SCRIPTS,$(1)))

build/views/$(1)/$(1).gds: build/views/$(1)/final.sha256
	cp build/$(1)/7_final.gds $$@.new
	mv $$@.new $$@

build/views/$(1)/$(1).v: build/views/$(1)/final.sha256
	cp build/$(1)/7_final.v $$@.new
	mv $$@.new $$@

$(foreach mode,$(VIEW_MODES),build/views/$(1)/$(1)_$(mode).sdc): build/views/$(1)/$(1)_%.sdc: build/views/$(1)/final.sha256 build/views/$(1)/scripts.sha256 build/views/$(1)/$(1)_ss.spef build/views/$(1)/$(1)_ff.spef
	$$(call view_run,$(1),flow/views.tcl,sdc_$$*,VIEWS=build/views/$(1) MODE=$$* SDC=constraints/$(1)_$$*.sdc)

views-$(1): $(call VIEW_FILES,$(1))
.PHONY: views-$(1)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call view_level,$(level))))

# the partition's abstract and timing views as the top reads them, its wires from the final layout
$(foreach corner,$(VIEW_CORNERS),build/views/column_readout/column_readout_$(corner).lib) build/views/column_readout/column_readout.lef: build/views/column_readout/final.sha256
	cp build/column_readout/$(@F) $@.new
	mv $@.new $@
$(foreach corner,$(VIEW_CORNERS),build/views/column_readout/column_readout_$(corner).spef): build/views/column_readout/column_readout_%.spef: build/views/column_readout/final.sha256 build/views/column_readout/scripts.sha256
	$(call view_run,column_readout,flow/views.tcl,spef_$*,VIEWS=build/views/column_readout CORNER=$*)

# The top's timing model and its SPEF come from one session per corner with
# every block's view of that corner read, since an extraction without them gave
# other wires (5,947 of 23,339 nets at tt). The layout's own settings name no
# typical block views, so they are given here.
VIEW_BLOCK_LIBS_tt := $(FLOW_SRAM_LIB) build/column_readout/column_readout_tt.lib
define view_model
build/views/periphery/periphery_$(1).lib build/views/periphery/periphery_$(1).spef $(if $(filter ss,$(1)),build/views/periphery/periphery.lef) &: build/views/periphery/final.sha256 build/views/column_readout/final.sha256 build/views/periphery/scripts.sha256 $(FLOW_SRAM_LIB) $(FLOW_SRAM_LEF)
	$$(call view_run,periphery,flow/abstract.tcl,model_$(1),CORNER=$(1) ABSTRACT_SOURCE=7_final VIEWS=build/views/periphery BLOCK_LIBS="$(VIEW_BLOCK_LIBS_$(1))")
	mv build/views/periphery/abstract_$(1).spef build/views/periphery/periphery_$(1).spef
	mv build/views/periphery/abstract_$(1).sdc build/views/periphery/log/model_$(1).sdc
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(corner))))

# the check must fail on each spoiled copy of the views
VIEW_CASES := $(wildcard tests/cases/views/*.sh)
check-views-cases: $(foreach level,$(FLOW_LEVELS),$(call VIEW_FILES,$(level))) scripts/check_views.py $(VIEW_CASES)
	@for case in $(VIEW_CASES); do \
		name=$$(basename $$case .sh); \
		folder=build/views/cases/$$name; \
		rm -rf $$folder; \
		mkdir -p $$folder; \
		for level in $(FLOW_LEVELS); do cp -rs $(abspath build/views)/$$level $$folder/; done; \
		expected=$$(PYTHON=$(VIEW_PYTHON) bash -eu $$case $$folder) || { echo "views case $$name: the case did not apply"; exit 1; }; \
		$(VIEW_PYTHON) scripts/check_views.py $$folder $(FLOW_LEVELS) > $$folder.out 2>&1 && \
			{ echo "views case $$name: the check passed spoiled views"; exit 1; }; \
		grep -E "^views +$${expected// / +} +FAIL" $$folder.out || \
			{ echo "views case $$name: no failure of $$expected"; cat $$folder.out; exit 1; }; \
	done

.PHONY: check-views-cases

# A metal-only ECO of the top: a patch's spare cells are wired in the
# signed-off top (build/periphery/7_final.odb), and only the nets whose pins
# change are routed again, on the layers below the held ones. No ECO is
# defined on this base: ECO_EDITS names the edits (a Tcl file of eco_nets and
# eco_pins, as flow/eco_patch.tcl reads them) when the next change is made.
ECO_EDITS ?=
ECO_LAYERS := met1-met3
ECO_HELD := met4 met5 via3 via4
ECO_LAYOUT := build/periphery_eco
# A change that keeps the function runs the stages and their spoiled cases on each new base
ECO_EXERCISE := tests/cases/eco_exercise/edits.tcl
eco-exercise: build/periphery/7_final.odb
	$(MAKE) ECO_EDITS=$(ECO_EXERCISE) $(ECO_LAYOUT)/7_final.def check-eco-patch-cases check-eco-splice-cases check-eco-spacing-cases
.PHONY: eco-exercise
eco_defined = test -n "$(ECO_EDITS)" || { echo "no metal ECO is defined on this base: give ECO_EDITS=the edits' Tcl file"; exit 1; }
eco_run = LEVEL=periphery BUILD=$(ECO_LAYOUT) ECO_START=build/periphery/7_final.odb ECO_PATCH=$(ECO_EDITS) \
	ECO_LAYERS=$(ECO_LAYERS) ECO_HELD="$(ECO_HELD)" $(2) $(PNR) -exit -log $(ECO_LAYOUT)/$(1).log flow/$(1).tcl > $(ECO_LAYOUT)/$(1).out 2>&1 \
	|| { tail -n 30 $(ECO_LAYOUT)/$(1).out; exit 1; }
$(eval $(call flow_stamp,periphery_eco,8_patch,$(ECO_EDITS) flow/eco_patch.tcl flow/eco_route.tcl flow/eco_wires.tcl flow/eco_splice.py flow/setup.tcl flow/periphery.tcl))

$(ECO_LAYOUT)/8_spliced.def: build/periphery/7_final.odb $(ECO_LAYOUT)/8_patch.sha256
	@$(eco_defined)
	$(call eco_run,eco_patch)
	grep -E '^eco:' $(ECO_LAYOUT)/eco_patch.out
	$(call eco_run,eco_route)
	grep -E '^eco route:' $(ECO_LAYOUT)/eco_route.out
	python3 flow/eco_splice.py $(ECO_LAYOUT)/8_patch.def $(ECO_LAYOUT)/8_route.def $(ECO_LAYOUT)/8_patch.nets $@.new
	LEVEL=periphery DEF=$@.new NETS=$(ECO_LAYOUT)/8_patch.nets $(PNR) -exit scripts/check_eco_spacing.tcl > $(ECO_LAYOUT)/eco_spacing.out 2>&1 \
		|| { grep -E '^eco spacing' $(ECO_LAYOUT)/eco_spacing.out || tail -n 20 $(ECO_LAYOUT)/eco_spacing.out; exit 1; }
	grep -E '^eco spacing' $(ECO_LAYOUT)/eco_spacing.out
	mv $@.new $@

$(eval $(call flow_stamp,periphery_eco,7_final,flow/final.tcl flow/setup.tcl flow/periphery.tcl $(call FLOW_CONSTRAINTS,periphery)))
$(ECO_LAYOUT)/7_final.odb $(ECO_LAYOUT)/7_final.def $(ECO_LAYOUT)/7_final.v $(ECO_LAYOUT)/7_final_ss_100C_1v60.spef $(ECO_LAYOUT)/7_final_ff_n40C_1v95.spef $(ECO_LAYOUT)/7_final.sdc &: $(ECO_LAYOUT)/8_spliced.def $(ECO_LAYOUT)/7_final.sha256
	LEVEL=periphery BUILD=$(ECO_LAYOUT) ROUTED_DEF=$(ECO_LAYOUT)/8_spliced.def $(PNR) -exit -log $(ECO_LAYOUT)/7_final.log flow/final.tcl > $(ECO_LAYOUT)/7_final.out 2>&1 \
		|| { tail -n 30 $(ECO_LAYOUT)/7_final.out; exit 1; }
	grep -E '^(worst slack|tns)' $(ECO_LAYOUT)/7_final.log
	python3 scripts/eco_report.py build/periphery/7_final.def $(ECO_LAYOUT)/7_final.def $(ECO_LAYOUT)/8_patch.nets > $(ECO_LAYOUT)/eco_report.txt \
		|| { tail -n 3 $(ECO_LAYOUT)/eco_report.txt; exit 1; }
	tail -n 2 $(ECO_LAYOUT)/eco_report.txt

$(ECO_LAYOUT)/7_final.gds: $(ECO_LAYOUT)/7_final.def $(FLOW_GDS_periphery)
	klayout -zz -rd in_def=$< -rd out=$(@:.gds=.new.gds) -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		-rd lefs="$(FLOW_LEFS_periphery)" -rd gds="$(FLOW_GDS_periphery)" -rd blocks="$(FLOW_BLOCKS_periphery)" \
		-r flow/stream_gds.py > $(ECO_LAYOUT)/gds.out 2>&1 || { tail -n 20 $(ECO_LAYOUT)/gds.out; exit 1; }
	mv $(@:.gds=.new.gds) $@

final-periphery_eco: $(ECO_LAYOUT)/7_final.gds
.PHONY: final-periphery_eco

# the patch stage must stop on each spoiled patch that would change a held
# layer; each case changes the edits that ECO_EDITS names
ECO_PATCH_CASES := $(wildcard tests/cases/eco_patch/*.tcl)
check-eco-patch-cases: build/periphery/7_final.odb flow/eco_patch.tcl $(ECO_PATCH_CASES)
	@$(eco_defined)
	@for case in $(ECO_PATCH_CASES); do \
		name=$$(basename $$case .tcl); \
		folder=$(ECO_LAYOUT)/case_$$name; \
		rm -rf $$folder; \
		mkdir -p $$folder; \
		LEVEL=periphery BUILD=$$folder ECO_START=build/periphery/7_final.odb ECO_EDITS=$(ECO_EDITS) ECO_PATCH=$$case ECO_HELD="$(ECO_HELD)" \
			$(PNR) -exit flow/eco_patch.tcl > $$folder/patch.out 2>&1 && \
			{ echo "eco patch case $$name: the stage passed a patch that changes a held layer"; exit 1; }; \
		grep -E "^Error: .*has wires on (met4|met5|via3|via4), which the patch must not change" $$folder/patch.out || \
			{ echo "eco patch case $$name: no held-layer error"; tail -n 20 $$folder/patch.out; exit 1; }; \
	done
.PHONY: check-eco-patch-cases

# the splice must stop on a patch net left without wires, and the net
# comparison on a net outside the patch that changed
check-eco-splice-cases: $(ECO_LAYOUT)/8_spliced.def $(ECO_LAYOUT)/7_final.def flow/eco_splice.py scripts/eco_report.py
	@folder=$(ECO_LAYOUT)/case_splice; rm -rf $$folder; mkdir -p $$folder; \
	python3 tests/cases/eco_splice/unrouted.py $(ECO_LAYOUT)/8_route.def $$folder/8_route.def $(ECO_LAYOUT)/8_patch.nets || exit 1; \
	python3 flow/eco_splice.py $(ECO_LAYOUT)/8_patch.def $$folder/8_route.def $(ECO_LAYOUT)/8_patch.nets $$folder/spliced.def > $$folder/splice.out 2>&1 && \
		{ echo "eco splice case unrouted: the splice passed a net without wires"; exit 1; }; \
	grep -E "changed nets without wires" $$folder/splice.out || { echo "eco splice case unrouted: no error"; exit 1; }; \
	python3 tests/cases/eco_splice/other_net.py $(ECO_LAYOUT)/7_final.def $$folder/7_final.def; \
	python3 scripts/eco_report.py build/periphery/7_final.def $$folder/7_final.def $(ECO_LAYOUT)/8_patch.nets > $$folder/report.out 2>&1 && \
		{ echo "eco splice case other_net: the comparison passed a changed net outside the patch"; exit 1; }; \
	grep -E "^eco report: [0-9]+ nets outside the patch differ" $$folder/report.out || { echo "eco splice case other_net: no error"; tail -n 3 $$folder/report.out; exit 1; }
.PHONY: check-eco-splice-cases

# the spacing check of the changed nets must fail on a changed net moved
# beside a wire of a clock net's nondefault rule
ECO_SPACING_CASES := $(wildcard tests/cases/eco_spacing/*.tcl)
check-eco-spacing-cases: $(ECO_LAYOUT)/8_spliced.def scripts/check_eco_spacing.tcl $(ECO_SPACING_CASES)
	@for case in $(ECO_SPACING_CASES); do \
		name=$$(basename $$case .tcl); out=$(ECO_LAYOUT)/case_spacing_$$name.out; \
		LEVEL=periphery DEF=$(ECO_LAYOUT)/8_spliced.def NETS=$(ECO_LAYOUT)/8_patch.nets CASE=$$case \
			$(PNR) -exit scripts/check_eco_spacing.tcl > $$out 2>&1 && \
			{ echo "eco spacing case $$name: the check passed a spoiled route"; exit 1; }; \
		grep -E "^eco spacing case" $$out || { echo "eco spacing case $$name: the case did not apply"; tail -n 20 $$out; exit 1; }; \
		grep -E "^eco spacing: FAIL, [0-9]+ pairs" $$out || { echo "eco spacing case $$name: no spacing failure"; tail -n 20 $$out; exit 1; }; \
	done
.PHONY: check-eco-spacing-cases
