# Dentex-BJP implementation flow

.DEFAULT_GOAL := all
NUM_THREADS ?= 4
BUILD ?= build

export NUM_THREADS
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export VT_FLAVOURS ?= RVT LVT

# The grade whose constraints the flow builds to: 1ghz (1,000 ps) or 850mhz (1,176 ps),
# as constraints/bjp_grade.sdc sets them. The layout is closed at 1 GHz.
export BJP_GRADE ?= 1ghz
export MACROS = fakeram_256x128 fakeregfile_64x64

# Rows and sites of the die, frozen at RTL freeze: 465 rows of 0.27 um and 3,721 sites of
# 0.054 um give 200.934 x 125.55 um, the outline that 54% utilisation at 1.6:1 gave on the
# first full pass. Empty, the outline follows synthesis. The core leaves CORE_INSET rows
# of the die free at the north and south edges.
export FROZEN_OUTLINE ?= 465 3721
export CORE_INSET ?= 1

# slow-corner Liberty, cells of each flavour first and the macros' typical views last
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
cell_liberty = $(foreach group,INVBUF_$(1)_SS_nldm_220122.lib.gz SIMPLE_$(1)_SS_nldm_211120.lib.gz AO_$(1)_SS_nldm_211120.lib.gz OA_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group))
export LIBERTY_FILES = $(foreach vt,$(VT_FLAVOURS),$(call cell_liberty,$(vt))) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Flops without a scan twin, latches, scan flops and clock gates other than the one
# the RTL instantiates are never chosen by synthesis or repair.
export DONT_USE_CELLS = DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

RTL_FILES = rtl/bjp_pkg.sv $(filter-out rtl/bjp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC = constraints/bjp_func.sdc
SDC_SHIFT = constraints/bjp_shift.sdc
SDC_ALL = $(wildcard constraints/*.sdc)
FLOW_COMMON = flow/setup.tcl flow/views.tcl flow/layers.tcl flow/checks.tcl

include tools/tools.mk
include scripts/checks.mk
include flow/backend.mk
include flow/handoff.mk
include tests/lanes.mk

# Pictures of the final layout: the floorplan with a small copy for the README, and the
# power grid over the static drop that the sign-off run left in IR_DIR
IR_DIR ?= $(BUILD)/signoff/bjp_1ghz/ir

.PHONY: pictures
pictures: $(BUILD)/final/floorplan.png $(BUILD)/final/floorplan_small.png $(BUILD)/final/drop_map.png

$(BUILD)/final/floorplan.tsv: $(BUILD)/final/bjp.odb flow/picture.tcl
	PICTURE_ODB=$< PICTURE_DATA=$@ $(call run_layout,flow/picture.tcl,$(@D)/picture.log)

$(BUILD)/final/floorplan.png: $(BUILD)/final/floorplan.tsv scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py $< --source $(BUILD)/final/bjp.odb --width 1600 --out $@

$(BUILD)/final/floorplan_small.png: $(BUILD)/final/floorplan.tsv scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py $< --width 600 --out $@

$(BUILD)/final/drop_map.png: $(BUILD)/final/bjp.odb $(wildcard $(IR_DIR)/*.voltage.csv) scripts/drop_map.py scripts/floorplan_picture.py signoff/bjp_1ghz.limits.toml
	$(PYTHON_EXE) scripts/drop_map.py --def $(BUILD)/final/bjp.def $(addprefix --lef ,$(LEF_FILES)) --ir-dir $(IR_DIR) --limits signoff/bjp_1ghz.limits.toml --out $@

.PHONY: all synth floorplan scan_swap global_place scan_stitch place timing picture check-floorplan FORCE

all: place timing picture

# A stage reruns when the content of its inputs changes, not their dates: each stage has
# a stamp that holds the inputs' hashes and the grade, and is rewritten only when they differ.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1) grade $(BJP_GRADE)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(BUILD)/synth/bjp.v

$(BUILD)/synth/inputs.sha: $(RTL_FILES) $(SDC_ALL) tools/synth.tcl FORCE
	$(call stamp,$(LIBERTY_FILES) $(DONT_USE_CELLS))

$(BUILD)/synth/bjp.v: $(BUILD)/synth/inputs.sha
	SYNTH_DIR=$(@D) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FUNC) $(run_synthesis) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synthesis_summary,$(@D)/synth.log)
	@python3 scripts/slvt_share.py $@ $(addprefix --lef ,$(LEF_FILES)) > $(@D)/threshold_voltages.txt || { cat $(@D)/threshold_voltages.txt; rm -f $@; exit 1; }
	@grep -h "SLVT share" $(@D)/threshold_voltages.txt

# layout stages, each from the database of the one before
floorplan: $(BUILD)/floorplan/bjp.odb
scan_swap: $(BUILD)/scan_swap/bjp.odb
global_place: $(BUILD)/global_place/bjp.odb
scan_stitch: $(BUILD)/scan_stitch/bjp.odb
place: $(BUILD)/place/bjp.odb

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/bjp.v $(SDC_ALL) $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tsv FORCE
	$(call stamp,$(FROZEN_OUTLINE) $(CORE_INSET))

$(BUILD)/floorplan/bjp.odb: $(BUILD)/floorplan/inputs.sha
	SYNTH_NETLIST=$(BUILD)/synth/bjp.v SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(@D) $(call run_layout,flow/floorplan.tcl,$(@D)/floorplan.log)

$(BUILD)/scan_swap/inputs.sha: $(BUILD)/floorplan/bjp.odb $(FLOW_COMMON) flow/scan_swap.tcl FORCE
	$(call stamp)

$(BUILD)/scan_swap/bjp.odb: $(BUILD)/scan_swap/inputs.sha
	PREVIOUS=$(BUILD)/floorplan/bjp.odb SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(@D) $(call run_layout,flow/scan_swap.tcl,$(@D)/scan_swap.log)

$(BUILD)/global_place/inputs.sha: $(BUILD)/scan_swap/bjp.odb $(FLOW_COMMON) flow/global_place.tcl FORCE
	$(call stamp)

$(BUILD)/global_place/bjp.odb: $(BUILD)/global_place/inputs.sha
	PREVIOUS=$(BUILD)/scan_swap/bjp.odb SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(@D) $(call run_layout,flow/global_place.tcl,$(@D)/global_place.log)

$(BUILD)/scan_stitch/inputs.sha: $(BUILD)/global_place/bjp.odb $(FLOW_COMMON) flow/scan_stitch.tcl FORCE
	$(call stamp)

$(BUILD)/scan_stitch/bjp.odb: $(BUILD)/scan_stitch/inputs.sha
	PREVIOUS=$(BUILD)/global_place/bjp.odb SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(@D) $(call run_layout,flow/scan_stitch.tcl,$(@D)/scan_stitch.log)

$(BUILD)/place/inputs.sha: $(BUILD)/scan_stitch/bjp.odb $(FLOW_COMMON) flow/detail_place.tcl FORCE
	$(call stamp)

$(BUILD)/place/bjp.odb: $(BUILD)/place/inputs.sha
	PREVIOUS=$(BUILD)/scan_stitch/bjp.odb SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(@D) $(call run_layout,flow/detail_place.tcl,$(@D)/detail_place.log)

FORCE:

# reports and pictures of the placed design
timing: $(BUILD)/timing/summary.txt
picture: $(BUILD)/place/bjp.png

$(BUILD)/timing/summary.txt: $(BUILD)/place/bjp.odb $(SDC_ALL) $(FLOW_COMMON) flow/report_timing.tcl flow/path_classes.tcl
	@mkdir -p $(@D)
	PREVIOUS=$< SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(@D) $(call run_layout,flow/report_timing.tcl,$(@D)/report_timing.log)
	@cat $@

# the same report on the final database with its extracted parasitics and the built tree
.PHONY: timing-final
timing-final: $(BUILD)/timing_final/summary.txt

$(BUILD)/timing_final/summary.txt: $(BUILD)/final/bjp.odb $(SDC_ALL) $(FLOW_COMMON) flow/report_timing.tcl flow/path_classes.tcl
	@mkdir -p $(@D)
	PREVIOUS=$< SPEF=$(BUILD)/final/bjp.spef SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(@D) $(call run_layout,flow/report_timing.tcl,$(@D)/report_timing.log)
	@cat $(@D)/classes.txt

# clock trees of the final database by part: buffers, sinks, capacitance, wire and latency
.PHONY: clock-report
clock-report: $(BUILD)/timing_final/clock_figures.txt

$(BUILD)/timing_final/clock_figures.txt: $(BUILD)/final/bjp.odb $(SDC_ALL) $(FLOW_COMMON) flow/clock_report.tcl flow/clock_figures.tcl
	@mkdir -p $(@D)
	PREVIOUS=$< SPEF=$(BUILD)/final/bjp.spef SDC_FILE=$(SDC_FUNC) OUT=$@ $(call run_layout,flow/clock_report.tcl,$(@D)/clock_report.log)

$(BUILD)/place/bjp.png: $(BUILD)/place/bjp.odb flow/picture.tcl flow/views.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/bjp.def PICTURE_PNG=$@ openroad -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1 || { tail -20 $(BUILD)/place/picture.log; exit 1; }

# floorplan and scan targets, on the swapped netlist at the start and on the placed design
check-floorplan: $(BUILD)/scan_swap/bjp.odb $(BUILD)/place/bjp.odb
	CHECK_DEF=$(BUILD)/scan_swap/bjp.def CHECK_STAGE=start openroad -exit scripts/check_floorplan.tcl > $(BUILD)/place/check_start.log 2>&1 || { grep -h "FAIL\|Error\|check" $(BUILD)/place/check_start.log; exit 1; }
	CHECK_DEF=$(BUILD)/place/bjp.def CHECK_STAGE=placed openroad -exit scripts/check_floorplan.tcl > $(BUILD)/place/check_placed.log 2>&1 || { grep -h "FAIL\|Error\|check" $(BUILD)/place/check_placed.log; exit 1; }
	@grep -h "^pass\|clean" $(BUILD)/place/check_start.log $(BUILD)/place/check_placed.log

# Equivalence of a layout stage's netlist with the RTL in functional mode, by default
# the last stage of the CI flow (make equiv EQUIV_STAGE=place for the stitched design).
# The checked copy turns every flop to store its data as the RTL does and bridges the
# lockup latch, for the reasons given in scripts/equiv_netlist.py.
EQUIV_STAGE ?= global_place
EQUIV_DIR = $(realpath $(BUILD))/equiv

.PHONY: equiv
equiv: $(BUILD)/$(EQUIV_STAGE)/bjp.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call run_reference,$(EQUIV_DIR)/in/ref.v) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	$(call layout_netlist,$<,$(EQUIV_DIR)/$(EQUIV_STAGE).v)
	python3 scripts/equiv_netlist.py $(EQUIV_DIR)/$(EQUIV_STAGE).v bjp $(EQUIV_DIR)/in/netlist.v --turn-flops --bridge-scan-latches
	$(call equivalence_job,$(EQUIV_DIR)/job.yaml)
	$(call run_equivalence,$(EQUIV_DIR))
	@$(call equivalence_summary,$(EQUIV_DIR))

# CI: the flow through global placement, whose stages stop on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an open supply pin, and the
# floorplan check of the swapped netlist
.PHONY: ci-flow
ci-flow: $(BUILD)/global_place/bjp.odb
	CHECK_DEF=$(BUILD)/scan_swap/bjp.def CHECK_STAGE=start openroad -exit scripts/check_floorplan.tcl > $(BUILD)/global_place/check_start.log 2>&1 || { grep -h "FAIL\|Error" $(BUILD)/global_place/check_start.log; exit 1; }
	@grep -h "^pass\|clean" $(BUILD)/global_place/check_start.log

# CI on every landing: the model's self-check, the functional sign-off of the 1 GHz grade
# with mutants, the testbench runs at 2, 4 and 8 lanes with the clock-gating checks, the
# flow through global placement at 1 GHz with its stops, equivalence of that netlist, the
# early sign-off runs of both grades on the placed DEF and the floorplan check
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: ci model-check signoff-function signoff-early
ci: model-check signoff-function test-lanes ci-flow equiv signoff-early check-floorplan

model-check:
	python3 model/check_model.py

signoff-function: check-design-grades
	signoff run signoff/bjp_1ghz.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/function

signoff-early: $(BUILD)/global_place/bjp.odb
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml --early $(BUILD)/global_place/bjp.def -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/early_$$config || status=1; \
	done; exit $$status

# The 1 GHz grade's design description is design.json with the 1 GHz core period,
# generated and committed; CI fails when it is out of date.
.PHONY: design-grades check-design-grades
design-grades:
	python3 scripts/grade_design.py design.json 1.0 design_1ghz.json

check-design-grades:
	python3 scripts/grade_design.py design.json 1.0 design_1ghz.json --check

# Sign-off from a clean checkout: the flow to GDS and the hand-off views, the whole sign-off
# run in both modes at every corner with the project's own checks beside it, then the
# hand-off package. Each step runs even when an earlier one fails, and the target fails
# if any of them did.
.PHONY: signoff signoff-run
signoff: backend
	$(MAKE) power-sources
	status=0; $(MAKE) -k -j2 signoff-run checks-all || status=1; \
	$(MAKE) -j3 handoff || status=1; exit $$status

# The static drop analysis feeds the grid only at the strap ends on the die edges, where
# the tile's mesh meets ours. The list follows the grid and is committed with it.
.PHONY: power-sources
power-sources: $(BUILD)/final/bjp.odb
	python3 scripts/power_sources.py $(BUILD)/final/bjp.def signoff/power_sources.toml

# The own checks run two at a time beside the sign-off run.
.PHONY: checks-all
checks-all:
	$(MAKE) -k -j2 checks

# Both grades judge the same layout, one whole run at a time, the 1 GHz grade first.
SIGNOFF_CONFIGS = bjp_1ghz bjp

signoff-run:
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml --record -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/$$config || status=1; \
	done; exit $$status
