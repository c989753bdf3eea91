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
final-bif_top_eco: $(ECO)/final.gds $(ECO)/pictures/3_final.png $(ECO)/pictures/eco_cells.png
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

# The top with the ECO's cells marked
$(ECO)/pictures/eco_cells.png: $(ECO)/3_final.odb scripts/highlight_picture.tcl scripts/highlight_picture.py
	@mkdir -p $(@D)
	LEVEL=bif_top DEF=$(ECO)/3_final.def HIGHLIGHT=$(ECO)/reports/eco_cells.txt BOXES=$(ECO)/pictures/eco_cells.csv \
	    openroad -exit scripts/highlight_picture.tcl > $(ECO)/logs/picture_eco_cells.log 2>&1
	python3 scripts/highlight_picture.py $(ECO)/pictures/eco_cells.csv $@ 4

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

# ============================================================================
# Project checks of revision 1.2
# ============================================================================

# The same checks as for 1.1, on the ECO's top with the 1.1 partition.
# The RTL runs take the patched copy, the records go apart from 1.1's.
ECO_CHECKS  := build/checks_eco
ECO_RECORDS := build/records/revision_1.2

.PHONY: checks-bif_top_eco

$(ECO_SRC)/lists/%.f: $(ECO_SRC)/stamp
	@mkdir -p $(@D)
	sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' tests/$*/$*.f > $@

checks-bif_top_eco: $(ECO_SRC)/lists/reset.f $(ECO_SRC)/lists/latency.f
	@failed=""; \
	$(SUBMAKE) flag-proof flag-proof-open || failed="$$failed flag-proof"; \
	$(SUBMAKE) -k checks PARTITION_NETLIST=$(BG)/final.v TOP_NETLIST=$(ECO)/final.v \
	    CHECKS_WORK=$(ECO_CHECKS) RESET_FILES=$(ECO_SRC)/lists/reset.f || failed="$$failed checks"; \
	$(SUBMAKE) latency-netlist LATENCY_FILES=$(ECO_SRC)/lists/latency.f LATENCY_TOP_NETLIST=$(ECO)/final.v \
	    LATENCY_WORK=build/latency_eco LATENCY_TABLE=$(ECO_RECORDS)/latency.rst || failed="$$failed latency"; \
	$(SUBMAKE) clock-reports CLOCK_OUT=$(ECO_CHECKS) CLOCK_TABLE=$(ECO_RECORDS)/clocks.rst \
	    CLOCK_LAYOUT_bif_top=$(ECO)/3_final.odb CLOCK_SPEF_bif_top=$(ECO)/final.spef || failed="$$failed clock-reports"; \
	$(SUBMAKE) flat-timing FLAT_WORK=build/flat_eco FLAT_TOP_NETLIST=$(ECO)/final.v FLAT_TOP_SPEF=$(ECO)/final.spef \
	    FLAT_SUMMARY=$(ECO_RECORDS)/flat_timing.rst || failed="$$failed flat-timing"; \
	python3 scripts/ir_split.py --partition build/signoff/beam_group/report.json \
	    --top build/signoff/bif_top_eco/report.json || failed="$$failed ir-split"; \
	LEVEL=bif_top DEF=$(ECO)/final.def openroad -exit scripts/check_floorplan.tcl > $(ECO)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL)|passed" $(ECO)/logs/check_floorplan.log; \
	[ $$status -eq 0 ] || failed="$$failed floorplan"; \
	$(SUBMAKE) check-overflow OVERFLOW_REPORT=$(ECO)/reports/2_route.overflow || failed="$$failed overflow"; \
	python3 scripts/lef_check.py $(ECO)/views/bif_top.lef $(ECO)/final.def --supply-layer M9 --top-layer M7 \
	    || failed="$$failed views"; \
	$(SUBMAKE) liberty-check LIBERTY_WORK=build/liberty_check_eco LIBERTY_SESSIONS="bif_top_SS bif_top_FF bif_top_TT" \
	    VIEWS_bif_top=$(ECO)/views FLAT_TOP_NETLIST=$(ECO)/final.v FLAT_TOP_SPEF=$(ECO)/final.spef \
	    || failed="$$failed liberty-check"; \
	if [ -n "$$failed" ]; then echo "revision 1.2 checks failed:$$failed"; exit 1; fi; \
	echo "revision 1.2 checks: every step passed"
