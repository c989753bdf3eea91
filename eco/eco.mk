# ============================================================================
# eco.mk  revision 1.2 sources, patched onto a copy of the 1.1 tree
# ============================================================================

ECO     := build/bif_top_eco
ECO_SRC := $(ECO)/src

ECO_PATCHES := $(wildcard eco/*.patch)
ECO_BASE    := $(wildcard rtl/*/*.v tb/*.sv tb/models/*.v model/*.py constraints/bif_top_*.sdc)

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/stamp

# The copy holds the 1.1 sources with every patch applied, rebuilt whole
# when a patch or a source changes
$(ECO_SRC)/stamp: $(ECO_PATCHES) $(ECO_BASE)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model constraints $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@echo "eco sources: $(notdir $(ECO_PATCHES))"
	@touch $@

# ============================================================================
# Layout
# ============================================================================

# The ECO starts from the routed and filled top of release 1.1, which the
# 1.1 stages above rebuild from the committed sources
ECO_FLOW := flow/bif_top/config.tcl flow/bif_top/constraints.tcl flow/bif_top_eco/config.tcl

.PHONY: edit-bif_top_eco route-bif_top_eco final-bif_top_eco views-bif_top_eco

edit-bif_top_eco:  $(ECO)/1_edit.odb
route-bif_top_eco: $(ECO)/2_route.odb
final-bif_top_eco: $(ECO)/final.gds $(ECO)/pictures/3_final.png
views-bif_top_eco: $(ECO)/views/bif_top.lef $(ECO)/views/bif_top_SS.lib $(ECO)/views/bif_top_TT.lib \
                   $(ECO)/views/bif_top_FF.lib $(ECO)/final.v $(ECO)/final.spef $(ECO)/final.gds \
                   $(ECO)/views/bif_top_func.sdc $(ECO)/views/bif_top_shift.sdc

$(ECO)/stamps/edit: FORCE $(TOP)/stamps/final $(ECO)/synth/bif_top.v $(FLOW_COMMON) $(ECO_FLOW) \
        flow/bif_top_eco/edit.tcl constraints/bif_top_func.sdc | $(TOP)/6_final.odb
	$(write_stamp)

$(ECO)/1_edit.odb: $(ECO)/stamps/edit
	$(call run_stage,flow/bif_top_eco/edit.tcl,$(ECO)/logs/1_edit.log,SDC=constraints/bif_top_func.sdc)

$(ECO)/stamps/route: FORCE $(ECO)/stamps/edit flow/bif_top_eco/route.tcl | $(ECO)/1_edit.odb
	$(write_stamp)

$(ECO)/2_route.odb: $(ECO)/stamps/route
	$(call run_stage,flow/bif_top_eco/route.tcl,$(ECO)/logs/2_route.log,SDC=constraints/bif_top_func.sdc)

$(ECO)/stamps/final: FORCE $(ECO)/stamps/route flow/bif_top_eco/final.tcl | $(ECO)/2_route.odb
	$(write_stamp)

$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef: $(ECO)/3_final.odb
$(ECO)/3_final.odb: $(ECO)/stamps/final
	$(call run_stage,flow/bif_top_eco/final.tcl,$(ECO)/logs/3_final.log,SDC=constraints/bif_top_func.sdc)

$(ECO)/stamps/gds: FORCE $(ECO)/stamps/final $(BG)/stamps/gds scripts/merge_gds.py | $(ECO)/3_final.odb $(BG)/final.gds
	$(write_stamp)

$(ECO)/final.gds: $(ECO)/stamps/gds
	$(call merge_gds,bif_top,$(ECO),$(SRAM_LEFS) $(BG)/views/beam_group.lef,$(BG)/final.gds)

$(ECO)/pictures/%.png: $(ECO)/%.odb
	@mkdir -p $(@D)
	LEVEL=bif_top DEF=$(ECO)/$*.def IMAGE=$@ WIDTH=2400 $(PICTURE) > $(ECO)/logs/picture_$*.log 2>&1

# ============================================================================
# Views
# ============================================================================

$(ECO)/stamps/views: FORCE $(ECO)/stamps/final $(BG)/stamps/views flow/bif_top_eco/abstract.tcl \
        flow/bif_top_eco/timing_model.tcl | $(ECO)/3_final.odb
	$(write_stamp)

$(ECO)/views/bif_top.lef: $(ECO)/stamps/views
	$(call run_stage,flow/bif_top_eco/abstract.tcl,$(ECO)/logs/abstract.log,)

$(ECO)/views/bif_top_%.lib: $(ECO)/stamps/views
	$(call run_stage,flow/bif_top_eco/timing_model.tcl,$(ECO)/logs/timing_model_$*.log,CORNER=$* SDC=constraints/bif_top_func.sdc)

$(ECO)/views/bif_top_%.sdc: $(ECO)/stamps/views constraints/bif_top_%.sdc flow/bif_top_eco/write_constraints.tcl
	$(call run_stage,flow/bif_top_eco/write_constraints.tcl,$(ECO)/logs/constraints_$*.log,MODE=$*)
