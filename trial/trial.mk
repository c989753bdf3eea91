# ============================================================================
# trial.mk  metal-only trial fix on a copy of the routed top
# ============================================================================

TRIAL     := build/bif_top_trial
TRIAL_SRC := $(TRIAL)/src

TRIAL_PATCHES := $(wildcard trial/*.patch)
TRIAL_BASE    := $(wildcard rtl/*/*.v tb/*.sv tb/models/*.v model/*.py constraints/bif_top_*.sdc)

.PHONY: trial-sources edit-bif_top_trial route-bif_top_trial final-bif_top_trial trial

trial-sources: $(TRIAL_SRC)/stamp

# The copy holds the sources with every patch applied, rebuilt whole when a
# patch or a source changes
$(TRIAL_SRC)/stamp: $(TRIAL_PATCHES) $(TRIAL_BASE)
	@rm -rf $(TRIAL_SRC)
	@mkdir -p $(TRIAL_SRC)
	@cp -r rtl tb model constraints $(TRIAL_SRC)/
	@for patch in $(TRIAL_PATCHES); do \
	    patch -s -p1 -d $(TRIAL_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@echo "trial sources: $(notdir $(TRIAL_PATCHES))"
	@touch $@

# ============================================================================
# Layout
# ============================================================================

# The trial starts from the routed and filled top, and changes wiring only
TRIAL_FLOW := flow/bif_top/config.tcl flow/bif_top/constraints.tcl flow/bif_top_trial/config.tcl

edit-bif_top_trial:  $(TRIAL)/1_edit.odb
route-bif_top_trial: $(TRIAL)/2_route.odb
final-bif_top_trial: $(TRIAL)/final.gds $(TRIAL)/pictures/spare_use.png

$(TRIAL)/stamps/edit: FORCE $(TOP)/stamps/final $(TRIAL)/synth/bif_top.v $(FLOW_COMMON) $(TRIAL_FLOW) \
        flow/bif_top_trial/edit.tcl constraints/bif_top_func.sdc | $(TOP)/6_final.odb
	$(write_stamp)

$(TRIAL)/1_edit.odb: $(TRIAL)/stamps/edit
	$(call run_stage,flow/bif_top_trial/edit.tcl,$(TRIAL)/logs/1_edit.log,SDC=constraints/bif_top_func.sdc)

$(TRIAL)/stamps/route: FORCE $(TRIAL)/stamps/edit flow/bif_top_trial/route.tcl | $(TRIAL)/1_edit.odb
	$(write_stamp)

$(TRIAL)/2_route.odb: $(TRIAL)/stamps/route
	$(call run_stage,flow/bif_top_trial/route.tcl,$(TRIAL)/logs/2_route.log,SDC=constraints/bif_top_func.sdc)

$(TRIAL)/stamps/final: FORCE $(TRIAL)/stamps/route flow/bif_top_trial/final.tcl | $(TRIAL)/2_route.odb
	$(write_stamp)

$(TRIAL)/final.def $(TRIAL)/final.v $(TRIAL)/final.spef: $(TRIAL)/3_final.odb
$(TRIAL)/3_final.odb: $(TRIAL)/stamps/final
	$(call run_stage,flow/bif_top_trial/final.tcl,$(TRIAL)/logs/3_final.log,SDC=constraints/bif_top_func.sdc)

$(TRIAL)/stamps/gds: FORCE $(TRIAL)/stamps/final $(BG)/stamps/gds scripts/merge_gds.py | $(TRIAL)/3_final.odb $(BG)/final.gds
	$(write_stamp)

$(TRIAL)/final.gds: $(TRIAL)/stamps/gds
	$(call merge_gds,bif_top,$(TRIAL),$(SRAM_LEFS) $(BG)/views/beam_group.lef,$(BG)/final.gds)

# The top with the spare cells that the trial took into use marked
$(TRIAL)/pictures/spare_use.png: $(TRIAL)/3_final.odb scripts/highlight_picture.tcl scripts/highlight_picture.py
	@mkdir -p $(@D)
	LEVEL=bif_top DEF=$(TRIAL)/3_final.def HIGHLIGHT=$(TRIAL)/reports/used_spares.txt BOXES=$(TRIAL)/pictures/spare_use.csv \
	    openroad -exit scripts/highlight_picture.tcl > $(TRIAL)/logs/picture_spare_use.log 2>&1
	python3 scripts/highlight_picture.py $(TRIAL)/pictures/spare_use.csv $@ 4

# ============================================================================
# Sign-off of the trial
# ============================================================================

# Outside the release: the trial's own configuration, on the routed top of
# the same build
trial: final-bif_top_trial signoff/bif_top.feeds.toml
	signoff run signoff/bif_top_trial.toml -j $(SIGNOFF_JOBS)
