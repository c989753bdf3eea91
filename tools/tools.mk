# ============================================================================
# tools.mk  team tool commands and their make rules
# ============================================================================

THREADS ?= 4

# ============================================================================
# Commands
# ============================================================================

SYNTH   = gatesyn
PNR     = laypnr -threads $(THREADS) -no_splash -exit
SIM     = poppy sim --threads $(THREADS)
EQCHECK = tools/eqcheck/run.sh

# Layout settings that only laypnr has, read by the top's stages
export LAYOUT_HOOK = tools/hooks/layout.tcl

# ============================================================================
# Synthesis
# ============================================================================

RTL_COMMON     = $(wildcard rtl/common/*.v)
RTL_BEAM_GROUP = $(wildcard rtl/beam_group/*.v)
RTL_TOP        = $(wildcard rtl/top/*.v)

# Timing view of the placed partition, read by the top's synthesis when set
PARTITION_LIB ?=

# $(call synthesize,LEVEL,PARTITION_LIB,SDC)
define synthesize
	@mkdir -p $(@D)
	@echo "synthesis of $(1)"
	@start=$$(date +%s); \
	$(SYNTH) tools/synth.tcl $(1) $(@D) $(THREADS) "$(2)" $(3) > $(@D)/synth.log 2>&1; \
	status=$$?; \
	echo "wall $$(( $$(date +%s) - start )) s" >> $(@D)/synth.log; \
	grep -E "ERROR|Error|FLOW-040|Vt share|^wall" $(@D)/synth.log; \
	exit $$status
endef

build/beam_group/synth/beam_group.v: tools/synth.tcl $(BG_SDC) $(RTL_COMMON) $(RTL_BEAM_GROUP)
	$(call synthesize,beam_group,,$(BG_SDC))

build/bif_top/synth/bif_top.v: tools/synth.tcl $(TOP_SDC) $(RTL_COMMON) $(RTL_TOP) rtl/beam_group/beam_group.v $(PARTITION_LIB)
	$(call synthesize,bif_top,$(PARTITION_LIB),$(TOP_SDC))

# ============================================================================
# Equivalence
# ============================================================================

# make eqcheck EQ_LEVEL=beam_group EQ_NETLIST=path/to/netlist.v
EQ_LEVEL   ?= beam_group
EQ_NETLIST ?= build/$(EQ_LEVEL)/synth/$(EQ_LEVEL).v
EQ_STAGES  ?= build/$(EQ_LEVEL)/synth/stages
EQ_WORK    ?= build/syn_work/eq_$(EQ_LEVEL)

.PHONY: eqcheck prove-placed-beam_group
eqcheck: $(EQ_NETLIST)
	$(EQCHECK) $(EQ_LEVEL) $(EQ_NETLIST) $(EQ_STAGES) $(EQ_WORK) $(THREADS)

# The placed partition netlist against the RTL, as every landing runs it
prove-placed-beam_group: build/beam_group/2_place.odb
	$(EQCHECK) beam_group build/beam_group/2_place.v build/beam_group/synth/stages build/ci/eq_beam_group $(THREADS)

# ============================================================================
# Pass-buffer latency
# ============================================================================

# The latency target checks the RTL alone. The netlist target checks the
# final netlists against the RTL and writes the table with both. The
# netlists and their probes are prepared in checks.mk.
LATENCY_FILES  ?= tests/latency/latency.f
LATENCY_BENCH  ?= tests/latency/bench.f
LATENCY_TABLE  ?= build/records/latency.rst
LATENCY_WORK   ?= build/latency
LATENCY_LIMIT  ?= 7
LATENCY_COMMIT ?= $(shell git describe --always --dirty 2>/dev/null)
LATENCY_PERIOD_PS ?= 941

LATENCY_SIM = $(SIM) --build-threads $(THREADS) --timescale 1ns/1ps

.PHONY: latency latency-netlist latency-rtl-run latency-netlist-run

latency: latency-rtl-run
	python3 scripts/latency_table.py --limit $(LATENCY_LIMIT) check $(LATENCY_WORK)/rtl/sim.log

latency-netlist: latency-rtl-run latency-netlist-run
	python3 scripts/latency_table.py --limit $(LATENCY_LIMIT) document \
	    --rtl $(LATENCY_WORK)/rtl/sim.log --netlist $(LATENCY_WORK)/netlist/sim.log \
	    --netlists $(LATENCY_WORK)/netlist/netlists.txt --commit "$(LATENCY_COMMIT)" $(LATENCY_TABLE)

latency-rtl-run:
	@mkdir -p $(LATENCY_WORK)/rtl
	@rm -f $(LATENCY_WORK)/rtl/sim.log
	@$(LATENCY_SIM) -f $(LATENCY_FILES) -f $(LATENCY_BENCH) --top latency_tb +period_ps=$(LATENCY_PERIOD_PS) \
	    > $(LATENCY_WORK)/rtl/sim.log 2>&1 \
	    || (tail -20 $(LATENCY_WORK)/rtl/sim.log; echo "FAIL RTL latency simulation"; exit 1)

latency-netlist-run: latency-probes
	@$(LATENCY_SIM) -f $(LATENCY_WORK)/netlist/design.f -f $(LATENCY_BENCH) --top latency_tb +period_ps=$(LATENCY_PERIOD_PS) \
	    > $(LATENCY_WORK)/netlist/sim.log 2>&1 \
	    || (tail -20 $(LATENCY_WORK)/netlist/sim.log; echo "FAIL netlist latency simulation"; exit 1)

# ============================================================================
# Scan shift and four-state reset simulations
# ============================================================================

# The netlists, the work folder and the preparing rules are in checks.mk
CHECKS_WORK ?= build/checks
RESET_FILES ?= tests/reset/reset.f

# $(call check_simulation,ARGUMENTS,LOG)
define check_simulation
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); \
	$(SIM) --timescale 1ns/1ps $(1) > $(2) 2>&1; \
	status=$$?; \
	echo "wall $$(( $$(date +%s) - start )) s" >> $(2); \
	grep -E "^(chain|MISMATCH|UNKNOWN|unknown|PASS|FAIL|wall)" $(2); \
	if [ $$status -ne 0 ] || ! grep -q "^PASS" $(2); then \
	    grep -q "^FAIL" $(2) || { tail -20 $(2); echo "FAIL $(2): simulator status $$status"; }; \
	    exit 1; \
	fi
endef

.PHONY: scan-shift-beam_group scan-shift-bif_top reset-rtl reset-netlist

scan-shift-beam_group: scan-trace-beam_group
	$(call check_simulation,-f tests/scan/scan.f -f $(CHECKS_WORK)/scan_beam_group/design.f --top scan_tb,$(CHECKS_WORK)/scan_beam_group/sim.log)

scan-shift-bif_top: scan-trace-bif_top
	$(call check_simulation,-f tests/scan/scan.f -f $(CHECKS_WORK)/scan_bif_top/design.f --top scan_tb,$(CHECKS_WORK)/scan_bif_top/sim.log)

reset-rtl:
	$(call check_simulation,-f $(RESET_FILES) -f tests/reset/bench.f --top reset_tb,$(CHECKS_WORK)/reset_rtl/sim.log)

reset-netlist: reset-models
	$(call check_simulation,$(CHECKS_WORK)/reset_netlist/cells.v $(TOP_NETLIST) $(PARTITION_NETLIST) -f tests/reset/bench.f --top reset_tb,$(CHECKS_WORK)/reset_netlist/sim.log)

# ============================================================================
# Register-reset bench
# ============================================================================

# The bench of tests/register_reset in four states, so that a register that
# no reset reaches reads unknown after the first reset, at the core period
# of each speed grade. The RTL files are those of the top's design file,
# taken from REGISTER_RESET_RTL, so that a patched copy can be run.
REGISTER_RESET_RTL ?= rtl
REGISTER_RESET_OUT ?= build/register_reset

.PHONY: register-reset

register-reset:
	@mkdir -p $(REGISTER_RESET_OUT)
	@files=$$(python3 -c "import json; print(' '.join(json.load(open('designs/bif_top.json'))['files']))" \
	    | sed 's#rtl/#$(REGISTER_RESET_RTL)/#g'); \
	[ -n "$$files" ] || { echo "FAIL register-reset: no RTL files in designs/bif_top.json"; exit 1; }; \
	failed=0; \
	for period in 0.941 0.870; do \
	    log=$(REGISTER_RESET_OUT)/resets_$$period.log; \
	    $(SIM) --timescale 1ns/1ps tests/reset/clock_gate_cell.v tb/models/sram_model.v \
	        tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v $$files \
	        tests/register_reset/register_reset_tb.sv --top register_reset_tb \
	        +test=resets +period_ns=$$period > $$log 2>&1; \
	    status=$$?; \
	    verdict=$$(grep "^BENCH " $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q "^ERROR" $$log; then \
	        echo "PASS register-reset at $$period ns, four states: $$(grep 'register reads compared' $$log)"; \
	    else \
	        echo "FAIL register-reset at $$period ns, four states: exit $$status, $${verdict:-no verdict}, first error: $$(grep -m 1 '^ERROR' $$log)"; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed

# ============================================================================
# Trial fix
# ============================================================================

# The patched copy is synthesized from inside the copy, so the synthesis
# script reads the patched sources by their usual paths
build/bif_top_trial/synth/bif_top.v: tools/synth.tcl build/bif_top_trial/src/stamp
	@mkdir -p $(@D)
	@echo "synthesis of bif_top, trial fix"
	@cd build/bif_top_trial/src && start=$$(date +%s); \
	$(SYNTH) $(CURDIR)/tools/synth.tcl bif_top $(CURDIR)/$(@D) $(THREADS) "" > $(CURDIR)/$(@D)/synth.log 2>&1; \
	status=$$?; \
	echo "wall $$(( $$(date +%s) - start )) s" >> $(CURDIR)/$(@D)/synth.log; \
	grep -E "ERROR|Error|FLOW-040|Vt share|^wall" $(CURDIR)/$(@D)/synth.log; \
	exit $$status
