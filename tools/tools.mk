GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis: TOP OUT_DIR SDC FILE_LIST BLACKBOXES
SYNTHESIZE = SYNTH_THREADS=$(THREADS) $(GATESYN) $(TOOLS_DIR)/synth.tcl

# the layout flow runs on the router in place of openroad
LAYOUT_EXE := $(shell command -v $(LAYPNR))
# laypnr's tree builder spends skew on setup unless -max_skew bounds it; 40 ps leaves room under
# the 60 ps of the slice for routing and extraction
# after detailed routing, the router repairs timing on extracted parasitics
ROUTE_ECO = $(TOOLS_DIR)/route_eco.tcl
SLICE_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40
TOP_CTS_ARGS = $(SLICE_CTS_ARGS)
# the top's clock tree and repairs estimate wires from the extraction rules
ESTIMATE_RULES = $(TOOLS_DIR)/estimates.tcl
LAYOUT_FLOW_VARS = OPENROAD_EXE=$(LAYOUT_EXE) POST_DETAIL_ROUTE_TCL=$(ROUTE_ECO)
LAYOUT_SCRIPT = $(LAYOUT_EXE) -exit -no_init -no_splash -threads $(THREADS)

# equivalence of a netlist against the rtl: TOP SYNTH_DIR NETLIST WORK_DIR FILE_LIST BLACKBOXES
EQUIVALENCE = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(THREADS) $(TOOLS_DIR)/equivalence.sh

TOOL_VERSIONS = for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do $$tool --version 2>&1 | head -1; done

# stuck-at faults on the bank srams' inputs, seen by one scan capture, in the simulator
SCAN_OBSERVE = $(POPPY) sim -F $(PROJECT_DIR)/tb/scan/ssu_scan_observe.f --top ssu_scan_observe_tb +seed=1 --threads 2

# a testbench run in the simulator: FILE_LIST TOP PLUSARGS
BENCH_SIMULATOR = $(POPPY) sim --timescale 1ns/1ps -f $(1) --top $(2) --seed 1 --threads 1 $(3)

# shift simulation of the placed netlists: FILE_LIST and TOP filled in by the script
SHIFT_SIMULATOR = $(POPPY) sim -nospecify -f {files} --top {top} --seed 1 --threads 2

# own timing checks on the sign-off command's final netlists and parasitics, and the four-state reset run
STA_COMMAND = $(LAYOUT_SCRIPT)
RESET_SIMULATOR = $(POPPY) sim -nospecify -f {files} --top {top} --seed 1 --threads 2

# the timer's note that a session's first mode holds every corner's scene concerns no constraint, so the
# hand-off read-back does not count it
READBACK_IGNORED = --ignore-warning STA-1556
