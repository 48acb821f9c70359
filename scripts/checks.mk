# Checks of the specification's targets that sign-off does not measure

include tools/checks.mk

CHECKS = $(BUILD)/checks
SYNTH_NETLIST = $(BUILD)/synth/bjp.v
FINAL_DIR ?= $(BUILD)/final
FINAL_NETLIST ?= $(FINAL_DIR)/bjp.v
FINAL_DEF ?= $(FINAL_DIR)/bjp.def
FINAL_SPEF ?= $(FINAL_DIR)/bjp.spef
PLACED_DEF ?= $(BUILD)/place/bjp.def
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_LOG ?= $(BUILD)/scan_stitch/scan_stitch.log
STA ?= sta

CELL_MODELS = $(CHECKS)/cells/physical.v
MACRO_MODELS = $(wildcard sim/fake*.v)
BENCH_FILES = tb/bjp_tb.sv $(RTL_FILES) $(wildcard sim/*.v sim/*.sv)

# gate-level file list; the shell expands the models
gate_files = $(1) $(MACRO_MODELS) $(CHECKS)/cells/*.v

# $(call judge,LOG,PASS_LINE): the run's status, then its last lines, then the pass line
judge = status=$$?; grep -v '^ *$$' $(1) | tail -12; test $$status -eq 0 && grep -q '$(2)' $(1)

.PHONY: checks check-scan check-reset-x check-power check-slvt report-utilisation report-power-breakdown

checks: check-scan check-reset-x check-power report-power-breakdown check-slvt report-utilisation check-views

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(PLATFORM_DIR) $(@D)

# Scan shift through every chain. Shift opens every clock gate, so the queue macro
# model is told not to judge its clock edges against its enables.
check-scan: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(CHECKS)/scan/scan_chains.svh --log $(SCAN_LOG)
	@$(call gate_simulation,$(call gate_files,tests/scan/scan_shift_tb.sv $(SCAN_NETLIST)) $(call include_dir,$(CHECKS)/scan) +scan_shift,scan_shift_tb) > $(CHECKS)/scan/shift.log 2>&1; \
	$(call judge,$(CHECKS)/scan/shift.log,SCAN SHIFT PASS)

# control outputs known after both resets, on the synthesized and the final netlist
check-reset-x: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/reset
	@echo "synthesized netlist $(SYNTH_NETLIST)"
	@$(call gate_simulation,$(call gate_files,tests/reset/reset_x_tb.sv $(SYNTH_NETLIST)),reset_x_tb) > $(CHECKS)/reset/synth.log 2>&1; \
	$(call judge,$(CHECKS)/reset/synth.log,RESET X CHECK PASS)
	@echo "final netlist $(FINAL_NETLIST)"
	@$(call gate_simulation,$(call gate_files,tests/reset/reset_x_tb.sv $(FINAL_NETLIST)),reset_x_tb) > $(CHECKS)/reset/final.log 2>&1; \
	$(call judge,$(CHECKS)/reset/final.log,RESET X CHECK PASS)

# Grades judged on the one layout, and the core period at which the testbench runs each (ns)
GRADES = 1ghz 850mhz
grade_period_ns.1ghz = 1.0
grade_period_ns.850mhz = 1.176
grade_period_ns = $(or $(grade_period_ns.$(1)),$(error no core period for grade '$(1)'))

# Power windows come from the bench's own figures on the RTL, which keeps the same
# cycles as the netlist with the same seed. The workload window is the full-load one.
# Each grade has its own folder of runs, $(CHECKS)/power/GRADE, so a stem here is GRADE/RUN.
POWER_RUNS = idle quarter workload
POWER_DIRS = $(addprefix $(CHECKS)/power/,$(GRADES))
window_name = $(if $(filter workload,$(1)),load,$(1))
power_bench_args = +test=$(notdir $(1)) +period_ns=$(call grade_period_ns,$(patsubst %/,%,$(dir $(1))))
.SECONDARY: $(foreach dir,$(POWER_DIRS),$(foreach run,$(POWER_RUNS),$(dir)/$(run).window $(dir)/$(run).saif))

$(CHECKS)/power/%.window: $(BENCH_FILES) $(wildcard tests/cases/*.hex)
	@mkdir -p $(@D)
	@$(call rtl_simulation,$(BENCH_FILES) $(call include_dir,tb) $(call power_bench_args,$*),bjp_tb) > $(@D)/$(notdir $*).rtl.log 2>&1; \
	$(call judge,$(@D)/$(notdir $*).rtl.log,BENCH PASS)
	awk '$$1 == "FIGURE" && $$2 == "$(call window_name,$(notdir $*))_from_ns" { from = $$3 } \
	     $$1 == "FIGURE" && $$2 == "$(call window_name,$(notdir $*))_to_ns" { to = $$3 } \
	     END { if (from == "" || to <= from) exit 1; print from * 1000, to * 1000 }' $(@D)/$(notdir $*).rtl.log > $@ || { rm -f $@; exit 1; }

# The gate-level run must reach the window at the same time and report no error in it.
$(CHECKS)/power/%.saif: $(CHECKS)/power/%.window $(FINAL_NETLIST) $(CELL_MODELS)
	@read from to < $<; \
	$(call gate_simulation,$(call gate_files,tb/bjp_tb.sv $(FINAL_NETLIST)) $(call include_dir,tb) $(call power_bench_args,$*),bjp_tb) \
	    $(call activity_window,$@,$$from,$$to) > $(@D)/$(notdir $*).gate.log 2>&1; \
	grep -q "FIGURE $(call window_name,$(notdir $*))_from_ns $$((from / 1000))\$$" $(@D)/$(notdir $*).gate.log && ! grep -q ERROR $(@D)/$(notdir $*).gate.log \
	    || { tail -5 $(@D)/$(notdir $*).gate.log; rm -f $@; exit 1; }

# The ratios of each grade, with BJP_GRADE giving the constraints that grade's period. Both
# grades are judged before the target fails, so one grade's miss never hides the other's.
check-power: $(foreach dir,$(POWER_DIRS),$(foreach run,$(POWER_RUNS),$(dir)/$(run).saif))
	@status=0; verdicts=; \
	for grade in $(GRADES); do \
	    log=$(CHECKS)/power/$$grade/power.log; \
	    BJP_GRADE=$$grade NETLIST=$(FINAL_NETLIST) SPEF=$(wildcard $(FINAL_SPEF)) SDC_FILE=$(SDC_FUNC) ACTIVITY_DIR=$(CHECKS)/power/$$grade \
	        $(STA) -no_init -no_splash -exit -threads 4 scripts/power_ratios.tcl > $$log 2>&1; \
	    run_status=$$?; \
	    echo "== grade $$grade ($$log)"; grep -v '^ *$$' $$log | tail -16; \
	    if test $$run_status -eq 0 && grep -q "^POWER RATIOS PASS at grade $$grade\$$" $$log; then \
	        verdicts="$$verdicts\ngrade $$grade: power ratios pass"; \
	    else \
	        verdicts="$$verdicts\ngrade $$grade: POWER RATIOS FAIL"; status=1; \
	    fi; \
	done; \
	printf "%b\n" "$$verdicts"; exit $$status

# Where the power of each run goes: macros by instance, the clock trees by part, registers
# gated and ungated by unit, logic by unit and the hold buffers, at the typical corner
report-power-breakdown: $(foreach grade,$(GRADES),$(CHECKS)/power/$(grade)/breakdown.txt)

$(CHECKS)/power/%/breakdown.txt: $(foreach run,$(POWER_RUNS),$(CHECKS)/power/%/$(run).saif) scripts/power_breakdown.tcl scripts/power_common.tcl scripts/bench_period.tcl
	@mkdir -p $(CHECKS)/power/$*/breakdown
	BJP_GRADE=$* LIBERTY_FILES="$(call corner_liberty,TT)" NETLIST=$(FINAL_NETLIST) SPEF=$(FINAL_SPEF) SDC_FILE=$(SDC_FUNC) \
	    ACTIVITY_DIR=$(CHECKS)/power/$* WORK_DIR=$(CHECKS)/power/$*/breakdown OUT=$@.new \
	    $(STA) -no_init -no_splash -exit -threads 4 scripts/power_breakdown.tcl > $(CHECKS)/power/$*/breakdown.log 2>&1 \
	    || { tail -20 $(CHECKS)/power/$*/breakdown.log; exit 1; }
	mv $@.new $@

check-slvt:
	python3 scripts/slvt_share.py $(FINAL_DEF) $(addprefix --lef ,$(LEF_FILES))

report-utilisation:
	python3 scripts/utilisation.py $(PLACED_DEF) $(FINAL_DEF)

# The views against the die, the supply contract and the pin table of release 1.1 (an
# outline check that allows nothing, as the tile takes only a block whose every shape
# lies inside its die)
VIEW_DIR ?= $(BUILD)/final
VIEW_LEF ?= $(BUILD)/views/bjp.lef

.PHONY: check-views check-outline-strict check-supply-pins check-pins report-region-density

check-views: check-outline-strict check-supply-pins check-pins

check-outline-strict:
	@mkdir -p $(CHECKS)/views
	@$(PYTHON_EXE) scripts/check_views.py outline --def $(VIEW_DIR)/bjp.def --lef $(VIEW_LEF) \
	    --gds $(VIEW_DIR)/bjp.gds --tech $(KLAYOUT_TECH) $(addprefix --kit-lef ,$(LEF_FILES)) > $(CHECKS)/views/outline_strict.log 2>&1; \
	$(call judge,$(CHECKS)/views/outline_strict.log,^PASS outline)

check-pins:
	@mkdir -p $(CHECKS)/views
	@python3 scripts/check_views.py pins --table flow/pins.tsv --def $(VIEW_DIR)/bjp.def --lef $(VIEW_LEF) \
	    $(addprefix --kit-lef ,$(LEF_FILES)) > $(CHECKS)/views/pins.log 2>&1; \
	$(call judge,$(CHECKS)/views/pins.log,^PASS pins)

check-supply-pins:
	@mkdir -p $(CHECKS)/views
	@python3 scripts/check_views.py supply-pins --def $(VIEW_DIR)/bjp.def --lef $(VIEW_LEF) > $(CHECKS)/views/supply_pins.log 2>&1; \
	$(call judge,$(CHECKS)/views/supply_pins.log,^PASS supply pins)

# densities of the floorplan's regions after placement and in the final layout
report-region-density:
	python3 scripts/region_density.py $(PLACED_DEF) $(FINAL_DEF)
