# hand-off of both levels to chip integration, from the ECO stage's final layouts
HANDOFF = $(PROJECT_DIR)/build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_THREADS = 3
HANDOFF_CORNERS = SS TT FF
SLICE_HANDOFF = $(HANDOFF)/ssu_slice
TOP_HANDOFF = $(HANDOFF)/gatun_ssu

# the kit's SRAMs are LEF abstracts without layout, so their cells stay empty in every GDS
PYTHON_EXE ?= python3
HANDOFF_GDS_CHECK = $(PYTHON_EXE) scripts/handoff_gds.py --abstract 'fakeram7_*'

# the kit's library set of each sign-off corner
handoff_libs = $$($(if $(filter SS,$(1)),WC,$(if $(filter TT,$(1)),TC,BC))_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)

HANDOFF_SCRIPTS = scripts/handoff_sdc.py flow/handoff/views.tcl flow/port_nets.tcl flow/extract.tcl flow/clock_tree_arcs.tcl \
                  scripts/scan_description.py scripts/handoff_gds.py mk/handoff.mk
SLICE_HANDOFF_IN = $(SLICE_ECO)/6_final.odb $(SLICE_ECO)/6_final.def $(SLICE_ECO)/6_final.spef $(SLICE_ECO)/6_final.gds \
                   $(SLICE)/scan_chains.json $(SLICE_SDC) \
                   $(sort $(wildcard $(SIGNOFF_DIR)/ssu_slice/timing/*/*/effective.sdc)) $(HANDOFF_SCRIPTS)
TOP_HANDOFF_IN = $(SLICE)/views/ssu_slice.lef $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.def $(TOP_ECO)/6_final.spef $(TOP_ECO)/6_final.gds \
                 $(TOP)/scan_chains.json $(TOP_SDC) $(SLICE)/scan_chains.json \
                 $(sort $(wildcard $(SIGNOFF_DIR)/gatun_ssu/timing/*/*/effective.sdc)) $(HANDOFF_SCRIPTS)
SLICE_HANDOFF_OUT = $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_HANDOFF)/ssu_slice_$(corner).lib $(SLICE_HANDOFF)/ssu_slice_$(corner).spef) \
                    $(SLICE_HANDOFF)/ssu_slice.lef $(SLICE_HANDOFF)/ssu_slice.v $(SLICE_HANDOFF)/ssu_slice.gds \
                    $(SLICE_HANDOFF)/scan_chains.txt $(SLICE_HANDOFF)/scan_chains.json
TOP_HANDOFF_OUT = $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/gatun_ssu_$(corner).lib $(TOP_HANDOFF)/gatun_ssu_$(corner).spef) \
                  $(TOP_HANDOFF)/gatun_ssu.lef $(TOP_HANDOFF)/gatun_ssu.v $(TOP_HANDOFF)/gatun_ssu.gds \
                  $(TOP_HANDOFF)/scan_chains.txt $(TOP_HANDOFF)/scan_chains.json

# The stages call a literal make, because make -n runs every line that names $(MAKE) and the stage
# would then stamp a dry run as built. The inner make runs no flow stage, so its own THREADS is safe.
HANDOFF_MAKE = make --no-print-directory -f $(PROJECT_DIR)/Makefile

.PHONY: handoff slice-handoff top-handoff handoff-readback slice-handoff-run top-handoff-run check-model-slice check-model-top
handoff: slice-handoff top-handoff
	$(STAGE) $(HANDOFF)/readback.stamp --in $(SLICE_HANDOFF_OUT) $(TOP_HANDOFF_OUT) \
	    $(HANDOFF)/ssu_slice.stamp $(HANDOFF)/gatun_ssu.stamp scripts/handoff_readback.py flow/handoff/readback.tcl \
	    --out $(HANDOFF)/readback.txt --log $(HANDOFF_WORK)/readback.log -- $(HANDOFF_MAKE) handoff-readback THREADS=$(HANDOFF_THREADS)
	@cat $(HANDOFF)/readback.txt
	$(MAKE) --no-print-directory -k check-model-slice check-model-top

# each hand-off model against flat timing of the sign-off's netlists and parasitics (scripts/check_model.py)
check-model-slice: slice-handoff
	$(CHECK_MODEL) --level ssu_slice --run $(SIGNOFF_DIR)/ssu_slice \
	    $(foreach corner,$(HANDOFF_CORNERS),--model $(corner)=$(SLICE_HANDOFF)/ssu_slice_$(corner).lib \
	    --sdc $(corner)=$(SLICE_HANDOFF)/ssu_slice_func_$(corner).sdc) --out $(CHECKS_DIR)/model_slice

check-model-top: top-handoff
	$(CHECK_MODEL) --level gatun_ssu --run $(SIGNOFF_DIR)/gatun_ssu --block ssu_slice --block-run $(SIGNOFF_DIR)/ssu_slice \
	    $(foreach corner,$(HANDOFF_CORNERS),--model $(corner)=$(TOP_HANDOFF)/gatun_ssu_$(corner).lib \
	    --sdc $(corner)=$(TOP_HANDOFF)/gatun_ssu_func_$(corner).sdc) --out $(CHECKS_DIR)/model_top

slice-handoff: slice-eco
	$(STAGE) $(HANDOFF)/ssu_slice.stamp --in $(SLICE_HANDOFF_IN) --out $(SLICE_HANDOFF_OUT) \
	    --log $(HANDOFF_WORK)/ssu_slice.log -- $(HANDOFF_MAKE) slice-handoff-run THREADS=$(HANDOFF_THREADS)

top-handoff: top-eco slice-handoff
	$(STAGE) $(HANDOFF)/gatun_ssu.stamp --in $(TOP_HANDOFF_IN) $(SLICE_HANDOFF_OUT) --out $(TOP_HANDOFF_OUT) \
	    --log $(HANDOFF_WORK)/gatun_ssu.log -- $(HANDOFF_MAKE) top-handoff-run THREADS=$(HANDOFF_THREADS)

# constraints of every mode and corner, the extraction as the sign-off makes it (ASAP7 has one set of RC
# rules, so the SPEF of every corner is the same extraction), then the views, one corner a session
slice-handoff-run:
	rm -rf $(SLICE_HANDOFF) $(HANDOFF_WORK)/ssu_slice
	mkdir -p $(SLICE_HANDOFF) $(HANDOFF_WORK)/ssu_slice
	$(PYTHON) scripts/handoff_sdc.py ssu_slice $(SLICE_MODES) --signoff $(SIGNOFF_DIR)/ssu_slice --def $(SLICE_ECO)/6_final.def \
	    --out $(SLICE_HANDOFF) --views $(HANDOFF_WORK)/ssu_slice
	$(EXTRACT) EXTRACT_LEFS='$(SLICE_EXTRACT_LEFS)' EXTRACT_DEF=$(SLICE_ECO)/6_final.def EXTRACT_PORT_NETS=1 \
	    EXTRACT_SPEF=$(SLICE_HANDOFF)/ssu_slice_SS.spef $(EXTRACT_RUN) > $(HANDOFF_WORK)/ssu_slice/extract.log
	$(foreach corner,$(HANDOFF_CORNERS),$(ORFS_SLICE) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff/views.tcl \
	    RUN_LOG_NAME_STEM=views_$(corner) LOG_DIR=$(HANDOFF_WORK)/ssu_slice CORNERS=$(corner) \
	    $(corner)_LIB_FILES='$(call handoff_libs,$(corner))' HANDOFF_CORNER=$(corner) HANDOFF_DIR=$(SLICE_HANDOFF) \
	    HANDOFF_SPEF=$(SLICE_HANDOFF)/ssu_slice_SS.spef HANDOFF_SDC=$(HANDOFF_WORK)/ssu_slice/ssu_slice_func_$(corner).sdc;)
	test -f $(SLICE_HANDOFF)/ssu_slice.v && test -f $(SLICE_HANDOFF)/ssu_slice.lef && test -f $(SLICE_HANDOFF)/ssu_slice_FF.lib
	cp $(SLICE_ECO)/6_final.gds $(SLICE_HANDOFF)/ssu_slice.gds
	$(HANDOFF_GDS_CHECK) $(SLICE_HANDOFF)/ssu_slice.gds --top ssu_slice > $(HANDOFF_WORK)/ssu_slice/gds_check.txt \
	    || { cat $(HANDOFF_WORK)/ssu_slice/gds_check.txt; exit 1; }
	$(foreach corner,TT FF,cp $(SLICE_HANDOFF)/ssu_slice_SS.spef $(SLICE_HANDOFF)/ssu_slice_$(corner).spef;)
	$(PYTHON) scripts/scan_description.py $(SLICE_HANDOFF)/ssu_slice.v --top ssu_slice --chains $(SLICE)/scan_chains.json \
	    --lef $(CELL_LEFS) $(SRAM_LEFS) \
	    --shift $(SLICE_HANDOFF)/ssu_slice_shift_SS.sdc --capture $(SLICE_HANDOFF)/ssu_slice_capture_SS.sdc \
	    --out $(SLICE_HANDOFF)/scan_chains

# the top's views time each slice by the slice's own hand-off view of the corner
top-handoff-run:
	rm -rf $(TOP_HANDOFF) $(HANDOFF_WORK)/gatun_ssu
	mkdir -p $(TOP_HANDOFF) $(HANDOFF_WORK)/gatun_ssu
	$(PYTHON) scripts/handoff_sdc.py gatun_ssu $(TOP_MODES) --signoff $(SIGNOFF_DIR)/gatun_ssu --def $(TOP_ECO)/6_final.def \
	    --out $(TOP_HANDOFF) --views $(HANDOFF_WORK)/gatun_ssu
	$(EXTRACT) EXTRACT_LEFS='$(SLICE_EXTRACT_LEFS) $(SLICE)/views/ssu_slice.lef' EXTRACT_DEF=$(TOP_ECO)/6_final.def EXTRACT_PORT_NETS=1 \
	    EXTRACT_SPEF=$(TOP_HANDOFF)/gatun_ssu_SS.spef $(EXTRACT_RUN) > $(HANDOFF_WORK)/gatun_ssu/extract.log
	$(foreach corner,$(HANDOFF_CORNERS),$(ORFS_TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff/views.tcl \
	    RUN_LOG_NAME_STEM=views_$(corner) LOG_DIR=$(HANDOFF_WORK)/gatun_ssu CORNERS=$(corner) \
	    $(corner)_LIB_FILES='$(call handoff_libs,$(corner)) $(SLICE_HANDOFF)/ssu_slice_$(corner).lib' \
	    HANDOFF_BLOCK_MODELS='ssu_slice $(SLICE_HANDOFF)/ssu_slice_$(corner).lib' \
	    HANDOFF_CORNER=$(corner) HANDOFF_DIR=$(TOP_HANDOFF) HANDOFF_SPEF=$(TOP_HANDOFF)/gatun_ssu_SS.spef \
	    HANDOFF_SDC=$(HANDOFF_WORK)/gatun_ssu/gatun_ssu_func_$(corner).sdc;)
	test -f $(TOP_HANDOFF)/gatun_ssu.v && test -f $(TOP_HANDOFF)/gatun_ssu.lef && test -f $(TOP_HANDOFF)/gatun_ssu_FF.lib
	cp $(TOP_ECO)/6_final.gds $(TOP_HANDOFF)/gatun_ssu.gds
	$(HANDOFF_GDS_CHECK) $(TOP_HANDOFF)/gatun_ssu.gds --top gatun_ssu --block ssu_slice=$(SLICE_HANDOFF)/ssu_slice.gds \
	    > $(HANDOFF_WORK)/gatun_ssu/gds_check.txt || { cat $(HANDOFF_WORK)/gatun_ssu/gds_check.txt; exit 1; }
	$(foreach corner,TT FF,cp $(TOP_HANDOFF)/gatun_ssu_SS.spef $(TOP_HANDOFF)/gatun_ssu_$(corner).spef;)
	$(PYTHON) scripts/scan_description.py $(TOP_HANDOFF)/gatun_ssu.v --top gatun_ssu --chains $(TOP)/scan_chains.json \
	    --lef $(CELL_LEFS) $(SRAM_LEFS) $(SLICE_HANDOFF)/ssu_slice.lef --block ssu_slice=$(SLICE_HANDOFF)/scan_chains.json \
	    --shift $(TOP_HANDOFF)/gatun_ssu_shift_SS.sdc --capture $(TOP_HANDOFF)/gatun_ssu_capture_SS.sdc \
	    --out $(TOP_HANDOFF)/scan_chains

# each level's views in a fresh timer session of its own, with the other level's abstracts beside them
handoff-readback:
	env STA_COMMAND='$(STA_COMMAND)' $(PYTHON) scripts/handoff_readback.py flow/handoff/readback.tcl \
	    --level ssu_slice=$(SLICE_HANDOFF) --level gatun_ssu=$(TOP_HANDOFF) --corners $(HANDOFF_CORNERS) \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) $(READBACK_IGNORED) \
	    --out $(HANDOFF)/readback.txt
