# ----------------------------------------------------------------------------
# eco1.mk  Functional ECO 1 (revision 2) on release 1.2's routed database
# ----------------------------------------------------------------------------
# Included from the top Makefile after flow/flow.mk. The frozen RTL and bench
# stay as they are: the patches in eco/ are applied to copies under
# $(ECO1_BUILD)/src, whose synthesis is the ECO's reference netlist. The
# ECO itself (eco/eco1.tcl) edits release 1.2's final database, and the
# final stage, GDS and hand-off views are those of the block's flow, run on
# its result in a build folder of its own.

ECO1_NAME    := tosb_eco1
ECO1_BUILD   := build/$(ECO1_NAME)
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_STAMPS  := $(ECO1_BUILD)/stamps
ECO1_JSON    := $(ECO1_BUILD)/design.json
ECO1_CONFIG  := signoff/$(ECO1_NAME).toml
ECO1_PATCHES := eco/rtl.patch eco/tb.patch
# Release 1.2's build folder, also when the block's flow runs in the ECO's
ECO1_BLOCK   ?= $(FLOW_BUILD)
ECO1_BASE    := $(ECO1_BLOCK)/final/$(FLOW_DESIGN).odb
# Bench runs that only the patched bench has
ECO1_RUNS    :=

# The block's flow, pointed at the ECO's build folder
ECO1_FLOW     = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_BUILD) FLOW_DESIGN_JSON=$(ECO1_JSON) ECO1_BLOCK=$(ECO1_BLOCK)

.PHONY: eco1-sources eco1-synth

# ============================================================================
# Patched sources and their synthesis
# ============================================================================
$(ECO1_STAMPS)/src: flow-force
	@mkdir -p $(ECO1_STAMPS)
	$(call flow_stamp,$@,$(ECO1_PATCHES) eco/design_json.py design.json \
	  $(shell find rtl tb -type f | sort),$(ECO1_RUNS))

$(ECO1_JSON): $(ECO1_STAMPS)/src
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  test ! -s $$patch || patch -s -p1 -d $(ECO1_SRC) < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	$(FLOW_PYTHON) eco/design_json.py design.json $(ECO1_SRC) $@ $(ECO1_RUNS)
	@echo "eco1: sources patched in $(ECO1_SRC)"

eco1-sources: $(ECO1_JSON)

eco1-synth: $(ECO1_JSON)
	@$(ECO1_FLOW) $(ECO1_BUILD)/1_synth.v

# ============================================================================
# The ECO on release 1.2's final database
# ============================================================================
# The router's result depends on the thread count, so the stage keeps the
# count of its recorded run: 13, as the block's own ECO stage.
ECO1_THREADS     ?= 13
ECO1_HOLD_MARGIN := 6
ECO1_LOGS        := $(ECO1_BUILD)/logs
ECO1_REPORTS     := $(ECO1_BUILD)/reports
ECO1_DB          := $(ECO1_BUILD)/9_eco1.odb
ECO1_SPEF        := $(ECO1_BLOCK)/final/$(FLOW_DESIGN)_slow.spef $(ECO1_BLOCK)/final/$(FLOW_DESIGN)_fast.spef
# Release 1.2's router markers as its ECO stage read them after the route.
# The final database adds only fill, and a check of it read the same 428.
ECO1_MARKERS     := $(ECO1_BLOCK)/reports/7_eco_drc_after.rpt
# The routed patch before the steered relays, and the relays' thread
# count, that of the scratch trial that cleared them (run 18)
ECO1_ROUNDS_DB   := $(ECO1_BUILD)/9_eco1_rounds.odb
ECO1_STEER_THREADS := 4

$(ECO1_STAMPS)/9_eco1: $(ECO1_BASE) flow-force
	@mkdir -p $(ECO1_STAMPS)
	$(call flow_stamp,$@,$(ECO1_BASE) $(ECO1_SPEF) $(ECO1_MARKERS) $(FLOW_SDC_FILES) eco/eco1.tcl eco/eco1_steer.tcl \
	  flow/eco_common.tcl flow/report.tcl flow/common.tcl $(FLOW_SLOW_LIBS) $(FLOW_FAST_LIBS),$(FLOW_REPAIR_SETTINGS) \
	  $(ECO1_HOLD_MARGIN) $(ECO1_THREADS) $(ECO1_STEER_THREADS))

$(ECO1_DB): $(ECO1_STAMPS)/9_eco1
	@mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS)
	@echo "eco1: patch, repair and route on $(ECO1_BASE)"
	@start=$$(date +%s); \
	rm -f $@ $(ECO1_ROUNDS_DB) $(ECO1_REPORTS)/9_eco1_steer.txt; \
	if ! env $(flow_env) REPORT_DIR='$(ECO1_REPORTS)' THREADS='$(ECO1_THREADS)' INPUT='$(ECO1_BASE)' OUTPUT='$(ECO1_ROUNDS_DB)' \
	    SPEF_SLOW='$(word 1,$(ECO1_SPEF))' SPEF_FAST='$(word 2,$(ECO1_SPEF))' DRC_BEFORE='$(ECO1_MARKERS)' \
	    SETUP_MARGIN='$(FLOW_SETUP_MARGIN)' HOLD_MARGIN='$(ECO1_HOLD_MARGIN)' \
	    $(FLOW_OPENROAD) -no_splash -exit -threads $(ECO1_THREADS) eco/eco1.tcl > $(ECO1_LOGS)/9_eco1.log 2>&1; then \
	  tail -40 $(ECO1_LOGS)/9_eco1.log; echo "eco1: failed, see $(ECO1_LOGS)/9_eco1.log"; exit 1; \
	fi; \
	echo "eco1: rounds done in $$(( $$(date +%s) - start )) s"; \
	if ! env $(flow_env) REPORT_DIR='$(ECO1_REPORTS)' THREADS='$(ECO1_STEER_THREADS)' INPUT='$(ECO1_ROUNDS_DB)' OUTPUT='$@' \
	    $(FLOW_OPENROAD) -no_splash -exit -threads $(ECO1_STEER_THREADS) eco/eco1_steer.tcl > $(ECO1_LOGS)/9_eco1_steer.log 2>&1; then \
	  tail -40 $(ECO1_LOGS)/9_eco1_steer.log; echo "eco1: failed, see $(ECO1_LOGS)/9_eco1_steer.log"; exit 1; \
	fi; \
	echo "eco1: done in $$(( $$(date +%s) - start )) s"
	@grep -h "^eco1:" $(ECO1_LOGS)/9_eco1.log $(ECO1_LOGS)/9_eco1_steer.log

.PHONY: eco1-db eco1-final eco1-views
eco1-db: $(ECO1_DB)

# Final database, GDS and views by the block's own stages
eco1-final: $(ECO1_DB) eco1-synth
	@$(ECO1_FLOW) FLOW_FINAL_INPUT=$(ECO1_DB) $(ECO1_BUILD)/final/$(FLOW_DESIGN).odb $(ECO1_BUILD)/final/$(FLOW_DESIGN).gds

eco1-views: eco1-final
	@$(ECO1_FLOW) FLOW_FINAL_INPUT=$(ECO1_DB) views

# ============================================================================
# Sign-off of revision 2
# ============================================================================
.PHONY: eco1-signoff-run eco1-checks

eco1-signoff-run: eco1-final macro-views
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# The project's own checks and view checks on the ECO's result, and its
# abstract's pins held to release 1.2's
ECO1_CHECKS = $(ECO1_FLOW) FLOW_FINAL_INPUT=$(ECO1_DB) CHECK_BUILD=build/checks_eco1 CONFIG=$(ECO1_CONFIG) \
                FLOW_FLOORPLAN=$(FLOW_FLOORPLAN) CHECK_IDS='--id-apb 0x0B5B0002 --id-tap 0x20B5B001'

eco1-checks: eco1-views
	@status=0; \
	$(ECO1_CHECKS) own-checks || status=1; \
	$(ECO1_CHECKS) view-checks || status=1; \
	$(FLOW_PYTHON) eco/compare_pins.py $(FLOW_VIEWS)/$(FLOW_DESIGN).lef $(ECO1_BUILD)/views/$(FLOW_DESIGN).lef || status=1; \
	exit $$status

# The patched bench on the patched RTL, as CI runs it, and wrong variants
# of the clear that it must fail on
.PHONY: eco1-bench eco1-bench-cases
eco1-bench: eco1-sources macro-views
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/eco1_bench

eco1-bench-cases: eco1-sources
	python3 tests/cases/bench_clear_mutant.py

# ============================================================================
# Proofs of revision 2
# ============================================================================
.PHONY: eco1-proofs eco1-proof-cases

# The clear's effect on the frame error count, and the survivor in the
# clear's toggle receiver
eco1-proofs: eco1-sources
	sby -f -d $(FORMAL_DIR)/frame_clear formal/frame_clear.sby
	python3 formal/mutant_proof.py formal/mutants_eco1.json --work $(FORMAL_DIR)/eco1_mutants

# Passes only when the proof finds the error that the case's clear drops
eco1-proof-cases: eco1-sources
	python3 tests/cases/frame_clear_dropped.py
