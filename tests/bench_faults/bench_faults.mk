# ============================================================================
# bench_faults.mk  bad inputs of the benches' reset and flag checks
# ============================================================================

BENCH_FAULT_OUT ?= build/bench_faults

.PHONY: bench-faults register-reset-fault

# Every patched copy must fail its run
bench-faults:
	@failed=0; for name in $$(awk '!/^#/ && NF { print $$1 }' tests/bench_faults/cases.txt); do \
	    tests/bench_faults/run.sh $$name $(BENCH_FAULT_OUT) || failed=1; \
	done; exit $$failed

# make register-reset on a copy whose staged SEAM field keeps its value
# through a reset: both runs must fail, the first reset already reading
# the field unknown
REGISTER_RESET_FAULT_OUT ?= build/register_reset_fault

register-reset-fault:
	@rm -rf $(REGISTER_RESET_FAULT_OUT)
	@mkdir -p $(REGISTER_RESET_FAULT_OUT)
	@cp -r rtl $(REGISTER_RESET_FAULT_OUT)/rtl
	@patch --no-backup-if-mismatch -s $(REGISTER_RESET_FAULT_OUT)/rtl/top/reg_block.v \
	    tests/bench_faults/seam_reset_lost.patch \
	    || { echo "FAIL register-reset-fault: seam_reset_lost.patch does not apply"; exit 1; }
	@if $(MAKE) --no-print-directory register-reset REGISTER_RESET_RTL=$(REGISTER_RESET_FAULT_OUT)/rtl \
	        REGISTER_RESET_OUT=$(REGISTER_RESET_FAULT_OUT)/runs > $(REGISTER_RESET_FAULT_OUT)/result.log 2>&1; then \
	    cat $(REGISTER_RESET_FAULT_OUT)/result.log; \
	    echo "FAIL register-reset-fault: the bad copy passed"; exit 1; \
	fi
	@failed=0; for period in 0.941 0.870; do \
	    line=$$(grep "^FAIL register-reset at $$period ns" $(REGISTER_RESET_FAULT_OUT)/result.log); \
	    if [ -n "$$line" ] && grep -q "^ERROR .*SWEEP_MODE after the first reset of both pins: read 0x000x0080" \
	            $(REGISTER_RESET_FAULT_OUT)/runs/resets_$$period.log; then \
	        echo "PASS register-reset-fault at $$period ns, the bad copy failed: $$(grep -m 1 '^ERROR' $(REGISTER_RESET_FAULT_OUT)/runs/resets_$$period.log)"; \
	    else \
	        echo "FAIL register-reset-fault at $$period ns: not failed with SWEEP_MODE unknown after the first reset"; \
	        failed=1; \
	    fi; \
	done; exit $$failed
