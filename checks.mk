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
