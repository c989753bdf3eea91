# ============================================================================
# flags.mk  full-scale flag proof of reg_block
# ============================================================================

FLAG_OUT  ?= build/flag_proof
FLAG_KIT  := tests/flags
FLAG_OPEN := $(shell awk '!/^\#/ && $$2 == "open" { print $$1 }' $(FLAG_KIT)/cases.txt)

.PHONY: flag-proof flag-proof-open

# The revision 1.2 reg_block, which must be proved
flag-proof: eco-sources
	@$(FLAG_KIT)/prove.sh rule "$(ECO_SRC)" $(FLAG_OUT)

# Every bad input runs, and the target fails unless each of them fails
flag-proof-open: eco-sources
	@[ -n "$(FLAG_OPEN)" ] || { echo "flag-proof-open: no bad inputs in $(FLAG_KIT)/cases.txt"; exit 1; }
	@failed=0; \
	for name in $(FLAG_OPEN); do \
	    $(FLAG_KIT)/prove.sh $$name "$(ECO_SRC)" $(FLAG_OUT) || failed=1; \
	done; \
	exit $$failed
