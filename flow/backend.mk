# Back-end stages after detailed placement: clock tree, routing, ECO, fill, GDS and hand-off views

BACKEND_COMMON = $(FLOW_COMMON) $(SDC_ALL) tools/layout_hooks.tcl
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# The detailed router may take more threads than the other stages.
ROUTE_THREADS ?= $(NUM_THREADS)

PYTHON_EXE ?= python3
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
VT_TAGS = $(foreach vt,$(VT_FLAVOURS),$(patsubst %VT,%,$(vt)))
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
# Merged where the kit draws them; none of the two macros has a layout in the kit.
MACRO_GDS = $(wildcard $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds))
BLACK_BOXES = $(filter-out $(basename $(notdir $(MACRO_GDS))),$(MACROS))

# Liberty of one corner for the hand-off sessions: SS, TT or FF
corner_liberty = $(foreach vt,$(VT_FLAVOURS),$(foreach group,INVBUF_$(vt)_$(1)_nldm_220122.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group))) \
	$(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
CORNERS = SS TT FF

.PHONY: cts global_route route eco final gds views backend

cts: $(BUILD)/cts/bjp.odb
global_route: $(BUILD)/global_route/bjp.odb
route: $(BUILD)/route/bjp.odb
eco: $(BUILD)/eco/bjp.odb
final: $(BUILD)/final/bjp.odb
gds: $(BUILD)/final/bjp.gds
views: $(foreach corner,$(CORNERS),$(BUILD)/views/bjp_$(corner).lib)
backend: gds views

# clock tree, with setup and hold repair
$(BUILD)/cts/inputs.sha: $(BUILD)/place/bjp.odb $(BACKEND_COMMON) flow/cts.tcl flow/clock_figures.tcl FORCE
	$(call stamp)

$(BUILD)/cts/bjp.odb: $(BUILD)/cts/inputs.sha
	PREVIOUS=$(BUILD)/place/bjp.odb SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(@D) $(call run_layout,flow/cts.tcl,$(@D)/cts.log)

# global route and repair on its parasitics
$(BUILD)/global_route/inputs.sha: $(BUILD)/cts/bjp.odb $(BACKEND_COMMON) flow/global_route.tcl FORCE
	$(call stamp)

$(BUILD)/global_route/bjp.odb: $(BUILD)/global_route/inputs.sha
	PREVIOUS=$(BUILD)/cts/bjp.odb SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(@D) $(call run_layout,flow/global_route.tcl,$(@D)/global_route.log)

# detailed route
$(BUILD)/route/inputs.sha: $(BUILD)/global_route/bjp.odb $(BACKEND_COMMON) flow/detail_route.tcl FORCE
	$(call stamp,$(ROUTE_THREADS))

$(BUILD)/route/bjp.odb: $(BUILD)/route/inputs.sha
	NUM_THREADS=$(ROUTE_THREADS) PREVIOUS=$(BUILD)/global_route/bjp.odb SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(@D) $(call run_layout,flow/detail_route.tcl,$(@D)/detail_route.log)

# ECO on extracted parasitics, our own or those of ECO_SPEF_DIR (one CORNER.spef each)
ECO_SPEF_DIR ?=

$(BUILD)/eco/inputs.sha: $(BUILD)/route/bjp.odb $(BACKEND_COMMON) flow/eco.tcl $(wildcard $(ECO_SPEF_DIR)/*.spef) FORCE
	$(call stamp,$(ECO_SPEF_DIR) $(ROUTE_THREADS))

$(BUILD)/eco/bjp.odb: $(BUILD)/eco/inputs.sha
	NUM_THREADS=$(ROUTE_THREADS) ECO_SPEF_DIR=$(ECO_SPEF_DIR) PREVIOUS=$(BUILD)/route/bjp.odb SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(@D) $(call run_layout,flow/eco.tcl,$(@D)/eco.log)

# fill, final database, DEF and netlist
$(BUILD)/final/inputs.sha: $(BUILD)/eco/bjp.odb $(BACKEND_COMMON) flow/finish.tcl FORCE
	$(call stamp)

$(BUILD)/final/bjp.odb: $(BUILD)/final/inputs.sha
	PREVIOUS=$(BUILD)/eco/bjp.odb SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(@D) $(call run_layout,flow/finish.tcl,$(@D)/finish.log)

# the finishing stage writes its DEF, netlist and parasitics beside the database
$(BUILD)/final/bjp.def $(BUILD)/final/bjp.v $(BUILD)/final/bjp.spef: $(BUILD)/final/bjp.odb ;

$(BUILD)/final/bjp.gds: $(BUILD)/final/bjp.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/final/bjp.def --top bjp --tech $(KLAYOUT_TECH) \
		$(addprefix --lef ,$(LEF_FILES)) $(addprefix --gds ,$(CELL_GDS) $(MACRO_GDS)) \
		$(addprefix --black-box ,$(BLACK_BOXES)) --out $@ > $(@D)/merge_gds.log 2>&1 || { tail -20 $(@D)/merge_gds.log; exit 1; }
	@tail -2 $(@D)/merge_gds.log

# hand-off views, one session for each corner
$(BUILD)/views/bjp_%.lib: $(BUILD)/final/bjp.odb $(BACKEND_COMMON) flow/handoff.tcl tools/view_hooks.tcl
	@mkdir -p $(@D)
	LIBERTY_FILES="$(call corner_liberty,$*)" CORNER=$* PREVIOUS=$(BUILD)/final/bjp.odb SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(@D) $(call run_layout,flow/handoff.tcl,$(@D)/handoff_$*.log)
