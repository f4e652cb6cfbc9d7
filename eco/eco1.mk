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
ECO1_BASE    := $(FLOW_FINAL)
# Bench runs that only the patched bench has
ECO1_RUNS    :=

# The block's flow, pointed at the ECO's build folder
ECO1_FLOW     = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_BUILD) FLOW_DESIGN_JSON=$(ECO1_JSON)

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
