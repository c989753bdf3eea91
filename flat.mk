# ============================================================================
# flat.mk  flat timing across both levels and the IR split
# ============================================================================

FLAT_WORK              ?= build/flat
FLAT_TOP_NETLIST       ?= build/bif_top/final.v
FLAT_TOP_SPEF          ?= build/bif_top/final.spef
FLAT_PARTITION_NETLIST ?= build/beam_group/final.v
FLAT_PARTITION_SPEF    ?= build/beam_group/final.spef
FLAT_THREADS           ?= 4
FLAT_SESSIONS          := func_SS func_FF shift_SS shift_FF

TIMER ?= sta -no_splash -exit -threads $(FLAT_THREADS)

.PHONY: flat-timing ir-split

# ============================================================================
# Flat timing
# ============================================================================

# One session a mode and corner, then the summary, which fails on any
# negative or missing slack. FLAT_TOP_SPEF=none times an unrouted top.
flat-timing: $(FLAT_SESSIONS:%=$(FLAT_WORK)/%.tsv)
	OUT=$(FLAT_WORK) tclsh scripts/flat_timing.tcl

$(FLAT_WORK)/%.tsv: scripts/flat_timing.tcl $(FLAT_TOP_NETLIST) $(filter-out none,$(FLAT_TOP_SPEF)) \
        $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF) constraints/bif_top_func.sdc constraints/bif_top_shift.sdc
	@mkdir -p $(@D)
	@echo "flat timing $*"
	@start=$$(date +%s); \
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT=$(FLAT_WORK) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	$(TIMER) scripts/flat_timing.tcl > $(FLAT_WORK)/$*.log 2>&1; \
	status=$$?; \
	echo "wall $$(( $$(date +%s) - start )) s" >> $(FLAT_WORK)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "^flat timing" $(FLAT_WORK)/$*.log; then \
	    rm -f $@; tail -20 $(FLAT_WORK)/$*.log; exit 1; \
	fi

# ============================================================================
# IR split
# ============================================================================

ir-split:
	python3 scripts/ir_split.py --partition build/signoff/beam_group/report.json \
	    --top build/signoff/bif_top/report.json
