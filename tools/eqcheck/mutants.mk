# ============================================================================
# mutants.mk  equivalence of a surviving mutant with the RTL
# ============================================================================

# make -f tools/eqcheck/mutants.mk prove-mutant MUTANT=top-105
THREADS     ?= 4
MUTANT      ?= top-105
MUTANT_WORK ?= build/syn_work/mutant_$(MUTANT)

.PHONY: prove-mutant
prove-mutant:
	tools/eqcheck/mutant.sh $(MUTANT) $(MUTANT_WORK) $(THREADS)
