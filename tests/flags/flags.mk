# ============================================================================
# flags.mk  full-scale flag proof of reg_block
# ============================================================================

FLAG_OUT  ?= build/flag_proof
FLAG_KIT  := tests/flags
FLAG_OPEN := $(shell awk '!/^\#/ && $$2 == "open" { print $$1 }' $(FLAG_KIT)/cases.txt)

.PHONY: flag-proof flag-proof-open

# The reg_block of the sources, which must be proved
flag-proof:
	@$(FLAG_KIT)/prove.sh rule . $(FLAG_OUT)

# Every bad input runs, and the target fails unless each of them fails
flag-proof-open:
	@[ -n "$(FLAG_OPEN)" ] || { echo "flag-proof-open: no bad inputs in $(FLAG_KIT)/cases.txt"; exit 1; }
	@failed=0; \
	for name in $(FLAG_OPEN); do \
	    $(FLAG_KIT)/prove.sh $$name . $(FLAG_OUT) || failed=1; \
	done; \
	exit $$failed
