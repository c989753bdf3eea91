# ============================================================================
# spares.mk  spare-cell check of both levels and its bad inputs
# ============================================================================

SPARE_OUT             ?= build/spares
SPARE_KIT             := tests/spares
SPARE_LEVELS          := beam_group bif_top
SPARE_DEF_beam_group  ?= build/beam_group/final.def
SPARE_LIST_beam_group ?= build/beam_group/reports/spares.tsv
SPARE_DEF_bif_top     ?= build/bif_top/final.def
SPARE_LIST_bif_top    ?= build/bif_top/reports/spares.tsv

.PHONY: check-spares check-spares-open

# Both levels run, and the target fails if either fails
check-spares:
	@failed=0; \
	$(foreach level,$(SPARE_LEVELS), \
	    python3 scripts/spare_check.py --level $(level) --def $(SPARE_DEF_$(level)) \
	        --list $(SPARE_LIST_$(level)) --report $(SPARE_OUT)/$(level)/spare_check.txt || failed=1;) \
	exit $$failed

# Every bad input of both levels must fail the check
check-spares-open:
	@failed=0; \
	$(foreach level,$(SPARE_LEVELS), \
	    python3 $(SPARE_KIT)/bad_inputs.py --level $(level) --def $(SPARE_DEF_$(level)) \
	        --list $(SPARE_LIST_$(level)) --out $(SPARE_OUT)/open/$(level) || failed=1;) \
	exit $$failed
