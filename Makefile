PROJECT_DIR := $(abspath .)
TOOLS_DIR := $(PROJECT_DIR)/tools
BUILD := $(PROJECT_DIR)/build/flow
THREADS ?= 6
PYTHON ?= python3
comma := ,
STAGE = $(PYTHON) $(PROJECT_DIR)/scripts/stage.py

include tools/tools.mk
-include mk/model.mk
include mk/lanes.mk

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(foreach size,256x32 64x28 256x256,$(PLATFORM_DIR)/lef/fakeram7_$(size).lef)

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)

SLICE := $(BUILD)/ssu_slice
TOP := $(BUILD)/gatun_ssu
SLICE_RTL := $(call design_files,ssu_slice)
TOP_RTL := $(call design_files,gatun_ssu)
SDC_GUARD := constraints/sdc_guard.tcl
SLICE_SDC := $(wildcard constraints/ssu_slice_*.sdc) $(SDC_GUARD)
TOP_SDC := $(wildcard constraints/gatun_ssu_*.sdc) $(SDC_GUARD)

# given here because the platform overwrites the variable; DFFHQx4 has no scan twin
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
# the layout's own steps run one at a time, whatever -j this make was given
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile $(LAYOUT_FLOW_VARS) NUM_CORES=$(THREADS) \
       SKIP_REPORT_METRICS=1 PROJECT_DIR=$(PROJECT_DIR) DONT_USE_CELLS='$(DONT_USE)'
ORFS_SLICE = $(ORFS) CTS_ARGS='$(SLICE_CTS_ARGS)' DESIGN_CONFIG=$(PROJECT_DIR)/flow/ssu_slice/config.mk WORK_HOME=$(SLICE)/orfs LEVEL_DIR=$(SLICE)
ORFS_TOP = $(ORFS) CTS_ARGS='$(TOP_CTS_ARGS)' ESTIMATE_RULES_TCL=$(ESTIMATE_RULES) DESIGN_CONFIG=$(PROJECT_DIR)/flow/gatun_ssu/config.mk WORK_HOME=$(TOP)/orfs LEVEL_DIR=$(TOP) \
           SLICE_VIEWS=$(SLICE)/views SLICE_INSERTION=$$(cat $(SLICE)/views/ssu_slice_insertion_slow.txt)
# settings on the command line that change a layout
FLOW_KEY = $(THREADS) $(DONT_USE)
SLICE_RESULTS = $(SLICE)/orfs/results/asap7/ssu_slice/base
TOP_RESULTS = $(TOP)/orfs/results/asap7/gatun_ssu/base

.PHONY: all synth floorplan place views early bench check-floorplan equivalence signoff test versions slice-sdc-guard top-sdc-guard \
        slice-synth slice-floorplan slice-place slice-views top-synth top-floorplan top-place \
        slice-early top-early slice-bench top-bench slice-check-floorplan top-check-floorplan \
        slice-equivalence top-equivalence slice-routed slice-cts slice-route slice-final slice-eco checks slice-scan-check top-scan-check slice-shift top-shift \
        vt-mix hold-buffers

all: place

synth: slice-synth top-synth
floorplan: slice-floorplan top-floorplan
place: slice-place top-place
views: slice-views
early: slice-early top-early
bench: slice-bench top-bench scan-observe slice-bench-lanes
check-floorplan: slice-check-floorplan top-check-floorplan
equivalence: slice-equivalence top-equivalence

versions:
	@$(TOOL_VERSIONS)

# synthesis, slow corner, from a copy of the rtl that equivalence later reads

slice-synth:
	test -n "$(SLICE_RTL)" || { echo "designs/ssu_slice.json names no rtl files"; exit 1; }
	rm -rf $(SLICE)/synth/rtl
	mkdir -p $(SLICE)/synth/rtl
	cp --parents $(SLICE_RTL) $(SLICE)/synth/rtl
	printf '$(SLICE)/synth/rtl/%s\n' $(SLICE_RTL) > $(SLICE)/synth/files.txt
	$(STAGE) $(SLICE)/synth.stamp --in $(SLICE_RTL) $(SLICE_SDC) constraints/ssu_slice_interface.sdc tools/synth.tcl \
	    --out $(SLICE)/synth/netlist.v --log $(SLICE)/synth/synth.log -- \
	    env $(SYNTHESIZE) ssu_slice $(SLICE)/synth constraints/ssu_slice_func.sdc $(SLICE)/synth/files.txt ""
	$(PYTHON) scripts/cell_mix.py $(SLICE)/synth/netlist.v

top-synth:
	test -n "$(TOP_RTL)" || { echo "designs/gatun_ssu.json names no rtl files"; exit 1; }
	rm -rf $(TOP)/synth/rtl
	mkdir -p $(TOP)/synth/rtl
	cp --parents $(TOP_RTL) $(TOP)/synth/rtl
	printf '$(TOP)/synth/rtl/%s\n' $(TOP_RTL) > $(TOP)/synth/files.txt
	$(STAGE) $(TOP)/synth.stamp --in $(TOP_RTL) $(TOP_SDC) constraints/gatun_ssu_interface.sdc tools/synth.tcl \
	    --out $(TOP)/synth/netlist.v --log $(TOP)/synth/synth.log -- \
	    env $(SYNTHESIZE) gatun_ssu $(TOP)/synth constraints/gatun_ssu_func.sdc $(TOP)/synth/files.txt ssu_slice
	$(PYTHON) scripts/cell_mix.py $(TOP)/synth/netlist.v

# floorplan: outline and macro slots from the netlist, then the layout's floorplan stages

slice-floorplan: slice-synth
	$(STAGE) $(SLICE)/floorplan.stamp --in $(SLICE)/synth/netlist.v $(SLICE_SDC) flow/floorplan.py \
	    flow/ssu_slice/config.mk flow/ssu_slice/pdn.tcl flow/ssu_slice/sram_rail_vias.tcl flow/scan_swap.tcl --key '$(FLOW_KEY)' \
	    --out $(SLICE_RESULTS)/2_floorplan.odb --log $(SLICE)/floorplan.log -- \
	    $(MAKE) --no-print-directory slice-floorplan-run

.PHONY: slice-floorplan-run top-floorplan-run slice-place-run top-place-run
slice-floorplan-run:
	$(PYTHON) flow/floorplan.py ssu_slice --netlist $(SLICE)/synth/netlist.v --lef $(CELL_LEFS) $(SRAM_LEFS) --out $(SLICE)/floorplan
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE)/synth/netlist.v $(SLICE_RESULTS)/1_2_yosys.v
	echo "source $(PROJECT_DIR)/constraints/ssu_slice_func.sdc" > $(SLICE_RESULTS)/1_2_yosys.sdc
	$(ORFS_SLICE) do-1_synth do-floorplan

top-floorplan: top-synth slice-views
	$(STAGE) $(TOP)/floorplan.stamp --in $(TOP)/synth/netlist.v $(TOP_SDC) flow/floorplan.py \
	    flow/gatun_ssu/config.mk flow/gatun_ssu/pdn.tcl flow/slice_supply.tcl flow/scan_swap.tcl \
	    $(SLICE)/views/ssu_slice.lef $(SLICE)/views/ssu_slice_slow.lib $(SLICE)/views/ssu_slice_fast.lib $(SLICE)/views/ssu_slice_typical.lib \
	    $(SLICE)/views/ssu_slice_insertion_slow.txt --key '$(FLOW_KEY)' \
	    --out $(TOP_RESULTS)/2_floorplan.odb --log $(TOP)/floorplan.log -- \
	    $(MAKE) --no-print-directory top-floorplan-run

top-floorplan-run:
	$(PYTHON) flow/floorplan.py gatun_ssu --netlist $(TOP)/synth/netlist.v --lef $(CELL_LEFS) $(SRAM_LEFS) $(SLICE)/views/ssu_slice.lef --out $(TOP)/floorplan
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/netlist.v $(TOP_RESULTS)/1_2_yosys.v
	echo "source $(PROJECT_DIR)/constraints/gatun_ssu_func.sdc" > $(TOP_RESULTS)/1_2_yosys.sdc
	$(ORFS_TOP) do-1_synth do-floorplan

# placement, then a DEF, a netlist and a slow-corner report of the placed design

slice-place: slice-floorplan
	$(STAGE) $(SLICE)/place.stamp --in $(SLICE_RESULTS)/2_floorplan.odb flow/ssu_slice/config.mk flow/scan_stitch.tcl flow/place_finish.tcl flow/report_place.tcl --key '$(FLOW_KEY)' \
	    --out $(SLICE)/placed.def $(SLICE)/placed.v $(SLICE)/scan_chains.json --log $(SLICE)/place.log -- \
	    $(MAKE) --no-print-directory slice-place-run
	@cat $(SLICE)/place_report.txt

slice-place-run:
	$(ORFS_SLICE) do-place
	$(ORFS_SLICE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place PLACED_DIR=$(SLICE) CORNERS=slow

top-place: top-floorplan
	$(STAGE) $(TOP)/place.stamp --in $(TOP_RESULTS)/2_floorplan.odb $(TOP)/floorplan/regions.tcl flow/gatun_ssu/config.mk flow/gatun_ssu/guides.tcl flow/gatun_ssu/guides_release.tcl flow/scan_stitch.tcl flow/place_finish.tcl flow/report_place.tcl $(SLICE)/views/ssu_slice_chains.json --key '$(FLOW_KEY)' \
	    --out $(TOP)/placed.def $(TOP)/placed.v $(TOP)/scan_chains.json --log $(TOP)/place.log -- \
	    $(MAKE) --no-print-directory top-place-run
	@cat $(TOP)/place_report.txt

top-place-run:
	$(ORFS_TOP) do-place
	$(ORFS_TOP) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place PLACED_DIR=$(TOP) CORNERS=slow

# slice abstract for the top: one corner a session, from constraints without port drivers, on the final
# layout's parasitics as the sign-off extracts them (flow/extract.tcl)

# the extraction runs in OpenROAD: the router's own gave the slice 8% more wire capacitance than the sign-off
EXTRACT = env EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_RC=$(PLATFORM_DIR)/setRC.tcl
EXTRACT_RUN = openroad -no_splash -no_init -threads 1 -exit $(PROJECT_DIR)/flow/extract.tcl
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SLICE_EXTRACT_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)

slice-views: slice-eco
	mkdir -p $(SLICE)/views
	sed '/set_driving_cell/d' constraints/ssu_slice_interface.sdc > $(SLICE)/views/ssu_slice_interface.sdc
	cp constraints/ssu_slice_func.sdc $(SLICE)/views/ssu_slice_func.sdc
	cp $(SDC_GUARD) $(SLICE)/views/sdc_guard.tcl
	cp $(SLICE)/scan_chains.json $(SLICE)/views/ssu_slice_chains.json
	$(STAGE) $(SLICE)/views.stamp --in $(SLICE_ECO)/6_final.odb $(SLICE_ECO)/6_final.def $(SLICE)/views/ssu_slice_interface.sdc \
	    $(SLICE)/views/ssu_slice_func.sdc $(SLICE)/views/sdc_guard.tcl flow/views.tcl flow/extract.tcl flow/clock_tree_arcs.tcl \
	    --out $(SLICE)/views/ssu_slice.spef $(SLICE)/views/ssu_slice.lef $(SLICE)/views/ssu_slice_slow.lib $(SLICE)/views/ssu_slice_fast.lib \
	    $(SLICE)/views/ssu_slice_typical.lib $(SLICE)/views/ssu_slice_insertion_slow.txt \
	    $(SLICE)/views/ssu_slice_insertion_late_slow.txt $(SLICE)/views/ssu_slice_insertion_late_fast.txt \
	    --log $(SLICE)/views.log -- $(MAKE) --no-print-directory slice-views-run

.PHONY: slice-views-run
slice-views-run:
	$(EXTRACT) EXTRACT_LEFS='$(SLICE_EXTRACT_LEFS)' EXTRACT_DEF=$(SLICE_ECO)/6_final.def EXTRACT_SPEF=$(SLICE)/views/ssu_slice.spef \
	    $(EXTRACT_RUN) > $(SLICE)/views/extract.log
	$(ORFS_SLICE) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_slow VIEWS_DIR=$(SLICE)/views CORNERS=slow
	$(ORFS_SLICE) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_fast VIEWS_DIR=$(SLICE)/views CORNERS=fast
	$(ORFS_SLICE) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_typical VIEWS_DIR=$(SLICE)/views CORNERS=typical

# signoff's early check on each placed DEF, and the short function checks

slice-early: slice-place
	signoff run signoff/ssu_slice.toml --early $(SLICE)/placed.def --out $(BUILD)/signoff/ssu_slice.early -j $(THREADS)

top-early: top-place
	signoff run signoff/gatun_ssu.toml --early $(TOP)/placed.def --out $(BUILD)/signoff/gatun_ssu.early -j $(THREADS)

# The mutants check once failed to start a bench script with 'Text file busy' (a clean-clone run of
# 12695b8), before judging anything. Only then is the same command run once more, and it says so.
BENCH_ONCE_MORE = grep -q 'Text file busy' $(1).log && echo "$(1): a bench script was busy at its start, run once more" && $(2)
bench_run = $(2) > $(1).log 2>&1; status=$$?; cat $(1).log; \
	if [ $$status -ne 0 ]; then $(call BENCH_ONCE_MORE,$(1),$(2)) || exit $$status; fi

slice-bench:
	mkdir -p $(BUILD)/signoff
	$(call bench_run,$(BUILD)/signoff/ssu_slice.bench,signoff run signoff/ssu_slice.toml --only lock$(comma)design$(comma)bench$(comma)mutants --out $(BUILD)/signoff/ssu_slice.bench -j $(THREADS))

top-bench:
	mkdir -p $(BUILD)/signoff
	$(call bench_run,$(BUILD)/signoff/gatun_ssu.bench,signoff run signoff/gatun_ssu.toml --only lock$(comma)design$(comma)bench$(comma)mutants --out $(BUILD)/signoff/gatun_ssu.bench -j $(THREADS))

# stuck-at faults on the bank SRAMs' functional inputs, seen by one scan capture
.PHONY: scan-observe
scan-observe:
	$(SCAN_OBSERVE)

# floorplan targets held against the placed design

slice-check-floorplan: slice-place
	$(GATE) slice_floorplan -- $(PYTHON) scripts/check_floorplan.py --plan $(SLICE)/floorplan/plan.json --def $(SLICE)/placed.def \
	    --config flow/ssu_slice/config.mk --lef $(CELL_LEFS) $(SRAM_LEFS)

# the slice's chain lengths count into the top's chains
top-check-floorplan: top-place slice-place
	$(GATE) top_floorplan -- $(PYTHON) scripts/check_floorplan.py --plan $(TOP)/floorplan/plan.json --def $(TOP)/placed.def \
	    --config flow/gatun_ssu/config.mk --lef $(CELL_LEFS) $(SRAM_LEFS) $(SLICE)/views/ssu_slice.lef \
	    --inner-chains $(SLICE)/scan_chains.json

# the project's own checks on the placed designs: vt mix, hold cells, chains and a shift through every chain;
# a miss passes only while signoff/pending lists its key
GATE = $(PYTHON) scripts/pending_gate.py

slice-scan-check: slice-place
	$(GATE) slice_scan -- $(PYTHON) scripts/scan_check.py $(SLICE)/placed.def --chains $(SLICE)/scan_chains.json --count 8

top-scan-check: top-place slice-place
	$(GATE) top_scan -- $(PYTHON) scripts/scan_check.py $(TOP)/placed.def --chains $(TOP)/scan_chains.json --count 32 \
	    --block ssu_slice=$(SLICE)/scan_chains.json --lef $(CELL_LEFS) $(SRAM_LEFS) $(SLICE)/views/ssu_slice.lef

slice-shift: slice-place
	$(GATE) slice_shift -- env SHIFT_SIMULATOR='$(SHIFT_SIMULATOR)' $(PYTHON) scripts/shift_sim.py $(SLICE)/placed.v \
	    --chains $(SLICE)/scan_chains.json --out $(SLICE)/shift

top-shift: top-place slice-place
	$(GATE) top_shift -- env SHIFT_SIMULATOR='$(SHIFT_SIMULATOR)' $(PYTHON) scripts/shift_sim.py $(TOP)/placed.v \
	    --chains $(TOP)/scan_chains.json --source $(SLICE)/placed.v --out $(TOP)/shift

vt-mix: top-place slice-place
	$(GATE) vt_mix -- $(PYTHON) scripts/check_vt_mix.py $(TOP)/placed.def --block $(SLICE)/placed.def

hold-buffers: top-place slice-place
	$(GATE) hold_buffers -- $(PYTHON) scripts/check_hold_buffers.py $(TOP)/placed.def --block $(SLICE)/placed.def

# every mode's constraints read on the synthesized netlists, and stop with an error in copies where a
# register or a port that they name has another name
SDC_GUARD_CHECK = env STA_COMMAND='$(STA_COMMAND)' $(PYTHON) scripts/check_sdc_guard.py

slice-sdc-guard: slice-synth
	$(SDC_GUARD_CHECK) --top ssu_slice --netlist $(SLICE)/synth/netlist.v $(SLICE_MODES) \
	    --rename 'func:bist_en_q$$_SDFF_PP0_=bist_en_x$$_SDFF_PP0_' --rename-port 'func:bist_en=bist_enable' \
	    --out $(SLICE)/sdc_guard

top-sdc-guard: top-synth slice-synth
	$(SDC_GUARD_CHECK) --top gatun_ssu --netlist $(TOP)/synth/netlist.v --block $(SLICE)/synth/netlist.v $(TOP_MODES) \
	    --rename 'func:u_mbist3.bist_en$$_DFF_P_=u_mbist3.bist_on$$_DFF_P_' --rename-port 'func:scan_en=scan_enable' \
	    --out $(TOP)/sdc_guard

checks: slice-scan-check top-scan-check slice-shift top-shift vt-mix hold-buffers slice-sdc-guard top-sdc-guard

# the last netlist of the flow against the rtl

slice-equivalence: slice-place
	$(EQUIVALENCE) ssu_slice $(SLICE)/synth/files.txt $(SLICE)/placed.v $(SLICE)/synth/stages $(SLICE)/equivalence

top-equivalence: top-place
	$(GATE) top_equivalence -- env $(EQUIVALENCE) gatun_ssu $(TOP)/synth/files.txt $(TOP)/placed.v $(TOP)/synth/stages $(TOP)/equivalence ssu_slice

# continuous integration: every level at full size as far as the flow goes

slice-routed: slice-eco
	$(GATE) slice_routed -- $(PYTHON) scripts/check_routed.py \
	    --figures $(SLICE)/orfs/reports/asap7/ssu_slice/eco/final_figures.txt \
	    --route-log $(SLICE)/orfs/logs/asap7/ssu_slice/eco/6_eco.log

test: bench place early equivalence check-floorplan checks slice-routed top-routed

# sign-off rebuilds both levels to GDS and runs every check, then the own checks on its exported layouts;
# it is long and stays outside continuous integration
SIGNOFF_DIR = $(PROJECT_DIR)/build/signoff
CHECKS_DIR = $(BUILD)/checks
TOP_MODES = $(foreach mode,func shift capture mbist jtag,--mode $(mode)=constraints/gatun_ssu_$(mode).sdc)
SLICE_MODES = $(foreach mode,func shift capture mbist,--mode $(mode)=constraints/ssu_slice_$(mode).sdc)
FLAT = --top gatun_ssu --top-run $(SIGNOFF_DIR)/gatun_ssu --block ssu_slice --block-run $(SIGNOFF_DIR)/ssu_slice

.PHONY: signoff signoff-runs signoff-checks bumps
signoff: slice-eco top-eco
	$(MAKE) --no-print-directory signoff-runs; runs=$$?; \
	$(MAKE) -k --no-print-directory signoff-checks; checks=$$?; \
	exit $$((runs | checks))

# both levels run whatever the first one's verdict, and their figures go to runs/signoff.csv
signoff-runs:
	signoff run signoff/ssu_slice.toml -j $(THREADS) --record; slice=$$?; \
	signoff run signoff/gatun_ssu.toml -j $(THREADS) --record; top=$$?; \
	exit $$((slice | top))

# feed points of the top's bumps, from the routed top's straps
bumps: top-eco
	$(PYTHON) scripts/bumps.py $(TOP_ECO)/6_final.def --out signoff/gatun_ssu_power.toml

# each own check is a target of its own, so that make -k runs every one and fails if any fails
SIGNOFF_CHECKS = check-model-views check-model-slice check-model-top check-flat check-skew-flat check-skew-slice check-slew-slice check-slew-flat check-ir-sum check-vt-final check-hold-final check-scan-slice-final check-scan-top-final check-shift-slice check-shift-top check-mbist-slice check-mbist-top check-reset
.PHONY: $(SIGNOFF_CHECKS)
signoff-checks: $(SIGNOFF_CHECKS)

check-flat:
	env STA_COMMAND='$(STA_COMMAND)' $(PYTHON) scripts/check_timing.py scripts/check_flat_timing.tcl $(FLAT) $(TOP_MODES) \
	    --set pair_ps=20 --out $(CHECKS_DIR)/flat

check-skew-flat:
	env STA_COMMAND='$(STA_COMMAND)' $(PYTHON) scripts/check_timing.py scripts/check_clock_skew.tcl $(FLAT) \
	    --mode func=constraints/gatun_ssu_func.sdc --set skew_ps=120 --set block_skew_ps=60 --out $(CHECKS_DIR)/skew_flat

check-skew-slice:
	env STA_COMMAND='$(STA_COMMAND)' $(PYTHON) scripts/check_timing.py scripts/check_clock_skew.tcl --top ssu_slice \
	    --top-run $(SIGNOFF_DIR)/ssu_slice --mode func=constraints/ssu_slice_func.sdc --set skew_ps=60 --out $(CHECKS_DIR)/skew_slice

check-slew-slice:
	env STA_COMMAND='$(STA_COMMAND)' $(PYTHON) scripts/check_timing.py scripts/check_clock_slew.tcl --top ssu_slice \
	    --top-run $(SIGNOFF_DIR)/ssu_slice $(SLICE_MODES) --corner SS TT FF --out $(CHECKS_DIR)/slew_slice

check-slew-flat:
	env STA_COMMAND='$(STA_COMMAND)' $(PYTHON) scripts/check_timing.py scripts/check_clock_slew.tcl $(FLAT) $(TOP_MODES) \
	    --corner SS TT FF --out $(CHECKS_DIR)/slew_flat

check-ir-sum:
	$(PYTHON) scripts/check_ir_sum.py --slice $(SIGNOFF_DIR)/ssu_slice --top $(SIGNOFF_DIR)/gatun_ssu

check-vt-final:
	$(PYTHON) scripts/check_vt_mix.py $(TOP_ECO)/6_final.def --block $(SLICE_ECO)/6_final.def

check-hold-final:
	$(PYTHON) scripts/check_hold_buffers.py $(TOP_ECO)/6_final.def --block $(SLICE_ECO)/6_final.def

check-scan-slice-final:
	$(PYTHON) scripts/scan_check.py $(SLICE_ECO)/6_final.def --chains $(SLICE)/scan_chains.json --count 8

check-scan-top-final:
	$(PYTHON) scripts/scan_check.py $(TOP_ECO)/6_final.def --chains $(TOP)/scan_chains.json --count 32 \
	    --block ssu_slice=$(SLICE)/scan_chains.json --lef $(CELL_LEFS) $(SRAM_LEFS) $(SLICE)/views/ssu_slice.lef

check-shift-slice:
	env SHIFT_SIMULATOR='$(SHIFT_SIMULATOR)' $(PYTHON) scripts/shift_sim.py $(SIGNOFF_DIR)/ssu_slice/layout/final.v \
	    --chains $(SLICE)/scan_chains.json --out $(CHECKS_DIR)/shift_slice

check-shift-top:
	env SHIFT_SIMULATOR='$(SHIFT_SIMULATOR)' $(PYTHON) scripts/shift_sim.py $(SIGNOFF_DIR)/gatun_ssu/layout/final.v \
	    --chains $(TOP)/scan_chains.json --source $(SIGNOFF_DIR)/ssu_slice/layout/final.v --out $(CHECKS_DIR)/shift_top

check-mbist-slice:
	env SHIFT_SIMULATOR='$(SHIFT_SIMULATOR)' $(PYTHON) tb/gate/mbist_gate_sim.py --netlist $(SIGNOFF_DIR)/ssu_slice/layout/final.v \
	    --out $(CHECKS_DIR)/mbist_slice

check-mbist-top:
	env SHIFT_SIMULATOR='$(SHIFT_SIMULATOR)' $(PYTHON) tb/gate/mbist_top_gate_sim.py --netlist $(SIGNOFF_DIR)/gatun_ssu/layout/final.v \
	    --slice-netlist $(SIGNOFF_DIR)/ssu_slice/layout/final.v --out $(CHECKS_DIR)/mbist_top

check-reset:
	env RESET_SIMULATOR='$(RESET_SIMULATOR)' $(PYTHON) scripts/check_reset.py --out $(CHECKS_DIR)/reset_rtl

# the timing models against flat timing of the same layouts: the slice's views that the top's flow and
# sign-off read, and both levels' hand-off models (mk/handoff.mk)
CHECK_MODEL = env STA_COMMAND='$(STA_COMMAND)' $(PYTHON) scripts/check_model.py --bound-ps 5
VIEW_CORNERS = SS=slow TT=typical FF=fast

check-model-views: slice-handoff
	$(CHECK_MODEL) --level ssu_slice --run $(SIGNOFF_DIR)/ssu_slice \
	    $(foreach pair,$(VIEW_CORNERS),--model $(firstword $(subst =, ,$(pair)))=$(SLICE)/views/ssu_slice_$(lastword $(subst =, ,$(pair))).lib \
	    --sdc $(firstword $(subst =, ,$(pair)))=$(SLICE_HANDOFF)/ssu_slice_func_$(firstword $(subst =, ,$(pair))).sdc) \
	    --out $(CHECKS_DIR)/model_views

# clock tree, routing and the final database with its gds

SLICE_LAYOUT_SDC = constraints/ssu_slice_func.sdc constraints/ssu_slice_interface.sdc $(SDC_GUARD)

.PHONY: slice-cts-run slice-route-run slice-final-run
slice-cts: slice-place
	$(STAGE) $(SLICE)/cts.stamp --in $(SLICE_RESULTS)/3_place.odb $(SLICE_LAYOUT_SDC) flow/ssu_slice/config.mk \
	    flow/ssu_slice/cts.tcl flow/ssu_slice/post_cts.tcl flow/ssu_slice/report_stage.tcl --key '$(FLOW_KEY) $(SLICE_CTS_ARGS)' \
	    --out $(SLICE_RESULTS)/4_cts.odb --log $(SLICE)/cts.log -- $(MAKE) --no-print-directory slice-cts-run
	@cat $(SLICE)/orfs/reports/asap7/ssu_slice/base/cts_figures.txt

slice-cts-run:
	$(ORFS_SLICE) do-cts

slice-route: slice-cts
	$(STAGE) $(SLICE)/route.stamp --in $(SLICE_RESULTS)/4_cts.odb $(SLICE_LAYOUT_SDC) flow/ssu_slice/config.mk \
	    flow/ssu_slice/global_route.tcl flow/ssu_slice/report_stage.tcl flow/ssu_slice/route_sdc.tcl $(ROUTE_ECO) --key '$(FLOW_KEY)' \
	    --out $(SLICE_RESULTS)/5_route.odb --log $(SLICE)/route.log -- $(MAKE) --no-print-directory slice-route-run
	@cat $(SLICE)/orfs/reports/asap7/ssu_slice/base/global_route_figures.txt

slice-route-run:
	$(ORFS_SLICE) do-route

slice-final: slice-route
	$(STAGE) $(SLICE)/final.stamp --in $(SLICE_RESULTS)/5_route.odb flow/ssu_slice/config.mk \
	    flow/ssu_slice/final.tcl flow/ssu_slice/report_stage.tcl flow/ssu_slice/supply_pins.tcl flow/slice_supply.tcl --key '$(FLOW_KEY)' \
	    --out $(SLICE_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.gds --log $(SLICE)/final.log -- \
	    $(MAKE) --no-print-directory slice-final-run
	@cat $(SLICE)/orfs/reports/asap7/ssu_slice/base/final_figures.txt

slice-final-run:
	$(ORFS_SLICE) do-finish
	$(ORFS_SLICE) do-gds

# ECO on the routed database: a results folder of its own, which the views, the top and sign-off read
SLICE_ECO = $(SLICE)/orfs/results/asap7/ssu_slice/eco

.PHONY: slice-eco slice-eco-run
slice-eco: slice-final
	$(STAGE) $(SLICE)/eco.stamp --in $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef $(SLICE_RESULTS)/6_final.sdc \
	    $(SLICE_LAYOUT_SDC) flow/ssu_slice/config.mk flow/ssu_slice/route_sdc.tcl flow/ssu_slice/eco.tcl \
	    flow/ssu_slice/final.tcl flow/ssu_slice/report_stage.tcl flow/ssu_slice/supply_pins.tcl flow/slice_supply.tcl --key '$(FLOW_KEY)' \
	    --out $(SLICE_ECO)/6_final.def $(SLICE_ECO)/6_final.gds $(SLICE_ECO)/6_final.spef --log $(SLICE)/eco.log -- \
	    $(MAKE) --no-print-directory slice-eco-run
	@tail -8 $(SLICE)/orfs/reports/asap7/ssu_slice/eco/eco_changes.txt
	@cat $(SLICE)/orfs/reports/asap7/ssu_slice/eco/final_figures.txt

# the script's log goes through tee, so a failed run shows only as missing results
slice-eco-run:
	rm -rf $(SLICE_ECO) $(SLICE)/orfs/reports/asap7/ssu_slice/eco $(SLICE)/orfs/logs/asap7/ssu_slice/eco
	$(ORFS_SLICE) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_DIR)/flow/ssu_slice/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_SOURCE=$(SLICE_RESULTS)
	test -f $(SLICE_ECO)/6_1_fill.odb
	$(ORFS_SLICE) FLOW_VARIANT=eco do-6_report
	$(ORFS_SLICE) FLOW_VARIANT=eco do-gds

TOP_LAYOUT_SDC = constraints/gatun_ssu_func.sdc constraints/gatun_ssu_interface.sdc constraints/gatun_ssu_resets.sdc $(SDC_GUARD)
TOP_STAGE_TCL = flow/gatun_ssu/report_stage.tcl flow/gatun_ssu/slice_insertion.tcl flow/gatun_ssu/clock_balance.tcl $(ESTIMATE_RULES)

.PHONY: top-cts top-route top-final top-routed top-cts-run top-route-run top-final-run
top-cts: top-place
	$(STAGE) $(TOP)/cts.stamp --in $(TOP_RESULTS)/3_place.odb $(TOP_LAYOUT_SDC) flow/gatun_ssu/config.mk \
	    flow/gatun_ssu/cts.tcl flow/gatun_ssu/post_cts.tcl flow/gatun_ssu/clock_leaves.tcl flow/gatun_ssu/scan_hops.tcl $(TOP_STAGE_TCL) \
	    $(SLICE)/views/ssu_slice_slow.lib $(SLICE)/views/ssu_slice_fast.lib \
	    $(SLICE)/views/ssu_slice_insertion_late_slow.txt $(SLICE)/views/ssu_slice_insertion_late_fast.txt --key '$(FLOW_KEY) $(TOP_CTS_ARGS)' \
	    --out $(TOP_RESULTS)/4_cts.odb --log $(TOP)/cts.log -- $(MAKE) --no-print-directory top-cts-run
	@cat $(TOP)/orfs/reports/asap7/gatun_ssu/base/cts_figures.txt

top-cts-run:
	$(ORFS_TOP) do-cts

top-route: top-cts
	$(STAGE) $(TOP)/route.stamp --in $(TOP_RESULTS)/4_cts.odb $(TOP_LAYOUT_SDC) flow/gatun_ssu/config.mk \
	    flow/gatun_ssu/global_route.tcl flow/gatun_ssu/pre_global_route.tcl flow/gatun_ssu/fastroute.tcl flow/gatun_ssu/route_sdc.tcl $(TOP_STAGE_TCL) $(ROUTE_ECO) --key '$(FLOW_KEY)' \
	    --out $(TOP_RESULTS)/5_route.odb --log $(TOP)/route.log -- $(MAKE) --no-print-directory top-route-run
	@cat $(TOP)/orfs/reports/asap7/gatun_ssu/base/global_route_figures.txt

top-route-run:
	$(ORFS_TOP) do-route

# the slices' own gds goes into the top's
top-final: top-route slice-eco
	$(STAGE) $(TOP)/final.stamp --in $(TOP_RESULTS)/5_route.odb $(SLICE_ECO)/6_final.gds flow/gatun_ssu/config.mk \
	    flow/gatun_ssu/final.tcl flow/gatun_ssu/final_layers.tcl $(TOP_STAGE_TCL) --key '$(FLOW_KEY)' \
	    --out $(TOP_RESULTS)/6_final.def --log $(TOP)/final.log -- \
	    $(MAKE) --no-print-directory top-final-run
	@cat $(TOP)/orfs/reports/asap7/gatun_ssu/base/final_figures.txt

# The ECO stage starts from this database and writes the GDS that sign-off reads, so no GDS is finished
# here: with the slices merged in, it took 3 min 40 s of continuous integration's critical path.
top-final-run:
	$(ORFS_TOP) do-finish SLICE_GDS=$(SLICE_ECO)/6_final.gds

# ECO on the routed top, as on the slice: the routed check, sign-off and the bumps read its results
TOP_ECO = $(TOP)/orfs/results/asap7/gatun_ssu/eco

.PHONY: top-eco top-eco-run
top-eco: top-final
	$(STAGE) $(TOP)/eco.stamp --in $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.sdc \
	    $(SLICE_ECO)/6_final.gds $(TOP_SDC) flow/gatun_ssu/config.mk flow/gatun_ssu/route_sdc.tcl flow/gatun_ssu/fastroute.tcl \
	    flow/gatun_ssu/eco.tcl flow/gatun_ssu/hold_recovery.tcl flow/gatun_ssu/final.tcl flow/gatun_ssu/final_layers.tcl scripts/gds_blocks.py $(TOP_STAGE_TCL) --key '$(FLOW_KEY)' \
	    --out $(TOP_ECO)/6_final.def $(TOP_ECO)/6_final.gds $(TOP_ECO)/6_final.spef --log $(TOP)/eco.log -- \
	    $(MAKE) --no-print-directory top-eco-run
	@tail -8 $(TOP)/orfs/reports/asap7/gatun_ssu/eco/eco_changes.txt
	@cat $(TOP)/orfs/reports/asap7/gatun_ssu/eco/final_figures.txt

# the script's log goes through tee, so a failed run shows only as missing results
top-eco-run:
	rm -rf $(TOP_ECO) $(TOP)/orfs/reports/asap7/gatun_ssu/eco $(TOP)/orfs/logs/asap7/gatun_ssu/eco
	$(ORFS_TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_DIR)/flow/gatun_ssu/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_SOURCE=$(TOP_RESULTS)
	test -f $(TOP_ECO)/6_1_fill.odb
	$(ORFS_TOP) FLOW_VARIANT=eco do-6_report
	$(ORFS_TOP) FLOW_VARIANT=eco do-gds SLICE_GDS=$(SLICE_ECO)/6_final.gds
	cd $(TOP_ECO) && klayout -zz -r $(PROJECT_DIR)/scripts/gds_blocks.py -rd gds=6_final.gds -rd def=6_final.def \
	    -rd lyt=$(TOP)/orfs/objects/asap7/gatun_ssu/eco/klayout.lyt -rd top=gatun_ssu \
	    -rd blocks="ssu_slice=$(SLICE_ECO)/6_final.gds"

top-routed: top-eco
	$(GATE) top_routed -- $(PYTHON) scripts/check_routed.py \
	    --figures $(TOP)/orfs/reports/asap7/gatun_ssu/eco/final_figures.txt \
	    --route-log $(TOP)/orfs/logs/asap7/gatun_ssu/eco/6_eco.log

include mk/handoff.mk
