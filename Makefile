# ============================================================================
# Makefile  Lacewing-BIF synthesis, floorplan, placement and checks
# ============================================================================

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow

BG  := build/beam_group
TOP := build/bif_top

FLOW_COMMON := $(wildcard flow/common/*.tcl)

.PHONY: all ci ci-flow pictures check-floorplan \
        synth-beam_group floorplan-beam_group place-beam_group views-beam_group \
        synth-bif_top floorplan-bif_top place-bif_top \
        check-floorplan-beam_group check-floorplan-bif_top
.DELETE_ON_ERROR:

all: place-bif_top pictures

# ============================================================================
# Content stamps
# ============================================================================

# A stamp lists the hashes of a stage's inputs and is rewritten only when
# one of them changes, so a stage runs again on new content, never on a
# new date. Each stage's stamp includes the stamp of the stage before it.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# $(call run_stage,SCRIPT,LOG,ENVIRONMENT)
define run_stage
	@mkdir -p $(dir $(2))
	@echo "$(1)"
	@$(3) $(PNR) $(1) > $(2) 2>&1 || (tail -40 $(2); exit 1)
endef

FORCE:

# ============================================================================
# beam_group
# ============================================================================

synth-beam_group:     $(BG)/synth/beam_group.v
floorplan-beam_group: $(BG)/1_floorplan.odb
place-beam_group:     $(BG)/2_place.odb
views-beam_group:     $(BG)/views/beam_group.lef $(BG)/views/beam_group_SS.lib $(BG)/views/beam_group_TT.lib $(BG)/views/beam_group_FF.lib

$(BG)/stamps/floorplan: FORCE $(BG)/synth/beam_group.v $(FLOW_COMMON) \
        flow/beam_group/config.tcl flow/beam_group/floorplan.tcl flow/beam_group/grid.tcl
	$(write_stamp)

$(BG)/1_floorplan.odb: $(BG)/stamps/floorplan
	$(call run_stage,flow/beam_group/floorplan.tcl,$(BG)/logs/1_floorplan.log,NETLIST=$(BG)/synth/beam_group.v)

$(BG)/stamps/place: FORCE $(BG)/stamps/floorplan flow/beam_group/place.tcl \
        constraints/beam_group_func.sdc | $(BG)/1_floorplan.odb
	$(write_stamp)

$(BG)/2_place.odb: $(BG)/stamps/place
	$(call run_stage,flow/beam_group/place.tcl,$(BG)/logs/2_place.log,SDC=constraints/beam_group_func.sdc)

# Views of the placed partition for the top, one corner a session
$(BG)/stamps/views: FORCE $(BG)/stamps/place flow/beam_group/abstract.tcl \
        flow/beam_group/timing_model.tcl | $(BG)/2_place.odb
	$(write_stamp)

$(BG)/views/beam_group.lef: $(BG)/stamps/views
	$(call run_stage,flow/beam_group/abstract.tcl,$(BG)/logs/abstract.log,)

$(BG)/views/beam_group_%.lib: $(BG)/stamps/views
	$(call run_stage,flow/beam_group/timing_model.tcl,$(BG)/logs/timing_model_$*.log,CORNER=$* SDC=constraints/beam_group_func.sdc)

# ============================================================================
# bif_top
# ============================================================================

synth-bif_top:     $(TOP)/synth/bif_top.v
floorplan-bif_top: $(TOP)/1_floorplan.odb
place-bif_top:     $(TOP)/2_place.odb

$(TOP)/stamps/floorplan: FORCE $(TOP)/synth/bif_top.v $(BG)/stamps/views $(FLOW_COMMON) \
        flow/bif_top/config.tcl flow/bif_top/floorplan.tcl flow/bif_top/grid.tcl \
        | $(BG)/views/beam_group.lef
	$(write_stamp)

$(TOP)/1_floorplan.odb: $(TOP)/stamps/floorplan
	$(call run_stage,flow/bif_top/floorplan.tcl,$(TOP)/logs/1_floorplan.log,NETLIST=$(TOP)/synth/bif_top.v)

$(TOP)/stamps/place: FORCE $(TOP)/stamps/floorplan flow/bif_top/place.tcl \
        constraints/bif_top_func.sdc | $(TOP)/1_floorplan.odb $(BG)/views/beam_group_SS.lib
	$(write_stamp)

$(TOP)/2_place.odb: $(TOP)/stamps/place
	$(call run_stage,flow/bif_top/place.tcl,$(TOP)/logs/2_place.log,SDC=constraints/bif_top_func.sdc)

# ============================================================================
# Checks
# ============================================================================

check-floorplan: check-floorplan-beam_group check-floorplan-bif_top

check-floorplan-beam_group: $(BG)/2_place.odb
	LEVEL=beam_group DEF=$(BG)/2_place.def openroad -exit scripts/check_floorplan.tcl \
	    > $(BG)/logs/check_floorplan.log 2>&1 || (grep -E "^(PASS|FAIL)|passed" $(BG)/logs/check_floorplan.log; exit 1)
	@grep -E "^(PASS|FAIL)|passed" $(BG)/logs/check_floorplan.log

check-floorplan-bif_top: $(TOP)/2_place.odb
	LEVEL=bif_top DEF=$(TOP)/2_place.def openroad -exit scripts/check_floorplan.tcl \
	    > $(TOP)/logs/check_floorplan.log 2>&1 || (grep -E "^(PASS|FAIL)|passed" $(TOP)/logs/check_floorplan.log; exit 1)
	@grep -E "^(PASS|FAIL)|passed" $(TOP)/logs/check_floorplan.log

# The partition through placement, as every landing runs it
ci-flow: place-beam_group check-floorplan-beam_group

# ============================================================================
# Pictures
# ============================================================================

PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl

pictures: $(BG)/pictures/2_place.png $(TOP)/pictures/2_place.png

$(BG)/pictures/%.png: $(BG)/%.odb
	@mkdir -p $(@D)
	LEVEL=beam_group DEF=$(BG)/$*.def IMAGE=$@ WIDTH=800 $(PICTURE) > $(BG)/logs/picture_$*.log 2>&1

$(TOP)/pictures/%.png: $(TOP)/%.odb
	@mkdir -p $(@D)
	LEVEL=bif_top DEF=$(TOP)/$*.def IMAGE=$@ WIDTH=2400 $(PICTURE) > $(TOP)/logs/picture_$*.log 2>&1

# ============================================================================
# Continuous integration
# ============================================================================

CI := build/ci

# Bench on both levels, the partition through placement with its checks,
# its placed netlist proved against the RTL, and early sign-off of both
ci:
	python3 -m pytest -q model
	$(MAKE) latency
	signoff run signoff/beam_group.toml --only lock,design,bench --out $(CI)/beam_group
	signoff run signoff/bif_top.toml --only lock,design,bench --out $(CI)/bif_top
	$(MAKE) ci-flow
	$(MAKE) eqcheck EQ_LEVEL=beam_group EQ_NETLIST=$(BG)/2_place.v EQ_WORK=$(CI)/eq_beam_group
	$(MAKE) views-beam_group synth-bif_top
	signoff run signoff/beam_group.toml --early $(BG)/2_place.def --out $(CI)/early_beam_group
	signoff run signoff/bif_top.toml --early $(TOP)/synth/bif_top.v --out $(CI)/early_bif_top
