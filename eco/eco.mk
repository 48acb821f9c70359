# Release 1.1: a metal-only ECO on a copy of the 1.0 final database, with its own build
# folder, DEF, GDS, netlist, parasitics and views

ECO_DIR = $(BUILD)/metal_eco

.PHONY: metal_eco metal_eco_views

metal_eco: $(ECO_DIR)/bjp.gds
metal_eco_views: $(foreach corner,$(CORNERS),$(ECO_DIR)/views/bjp_$(corner).lib)

$(ECO_DIR)/inputs.sha: $(BUILD)/final/bjp.odb $(FLOW_COMMON) eco/metal_eco.tcl FORCE
	$(call stamp)

# The netlist of a metal-only change must be the one it started from.
$(ECO_DIR)/bjp.odb: $(ECO_DIR)/inputs.sha
	cp $(BUILD)/final/bjp.odb $(@D)/start.odb
	PREVIOUS=$(@D)/start.odb STAGE_DIR=$(@D) $(call run_layout,eco/metal_eco.tcl,$(@D)/metal_eco.log)
	@cmp $(@D)/bjp.v $(BUILD)/final/bjp.v && echo "netlist unchanged from $(BUILD)/final/bjp.v"

$(ECO_DIR)/bjp.def $(ECO_DIR)/bjp.v $(ECO_DIR)/bjp.spef: $(ECO_DIR)/bjp.odb ;

$(ECO_DIR)/bjp.gds: $(ECO_DIR)/bjp.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_DIR)/bjp.def --top bjp --tech $(KLAYOUT_TECH) \
		$(addprefix --lef ,$(LEF_FILES)) $(addprefix --gds ,$(CELL_GDS) $(MACRO_GDS)) \
		$(addprefix --black-box ,$(BLACK_BOXES)) --out $@ > $(@D)/merge_gds.log 2>&1 || { tail -20 $(@D)/merge_gds.log; exit 1; }
	@tail -2 $(@D)/merge_gds.log

# Hand-off views of the ECO's database, one session for each corner. The slow corner's
# session writes the abstract, whose blockages are then cut back to the die.
$(ECO_DIR)/views/bjp_%.lib: $(ECO_DIR)/bjp.odb $(BACKEND_COMMON) flow/handoff.tcl eco/abstract_blockages.py
	@mkdir -p $(@D)
	LIBERTY_FILES="$(call corner_liberty,$*)" CORNER=$* PREVIOUS=$(ECO_DIR)/bjp.odb SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(@D) $(call run_layout,flow/handoff.tcl,$(@D)/handoff_$*.log)
	if [ $* = SS ]; then mv $(@D)/bjp.lef $(@D)/bjp_abstract.lef && \
	    python3 eco/abstract_blockages.py $(@D)/bjp_abstract.lef $(ECO_DIR)/layer_extents.txt $(@D)/bjp.lef; fi
