# ============================================================================
# flat.mk  flat timing, timing view check and the IR split
# ============================================================================

FLAT_WORK              ?= build/flat
FLAT_TOP_NETLIST       ?= build/bif_top/final.v
FLAT_TOP_SPEF          ?= build/bif_top/final.spef
FLAT_PARTITION_NETLIST ?= build/beam_group/final.v
FLAT_PARTITION_SPEF    ?= build/beam_group/final.spef
FLAT_SUMMARY           ?= build/records/flat_timing.rst
FLAT_THREADS           ?= 4
FLAT_JOBS              ?= 2
# Speed grade of the constraints: empty for the base grade, _1150 for 1.15 GHz
FLAT_GRADE             ?=
FLAT_SESSIONS          := func_SS func_FF shift_SS shift_FF

TIMER ?= sta -no_splash -exit -threads $(FLAT_THREADS)

FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(filter-out none,$(FLAT_TOP_SPEF)) \
               $(FLAT_PARTITION_NETLIST) $(filter-out none,$(FLAT_PARTITION_SPEF)) \
               constraints/bif_top$(FLAT_GRADE)_func.sdc constraints/bif_top$(FLAT_GRADE)_shift.sdc

.PHONY: flat-timing flat-sessions liberty-check liberty-sessions ir-split

# ============================================================================
# Flat timing
# ============================================================================

# Two sessions side by side, then the summary, which fails on any negative
# or missing slack, on a loaded net without parasitics and on any finding
# of check_setup. A SPEF of none leaves its level unextracted and fails.
flat-timing:
	$(SUBMAKE) -j$(FLAT_JOBS) flat-sessions
	OUT=$(FLAT_WORK) SUMMARY=$(FLAT_SUMMARY) tclsh scripts/flat_timing.tcl

flat-sessions: $(FLAT_SESSIONS:%=$(FLAT_WORK)/%.tsv)

$(FLAT_WORK)/inputs.sha256: $(FLAT_INPUTS)
	@mkdir -p $(@D)
	sha256sum $^ > $@

$(FLAT_WORK)/%.tsv: scripts/flat_timing.tcl $(FLAT_WORK)/inputs.sha256
	@mkdir -p $(@D)
	@rm -f $@
	@echo "flat timing $*"
	@start=$$(date +%s); \
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT=$(FLAT_WORK) GRADE=$(FLAT_GRADE) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	$(TIMER) scripts/flat_timing.tcl > $(FLAT_WORK)/$*.log 2>&1; \
	status=$$?; \
	echo "wall $$(( $$(date +%s) - start )) s" >> $(FLAT_WORK)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "^flat timing" $(FLAT_WORK)/$*.log; then \
	    rm -f $@; grep -v "^Warning 1212" $(FLAT_WORK)/$*.log | tail -20; exit 1; \
	fi

# ============================================================================
# Timing view check
# ============================================================================

# Each level's Liberty views against its extracted netlist, flat at the
# top. Every session runs on every call, and a missing view fails.
LIBERTY_WORK     ?= build/liberty_check
LIBERTY_SESSIONS ?= beam_group_SS beam_group_FF beam_group_TT bif_top_SS bif_top_FF bif_top_TT

VIEWS_beam_group ?= build/beam_group/views
VIEWS_bif_top    ?= build/bif_top/views

LIBERTY_POINTS   := slew0 slew40

# Session names read level_corner_point
liberty_words  = $(subst _, ,$(1))
liberty_point  = $(lastword $(call liberty_words,$(1)))
liberty_corner = $(word $(words $(call liberty_words,$(1))),x $(call liberty_words,$(1)))
liberty_level  = $(patsubst %_$(call liberty_corner,$(1))_$(call liberty_point,$(1)),%,$(1))

liberty-check:
	@$(SUBMAKE) -k -j$(FLAT_JOBS) liberty-sessions; sessions=$$?; \
	OUT=$(LIBERTY_WORK) SESSIONS="$(LIBERTY_SESSIONS)" tclsh scripts/liberty_check.tcl; summary=$$?; \
	[ $$sessions -eq 0 ] && [ $$summary -eq 0 ]

liberty-sessions: $(foreach session,$(LIBERTY_SESSIONS),$(LIBERTY_POINTS:%=$(LIBERTY_WORK)/$(session)_%.tsv))

$(LIBERTY_WORK)/%.tsv: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@echo "liberty check $*"
	@LEVEL=$(call liberty_level,$*) CORNER=$(call liberty_corner,$*) POINT=$(call liberty_point,$*) \
	OUT=$(LIBERTY_WORK) VIEWS=$(VIEWS_$(call liberty_level,$*)) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	$(TIMER) scripts/liberty_check.tcl > $(LIBERTY_WORK)/$*.log 2>&1 \
	|| (grep -v "^Warning 1212" $(LIBERTY_WORK)/$*.log | tail -5; exit 1)

# ============================================================================
# IR split
# ============================================================================

# Each grade's sign-off gives its own power and drop
IR_GRADE ?=

ir-split:
	python3 scripts/ir_split.py --partition build/signoff/beam_group$(IR_GRADE)/report.json \
	    --top build/signoff/bif_top$(IR_GRADE)/report.json

# ============================================================================
# Ingress window
# ============================================================================

# Setup at SS and hold at FF of each rin_* input, flat, in both modes
WINDOW_WORK     ?= build/ingress_window
WINDOW_VIEW     ?= flat
WINDOW_VIEWS    ?= build/beam_group/views
WINDOW_SESSIONS := func_SS func_FF shift_SS shift_FF

.PHONY: ingress-window ingress-window-sessions

ingress-window:
	$(SUBMAKE) -j$(FLAT_JOBS) ingress-window-sessions
	OUT=$(WINDOW_WORK) tclsh scripts/ingress_window.tcl

ingress-window-sessions: $(WINDOW_SESSIONS:%=$(WINDOW_WORK)/%.tsv)

$(WINDOW_WORK)/%.tsv: scripts/ingress_window.tcl $(FLAT_INPUTS)
	@mkdir -p $(@D)
	@rm -f $@
	@echo "ingress window $*"
	@MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT=$(WINDOW_WORK) GRADE=$(FLAT_GRADE) \
	VIEW=$(WINDOW_VIEW) PARTITION_VIEWS=$(WINDOW_VIEWS) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	$(TIMER) scripts/ingress_window.tcl > $(WINDOW_WORK)/$*.log 2>&1 \
	|| (rm -f $@; grep -v "^Warning 1212" $(WINDOW_WORK)/$*.log | tail -20; exit 1)

# ============================================================================
# Ingress ports as sign-off times them
# ============================================================================

# Setup at SS and hold at FF of every endpoint that a functional input
# reaches, each corner in a session of its own on OpenROAD's extraction of
# the final top, as sign-off's parasitics are, with the top's constraints
# alone (port budgets from the top's own registers). PORTS_LABEL names the
# layout in the table.
PORTS_WORK  ?= build/ingress_ports
PORTS_DEF   ?= $(TOP)/final.def
PORTS_DB    ?= $(TOP)/6_final.odb
PORTS_SDC   ?= $(TOP_SDC)
PORTS_LABEL ?= final

.PHONY: ingress-ports
ingress-ports:
	@mkdir -p $(PORTS_WORK)
	LEVEL=bif_top DEF=$(PORTS_DEF) SPEF=$(PORTS_WORK)/final_open.spef openroad -no_splash -threads $(THREADS) \
	    -exit scripts/open_parasitics.tcl > $(PORTS_WORK)/extraction.log 2>&1 || (tail -20 $(PORTS_WORK)/extraction.log; exit 1)
	$(call run_stage,flow/bif_top/port_slacks.tcl,$(PORTS_WORK)/ports_SS.log,CORNER=SS SDC=$(PORTS_SDC) \
	    PORT_SPEF=$(PORTS_WORK)/final_open.spef DB=$(PORTS_DB) OUT=$(PORTS_WORK)/ports_SS)
	$(call run_stage,flow/bif_top/port_slacks.tcl,$(PORTS_WORK)/ports_FF.log,CORNER=FF SDC=$(PORTS_SDC) \
	    PORT_SPEF=$(PORTS_WORK)/final_open.spef DB=$(PORTS_DB) OUT=$(PORTS_WORK)/ports_FF)
	python3 scripts/port_table.py --label $(PORTS_LABEL) --setup $(PORTS_WORK)/ports_SS \
	    --hold $(PORTS_WORK)/ports_FF --out $(PORTS_WORK)/ingress_ports.tsv
