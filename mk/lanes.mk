# the slice testbench with two lanes, in the simulator
# The sign-off bench runs the slice at its default of four lanes and allows no parameter override, so the
# slice top and the reference package are copied here with LANES changed and nothing else.
BENCH_LANES = 2
LANES_DIR = $(BUILD)/ssu_slice_lanes$(BENCH_LANES)
LANES_RUNS = test=workload test=misses test=conflicts test=backpressure test=config test=depth test=reset \
             test=mbist,sram_fault=u_lookup.u_bank_array.g_bank[5],fault_flag=5 test=hazard test=hold \
             test=random,seed=1 test=random,seed=2

bench_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/$(1).json 2>/dev/null)
LANES_COPIES = rtl/slice/ssu_slice.sv tb/slice/ssu_slice_ref_pkg.sv
LANES_FILES = $(foreach file,$(SLICE_RTL) $(call bench_files,ssu_slice),$(if $(filter $(file),$(LANES_COPIES)),$(LANES_DIR)/$(notdir $(file)),$(file)))

.PHONY: slice-bench-lanes
slice-bench-lanes:
	rm -rf $(LANES_DIR)
	mkdir -p $(LANES_DIR)
	sed 's/^\(  parameter int LANES = \)4$$/\1$(BENCH_LANES)/' rtl/slice/ssu_slice.sv > $(LANES_DIR)/ssu_slice.sv
	sed 's/^\(  localparam int LANES = \)4;$$/\1$(BENCH_LANES);/' tb/slice/ssu_slice_ref_pkg.sv > $(LANES_DIR)/ssu_slice_ref_pkg.sv
	grep -qx '  parameter int LANES = $(BENCH_LANES)' $(LANES_DIR)/ssu_slice.sv
	grep -qx '  localparam int LANES = $(BENCH_LANES);' $(LANES_DIR)/ssu_slice_ref_pkg.sv
	printf '%s\n' $(LANES_FILES) > $(LANES_DIR)/files.f
	test $$(grep -c '^$(LANES_DIR)/' $(LANES_DIR)/files.f) -eq 2
	@set -f; failed=""; \
	for run in $(LANES_RUNS); do \
	    log=$(LANES_DIR)/$$run.log; \
	    args="+$$(echo $$run | sed 's/,/ +/g')"; \
	    $(call BENCH_SIMULATOR,$(LANES_DIR)/files.f,ssu_slice_tb,$$args) > $$log 2>&1; status=$$?; \
	    { grep -m 3 -e '^ERROR' -e '^FIGURE' -e 'to the result pins' $$log; tail -n 2 $$log; } | sed "s|^|$$run: |"; \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "slice bench with $(BENCH_LANES) lanes failed:$$failed"; exit 1; fi; \
	echo "slice bench with $(BENCH_LANES) lanes passed every run"
