# ============================================================================
# bench_faults.mk  bad inputs of the testbench's reset and flag checks
# ============================================================================

BENCH_FAULT_OUT ?= build/bench_faults

.PHONY: bench-faults

# Every patched copy must fail its run
bench-faults:
	@failed=0; for name in $$(awk '!/^#/ && NF { print $$1 }' tests/bench_faults/cases.txt); do \
	    tests/bench_faults/run.sh $$name $(BENCH_FAULT_OUT) || failed=1; \
	done; exit $$failed
