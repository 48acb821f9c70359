# Testbench runs at each lane count that the specification allows, with the clock-gating
# checks of tests/lanes/gating_checks.sv bound into the design

# simulator commands, when the file is run on its own as the fault entries run it
ifndef rtl_simulation
include tools/tools.mk tools/checks.mk
endif

BUILD ?= build
LANE_COUNTS ?= 2 4 8
LANES_DIR = $(BUILD)/lanes
RTL_FILES ?= rtl/bjp_pkg.sv $(filter-out rtl/bjp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LANES_FILES = sim/ICGx1_ASAP7_75t_R.sv $(sort $(wildcard sim/fake*.v)) $(RTL_FILES) \
	tests/lanes/gating_checks.sv tb/bjp_tb.sv

# the sign-off bench's runs, each with the core clock's period
$(LANES_DIR)/runs.txt: design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); period = design["clocks"][0]["period_ns"]; print("\n".join(f"{args} +period_ns={period}" for args in design["bench"]["plusargs"]))' $< > $@

.PHONY: test-lanes $(addprefix test-lanes-,$(LANE_COUNTS))

test-lanes: $(addprefix test-lanes-,$(LANE_COUNTS))
	@echo "LANES PASS at $(LANE_COUNTS) lanes"

# A run passes when it exits 0 and the bench ends with BENCH PASS. The workload run must
# also report the lane count that was built.
$(addprefix test-lanes-,$(LANE_COUNTS)): test-lanes-%: $(LANES_DIR)/runs.txt
	@mkdir -p $(LANES_DIR)/$*
	@failed=0; \
	while read -r args; do \
	    name=$$(echo $$args | sed 's/ +period_ns=.*//; s/^+//; s/ +/,/g'); \
	    log="$(LANES_DIR)/$*/$$name.log"; \
	    $(call rtl_simulation,$(LANES_FILES) $(call include_dir,tb) -DBJP_LANES=$* $$args,bjp_tb) > "$$log" 2>&1; \
	    if [ $$? -eq 0 ] && grep -q '^BENCH PASS$$' "$$log"; then \
	        echo "pass  lanes $* $$name"; \
	    else \
	        echo "FAIL  lanes $* $$name"; \
	        grep -e ERROR -e 'BENCH FAIL' "$$log" | awk '!seen[$$2]++' | head -6 | sed 's/^/      /'; \
	        failed=$$((failed + 1)); \
	    fi; \
	done < $<; \
	grep -q '^FIGURE lanes $*$$' $(LANES_DIR)/$*/test=workload,*.log \
	    || { echo "FAIL  lanes $*: the workload run does not report $* lanes"; failed=$$((failed + 1)); }; \
	test $$failed -eq 0
