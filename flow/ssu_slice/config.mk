export PLATFORM = asap7
export DESIGN_NAME = ssu_slice
export DESIGN_NICKNAME = ssu_slice

# synthesis
export SYNTH_NETLIST_FILES = $(LEVEL_DIR)/synth/netlist.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ssu_slice_func.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# macros and corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# only the slice's typical timing view reads this one
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
include $(LEVEL_DIR)/floorplan/outline.mk
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/floorplan/pins.tcl
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/ssu_slice/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/ssu_slice/sram_rail_vias.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export SCAN_CHAINS_JSON = $(LEVEL_DIR)/scan_chains.json
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_finish.tcl
export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 20
# the output ports' own wires reach 0.35 ns under the top's loads unless repair keeps a margin
export SLEW_MARGIN = 20
# the routed repair aims at 5 ps, so the tree and global-route repairs leave 10 ps
export SETUP_SLACK_MARGIN = 10

# clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/ssu_slice/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/ssu_slice/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the flow drops SDC_FILE before the tree, and post_cts.tcl reads the constraints again once it is built
export TIMING_SDC = $(PROJECT_DIR)/constraints/ssu_slice_func.sdc
export ROUTE_SDC_TCL = $(PROJECT_DIR)/flow/ssu_slice/route_sdc.tcl

# routing and final report
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/ssu_slice/global_route.tcl
# the supply pins become the pads under the top's M7 straps once the layout is routed
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/ssu_slice/supply_pins.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/ssu_slice/final.tcl
