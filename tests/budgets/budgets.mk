# ============================================================================
# budgets.mk  partition port budgets from the flat layout
# ============================================================================

BUDGET_WORK              ?= build/budgets$(BUDGET_GRADE)
BUDGET_TOP_NETLIST       ?= build/bif_top/final.v
BUDGET_TOP_SPEF          ?= build/bif_top/final.spef
BUDGET_PARTITION_NETLIST ?= build/beam_group/final.v
BUDGET_PARTITION_SPEF    ?= build/beam_group/final.spef
BUDGET_SUMMARY           ?= $(BUDGET_WORK)/budgets.rst
BUDGET_THREADS           ?= 2
BUDGET_JOBS              ?= 4
# Speed grade of the constraints: empty for the base grade, _1150 for 1.15 GHz
BUDGET_GRADE             ?=
# Session folder of another layout or grade, shown beside this one
BUDGET_COMPARE           ?=
BUDGET_SESSIONS          := func_SS func_FF shift_SS shift_FF

# Budgets judged, in ps, those of the partition's constraints in both grades
BUDGET_IN_MAX            ?= 450
BUDGET_OUT_MAX           ?= 600
BUDGET_IN_MIN            ?= 0
BUDGET_OUT_MIN           ?= 0
BUDGET_SHIFT_IN_MAX      ?= 5000
BUDGET_SHIFT_OUT_MAX     ?= 4000
BUDGET_SHIFT_IN_MIN      ?= 0
BUDGET_SHIFT_OUT_MIN     ?= -10

# Names of the layouts in the run record
BUDGET_LABEL             ?= the current layout
BUDGET_COMPARE_LABEL     ?= the compared layout

BUDGET_TIMER ?= sta -no_splash -exit -threads $(BUDGET_THREADS)

BUDGET_INPUTS := $(BUDGET_TOP_NETLIST) $(BUDGET_TOP_SPEF) $(BUDGET_PARTITION_NETLIST) $(BUDGET_PARTITION_SPEF) \
                 constraints/bif_top$(BUDGET_GRADE)_func.sdc constraints/bif_top$(BUDGET_GRADE)_shift.sdc

BUDGET_LIMITS = BUDGET_OUT_MAX=$(BUDGET_OUT_MAX) BUDGET_IN_MIN=$(BUDGET_IN_MIN) BUDGET_OUT_MIN=$(BUDGET_OUT_MIN) \
                BUDGET_SHIFT_IN_MAX=$(BUDGET_SHIFT_IN_MAX) BUDGET_SHIFT_OUT_MAX=$(BUDGET_SHIFT_OUT_MAX) \
                BUDGET_SHIFT_IN_MIN=$(BUDGET_SHIFT_IN_MIN) BUDGET_SHIFT_OUT_MIN=$(BUDGET_SHIFT_OUT_MIN)

.PHONY: partition-budgets partition-budget-sessions partition-budgets-open

# ============================================================================
# Budgets
# ============================================================================

# Four sessions side by side, then the summary, which fails on a missing
# session or pin group, a line it can't read, or a budget that does not
# hold in one of the four copies
partition-budgets:
	$(SUBMAKE) -j$(BUDGET_JOBS) partition-budget-sessions
	OUT=$(BUDGET_WORK) SUMMARY=$(BUDGET_SUMMARY) COMPARE=$(BUDGET_COMPARE) \
	LABEL="$(BUDGET_LABEL)" COMPARE_LABEL="$(BUDGET_COMPARE_LABEL)" \
	BUDGET_IN_MAX=$(BUDGET_IN_MAX) $(BUDGET_LIMITS) tclsh scripts/partition_budgets.tcl

partition-budget-sessions: $(BUDGET_SESSIONS:%=$(BUDGET_WORK)/%.tsv)

$(BUDGET_WORK)/inputs.sha256: $(BUDGET_INPUTS)
	@mkdir -p $(@D)
	sha256sum $^ > $@

$(BUDGET_WORK)/%.tsv: scripts/partition_budgets.tcl $(BUDGET_WORK)/inputs.sha256
	@mkdir -p $(@D)
	@rm -f $@
	@echo "partition budgets $*"
	@start=$$(date +%s); \
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT=$(BUDGET_WORK) GRADE=$(BUDGET_GRADE) \
	TOP_NETLIST=$(BUDGET_TOP_NETLIST) TOP_SPEF=$(BUDGET_TOP_SPEF) \
	PARTITION_NETLIST=$(BUDGET_PARTITION_NETLIST) PARTITION_SPEF=$(BUDGET_PARTITION_SPEF) \
	$(BUDGET_TIMER) scripts/partition_budgets.tcl > $(BUDGET_WORK)/$*.log 2>&1; \
	status=$$?; \
	echo "wall $$(( $$(date +%s) - start )) s" >> $(BUDGET_WORK)/$*.log; \
	if [ $$status -ne 0 ] || [ ! -f $@ ]; then \
	    rm -f $@; grep -v "^Warning 1212" $(BUDGET_WORK)/$*.log | tail -20; exit 1; \
	fi

# ============================================================================
# Bad inputs
# ============================================================================

# Copies of the sessions are judged three times: as they are, which must
# pass, with a 100 ps input budget, and without the shift session at FF,
# which must both fail
BUDGET_OPEN := $(BUDGET_WORK)/open

partition-budgets-open: partition-budget-sessions
	@rm -rf $(BUDGET_OPEN)
	@for case in judged tight missing; do \
	    mkdir -p $(BUDGET_OPEN)/$$case; \
	    cp $(BUDGET_SESSIONS:%=$(BUDGET_WORK)/%.tsv) $(BUDGET_SESSIONS:%=$(BUDGET_WORK)/%.rpt) $(BUDGET_OPEN)/$$case; \
	done
	@rm $(BUDGET_OPEN)/missing/shift_FF.tsv
	@failed=0; \
	for case in judged tight missing; do \
	    budget=$(BUDGET_IN_MAX); [ $$case = tight ] && budget=100; \
	    OUT=$(BUDGET_OPEN)/$$case BUDGET_IN_MAX=$$budget $(BUDGET_LIMITS) \
	        tclsh scripts/partition_budgets.tcl > $(BUDGET_OPEN)/$$case.log 2>&1; \
	    status=$$?; \
	    verdict=$$(grep -o "^PARTITION BUDGETS [A-Z]*" $(BUDGET_OPEN)/$$case.log); \
	    if [ $$case = judged ] && [ $$status -eq 0 ] && [ "$$verdict" = "PARTITION BUDGETS PASS" ]; then \
	        echo "partition budgets, sessions as they are: passed as they must"; \
	    elif [ $$case != judged ] && [ $$status -ne 0 ] && [ "$$verdict" = "PARTITION BUDGETS FAIL" ]; then \
	        echo "partition budgets, bad input $$case: failed as it must"; \
	        grep "^FAIL" $(BUDGET_OPEN)/$$case.log | head -3; \
	    else \
	        echo "partition budgets, $$case: exit $$status, $${verdict:-no verdict}"; failed=1; \
	    fi; \
	done; \
	exit $$failed
