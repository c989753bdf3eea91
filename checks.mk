# ============================================================================
# checks.mk  scan, reset, SLVT, latency, overflow and DRC stand-in checks
# ============================================================================

# Final netlists; the top's chains are stitched after its clock tree, so
# its placed netlist has no chains
PARTITION_NETLIST ?= build/beam_group/final.v
TOP_NETLIST       ?= build/bif_top/final.v
CHECKS_WORK       ?= build/checks

.PHONY: check-overflow checks check-scan check-reset check-reset-netlist check-slvt \
        scan-trace-beam_group scan-trace-bif_top reset-models \
        slvt-beam_group slvt-bif_top

checks: check-scan check-reset check-reset-netlist check-slvt

# ============================================================================
# Scan shift
# ============================================================================

check-scan: scan-shift-beam_group scan-shift-bif_top

scan-trace-beam_group:
	python3 scripts/scan_shift.py --level beam_group --netlist $(PARTITION_NETLIST) \
	    --out $(CHECKS_WORK)/scan_beam_group

scan-trace-bif_top:
	python3 scripts/scan_shift.py --level bif_top --netlist $(TOP_NETLIST) \
	    --partition $(PARTITION_NETLIST) --out $(CHECKS_WORK)/scan_bif_top

# ============================================================================
# Four-state reset
# ============================================================================

check-reset: reset-rtl

# The placed top with its partitions; scan_out is test data, not control
check-reset-netlist: reset-netlist

reset-models:
	python3 scripts/scan_shift.py --level bif_top --netlist $(TOP_NETLIST) \
	    --partition $(PARTITION_NETLIST) --out $(CHECKS_WORK)/reset_netlist --models-only

# ============================================================================
# SLVT share
# ============================================================================

check-slvt: slvt-beam_group slvt-bif_top

slvt-beam_group:
	tclsh scripts/slvt_share.tcl beam_group $(PARTITION_NETLIST)

slvt-bif_top:
	tclsh scripts/slvt_share.tcl bif_top $(TOP_NETLIST)

# ============================================================================
# Pass-buffer latency
# ============================================================================

# Final netlists, copied with their probes and cell models before the run
LATENCY_TOP_NETLIST       ?= build/bif_top/final.v
LATENCY_PARTITION_NETLIST ?= build/beam_group/final.v

.PHONY: latency-probes

latency-probes:
	@mkdir -p $(LATENCY_WORK)/netlist
	@rm -f $(LATENCY_WORK)/netlist/sim.log $(LATENCY_WORK)/netlist/netlists.txt
	python3 tests/latency/netlist_probes.py --top $(LATENCY_TOP_NETLIST) \
	    --partition $(LATENCY_PARTITION_NETLIST) --out $(LATENCY_WORK)/netlist
	python3 scripts/scan_shift.py --level bif_top --netlist $(LATENCY_WORK)/netlist/bif_top.v \
	    --partition $(LATENCY_WORK)/netlist/beam_group.v --out $(LATENCY_WORK)/netlist --models-only

# ============================================================================
# Global-route overflow
# ============================================================================

# The top's route stage writes its overflow before and after repair; both
# must be zero. The partition's stage stops on any overflow by itself.
OVERFLOW_REPORT ?= build/bif_top/reports/4_route.overflow

check-overflow:
	@test -s $(OVERFLOW_REPORT) || { echo "FAIL no overflow figures in $(OVERFLOW_REPORT)"; exit 1; }
	@awk 'NF != 2 || $$2 !~ /^[0-9]+$$/ { bad = 1; next } $$2 > 0 { over = 1 } { print "bif_top global route " $$1 ": " $$2 } \
	    END { if (bad || NR != 2) { print "FAIL unreadable overflow figures"; exit 1 } if (over) { print "FAIL overflow"; exit 1 } print "PASS" }' \
	    $(OVERFLOW_REPORT)

# ============================================================================
# Register clocks
# ============================================================================

# OpenROAD's timer, with the kit's Liberty as shipped, must give every
# register a rising clock edge in both modes. There a clock gate whose test
# enable is held at a constant 1 passes no rising edge, which the layout
# tool's timer does not show.
REGISTER_GRADE   ?=
REGISTER_WORK    ?= build/register_clocks$(REGISTER_GRADE)
REGISTER_SDC_DIR ?= constraints
REGISTER_TIMER   ?= openroad -no_splash -exit -threads 2

.PHONY: check-register-clocks register-clock-sessions register-clocks-fault

check-register-clocks:
	@$(SUBMAKE) -j4 register-clock-sessions
	@OUT=$(REGISTER_WORK) GRADE=$(REGISTER_GRADE) tclsh scripts/register_clocks.tcl

register-clock-sessions: $(foreach level,beam_group bif_top,$(foreach mode,func shift,$(REGISTER_WORK)/$(level)_$(mode).tsv))

# $(call register_session,LEVEL,NETLIST)
define register_session
	@mkdir -p $(@D)
	@rm -f $@
	@LEVEL=$(1) MODE=$* GRADE=$(REGISTER_GRADE) NETLIST=$(2) OUT=$(REGISTER_WORK) \
	SDC=$(REGISTER_SDC_DIR)/$(1)$(REGISTER_GRADE)_$*.sdc \
	$(REGISTER_TIMER) scripts/register_clocks.tcl > $(@D)/$(1)_$*.log 2>&1 \
	|| (rm -f $@; tail -20 $(@D)/$(1)_$*.log; exit 1)
endef

$(REGISTER_WORK)/beam_group_%.tsv: FORCE
	$(call register_session,beam_group,$(PARTITION_NETLIST))

$(REGISTER_WORK)/bif_top_%.tsv: FORCE
	$(call register_session,bif_top,$(TOP_NETLIST))

# The check on a bad input: shift constraints that hold scan_en at its
# port again must fail it
REGISTER_FAULT_WORK := build/register_clocks_fault$(REGISTER_GRADE)

register-clocks-fault:
	@rm -rf $(REGISTER_FAULT_WORK) && mkdir -p $(REGISTER_FAULT_WORK)/constraints
	@for level in beam_group bif_top; do \
	    cp constraints/$${level}$(REGISTER_GRADE)_func.sdc $(REGISTER_FAULT_WORK)/constraints/; \
	    sed 's/^\( *\)set_case_analysis 1 .*/\1set_case_analysis 1 [get_ports scan_en]/' \
	        constraints/$${level}$(REGISTER_GRADE)_shift.sdc > $(REGISTER_FAULT_WORK)/constraints/$${level}$(REGISTER_GRADE)_shift.sdc; \
	    grep -q '^ *set_case_analysis 1 \[get_ports scan_en\]' $(REGISTER_FAULT_WORK)/constraints/$${level}$(REGISTER_GRADE)_shift.sdc \
	        || { echo "FAIL register clocks fault: no case value to move in $${level} shift"; exit 1; }; \
	done
	@if $(SUBMAKE) check-register-clocks REGISTER_SDC_DIR=$(REGISTER_FAULT_WORK)/constraints \
	        REGISTER_WORK=$(REGISTER_FAULT_WORK)/sessions > $(REGISTER_FAULT_WORK)/check.log 2>&1; then \
	    cat $(REGISTER_FAULT_WORK)/check.log; echo "FAIL register clocks fault: the check passed with scan_en held at its port"; exit 1; \
	fi
	@grep "^FAIL register clocks" $(REGISTER_FAULT_WORK)/check.log
	@grep -q "have no rising clock edge" $(REGISTER_FAULT_WORK)/check.log \
	    || { cat $(REGISTER_FAULT_WORK)/check.log; echo "FAIL register clocks fault: the check failed for another reason"; exit 1; }
	@echo "PASS register clocks fault: the check fails with scan_en held at its port"
