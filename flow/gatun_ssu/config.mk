export PLATFORM = asap7
export DESIGN_NAME = gatun_ssu
export DESIGN_NICKNAME = gatun_ssu

# synthesis
export SYNTH_NETLIST_FILES = $(LEVEL_DIR)/synth/netlist.v
export SDC_FILE = $(PROJECT_DIR)/constraints/gatun_ssu_func.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# macros and corners, the slices by their placed abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(SLICE_VIEWS)/ssu_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/ssu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/ssu_slice_fast.lib

# floorplan
include $(LEVEL_DIR)/floorplan/outline.mk
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/floorplan/pins.tcl
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2
# the rows' halo alone keeps cells off the slices, so the 12 um channels keep their rows
export MACRO_PLACE_HALO = 0 0
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/gatun_ssu/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACEMENT_REGIONS = $(LEVEL_DIR)/floorplan/regions.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/gatun_ssu/guides.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/gatun_ssu/guides_release.tcl
export SCAN_CHAINS_JSON = $(LEVEL_DIR)/scan_chains.json
export SCAN_BLOCK_CHAINS = $(SLICE_VIEWS)/ssu_slice_chains.json
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_finish.tcl
export PLACE_DENSITY = 0.55
export HOLD_SLACK_MARGIN = 10
# the slices' output pins reach 0.32 ns on the top's longest nets unless repair keeps a margin
export SLEW_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
# Hold waits for the clock tree, which gives the slices' clock pins the lead that placement takes from
# their views. Hold cells placed before it stood on setup paths that share their endpoints.
export PLACE_REPAIR_HOLD = 0
# SLVT cells whose paths keep this slack in ps go back to LVT after repair
export THRESHOLD_RECOVERY_MARGIN = 20

# clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/gatun_ssu/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/gatun_ssu/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the flow drops SDC_FILE before the tree, and post_cts.tcl reads the constraints again once it is built
export TIMING_SDC = $(PROJECT_DIR)/constraints/gatun_ssu_func.sdc
export ROUTE_SDC_TCL = $(PROJECT_DIR)/flow/gatun_ssu/route_sdc.tcl

# routing and final report
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/gatun_ssu/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/gatun_ssu/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/gatun_ssu/global_route.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/gatun_ssu/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/gatun_ssu/final.tcl
export ADDITIONAL_GDS = $(SLICE_GDS)
