# Hand-off package in $(HANDOFF), from a final database, its views and the power runs:
# layout, abstract, netlist and scan chains, timing models and parasitics of each corner,
# the constraints of both modes at each grade standing alone, the power of each grade, a
# check of the timing models and a manifest. Work files of the steps go to $(HANDOFF_WORK).

include tools/handoff.mk

# the layout and views that the package is made from, and where it goes
HANDOFF_LAYOUT ?= $(BUILD)/final
HANDOFF_VIEWS ?= $(BUILD)/views
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_MODES = func shift

# A late and an early timing model a corner with the block's derates in their delay arcs
# (HANDOFF_MODELS=single gives one model a corner, as release 1.0 had).
HANDOFF_MODELS ?= pair
model_files = $(if $(filter pair,$(HANDOFF_MODELS)),$(HANDOFF)/bjp_$(1)_late.lib $(HANDOFF)/bjp_$(1)_early.lib,$(HANDOFF)/bjp_$(1).lib)

# The timing models do not depend on the core period, so they are checked once, against
# the functional constraints of the grade the layout is closed at.
HANDOFF_MODEL_GRADE = 1ghz

# the probe of that check: where it runs and at which corner
HANDOFF_PROBE = $(HANDOFF_WORK)/probe
PROBE_CORNER = TT

HANDOFF_FILES = $(addprefix $(HANDOFF)/,bjp.gds bjp.lef bjp.v scan_chains.txt liberty_check.txt) \
	$(foreach grade,$(GRADES),$(HANDOFF)/power_$(grade).txt) \
	$(foreach corner,$(CORNERS),$(call model_files,$(corner)) $(HANDOFF)/bjp_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(GRADES),$(foreach corner,$(CORNERS),$(HANDOFF)/bjp_$(mode)_$(grade)_$(corner).sdc)))

.PHONY: handoff
handoff: $(HANDOFF)/manifest.txt $(if $(filter pair,$(HANDOFF_MODELS)),$(HANDOFF_WORK)/port_hold.txt)

# kept when make builds them on the way
.SECONDARY: $(foreach corner,$(CORNERS),$(HANDOFF_VIEWS)/bjp_$(corner).lib $(HANDOFF_WORK)/arcs_$(corner)/ports.tsv $(HANDOFF_WORK)/output_arcs_$(corner).tsv)

# The manifest is made again on every run, so that it names the commit of the tree, and
# rewritten only when that changes its content.
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --dir $(HANDOFF) --out $@ \
	    --input "final database=$(HANDOFF_LAYOUT)/bjp.odb" \
	    $(foreach grade,$(GRADES),$(foreach run,$(POWER_RUNS),--input "activity of the $(run) run at $(grade)=$(CHECKS)/power/$(grade)/$(run).saif")) \
	    $(notdir $(HANDOFF_FILES))

# layout, netlist and views as the back end wrote them
$(HANDOFF)/bjp.gds: $(HANDOFF_LAYOUT)/bjp.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/bjp.v: $(HANDOFF_LAYOUT)/bjp.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/bjp.v $@

# the slow corner's session writes the abstract beside its model
$(HANDOFF)/bjp.lef: $(HANDOFF_VIEWS)/bjp_SS.lib
	@mkdir -p $(@D)
	cp $(HANDOFF_VIEWS)/bjp.lef $@

$(HANDOFF)/bjp_%.lib: $(HANDOFF_VIEWS)/bjp_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/bjp_%.spef: $(HANDOFF_VIEWS)/bjp_%.lib
	@mkdir -p $(@D)
	cp $(HANDOFF_VIEWS)/bjp_$*.spef $@

# scan chains of the hand-off netlist, checked against the stitching log
$(HANDOFF)/scan_chains.txt: $(HANDOFF)/bjp.v scripts/handoff_scan_chains.py scripts/scan_chains.py
	@mkdir -p $(HANDOFF_WORK)
	python3 scripts/handoff_scan_chains.py $< $@.new --log $(SCAN_LOG) > $(HANDOFF_WORK)/scan_chains.log 2>&1 || { cat $(HANDOFF_WORK)/scan_chains.log; exit 1; }
	mv $@.new $@

# Liberty of one corner for the constraint sessions: the kit's, with sign-off's change to the
# clock gates' sequential files (scripts/handoff_liberty.py)
HANDOFF_LIBERTY = $(HANDOFF_WORK)/liberty
timer_liberty = $(foreach file,$(call corner_liberty,$(1)),$(if $(findstring _SEQ_,$(notdir $(file))),$(HANDOFF_LIBERTY)/$(notdir $(file)),$(file)))

$(HANDOFF_LIBERTY)/%.lib: $(LIB_DIR)/%.lib scripts/handoff_liberty.py
	@mkdir -p $(@D)
	python3 scripts/handoff_liberty.py $< $@

# Constraints of each mode and grade at each corner as the timer reads them on the hand-off's
# netlist and parasitics, written out, then read alone in a second session that must time alike.
# $(call handoff_constraints,MODE,GRADE,CORNER)
define handoff_constraints
$(HANDOFF)/bjp_$(1)_$(2)_$(3).sdc: $(HANDOFF)/bjp.v $(HANDOFF)/bjp_$(3).spef $(SDC_ALL) scripts/handoff_sdc.tcl $(filter $(HANDOFF_LIBERTY)/%,$(call timer_liberty,$(3)))
	@mkdir -p $(HANDOFF_WORK)
	BJP_GRADE=$(2) LIBERTY_FILES="$(call timer_liberty,$(3))" NETLIST=$(HANDOFF)/bjp.v SPEF=$(HANDOFF)/bjp_$(3).spef SDC_FILE=constraints/bjp_$(1).sdc \
	    OUT=$(HANDOFF_WORK)/bjp_$(1)_$(2)_$(3).sdc SUMMARY=$(HANDOFF_WORK)/bjp_$(1)_$(2)_$(3).timing CHECK=0 \
	    $$(call run_timer,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$(1)_$(2)_$(3).log)
	LIBERTY_FILES="$(call timer_liberty,$(3))" NETLIST=$(HANDOFF)/bjp.v SPEF=$(HANDOFF)/bjp_$(3).spef \
	    OUT=$(HANDOFF_WORK)/bjp_$(1)_$(2)_$(3).sdc SUMMARY=$(HANDOFF_WORK)/bjp_$(1)_$(2)_$(3).timing CHECK=1 \
	    $$(call run_timer,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$(1)_$(2)_$(3).check.log)
	@tail -1 $(HANDOFF_WORK)/sdc_$(1)_$(2)_$(3).check.log
	cp $(HANDOFF_WORK)/bjp_$(1)_$(2)_$(3).sdc $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(GRADES),$(foreach corner,$(CORNERS),$(eval $(call handoff_constraints,$(mode),$(grade),$(corner))))))

# Power of each grade from the three runs of check-power at that grade, whose activity comes
# from the same netlist, with the typical corner's parasitics and the grade's own functional
# constraints from the hand-off
$(HANDOFF)/power_%.txt: $(foreach run,$(POWER_RUNS),$(CHECKS)/power/%/$(run).saif) $(HANDOFF)/bjp.v $(HANDOFF)/bjp_TT.spef $(HANDOFF)/bjp_func_%_TT.sdc scripts/handoff_power.tcl scripts/bench_period.tcl scripts/power_common.tcl
	@cmp -s $(FINAL_NETLIST) $(HANDOFF)/bjp.v || { echo "the power runs simulated $(FINAL_NETLIST), which is not the hand-off's netlist"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/power_$*
	BJP_GRADE=$* LIBERTY_FILES="$(call corner_liberty,TT)" NETLIST=$(HANDOFF)/bjp.v SPEF=$(HANDOFF)/bjp_TT.spef SDC_FILE=$(HANDOFF)/bjp_func_$*_TT.sdc \
	    ACTIVITY_DIR=$(CHECKS)/power/$* WORK_DIR=$(HANDOFF_WORK)/power_$* OUT=$@.new $(call run_timer,scripts/handoff_power.tcl,$(HANDOFF_WORK)/power_$*.log)
	mv $@.new $@
	@tail -6 $@

# The timing models against the flat timing of the routed database at each corner: both sides
# of each corner, then one report
$(HANDOFF_WORK)/arcs_%/ports.tsv: $(HANDOFF)/bjp_func_$(HANDOFF_MODEL_GRADE)_%.sdc $(HANDOFF)/bjp.v scripts/handoff_liberty_check.py
	python3 scripts/handoff_liberty_check.py prepare --sdc $< --netlist $(HANDOFF)/bjp.v --out-dir $(@D)

$(HANDOFF_WORK)/arcs_%/flat.tsv: $(HANDOFF_WORK)/arcs_%/ports.tsv $(HANDOFF)/bjp.v $(HANDOFF)/bjp_%.spef scripts/handoff_arcs.tcl
	SIDE=flat LIBERTY_FILES="$(call corner_liberty,$*)" NETLIST=$(HANDOFF)/bjp.v SPEF=$(HANDOFF)/bjp_$*.spef \
	    SDC_FILE=$(@D)/arcs_flat.sdc PORTS=$< OUT=$@.new $(call run_timer,scripts/handoff_arcs.tcl,$(@D)/flat.log)
	mv $@.new $@

$(HANDOFF_WORK)/arcs_%/model.tsv: $(HANDOFF_WORK)/arcs_%/ports.tsv $(HANDOFF)/bjp_%.lib scripts/handoff_arcs.tcl
	SIDE=model LIBERTY_FILES="$(call corner_liberty,$*)" MODEL=$(HANDOFF)/bjp_$*.lib WRAPPER=$(@D)/wrapper.v \
	    SDC_FILE=$(@D)/arcs_model.sdc PORTS=$< OUT=$@.new $(call run_timer,scripts/handoff_arcs.tcl,$(@D)/model.log)
	mv $@.new $@

$(HANDOFF_WORK)/arcs_%/model_derated.tsv: $(HANDOFF_WORK)/arcs_%/ports.tsv $(HANDOFF)/bjp_%.lib scripts/handoff_arcs.tcl
	SIDE=model LIBERTY_FILES="$(call corner_liberty,$*)" MODEL=$(HANDOFF)/bjp_$*.lib WRAPPER=$(@D)/wrapper.v \
	    SDC_FILE=$(@D)/arcs_model_derated.sdc PORTS=$< OUT=$@.new $(call run_timer,scripts/handoff_arcs.tcl,$(@D)/model_derated.log)
	mv $@.new $@

ifeq ($(HANDOFF_MODELS),pair)

# The clock-to-output arcs of each corner's pair, timed flat at every point of their tables:
# the clock ports' transitions (ps) by the external load on the outputs (fF). The contracted
# load of 4 fF falls between two points, so the Liberty check below reads an interpolation.
OUTPUT_ARC_SLEWS = 0 40 80 160 320
OUTPUT_ARC_LOADS = 0 1.5 3 5 8 12 23

$(HANDOFF_WORK)/output_arcs_%.tsv: $(HANDOFF)/bjp.v $(HANDOFF)/bjp_%.spef $(HANDOFF)/bjp_func_$(HANDOFF_MODEL_GRADE)_%.sdc scripts/handoff_output_arcs.tcl
	@mkdir -p $(@D)
	LIBERTY_FILES="$(call corner_liberty,$*)" NETLIST=$(HANDOFF)/bjp.v SPEF=$(HANDOFF)/bjp_$*.spef \
	    SDC_FILE=$(HANDOFF)/bjp_func_$(HANDOFF_MODEL_GRADE)_$*.sdc SLEWS="$(OUTPUT_ARC_SLEWS)" LOADS="$(OUTPUT_ARC_LOADS)" \
	    OUT=$@.new $(call run_timer,scripts/handoff_output_arcs.tcl,$(HANDOFF_WORK)/output_arcs_$*.log)
	mv $@.new $@

# Late and early timing models of each corner, for read_liberty -max and -min: the back
# end's model with the timed clock-to-output arcs in place of its own, and the block's
# derates on its other delay arcs
$(HANDOFF)/bjp_%_late.lib $(HANDOFF)/bjp_%_early.lib: $(HANDOFF_VIEWS)/bjp_%.lib $(HANDOFF_WORK)/output_arcs_%.tsv constraints/bjp_common.sdc scripts/handoff_models.py
	@mkdir -p $(@D)
	python3 scripts/handoff_models.py $< --sdc constraints/bjp_common.sdc --output-arcs $(HANDOFF_WORK)/output_arcs_$*.tsv \
	    --late $(HANDOFF)/bjp_$*_late.lib --early $(HANDOFF)/bjp_$*_early.lib

# The pair of each corner as the tile reads it, -max and -min with no derate, against the
# flat timing; the check fails on any arc more than 1 ps apart.
$(HANDOFF_WORK)/arcs_%/model_pair.tsv: $(HANDOFF_WORK)/arcs_%/ports.tsv $(call model_files,%) scripts/handoff_arcs.tcl
	SIDE=model LIBERTY_FILES="$(call corner_liberty,$*)" MODEL_LATE=$(HANDOFF)/bjp_$*_late.lib MODEL_EARLY=$(HANDOFF)/bjp_$*_early.lib \
	    WRAPPER=$(@D)/wrapper.v SDC_FILE=$(@D)/arcs_model.sdc PORTS=$< OUT=$@.new $(call run_timer,scripts/handoff_arcs.tcl,$(@D)/model_pair.log)
	mv $@.new $@

$(HANDOFF)/liberty_check.txt: $(foreach corner,$(CORNERS),$(addprefix $(HANDOFF_WORK)/arcs_$(corner)/,flat.tsv model_pair.tsv)) \
		$(HANDOFF_PROBE)/verdict.txt scripts/handoff_liberty_check.py
	python3 scripts/handoff_liberty_check.py compare --pair --limit 1 --ports $(HANDOFF_WORK)/arcs_$(firstword $(CORNERS))/ports.tsv \
	    $(foreach corner,$(CORNERS),--corner $(corner) --flat $(HANDOFF_WORK)/arcs_$(corner)/flat.tsv \
	    --model $(HANDOFF_WORK)/arcs_$(corner)/model_pair.tsv) --probe $(HANDOFF_PROBE)/verdict.txt --out $@.new
	mv $@.new $@

# The check is seen to fail on every run: the typical corner's pair with the hold arc of
# residual_valid moved by 2 ps in the early model must fail it on that arc, by 1.5 to
# 2.5 ps, or the report above is not written.

$(HANDOFF_PROBE)/bjp_$(PROBE_CORNER)_early.lib: $(HANDOFF)/bjp_$(PROBE_CORNER)_early.lib scripts/handoff_liberty_check.py
	@mkdir -p $(@D)
	python3 scripts/handoff_liberty_check.py move --model $< --pin residual_valid --timing-type hold_rising --by 2 --out $@

$(HANDOFF_PROBE)/model_pair.tsv: $(HANDOFF_WORK)/arcs_$(PROBE_CORNER)/ports.tsv $(HANDOFF)/bjp_$(PROBE_CORNER)_late.lib \
		$(HANDOFF_PROBE)/bjp_$(PROBE_CORNER)_early.lib scripts/handoff_arcs.tcl
	SIDE=model LIBERTY_FILES="$(call corner_liberty,$(PROBE_CORNER))" MODEL_LATE=$(HANDOFF)/bjp_$(PROBE_CORNER)_late.lib \
	    MODEL_EARLY=$(HANDOFF_PROBE)/bjp_$(PROBE_CORNER)_early.lib WRAPPER=$(HANDOFF_WORK)/arcs_$(PROBE_CORNER)/wrapper.v \
	    SDC_FILE=$(HANDOFF_WORK)/arcs_$(PROBE_CORNER)/arcs_model.sdc PORTS=$< OUT=$@.new $(call run_timer,scripts/handoff_arcs.tcl,$(@D)/model_pair.log)
	mv $@.new $@

$(HANDOFF_PROBE)/verdict.txt: $(HANDOFF_WORK)/arcs_$(PROBE_CORNER)/flat.tsv $(HANDOFF_PROBE)/model_pair.tsv scripts/handoff_liberty_check.py
	@if python3 scripts/handoff_liberty_check.py compare --pair --limit 1 --ports $(HANDOFF_WORK)/arcs_$(PROBE_CORNER)/ports.tsv \
	    --corner $(PROBE_CORNER) --flat $< --model $(HANDOFF_PROBE)/model_pair.tsv --out $(HANDOFF_PROBE)/liberty_check.txt \
	    > $(HANDOFF_PROBE)/compare.log 2>&1; then \
	    echo "the Liberty check passed a model whose hold arc of residual_valid was moved by 2 ps"; exit 1; fi
	@grep -E '^$(PROBE_CORNER), model as written: largest difference \+(1\.[5-9]|2\.[0-4])[0-9]* ps, hold of residual_valid ' \
	    $(HANDOFF_PROBE)/liberty_check.txt > $(HANDOFF_PROBE)/found.txt \
	    || { echo "the Liberty check failed the probe, but not by 1.5 to 2.5 ps on the hold of residual_valid:"; cat $(HANDOFF_PROBE)/compare.log; exit 1; }
	@{ echo "the $(PROBE_CORNER) pair with the hold arc of residual_valid moved by +2 ps in the early model failed the check:"; \
	    cat $(HANDOFF_PROBE)/found.txt; } > $@
	@cat $@

else

$(HANDOFF)/liberty_check.txt: $(foreach corner,$(CORNERS),$(addprefix $(HANDOFF_WORK)/arcs_$(corner)/,flat.tsv model.tsv model_derated.tsv)) scripts/handoff_liberty_check.py
	python3 scripts/handoff_liberty_check.py compare --ports $(HANDOFF_WORK)/arcs_$(firstword $(CORNERS))/ports.tsv \
	    $(foreach corner,$(CORNERS),--corner $(corner) --flat $(HANDOFF_WORK)/arcs_$(corner)/flat.tsv \
	    --model $(HANDOFF_WORK)/arcs_$(corner)/model.tsv --model-derated $(HANDOFF_WORK)/arcs_$(corner)/model_derated.tsv) --out $@.new
	mv $@.new $@

endif

# Hold at the pass-through inputs that the integration notes give the tile, at each corner:
# flat and from the models, with an ideal source and with the contracted driver, the
# minimum input delay counted from the hand-off constraints' reference register. Not part
# of the package.
$(HANDOFF_WORK)/port_hold_%/flat.tsv: $(HANDOFF)/bjp_func_$(HANDOFF_MODEL_GRADE)_%.sdc $(HANDOFF)/bjp.v $(HANDOFF)/bjp_%.spef scripts/handoff_port_hold.tcl
	@mkdir -p $(@D)
	SIDE=flat LIBERTY_FILES="$(call corner_liberty,$*)" SDC_FILE=$< NETLIST=$(HANDOFF)/bjp.v SPEF=$(HANDOFF)/bjp_$*.spef \
	    OUT=$@.new $(call run_timer,scripts/handoff_port_hold.tcl,$(@D)/flat.log)
	mv $@.new $@

$(HANDOFF_WORK)/port_hold_%/model.tsv: $(HANDOFF_WORK)/port_hold_%/flat.tsv $(HANDOFF_WORK)/arcs_%/ports.tsv $(call model_files,%) scripts/handoff_port_hold.tcl
	SIDE=model LIBERTY_FILES="$(call corner_liberty,$*)" SDC_FILE=$(HANDOFF)/bjp_func_$(HANDOFF_MODEL_GRADE)_$*.sdc \
	    MODEL_LATE=$(HANDOFF)/bjp_$*_late.lib MODEL_EARLY=$(HANDOFF)/bjp_$*_early.lib WRAPPER=$(HANDOFF_WORK)/arcs_$*/wrapper.v \
	    REFERENCE=$< OUT=$@.new $(call run_timer,scripts/handoff_port_hold.tcl,$(@D)/model.log)
	mv $@.new $@

$(HANDOFF_WORK)/port_hold.txt: $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/port_hold_$(corner)/flat.tsv $(HANDOFF_WORK)/port_hold_$(corner)/model.tsv)
	@{ echo "# worst hold slack at the pass-through inputs (ps), minimum input delay 0 from the reference register's early clock arrival"; \
	    printf "corner\t"; head -1 $<; \
	    $(foreach corner,$(CORNERS),for side in flat model; do tail -n +2 $(HANDOFF_WORK)/port_hold_$(corner)/$$side.tsv | sed 's/^/$(corner)\t/'; done;) } > $@
	@cat $@
