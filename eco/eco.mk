# bunch_reset ECO: the frozen sources stay as they are, and the patch is applied to a copy
ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCH := eco/bunch_reset.patch
ECO_FILES := $(sort $(wildcard rtl/*.v tb/*.sv tb/*.svh tb/*.v model/*.py)) tests/check_event_model.sh \
	tests/cases/sequential_cells.v tests/cases/scan/unscanned_registers.txt designs/periphery.json doc/interface.rst
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(FILES_periphery))

.PHONY: eco-source eco-synth eco-bench eco-bench-base eco-bench-netlist eco-model

# patched copy
$(eval $(call stamp_rule,$(ECO)/source.sha256,$(ECO_PATCH) $(ECO_FILES)))

$(ECO)/source.done: $(ECO)/source.sha256
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp --parents $(ECO_FILES) $(ECO_SOURCE).new/
	patch -d $(ECO_SOURCE).new -p1 --batch --forward --fuzz=0 --dry-run < $(ECO_PATCH) > $(ECO)/patch.log 2>&1 || \
		{ cat $(ECO)/patch.log; echo "$(ECO_PATCH) does not apply to this checkout"; exit 1; }
	patch -d $(ECO_SOURCE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO)/patch.log 2>&1 || \
		{ cat $(ECO)/patch.log; echo "$(ECO_PATCH) does not apply to this checkout"; exit 1; }
	cat $(ECO)/patch.log
	mv $(ECO_SOURCE).new $(ECO_SOURCE)
	touch $@

$(ECO_SOURCE)/%: $(ECO)/source.done ;

eco-source: $(ECO)/source.done

# The ECO's design description is generated from the frozen one, with every source taken from the copy.
designs/periphery_eco.json: designs/periphery.json FORCE
	python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[1])); \
		copy = lambda path: sys.argv[2] + "/" + path; \
		design["files"] = [copy(path) for path in design["files"]]; \
		design["inc"] = [copy(path) for path in design["inc"]]; \
		design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
		design["bench"]["inc"] = [copy(path) for path in design["bench"]["inc"]]; \
		design["spec"] = copy(design["spec"]); \
		design["model"] = copy(design["model"]); \
		[macro.update(model=[copy(path) for path in macro.get("model", [])]) for macro in design["macros"]]; \
		print(json.dumps(design, indent=2))' $< $(ECO_SOURCE) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis of the patched top, as the frozen one
ECO_SYNTH_INPUTS := designs/periphery_eco.json $(ECO_RTL) constraints/periphery_func.sdc constraints/common.sdc tools/synth.tcl $(SRAM_LIB)
$(eval $(call stamp_rule,$(ECO)/1_synth.sha256,$(ECO_SYNTH_INPUTS)))

$(ECO)/1_synth.done: $(ECO)/1_synth.sha256
	rm -rf $(ECO)/synth
	$(call synthesize,periphery,constraints/periphery_func.sdc,$(ECO)/synth,$(SRAM_LIB),$(BLACKBOXES_periphery),$(ECO_RTL)) > $(ECO)/synth.log 2>&1 || { tail -n 20 $(ECO)/synth.log; exit 1; }
	$(call synth_summary,$(ECO)/synth.log)
	cmp -s $(ECO)/synth/1_synth.v $(ECO)/1_synth.v || cp $(ECO)/synth/1_synth.v $(ECO)/1_synth.v
	touch $@

$(ECO)/1_synth.v: $(ECO)/1_synth.done ;

eco-synth: $(ECO)/1_synth.v

# patched bench on the patched RTL, on the frozen RTL (where it must fail on the flag alone), and on a netlist
eco-bench: designs/periphery_eco.json $(ECO)/source.done
	DESIGN=designs/periphery_eco.json eco/run_bench.sh $(ECO)/bench

eco-bench-base: designs/periphery_eco.json $(ECO)/source.done
	DESIGN=designs/periphery_eco.json SOURCES=designs/periphery.json eco/run_bench.sh $(ECO)/bench_base --flag-failure

# NETLIST is a routed top; PARTITION_NETLIST, RUNS and FLAG_FAILURE=1 are optional
PARTITION_NETLIST ?= $(BUILD)/column_readout/7_final.v
eco-bench-netlist: designs/periphery_eco.json $(ECO)/source.done
	@test -n "$(NETLIST)" || { echo "eco-bench-netlist needs NETLIST=the routed top's netlist"; exit 1; }
	DESIGN=designs/periphery_eco.json RUNS='$(RUNS)' eco/run_bench.sh $(ECO)/bench_netlist \
		--netlist $(NETLIST) $(PARTITION_NETLIST) $(if $(filter 1,$(FLAG_FAILURE)),--flag-failure)

# event model on the patched tree's traces
eco-model: $(ECO)/source.done
	OUT=$(abspath $(ECO))/event_model $(ECO_SOURCE)/tests/check_event_model.sh

# The own checks and the hand-off views of the ECO layout run in a tree of
# their own: the repository with the patched files laid over it, whose build
# folder holds the ECO's top, the partition and the kit copies of this one.
ECO_TREE := $(ECO)/tree
ECO_TREE_LINKS := periphery:$(abspath $(BUILD)/periphery_eco) column_readout:$(abspath $(BUILD)/column_readout) kit:$(abspath $(BUILD)/kit)

.PHONY: eco-tree eco-checks eco-views eco-views-timing
eco-tree: $(ECO)/source.done $(ECO)/1_synth.v $(BUILD)/periphery_eco/7_final.gds
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)/build
	tar -cf - --exclude=./build --exclude=./.git . | tar -xf - -C $(ECO_TREE)
	cp -r $(ECO_SOURCE)/. $(ECO_TREE)/
	for link in $(ECO_TREE_LINKS); do ln -sfn $${link#*:} $(ECO_TREE)/build/$${link%%:*}; done
	ln -sfn $(abspath $(BUILD)/periphery/4_place.log) $(BUILD)/periphery_eco/4_place.log
	ln -sfn $(abspath $(ECO)/1_synth.v) $(BUILD)/periphery_eco/1_synth.v

eco-checks: eco-tree
	$(MAKE) -C $(ECO_TREE) checks
	$(MAKE) check-scan-list-cases check-eco-spacing-cases

# The list of registers on no chain must fit its netlist: the ECO's netlist
# against the 1.2 list, which lacks the used spare, and the 1.2 netlist against
# the ECO's list, which names one, must both fail.
.PHONY: check-scan-list-cases
check-scan-list-cases: eco-tree
	@out=$(ECO)/scan_list_cases; mkdir -p $$out; \
	(cd $(ECO_TREE) && UNSCANNED=$(CURDIR)/tests/cases/scan/unscanned_registers.txt scripts/scan_shift.sh periphery) > $$out/eco_netlist.out 2>&1 && \
		{ echo "scan list case eco_netlist: the scan check passed a used spare that the list lacks"; exit 1; }; \
	grep -E "^scan shift periphery: FAIL, the used spare flip-flop .* does not name it" $$out/eco_netlist.out || \
		{ echo "scan list case eco_netlist: no failure on the list"; tail -n 5 $$out/eco_netlist.out; exit 1; }; \
	UNSCANNED=$(abspath $(ECO_TREE))/tests/cases/scan/unscanned_registers.txt scripts/scan_shift.sh periphery > $$out/base_netlist.out 2>&1 && \
		{ echo "scan list case base_netlist: the scan check passed a list that names no used spare"; exit 1; }; \
	grep -E "^scan shift periphery: FAIL, .* names .*, which is no used spare flip-flop" $$out/base_netlist.out || \
		{ echo "scan list case base_netlist: no failure on the list"; tail -n 5 $$out/base_netlist.out; exit 1; }

eco-views: eco-tree
	$(MAKE) -C $(ECO_TREE) -j3 views

eco-views-timing: eco-views
	$(MAKE) -C $(ECO_TREE) views-timing
