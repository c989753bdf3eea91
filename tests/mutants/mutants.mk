# ============================================================================
# mutants.mk  mutant survivor pairs and proofs, outside CI
# ============================================================================

MUTANT_OUT   ?= build/mutants
MUTANT_KIT   := tests/mutants
MUTANT_LIMIT ?= 1200

MUTANTS      := $(shell awk '!/^\#/ && NF { print $$1 }' $(MUTANT_KIT)/mutants.txt)
PROOFS       := $(shell awk '$$2 == "proof" { print $$1 }' $(MUTANT_KIT)/proofs.txt)
OPEN_PROOFS  := $(shell awk '$$2 == "open" { print $$1 }' $(MUTANT_KIT)/proofs.txt)

.PHONY: mutant-pairs mutant-proofs mutant-proofs-open

# ============================================================================
# Copies
# ============================================================================

$(MUTANT_OUT)/copy/mutants.patch: $(MUTANT_KIT)/make_copy.py $(wildcard rtl/*/*.v)
	python3 $(MUTANT_KIT)/make_copy.py $(MUTANT_OUT)/copy

$(MUTANT_OUT)/pair_tb.sv: $(MUTANT_KIT)/make_pair.py tb/bif_tb.sv
	python3 $(MUTANT_KIT)/make_pair.py $@

$(MUTANT_OUT)/formal/stamp: $(MUTANT_KIT)/make_formal.py $(MUTANT_OUT)/copy/mutants.patch
	python3 $(MUTANT_KIT)/make_formal.py $(MUTANT_OUT)/copy/rtl $(MUTANT_OUT)/formal
	@touch $@

# ============================================================================
# Pairs
# ============================================================================

# Each mutant beside the RTL through the 26 bench runs. The target fails
# where a run fails to build or run, and reports the output differences.
mutant-pairs: $(MUTANTS:%=mutant-pair-%)
	@cat $(MUTANTS:%=$(MUTANT_OUT)/pairs/%/summary.txt)

mutant-pair-%: $(MUTANT_OUT)/copy/mutants.patch $(MUTANT_OUT)/pair_tb.sv
	@$(MUTANT_KIT)/pairs.sh $* $$(awk '$$1 == "$*" { print $$2 }' $(MUTANT_KIT)/mutants.txt) $(MUTANT_OUT)

# ============================================================================
# Proofs
# ============================================================================

# Every proof runs, and the target fails unless each outcome is the one
# recorded. The open set holds the bad inputs, each of which must fail.
mutant-proofs: $(PROOFS:%=mutant-proof-%)
	@$(MUTANT_KIT)/check.sh proof $(MUTANT_OUT)

mutant-proofs-open: $(OPEN_PROOFS:%=mutant-proof-%)
	@$(MUTANT_KIT)/check.sh open $(MUTANT_OUT)

mutant-proof-%: $(MUTANT_OUT)/formal/stamp
	@$(MUTANT_KIT)/prove.sh $* $(MUTANT_OUT) $(MUTANT_LIMIT)

# Top 109 and top 97 of the second draw, and their bad inputs
.PHONY: mutant-window mutant-window-open mutant-bridge mutant-bridge-open

mutant-window: $(MUTANT_OUT)/formal/stamp
	@$(MUTANT_KIT)/window.sh rule $(MUTANT_OUT) $(MUTANT_LIMIT)

mutant-window-open: $(MUTANT_OUT)/formal/stamp
	@$(MUTANT_KIT)/window.sh open $(MUTANT_OUT) $(MUTANT_LIMIT)

mutant-bridge:
	@$(MUTANT_KIT)/bridge.sh rule $(MUTANT_OUT) $(MUTANT_LIMIT)

mutant-bridge-open:
	@failed=0; for case in open capture free; do \
	    $(MUTANT_KIT)/bridge.sh $$case $(MUTANT_OUT) $(MUTANT_LIMIT) || failed=1; \
	done; exit $$failed
