# ============================================================================
# eco.mk  revision 1.2 sources, patched onto a copy of the 1.1 tree
# ============================================================================

ECO     := build/bif_top_eco
ECO_SRC := $(ECO)/src

ECO_PATCHES := $(wildcard eco/*.patch)
ECO_BASE    := $(wildcard rtl/*/*.v tb/*.sv tb/models/*.v model/*.py constraints/bif_top_*.sdc)

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/stamp

# The copy holds the 1.1 sources with every patch applied, rebuilt whole
# when a patch or a source changes
$(ECO_SRC)/stamp: $(ECO_PATCHES) $(ECO_BASE)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model constraints $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@echo "eco sources: $(notdir $(ECO_PATCHES))"
	@touch $@
