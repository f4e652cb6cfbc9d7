# ----------------------------------------------------------------------------
# checks.mk  Project checks beside the sign-off command
# ----------------------------------------------------------------------------
# Included from the top Makefile after flow/flow.mk, whose stage outputs and
# kit settings it uses. Paths count from the project root.

CHECK_BUILD     := build/checks
CHECK_LOGS      := $(CHECK_BUILD)/logs
CHECK_FINAL     := $(FLOW_BUILD)/final
CHECK_CLOCK_SDC := constraints/tosb_func.sdc
# Identification that the BIST check reads back (revision 2)
CHECK_IDS       ?= --id-apb 0x0B5B0002 --id-tap 0x20B5B001

# The routed block once it exists, else the placed one
CHECK_DB           ?= $(if $(wildcard $(CHECK_FINAL)/tosb.odb),$(CHECK_FINAL)/tosb.odb,$(FLOW_PLACED))
CHECK_SCAN_NETLIST ?= $(if $(wildcard $(CHECK_FINAL)/tosb.v),$(CHECK_FINAL)/tosb.v,$(CHECK_BUILD)/scan_shift/tosb.v)
CHECK_SPEF_SLOW    ?= $(firstword $(wildcard $(CHECK_FINAL)/*slow*.spef $(CHECK_FINAL)/*SS*.spef))
CHECK_SPEF_FAST    ?= $(firstword $(wildcard $(CHECK_FINAL)/*fast*.spef $(CHECK_FINAL)/*FF*.spef))

# A routed block is shifted with the description traced from it, a placed
# one with the stitching report
CHECK_CHAINS       ?= $(if $(wildcard $(CHECK_FINAL)/tosb.odb),$(SCAN_VIEW),$(FLOW_REPORTS)/scan_chains.json)

# Run a check with its log (1: log name, 2: command)
check_run = @mkdir -p $(CHECK_LOGS); set -o pipefail; \
            echo "check: $(1)"; \
            ( $(2) ) 2>&1 | grep -v -e '^\[WARNING' -e '^\[INFO' -e 'swig/python detected' | tee $(CHECK_LOGS)/$(1).log

.PHONY: own-checks check-four-state check-scan-shift check-bist check-layout check-spare-map check-clocks \
        own-check-cases

own-checks: check-four-state check-scan-shift check-bist check-layout check-spare-map check-clocks

# ============================================================================
# Four-state reset simulation
# ============================================================================
check-four-state: $(FLOW_NETLIST)
	$(call check_run,four_state_rtl,env FLOW_HOME='$(FLOW_HOME)' $(FLOW_PYTHON) scripts/four_state.py \
	  --design $(FLOW_DESIGN_JSON) --work $(CHECK_BUILD)/four_state/rtl)
	$(call check_run,four_state_synth,env FLOW_HOME='$(FLOW_HOME)' $(FLOW_PYTHON) scripts/four_state.py \
	  --netlist $(FLOW_NETLIST) --work $(CHECK_BUILD)/four_state/synth)

# ============================================================================
# Scan shift simulation
# ============================================================================
$(CHECK_BUILD)/scan_shift/tosb.v: $(FLOW_PLACED)
	$(call check_run,scan_netlist,env INPUT='$(FLOW_PLACED)' OUTPUT='$@' \
	  $(FLOW_OPENROAD) -python -no_splash -exit scripts/write_netlist.py)

check-scan-shift: $(CHECK_SCAN_NETLIST) $(CHECK_CHAINS)
	$(call check_run,scan_shift,env FLOW_HOME='$(FLOW_HOME)' $(FLOW_PYTHON) scripts/scan_shift.py \
	  --netlist $(CHECK_SCAN_NETLIST) --chains $(CHECK_CHAINS) --work $(CHECK_BUILD)/scan_shift)

# ============================================================================
# Memory BIST on the netlist
# ============================================================================
# BIST is started once through APB and once through the TAP, then once more
# with a stuck bit in one element bank's model, which must fail on that
# bank alone. Two simulations run at a time.
CHECK_BIST_FAULT := tests/cases/fakeram_256x128_stuck.sv

check-bist: $(CHECK_SCAN_NETLIST)
	$(call check_run,bist_gate,env FLOW_HOME='$(FLOW_HOME)' $(FLOW_PYTHON) scripts/bist_gate.py \
	  --netlist $(CHECK_SCAN_NETLIST) --work $(CHECK_BUILD)/bist_gate --jobs 2 $(CHECK_IDS))
	$(call check_run,bist_gate_fault,env FLOW_HOME='$(FLOW_HOME)' $(FLOW_PYTHON) tests/cases/bist_gate_stuck_bank.py \
	  --netlist $(CHECK_SCAN_NETLIST) --model $(CHECK_BIST_FAULT) --work $(CHECK_BUILD)/cases/bist_gate_stuck_bank $(CHECK_IDS))

# ============================================================================
# Layout targets
# ============================================================================
check-layout: $(CHECK_DB)
	$(call check_run,layout,env $(flow_env) FLOORPLAN='$(FLOW_FLOORPLAN)' PLACED='$(CHECK_DB)' \
	  $(FLOW_OPENROAD) -python -no_splash -exit scripts/check_floorplan.py)

# ============================================================================
# Spare map of release 1.3's change
# ============================================================================
# Release 1.3's new cells, each on a free spare of its function near its unit
CHECK_CHANGE := tests/cases/release13_change.tsv

check-spare-map: $(CHECK_DB) $(CHECK_CHANGE)
	$(call check_run,spare_map,env INPUT='$(CHECK_DB)' CHANGE='$(CHECK_CHANGE)' \
	  $(FLOW_OPENROAD) -python -no_splash -exit scripts/spare_map.py)

# ============================================================================
# Clock trees
# ============================================================================
# A routed block is measured with its extracted parasitics at both corners.
check-clocks: $(CHECK_DB)
	@if [ "$(CHECK_DB)" != "$(FLOW_PLACED)" ] && [ -z "$(CHECK_SPEF_SLOW)" -o -z "$(CHECK_SPEF_FAST)" ]; then \
	  echo "FAIL  clocks: $(CHECK_DB) has no SPEF for both corners in $(CHECK_FINAL)"; exit 1; fi
	$(call check_run,clocks_slow,env FLOW_HOME='$(FLOW_HOME)' INPUT='$(CHECK_DB)' CORNER=slow \
	  LIBS='$(FLOW_SLOW_LIBS)' SDC='$(CHECK_CLOCK_SDC)' SPEF='$(CHECK_SPEF_SLOW)' \
	  $(FLOW_OPENROAD) -no_splash -exit scripts/check_clocks.tcl)
	$(call check_run,clocks_fast,env FLOW_HOME='$(FLOW_HOME)' INPUT='$(CHECK_DB)' CORNER=fast \
	  LIBS='$(FLOW_FAST_LIBS)' SDC='$(CHECK_CLOCK_SDC)' SPEF='$(CHECK_SPEF_FAST)' \
	  $(FLOW_OPENROAD) -no_splash -exit scripts/check_clocks.tcl)

# ============================================================================
# Bad inputs
# ============================================================================
# Each case breaks one input and passes only when the check fails on it
own-check-cases: $(CHECK_SCAN_NETLIST) $(CHECK_DB)
	$(call check_run,case_four_state,env FLOW_HOME='$(FLOW_HOME)' $(FLOW_PYTHON) tests/cases/four_state_drain_active.py)
	$(call check_run,case_scan_short,env FLOW_HOME='$(FLOW_HOME)' $(FLOW_PYTHON) tests/cases/scan_shift_short_chain.py \
	  --netlist $(CHECK_SCAN_NETLIST) --chains $(CHECK_CHAINS))
	$(call check_run,case_scan_swapped,env FLOW_HOME='$(FLOW_HOME)' $(FLOW_PYTHON) tests/cases/scan_shift_swapped_si.py \
	  --netlist $(CHECK_SCAN_NETLIST) --chains $(CHECK_CHAINS))
	$(call check_run,case_layout,env $(flow_env) FLOORPLAN='$(FLOW_FLOORPLAN)' INPUT='$(CHECK_DB)' \
	  $(FLOW_OPENROAD) -python -no_splash -exit tests/cases/layout_scan_vt.py)
	$(call check_run,case_layout_spares,env $(flow_env) FLOORPLAN='$(FLOW_FLOORPLAN)' INPUT='$(CHECK_DB)' \
	  $(FLOW_OPENROAD) -python -no_splash -exit tests/cases/layout_spare_gap.py)
	$(call check_run,case_spare_map,env INPUT='$(CHECK_DB)' CHANGE='$(CHECK_CHANGE)' \
	  $(FLOW_OPENROAD) -python -no_splash -exit tests/cases/spare_map_short.py)
	$(call check_run,case_clocks,env FLOW_HOME='$(FLOW_HOME)' INPUT='$(CHECK_DB)' CORNER=slow \
	  LIBS='$(FLOW_SLOW_LIBS)' SDC='tests/cases/no_tap_clock.sdc' SPEF='$(CHECK_SPEF_SLOW)' \
	  $(FLOW_OPENROAD) -no_splash -exit scripts/check_clocks.tcl && exit 1 || echo "CASE PASS: clock check failed")
	$(call check_run,case_clock_skew,env FLOW_HOME='$(FLOW_HOME)' INPUT='$(CHECK_DB)' CORNER=slow \
	  LIBS='$(FLOW_SLOW_LIBS)' SDC='tests/cases/late_clock_leaf.sdc' SPEF='$(CHECK_SPEF_SLOW)' \
	  $(FLOW_OPENROAD) -no_splash -exit scripts/check_clocks.tcl | grep "^FAIL  core_clk skew" \
	  && echo "CASE PASS: clock skew check failed" || exit 1)
	$(call check_run,case_ir,$(FLOW_PYTHON) tests/cases/ir_heavy_files.py $(FLOW_IR_POWER) $(CHECK_BUILD)/ir_heavy_files.tsv \
	  && { $(MAKE) --no-print-directory ir FLOW_IR_INPUT='$(CHECK_DB)' FLOW_IR_NETS=VDD \
	         FLOW_IR_POWER='$(CHECK_BUILD)/ir_heavy_files.tsv' FLOW_IR_REPORTS='$(CHECK_BUILD)/ir_case' \
	         > $(CHECK_LOGS)/case_ir_make.log 2>&1 && exit 1; \
	       grep "^ir_drop: FAIL VDD" $(CHECK_LOGS)/case_ir_make.log && echo "CASE PASS: drop estimate failed"; })

# ============================================================================
# Hand-off views
# ============================================================================
# The abstract is read back with the technology LEF and held to the routed
# block. Each timing model is timed in a small top with the port budgets
# and held to the flat block's port slacks in the same mode and corner.
CHECK_MODELS     := $(CHECK_BUILD)/models
CHECK_MODEL_RUNS := $(foreach mode,$(FLOW_MODES),$(foreach corner,$(FLOW_CORNERS),$(mode)_$(corner)))
CHECK_LIBS_slow   = $(FLOW_SLOW_LIBS)
CHECK_LIBS_fast   = $(FLOW_FAST_LIBS)
check_mode        = $(word 1,$(subst _, ,$(1)))
check_corner      = $(word 2,$(subst _, ,$(1)))

.PHONY: view-checks check-abstract check-models view-check-cases

view-checks: check-abstract check-models

check-abstract: $(FLOW_VIEWS)/$(FLOW_DESIGN).lef $(FLOW_FINAL)
	$(call check_run,abstract,env TECH_LEF='$(FLOW_TECH_LEF)' ABSTRACT='$<' ROUTED='$(FLOW_FINAL)' \
	  $(FLOW_OPENROAD) -python -no_splash -exit scripts/check_abstract.py)

.PRECIOUS: $(CHECK_MODELS)/%/flat_slacks.txt
$(CHECK_MODELS)/%/flat_slacks.txt: $(FLOW_FINAL) $(FLOW_SDC_FILES) scripts/model_flat.tcl scripts/port_slacks.tcl
	@mkdir -p $(dir $@)
	$(call check_run,model_flat_$*,env FLOW_HOME='$(FLOW_HOME)' INPUT='$(FLOW_FINAL)' CORNER='$(call check_corner,$*)' \
	  LIBS='$(CHECK_LIBS_$(call check_corner,$*))' SDC='constraints/$(FLOW_DESIGN)_$(call check_mode,$*).sdc' \
	  SPEF='$(FLOW_FINAL_DIR)/$(FLOW_DESIGN)_$(call check_corner,$*).spef' OUTPUT='$@' \
	  $(FLOW_OPENROAD) -no_splash -exit -threads 1 scripts/model_flat.tcl)

check-model-%: $(CHECK_MODELS)/%/flat_slacks.txt $(FLOW_VIEWS)/$(FLOW_DESIGN)_%.lib $(FLOW_VIEWS)/$(FLOW_DESIGN).v
	$(call check_run,model_$*,$(FLOW_PYTHON) scripts/check_models.py --mode $(call check_mode,$*) \
	  --corner $(call check_corner,$*) --model $(FLOW_VIEWS)/$(FLOW_DESIGN)_$*.lib \
	  --early-model $(FLOW_VIEWS)/$(FLOW_DESIGN)_$*_early.lib --flat $< \
	  --netlist $(FLOW_VIEWS)/$(FLOW_DESIGN).v --config $(CONFIG) --libs '$(CHECK_LIBS_$(call check_corner,$*))' \
	  --work $(CHECK_MODELS)/$*)

check-models: $(addprefix check-model-,$(CHECK_MODEL_RUNS))

# Each case breaks one view and passes only when its check fails on it
view-check-cases: $(FLOW_VIEWS)/$(FLOW_DESIGN).lef $(CHECK_MODELS)/func_slow/flat_slacks.txt \
  $(CHECK_MODELS)/func_fast/flat_slacks.txt $(FLOW_VIEW_LIBS)
	$(call check_run,case_abstract_track,env TECH_LEF='$(FLOW_TECH_LEF)' $(FLOW_PYTHON) \
	  tests/cases/abstract_blocked_track.py --abstract $< --routed $(FLOW_FINAL))
	$(call check_run,case_abstract_pin,env TECH_LEF='$(FLOW_TECH_LEF)' $(FLOW_PYTHON) \
	  tests/cases/abstract_pin_off_edge.py --abstract $< --routed $(FLOW_FINAL))
	$(call check_run,case_model_insertion,$(FLOW_PYTHON) tests/cases/model_no_insertion.py \
	  --model $(FLOW_VIEWS)/$(FLOW_DESIGN)_func_slow.lib --early-model $(FLOW_VIEWS)/$(FLOW_DESIGN)_func_slow_early.lib \
	  --flat $(CHECK_MODELS)/func_slow/flat_slacks.txt \
	  --netlist $(FLOW_VIEWS)/$(FLOW_DESIGN).v --config $(CONFIG) --libs '$(CHECK_LIBS_slow)')
	$(call check_run,case_model_corner,$(FLOW_PYTHON) tests/cases/model_wrong_corner.py \
	  --model $(FLOW_VIEWS)/$(FLOW_DESIGN)_func_slow.lib --early-model $(FLOW_VIEWS)/$(FLOW_DESIGN)_func_slow_early.lib \
	  --flat $(CHECK_MODELS)/func_fast/flat_slacks.txt \
	  --netlist $(FLOW_VIEWS)/$(FLOW_DESIGN).v --config $(CONFIG) --libs '$(CHECK_LIBS_fast)')
	$(call check_run,case_model_late_only,$(FLOW_PYTHON) tests/cases/model_late_only.py \
	  --model $(FLOW_VIEWS)/$(FLOW_DESIGN)_func_slow.lib --flat $(CHECK_MODELS)/func_slow/flat_slacks.txt \
	  --netlist $(FLOW_VIEWS)/$(FLOW_DESIGN).v --config $(CONFIG) --libs '$(CHECK_LIBS_slow)')
