# ============================================================================
# Makefile  Lacewing-BIF synthesis, layout, views and checks
# ============================================================================

# The layout closes at the 1.15 GHz grade and is signed off at both grades
GRADE   := _1150
BG_SDC  := constraints/beam_group$(GRADE)_func.sdc
TOP_SDC := constraints/bif_top$(GRADE)_func.sdc

include tools/tools.mk
include checks.mk
include flat.mk
include tests/mutants/mutants.mk
include tests/flags/flags.mk
include tests/bench_faults/bench_faults.mk
include tests/budgets/budgets.mk

export FLOW_HOME ?= /opt/orfs/flow

BG  := build/beam_group
TOP := build/bif_top

FLOW_COMMON := $(wildcard flow/common/*.tcl)

.PHONY: all ci signoff records ci-flow pictures check-floorplan clock-reports views views-bif_top \
        synth-beam_group floorplan-beam_group place-beam_group views-beam_group \
        cts-beam_group route-beam_group eco-beam_group final-beam_group \
        synth-bif_top floorplan-bif_top place-bif_top cts-bif_top route-bif_top eco-bif_top final-bif_top \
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
# GDS merge
# ============================================================================

PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_GDS  := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
SRAM_LEFS := $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram_256x128.lef

# $(call merge_gds,LEVEL,FOLDER,MACRO_LEFS,MACRO_GDS)
define merge_gds
	@echo "GDS of $(1)"
	@klayout -zz -r scripts/merge_gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
	    -rd def_file=$(2)/final.def -rd top=$(1) -rd empty='fakeram_.*' \
	    -rd lefs="$(KIT_LEFS) $(3)" -rd layouts="$(KIT_GDS) $(4)" -rd out=$(2)/final.gds \
	    > $(2)/logs/gds.log 2>&1 || (tail -20 $(2)/logs/gds.log; exit 1)
endef

# ============================================================================
# beam_group
# ============================================================================

synth-beam_group:     $(BG)/synth/beam_group.v
floorplan-beam_group: $(BG)/1_floorplan.odb
place-beam_group:     $(BG)/2_place.odb
cts-beam_group:       $(BG)/3_cts.odb
route-beam_group:     $(BG)/4_route.odb
eco-beam_group:       $(BG)/5_eco.odb
final-beam_group:     $(BG)/final.gds $(BG)/pictures/6_final.png
views-beam_group:     $(BG)/views/beam_group.lef $(BG)/views/beam_group_SS.lib $(BG)/views/beam_group_TT.lib \
                      $(BG)/views/beam_group_FF.lib $(BG)/final.v $(BG)/final.spef $(BG)/final.gds \
                      $(BG)/views/beam_group_func.sdc $(BG)/views/beam_group_shift.sdc \
                      $(BG)/views/beam_group_1150_func.sdc $(BG)/views/beam_group_1150_shift.sdc

$(BG)/stamps/floorplan: FORCE $(BG)/synth/beam_group.v $(FLOW_COMMON) \
        flow/beam_group/config.tcl flow/beam_group/floorplan.tcl flow/beam_group/grid.tcl
	$(write_stamp)

$(BG)/1_floorplan.odb: $(BG)/stamps/floorplan
	$(call run_stage,flow/beam_group/floorplan.tcl,$(BG)/logs/1_floorplan.log,NETLIST=$(BG)/synth/beam_group.v)

$(BG)/stamps/place: FORCE $(BG)/stamps/floorplan flow/beam_group/place.tcl \
        $(BG_SDC) | $(BG)/1_floorplan.odb
	$(write_stamp)

$(BG)/2_place.odb: $(BG)/stamps/place
	$(call run_stage,flow/beam_group/place.tcl,$(BG)/logs/2_place.log,SDC=$(BG_SDC))

$(BG)/stamps/cts: FORCE $(BG)/stamps/place flow/beam_group/cts.tcl | $(BG)/2_place.odb
	$(write_stamp)

$(BG)/3_cts.odb: $(BG)/stamps/cts
	$(call run_stage,flow/beam_group/cts.tcl,$(BG)/logs/3_cts.log,SDC=$(BG_SDC))

$(BG)/stamps/route: FORCE $(BG)/stamps/cts flow/beam_group/route.tcl | $(BG)/3_cts.odb
	$(write_stamp)

$(BG)/4_route.odb: $(BG)/stamps/route
	$(call run_stage,flow/beam_group/route.tcl,$(BG)/logs/4_route.log,SDC=$(BG_SDC))

$(BG)/stamps/eco: FORCE $(BG)/stamps/route flow/beam_group/eco.tcl | $(BG)/4_route.odb
	$(write_stamp)

$(BG)/5_eco.odb: $(BG)/stamps/eco
	$(call run_stage,flow/beam_group/eco.tcl,$(BG)/logs/5_eco.log,SDC=$(BG_SDC))

$(BG)/stamps/final: FORCE $(BG)/stamps/eco flow/beam_group/final.tcl | $(BG)/5_eco.odb
	$(write_stamp)

$(BG)/final.def $(BG)/final.v $(BG)/final.spef: $(BG)/6_final.odb
$(BG)/6_final.odb: $(BG)/stamps/final
	$(call run_stage,flow/beam_group/final.tcl,$(BG)/logs/6_final.log,SDC=$(BG_SDC))

# The SRAMs have no layout in the kit and stay empty cells
$(BG)/stamps/gds: FORCE $(BG)/stamps/final scripts/merge_gds.py | $(BG)/6_final.odb
	$(write_stamp)

$(BG)/final.gds: $(BG)/stamps/gds
	$(call merge_gds,beam_group,$(BG),$(SRAM_LEFS),)

# Views of the final partition for the top, one corner a session
$(BG)/stamps/views: FORCE $(BG)/stamps/final flow/beam_group/abstract.tcl \
        flow/beam_group/timing_model.tcl | $(BG)/6_final.odb
	$(write_stamp)

$(BG)/views/beam_group.lef: $(BG)/stamps/views
	$(call run_stage,flow/beam_group/abstract.tcl,$(BG)/logs/abstract.log,)

$(BG)/views/beam_group_%.lib: $(BG)/stamps/views
	$(call run_stage,flow/beam_group/timing_model.tcl,$(BG)/logs/timing_model_$*.log,CORNER=$* SDC=$(BG_SDC))

# Stand-alone constraints of each mode, as the timer writes them back
$(BG)/views/beam_group_%.sdc: $(BG)/stamps/views constraints/beam_group_%.sdc flow/common/write_constraints.tcl
	$(call run_stage,flow/common/write_constraints.tcl,$(BG)/logs/constraints_$*.log,LEVEL=beam_group MODE=$*)

# ============================================================================
# Clock reports
# ============================================================================

# Register latency by clock and each SRAM's clock lead against its window,
# one level, mode and corner a session. The summary writes the clock report
# and fails on a missing session or a lead outside its window. The sessions
# time the final layouts as they stand and run every time, because a
# dependence on the layouts would rebuild both levels from synthesis.
CLOCK_OUT      ?= build
CLOCK_TABLE    ?= build/records/clocks.rst
CLOCK_GRADE    ?=
CLOCK_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS FF,clock_$(mode)_$(corner)))

# Another layout of a level, for the ECO; empty takes the level's own
CLOCK_LAYOUT_beam_group ?=
CLOCK_LAYOUT_bif_top    ?=
CLOCK_SPEF_beam_group   ?=
CLOCK_SPEF_bif_top      ?=

clock-reports: $(foreach level,beam_group bif_top,$(CLOCK_SESSIONS:%=$(CLOCK_OUT)/$(level)/reports/%.tsv))
	OUT=$(CLOCK_OUT) TABLE=$(CLOCK_TABLE) tclsh scripts/clock_report.tcl

# $(call clock_session,LEVEL)
define clock_session
	@mkdir -p $(@D)
	@echo "clock report $(1) $*"
	@LEVEL=$(1) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT=$(CLOCK_OUT) GRADE=$(CLOCK_GRADE) \
	LAYOUT=$(CLOCK_LAYOUT_$(1)) SPEF=$(CLOCK_SPEF_$(1)) \
	$(PNR) scripts/clock_report.tcl > $(@D)/clock_$*.log 2>&1 \
	|| (rm -f $@; tail -20 $(@D)/clock_$*.log; exit 1)
endef

$(CLOCK_OUT)/beam_group/reports/clock_%.tsv: FORCE
	$(call clock_session,beam_group)

$(CLOCK_OUT)/bif_top/reports/clock_%.tsv: FORCE
	$(call clock_session,bif_top)

# ============================================================================
# bif_top
# ============================================================================

synth-bif_top:     $(TOP)/synth/bif_top.v
floorplan-bif_top: $(TOP)/1_floorplan.odb
place-bif_top:     $(TOP)/2_place.odb
cts-bif_top:       $(TOP)/3_cts.odb
route-bif_top:     $(TOP)/4_route.odb
eco-bif_top:       $(TOP)/5_eco.odb
final-bif_top:     $(TOP)/final.gds $(TOP)/pictures/6_final.png
views-bif_top:     $(TOP)/views/bif_top.lef $(TOP)/views/bif_top_SS.lib $(TOP)/views/bif_top_TT.lib \
                   $(TOP)/views/bif_top_FF.lib $(TOP)/final.v $(TOP)/final.spef $(TOP)/final.gds \
                   $(TOP)/views/bif_top_func.sdc $(TOP)/views/bif_top_shift.sdc \
                   $(TOP)/views/bif_top_1150_func.sdc $(TOP)/views/bif_top_1150_shift.sdc

$(TOP)/stamps/floorplan: FORCE $(TOP)/synth/bif_top.v $(BG)/stamps/views $(FLOW_COMMON) \
        flow/bif_top/config.tcl flow/bif_top/floorplan.tcl flow/bif_top/grid.tcl \
        | $(BG)/views/beam_group.lef $(BG)/views/beam_group_SS.lib $(BG)/views/beam_group_FF.lib \
          $(BG)/views/beam_group_TT.lib
	$(write_stamp)

$(TOP)/1_floorplan.odb: $(TOP)/stamps/floorplan
	$(call run_stage,flow/bif_top/floorplan.tcl,$(TOP)/logs/1_floorplan.log,NETLIST=$(TOP)/synth/bif_top.v)

$(TOP)/stamps/place: FORCE $(TOP)/stamps/floorplan flow/bif_top/place.tcl \
        $(TOP_SDC) | $(TOP)/1_floorplan.odb $(BG)/views/beam_group_SS.lib
	$(write_stamp)

$(TOP)/2_place.odb: $(TOP)/stamps/place
	$(call run_stage,flow/bif_top/place.tcl,$(TOP)/logs/2_place.log,SDC=$(TOP_SDC))

$(TOP)/stamps/cts: FORCE $(TOP)/stamps/place flow/bif_top/cts.tcl flow/bif_top/latency.tcl | $(TOP)/2_place.odb
	$(write_stamp)

$(TOP)/3_cts.odb: $(TOP)/stamps/cts
	$(call run_stage,flow/bif_top/cts.tcl,$(TOP)/logs/3_cts.log,SDC=$(TOP_SDC))

$(TOP)/stamps/route: FORCE $(TOP)/stamps/cts flow/bif_top/route.tcl flow/bif_top/constraints.tcl | $(TOP)/3_cts.odb
	$(write_stamp)

$(TOP)/4_route.odb: $(TOP)/stamps/route
	$(call run_stage,flow/bif_top/route.tcl,$(TOP)/logs/4_route.log,SDC=$(TOP_SDC))

$(TOP)/stamps/eco: FORCE $(TOP)/stamps/route flow/bif_top/eco.tcl flow/bif_top/port_slacks.tcl \
        scripts/open_parasitics.tcl | $(TOP)/4_route.odb
	$(write_stamp)

# The port inputs' slacks come from sessions of one corner each, as
# sign-off times them, on OpenROAD's extraction of the routed DEF as
# sign-off's, ahead of the ECO round
PORT_SPEF := $(TOP)/parasitics/5_eco_ports_open.spef
$(TOP)/5_eco.odb: $(TOP)/stamps/eco
	@mkdir -p $(TOP)/logs $(TOP)/parasitics
	@echo "scripts/open_parasitics.tcl"
	@LEVEL=bif_top DEF=$(TOP)/4_route.def SPEF=$(PORT_SPEF) openroad -no_splash -threads $(THREADS) -exit \
	    scripts/open_parasitics.tcl > $(TOP)/logs/5_eco_ports_parasitics.log 2>&1 || \
	    (tail -40 $(TOP)/logs/5_eco_ports_parasitics.log; exit 1)
	$(call run_stage,flow/bif_top/port_slacks.tcl,$(TOP)/logs/5_eco_ports_SS.log,CORNER=SS SDC=$(TOP_SDC) PORT_SPEF=$(PORT_SPEF))
	$(call run_stage,flow/bif_top/port_slacks.tcl,$(TOP)/logs/5_eco_ports_FF.log,CORNER=FF SDC=$(TOP_SDC) PORT_SPEF=$(PORT_SPEF))
	$(call run_stage,flow/bif_top/eco.tcl,$(TOP)/logs/5_eco.log,SDC=$(TOP_SDC) PORT_SPEF=$(PORT_SPEF))

$(TOP)/stamps/final: FORCE $(TOP)/stamps/eco flow/bif_top/final.tcl | $(TOP)/5_eco.odb
	$(write_stamp)

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/6_final.odb
$(TOP)/6_final.odb: $(TOP)/stamps/final
	$(call run_stage,flow/bif_top/final.tcl,$(TOP)/logs/6_final.log,SDC=$(TOP_SDC))

# Views of the final top for the chip, one corner a session
$(TOP)/stamps/views: FORCE $(TOP)/stamps/final $(BG)/stamps/views flow/bif_top/abstract.tcl \
        flow/bif_top/timing_model.tcl | $(TOP)/6_final.odb
	$(write_stamp)

$(TOP)/views/bif_top.lef: $(TOP)/stamps/views
	$(call run_stage,flow/bif_top/abstract.tcl,$(TOP)/logs/abstract.log,)

$(TOP)/views/bif_top_%.lib: $(TOP)/stamps/views
	$(call run_stage,flow/bif_top/timing_model.tcl,$(TOP)/logs/timing_model_$*.log,CORNER=$* SDC=$(TOP_SDC))

$(TOP)/views/bif_top_%.sdc: $(TOP)/stamps/views constraints/bif_top_%.sdc flow/common/write_constraints.tcl
	$(call run_stage,flow/common/write_constraints.tcl,$(TOP)/logs/constraints_$*.log,LEVEL=bif_top MODE=$*)

# The four partitions take their own merged layout, the banks stay empty
$(TOP)/stamps/gds: FORCE $(TOP)/stamps/final $(BG)/stamps/gds scripts/merge_gds.py | $(TOP)/6_final.odb $(BG)/final.gds
	$(write_stamp)

$(TOP)/final.gds: $(TOP)/stamps/gds
	$(call merge_gds,bif_top,$(TOP),$(SRAM_LEFS) $(BG)/views/beam_group.lef,$(BG)/final.gds)

# ============================================================================
# Checks
# ============================================================================

check-floorplan: check-floorplan-beam_group check-floorplan-bif_top

check-floorplan-beam_group: $(BG)/2_place.odb
	LEVEL=beam_group DEF=$(BG)/2_place.def openroad -exit scripts/check_floorplan.tcl \
	    > $(BG)/logs/check_floorplan.log 2>&1 || (grep -E "^(PASS|FAIL)|passed" $(BG)/logs/check_floorplan.log; exit 1)
	@grep -E "^(PASS|FAIL)|passed" $(BG)/logs/check_floorplan.log

# The top is checked as routed and filled
check-floorplan-bif_top: $(TOP)/final.def
	LEVEL=bif_top DEF=$(TOP)/final.def openroad -exit scripts/check_floorplan.tcl \
	    > $(TOP)/logs/check_floorplan.log 2>&1 || (grep -E "^(PASS|FAIL)|passed" $(TOP)/logs/check_floorplan.log; exit 1)
	@grep -E "^(PASS|FAIL)|passed" $(TOP)/logs/check_floorplan.log

# The partition through placement, as every landing runs it
ci-flow: place-beam_group check-floorplan-beam_group

# Hand-off views of both levels, each abstract held to its layout
views: views-beam_group views-bif_top
	python3 scripts/lef_check.py $(BG)/views/beam_group.lef $(BG)/final.def --supply-layer M6 --top-layer M6
	python3 scripts/lef_check.py $(TOP)/views/bif_top.lef $(TOP)/final.def --supply-layer M9 --top-layer M7

# ============================================================================
# Pictures
# ============================================================================

PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl

pictures: $(BG)/pictures/2_place.png $(BG)/pictures/6_final.png $(TOP)/pictures/2_place.png \
          $(TOP)/pictures/6_final.png $(TOP)/pictures/congestion_3_cts.png \
          $(BG)/pictures/spares.png $(TOP)/pictures/spares.png

# Each level's final layout with its spare cells marked
# $(call spare_picture,LEVEL,FOLDER,PIXELS_PER_UM)
define spare_picture
	@mkdir -p $(@D)
	awk -F'\t' 'NR > 1 { print $$1 }' $(2)/reports/spares.tsv > $(2)/pictures/spares.txt
	LEVEL=$(1) DEF=$(2)/6_final.def HIGHLIGHT=$(2)/pictures/spares.txt BOXES=$(2)/pictures/spares.csv \
	    openroad -exit scripts/highlight_picture.tcl > $(2)/logs/picture_spares.log 2>&1
	python3 scripts/highlight_picture.py $(2)/pictures/spares.csv $@ $(3)
endef

$(BG)/pictures/spares.png: $(BG)/6_final.odb scripts/highlight_picture.tcl scripts/highlight_picture.py
	$(call spare_picture,beam_group,$(BG),8)

$(TOP)/pictures/spares.png: $(TOP)/6_final.odb scripts/highlight_picture.tcl scripts/highlight_picture.py
	$(call spare_picture,bif_top,$(TOP),4)

$(BG)/pictures/%.png: $(BG)/%.odb
	@mkdir -p $(@D)
	LEVEL=beam_group DEF=$(BG)/$*.def IMAGE=$@ WIDTH=800 $(PICTURE) > $(BG)/logs/picture_$*.log 2>&1

# Global-route usage of each gcell on the database that the route stage
# starts from. The picture session needs the viewer's data model, hence
# -gui on an offscreen display.
$(TOP)/pictures/congestion_%.png: $(TOP)/%.odb scripts/congestion_picture.tcl scripts/congestion_picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEVEL=bif_top DEF=$(TOP)/$*.def GRID=$(TOP)/pictures/congestion_$*.csv \
	    openroad -gui -exit scripts/congestion_picture.tcl > $(TOP)/logs/congestion_$*.log 2>&1
	python3 scripts/congestion_picture.py $(TOP)/pictures/congestion_$*.csv $@ 3

$(TOP)/pictures/%.png: $(TOP)/%.odb
	@mkdir -p $(@D)
	LEVEL=bif_top DEF=$(TOP)/$*.def IMAGE=$@ WIDTH=2400 $(PICTURE) > $(TOP)/logs/picture_$*.log 2>&1

# ============================================================================
# Continuous integration
# ============================================================================

CI := build/ci

# Steps that make itself runs are called through SUBMAKE, so that a dry run
# (make -n) prints them and starts nothing
SUBMAKE = $(MAKE) --no-print-directory

# Bench on both levels with mutants, the bench at the 1.15 GHz grade's
# period, the flag proof, the partition through placement with its checks,
# its placed netlist proved against the RTL, and early sign-off of both
# levels in both grades
ci:
	python3 -m pytest -q model
	$(SUBMAKE) latency
	signoff run signoff/beam_group.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI)/beam_group
	signoff run signoff/bif_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI)/bif_top
	signoff run signoff/beam_group_1150.toml --only design,bench -j 8 --out $(CI)/beam_group_1150
	signoff run signoff/bif_top_1150.toml --only design,bench -j 8 --out $(CI)/bif_top_1150
	$(SUBMAKE) register-reset register-reset-fault
	$(SUBMAKE) flag-proof flag-proof-open
	$(SUBMAKE) ci-flow
	$(SUBMAKE) prove-placed-beam_group
	$(SUBMAKE) views-beam_group synth-bif_top
	signoff run signoff/beam_group.toml --early $(BG)/2_place.def --out $(CI)/early_beam_group
	signoff run signoff/bif_top.toml --early $(TOP)/synth/bif_top.v --out $(CI)/early_bif_top
	signoff run signoff/beam_group_1150.toml --early $(BG)/2_place.def --out $(CI)/early_beam_group_1150
	signoff run signoff/bif_top_1150.toml --early $(TOP)/synth/bif_top.v --out $(CI)/early_bif_top_1150
	@echo "ci: 16 passed, 0 failed"

# ============================================================================
# Sign-off inputs
# ============================================================================

# Bump feed points of the top's grid, from its floorplan
signoff/bif_top.feeds.toml: $(TOP)/1_floorplan.odb scripts/supply_feeds.tcl
	DEF=$(TOP)/1_floorplan.def TOML=$@ openroad -exit scripts/supply_feeds.tcl > $(TOP)/logs/supply_feeds.log 2>&1

# ============================================================================
# Sign-off
# ============================================================================

# Both levels from the sources to GDS, each signed off, and every project
# check on the result. All steps run, and the target fails if any of them
# failed.
SIGNOFF_JOBS ?= 8

.PHONY: signoff

signoff: final-beam_group views-beam_group final-bif_top signoff/bif_top.feeds.toml
	@echo "revision 3.2: sign-off of beam_group and bif_top at 941 and 870 ps"; \
	failed=""; \
	signoff run signoff/beam_group.toml -j $(SIGNOFF_JOBS) || failed="$$failed beam_group"; \
	signoff run signoff/beam_group_1150.toml -j $(SIGNOFF_JOBS) || failed="$$failed beam_group_1150"; \
	signoff run signoff/bif_top.toml -j $(SIGNOFF_JOBS) || failed="$$failed bif_top"; \
	signoff run signoff/bif_top_1150.toml -j $(SIGNOFF_JOBS) || failed="$$failed bif_top_1150"; \
	$(SUBMAKE) rtl-release-2.0 || failed="$$failed rtl"; \
	$(SUBMAKE) flag-proof flag-proof-open || failed="$$failed flag-proof"; \
	$(SUBMAKE) mutant-window mutant-window-open mutant-bridge mutant-bridge-open || failed="$$failed mutant-proofs"; \
	$(SUBMAKE) register-reset register-reset-fault || failed="$$failed register-reset"; \
	$(SUBMAKE) bench-faults || failed="$$failed bench-faults"; \
	$(SUBMAKE) register-clocks-fault || failed="$$failed register-clocks-fault"; \
	$(SUBMAKE) -k checks PARTITION_NETLIST=$(BG)/final.v TOP_NETLIST=$(TOP)/final.v || failed="$$failed checks"; \
	$(SUBMAKE) grade-checks || failed="$$failed grade-checks"; \
	$(SUBMAKE) grade-checks CHECK_GRADE=_1150 || failed="$$failed grade-checks_1150"; \
	$(SUBMAKE) check-floorplan || failed="$$failed floorplan"; \
	$(SUBMAKE) check-overflow || failed="$$failed overflow"; \
	$(SUBMAKE) check-spares check-spares-open || failed="$$failed spares"; \
	$(SUBMAKE) views || failed="$$failed views"; \
	$(SUBMAKE) liberty-check || failed="$$failed liberty-check"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step of revision 3.2 passed"

# ============================================================================
# RTL of release 2.0
# ============================================================================

# Revision 3.0 takes its speed grade from the layout alone. Its RTL must be
# that of release 2.0 file by file, so that every register is the same.
RTL_BASE ?= 2ed315f

.PHONY: rtl-release-2.0

rtl-release-2.0:
	@git cat-file -e $(RTL_BASE)^{commit} || { echo "FAIL rtl: commit $(RTL_BASE) is not in this clone"; exit 1; }
	@git diff --quiet $(RTL_BASE) -- rtl || { git diff --stat $(RTL_BASE) -- rtl; echo "FAIL rtl: rtl/ differs from $(RTL_BASE)"; exit 1; }
	@echo "PASS rtl: rtl/ equals that of $(RTL_BASE), $$(git ls-files rtl | wc -l) files"

# ============================================================================
# Checks of one speed grade
# ============================================================================

# The checks that depend on the clock, run once a grade: empty for the base
# grade, _1150 for 1.15 GHz. Each grade writes its own records.
CHECK_GRADE ?=
CHECK_PERIOD_PS = $(if $(CHECK_GRADE),870,941)

.PHONY: grade-checks

grade-checks:
	@failed=""; \
	$(SUBMAKE) latency-netlist LATENCY_PERIOD_PS=$(CHECK_PERIOD_PS) LATENCY_WORK=build/latency$(CHECK_GRADE) \
	    LATENCY_TABLE=build/records/latency$(CHECK_GRADE).rst || failed="$$failed latency"; \
	$(SUBMAKE) clock-reports CLOCK_GRADE=$(CHECK_GRADE) CLOCK_OUT=build/clock$(CHECK_GRADE) \
	    CLOCK_TABLE=build/records/clocks$(CHECK_GRADE).rst || failed="$$failed clock-reports"; \
	$(SUBMAKE) flat-timing FLAT_GRADE=$(CHECK_GRADE) FLAT_WORK=build/flat$(CHECK_GRADE) \
	    FLAT_SUMMARY=build/records/flat_timing$(CHECK_GRADE).rst || failed="$$failed flat-timing"; \
	$(SUBMAKE) partition-budgets partition-budgets-open BUDGET_GRADE=$(CHECK_GRADE) || failed="$$failed partition-budgets"; \
	$(SUBMAKE) ir-split IR_GRADE=$(CHECK_GRADE) || failed="$$failed ir-split"; \
	$(SUBMAKE) check-register-clocks REGISTER_GRADE=$(CHECK_GRADE) || failed="$$failed register-clocks"; \
	if [ -n "$$failed" ]; then echo "grade$(CHECK_GRADE) checks failed:$$failed"; exit 1; fi; \
	echo "grade$(CHECK_GRADE) checks passed"

# ============================================================================
# Records
# ============================================================================

# The checks write their records under build/records and leave the checkout
# as it was. This target copies them into the documents, and refuses a
# missing record or one that names a commit with local changes, since the
# record must name the commit of its inputs.
RECORDS := build/records/clocks.rst:doc/clocks.rst \
           build/records/clocks_1150.rst:doc/clocks_1150.rst \
           build/records/latency.rst:doc/latency.rst \
           build/records/latency_1150.rst:doc/latency_1150.rst \
           build/records/flat_timing.rst:runs/flat_timing.rst \
           build/records/flat_timing_1150.rst:runs/flat_timing_1150.rst

records:
	@for pair in $(RECORDS); do \
	    source=$${pair%%:*}; target=$${pair##*:}; \
	    if [ ! -f $$source ]; then echo "records: $$source is missing"; exit 1; fi; \
	    if grep -q -- "-dirty" $$source; then echo "records: $$source names a commit with local changes"; exit 1; fi; \
	    cp $$source $$target; echo "records: $$target from $$source"; \
	done
include tests/spares/spares.mk
include trial/trial.mk
