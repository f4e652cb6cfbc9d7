# ----------------------------------------------------------------------------
# flow.mk  Synthesis, floorplan, power grid and placement of tosb
# ----------------------------------------------------------------------------
# Included from the top Makefile. Paths count from the project root. A stage
# runs again only when the content of one of its inputs or settings changes:
# its stamp holds their sha256 and is rewritten only when that differs.

FLOW_HOME        ?= /opt/orfs/flow
FLOW_DESIGN      := tosb
FLOW_BUILD       ?= build/$(FLOW_DESIGN)
FLOW_DESIGN_JSON ?= design.json
FLOW_THREADS     ?= 8
FLOW_STAMPS      := $(FLOW_BUILD)/stamps
FLOW_LOGS        := $(FLOW_BUILD)/logs
FLOW_REPORTS     := $(FLOW_BUILD)/reports
FLOW_PYTHON      ?= python3
FLOW_OPENROAD    ?= openroad
FLOW_YOSYS       ?= yosys
FLOW_KLAYOUT     ?= klayout

# ============================================================================
# Kit
# ============================================================================
FLOW_PLATFORM    := $(FLOW_HOME)/platforms/asap7
FLOW_LIB_DIR     := $(FLOW_PLATFORM)/lib/NLDM
FLOW_LEF_DIR     := $(FLOW_PLATFORM)/lef

# LVT is the base Vt. SLVT joins only where timing needs it (at most 28% of
# cells), by adding SLVT here.
FLOW_VTS         ?= LVT

flow_vt_tag       = $(patsubst %VT,%,$(1))
flow_std_libs     = $(foreach vt,$(FLOW_VTS), \
                      $(FLOW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                      $(FLOW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                      $(FLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

FLOW_MACROS      := fakeram_256x128 fakeram7_128x64 fakeregfile_128x64
FLOW_MACRO_LIBS  := $(foreach macro,$(FLOW_MACROS),$(FLOW_LIB_DIR)/$(macro).lib)
FLOW_MACRO_LEFS  := $(foreach macro,$(FLOW_MACROS),$(FLOW_LEF_DIR)/$(macro).lef)
FLOW_TECH_LEF    := $(FLOW_LEF_DIR)/asap7_tech_1x_201209.lef
FLOW_STD_LEFS     = $(foreach vt,$(FLOW_VTS),$(FLOW_LEF_DIR)/asap7sc7p5t_28_$(call flow_vt_tag,$(vt))_1x_220121a.lef)
FLOW_SLOW_LIBS    = $(strip $(call flow_std_libs,SS) $(FLOW_MACRO_LIBS))
FLOW_FAST_LIBS    = $(strip $(call flow_std_libs,FF) $(FLOW_MACRO_LIBS))

# The kit's own list of small cells, scan flops and clock gates (these two
# enter only by instance), and every flop without a scan twin
FLOW_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN*

# ============================================================================
# Sources
# ============================================================================
FLOW_RTL_FILES    = $(shell $(FLOW_PYTHON) -c 'import json; print(" ".join(json.load(open("$(FLOW_DESIGN_JSON)"))["files"]))' 2>/dev/null)
FLOW_SDC         ?= constraints/tosb_flow.sdc
FLOW_SDC_FILES    = $(FLOW_SDC) $(dir $(FLOW_SDC))tosb_common.sdc

# ============================================================================
# Settings by stage
# ============================================================================
# Synthesis
FLOW_CLOCK_PS       := 941
FLOW_ABC_SCRIPT     := $(FLOW_HOME)/scripts/abc_area.script
FLOW_SLANG_ARGS     ?=

# Floorplan
FLOW_UTILIZATION    := 52
FLOW_ASPECT         := 2.0
FLOW_SIGNAL_LAYERS  := M2-M7

# Placement
FLOW_PLACE_DENSITY  := 0.55
FLOW_MAX_FANOUT     := 24

FLOW_SYNTH_SETTINGS = $(FLOW_VTS) $(FLOW_DONT_USE) $(FLOW_CLOCK_PS) $(FLOW_SLANG_ARGS)
FLOW_PLAN_SETTINGS  = $(FLOW_UTILIZATION) $(FLOW_ASPECT) $(FLOW_SIGNAL_LAYERS)
FLOW_PLACE_SETTINGS = $(FLOW_VTS) $(FLOW_DONT_USE) $(FLOW_SIGNAL_LAYERS) $(FLOW_PLACE_DENSITY) \
                      $(FLOW_MAX_FANOUT) $(FLOW_THREADS) $(FLOW_SDC)

# ============================================================================
# Stage outputs
# ============================================================================
FLOW_NETLIST     := $(FLOW_BUILD)/1_synth.v
FLOW_FLOORPLAN   := $(FLOW_BUILD)/2_floorplan.odb
FLOW_PDN         := $(FLOW_BUILD)/3_pdn.odb
FLOW_BUMPS       := $(FLOW_REPORTS)/bumps.toml
FLOW_SCAN        := $(FLOW_BUILD)/4_1_scan.odb
FLOW_SPARES      := $(FLOW_BUILD)/4_1_spares.odb
FLOW_GLOBAL      := $(FLOW_BUILD)/4_2_global.odb
FLOW_STITCH      := $(FLOW_BUILD)/4_3_stitch.odb
FLOW_PLACED      := $(FLOW_BUILD)/4_place.odb

# Every stage sees the same description of the kit and the block
flow_env = DESIGN='$(FLOW_DESIGN)' \
           FLOW_HOME='$(FLOW_HOME)' \
           BUILD_DIR='$(FLOW_BUILD)' \
           REPORT_DIR='$(FLOW_REPORTS)' \
           TECH_LEF='$(FLOW_TECH_LEF)' \
           STD_LEFS='$(FLOW_STD_LEFS)' \
           MACRO_LEFS='$(FLOW_MACRO_LEFS)' \
           SLOW_LIBS='$(FLOW_SLOW_LIBS)' \
           FAST_LIBS='$(FLOW_FAST_LIBS)' \
           DONT_USE_CELLS='$(FLOW_DONT_USE)' \
           SDC_FILE='$(FLOW_SDC)' \
           THREADS='$(FLOW_THREADS)' \
           UTILIZATION='$(FLOW_UTILIZATION)' \
           ASPECT='$(FLOW_ASPECT)' \
           SIGNAL_LAYERS='$(FLOW_SIGNAL_LAYERS)' \
           PLACE_DENSITY='$(FLOW_PLACE_DENSITY)' \
           MAX_FANOUT='$(FLOW_MAX_FANOUT)'

# Run a tool with its log, and show the log's end when it fails
# (1: log name, 2: command)
flow_run = @mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS); \
           echo "flow: $(1)"; \
           start=$$(date +%s); \
           if ! ( $(2) ) > $(FLOW_LOGS)/$(1).log 2>&1; then \
             tail -40 $(FLOW_LOGS)/$(1).log; echo "flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; \
           fi; \
           echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"

# Content stamp (1: stamp, 2: input files, 3: settings)
flow_stamp = @$(FLOW_PYTHON) flow/stamp.py $(1) $(2) -- $(3)

# Layout picture of a DEF (1: DEF, 2: PNG)
flow_image = $(call flow_run,$(notdir $(basename $(2)))_image,$(FLOW_KLAYOUT) -zz -r flow/image.py \
               -rd tech='$(FLOW_PLATFORM)/KLayout/asap7.lyt' \
               -rd lefs='$(FLOW_TECH_LEF) $(FLOW_STD_LEFS) $(FLOW_MACRO_LEFS)' \
               -rd def='$(1)' -rd out='$(2)')

.PHONY: flow-force synth floorplan pdn scan spares place flow-ci floorplan-check flow-clean
flow-force:

.PRECIOUS: $(FLOW_STAMPS)/%_image

# ============================================================================
# 1. Synthesis
# ============================================================================
$(FLOW_STAMPS)/1_synth: flow-force
	@test -n "$(FLOW_RTL_FILES)" || { echo "flow: no RTL files in $(FLOW_DESIGN_JSON)"; exit 1; }
	$(call flow_stamp,$@,$(FLOW_RTL_FILES) flow/synth.tcl flow/revision_ties.v flow/cell_count.py $(FLOW_ABC_SCRIPT) \
	  $(FLOW_SLOW_LIBS),$(FLOW_SYNTH_SETTINGS))

$(FLOW_NETLIST): $(FLOW_STAMPS)/1_synth
	@mkdir -p $(FLOW_BUILD)/synth
	$(call flow_run,1_synth,env $(flow_env) \
	  SYNTH_DIR='$(FLOW_BUILD)/synth' \
	  SYNTH_NETLIST='$@' \
	  SYNTH_STD_LIBS='$(strip $(call flow_std_libs,SS))' \
	  MACRO_LIBS='$(FLOW_MACRO_LIBS)' \
	  MACRO_NAMES='$(FLOW_MACROS)' \
	  RTL_FILES='$(FLOW_RTL_FILES)' \
	  SYNTH_SLANG_ARGS='$(FLOW_SLANG_ARGS)' \
	  ABC_SCRIPT='$(FLOW_ABC_SCRIPT)' \
	  CLOCK_PERIOD_PS='$(FLOW_CLOCK_PS)' \
	  ABC_DRIVER_CELL='BUFx2_ASAP7_75t_L' \
	  ABC_LOAD_FF='3.898' \
	  TIEHI_CELL='TIEHIx1_ASAP7_75t_L H' \
	  TIELO_CELL='TIELOx1_ASAP7_75t_L L' \
	  MIN_BUF_CELL='BUFx2_ASAP7_75t_L A Y' \
	  YOSYS_MAX_THREADS=$(FLOW_THREADS) \
	  $(FLOW_YOSYS) -c flow/synth.tcl)
	@ln -sf ../1_synth.v $(FLOW_BUILD)/synth/$(FLOW_DESIGN).v
	@$(FLOW_PYTHON) flow/cell_count.py --netlist $@ --stat $(FLOW_BUILD)/synth/stat.rpt \
	  > $(FLOW_REPORTS)/1_synth_cells.rpt
	@sed -n '1,/^$$/p' $(FLOW_REPORTS)/1_synth_cells.rpt

synth: $(FLOW_NETLIST)

# ============================================================================
# 2. Floorplan
# ============================================================================
$(FLOW_STAMPS)/2_floorplan: $(FLOW_NETLIST) flow-force
	$(call flow_stamp,$@,$(FLOW_NETLIST) flow/floorplan.py flow/common.py \
	  $(FLOW_TECH_LEF) $(FLOW_STD_LEFS) $(FLOW_MACRO_LEFS),$(FLOW_PLAN_SETTINGS))

$(FLOW_FLOORPLAN): $(FLOW_STAMPS)/2_floorplan
	$(call flow_run,2_floorplan,env $(flow_env) NETLIST='$(FLOW_NETLIST)' OUTPUT='$@' \
	  $(FLOW_OPENROAD) -python -no_splash -exit flow/floorplan.py)

floorplan: $(FLOW_FLOORPLAN) $(FLOW_REPORTS)/2_floorplan.png

# ============================================================================
# 3. Power grid and bumps
# ============================================================================
$(FLOW_STAMPS)/3_pdn: $(FLOW_FLOORPLAN) flow-force
	$(call flow_stamp,$@,$(FLOW_FLOORPLAN) flow/pdn.tcl,)

$(FLOW_PDN): $(FLOW_STAMPS)/3_pdn
	$(call flow_run,3_pdn,env $(flow_env) INPUT='$(FLOW_FLOORPLAN)' OUTPUT='$@' \
	  $(FLOW_OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/pdn.tcl)

$(FLOW_STAMPS)/3_bumps: $(FLOW_PDN) flow-force
	$(call flow_stamp,$@,$(FLOW_PDN) flow/bumps.py flow/common.py,)

$(FLOW_BUMPS): $(FLOW_STAMPS)/3_bumps
	$(call flow_run,3_bumps,env $(flow_env) INPUT='$(FLOW_PDN)' \
	  $(FLOW_OPENROAD) -python -no_splash -exit flow/bumps.py)
	@grep "^bumps:" $(FLOW_LOGS)/3_bumps.log

pdn: $(FLOW_PDN) $(FLOW_BUMPS)

# ============================================================================
# 4. Scan swap and placement
# ============================================================================
$(FLOW_STAMPS)/4_1_scan: $(FLOW_PDN) flow-force
	$(call flow_stamp,$@,$(FLOW_PDN) flow/scan_swap.py flow/common.py,)

$(FLOW_SCAN): $(FLOW_STAMPS)/4_1_scan
	$(call flow_run,4_1_scan,env $(flow_env) INPUT='$(FLOW_PDN)' OUTPUT='$@' \
	  $(FLOW_OPENROAD) -python -no_splash -exit flow/scan_swap.py)

scan: $(FLOW_SCAN)

# Spare cell groups for metal-only changes, fixed in place before the
# placer runs, and the revision ties beside their spare twins
$(FLOW_STAMPS)/4_1_spares: $(FLOW_SCAN) flow-force
	$(call flow_stamp,$@,$(FLOW_SCAN) flow/spares.py flow/common.py,)

$(FLOW_SPARES): $(FLOW_STAMPS)/4_1_spares
	$(call flow_run,4_1_spares,env $(flow_env) INPUT='$(FLOW_SCAN)' OUTPUT='$@' \
	  $(FLOW_OPENROAD) -python -no_splash -exit flow/spares.py)
	@grep "^spares:" $(FLOW_LOGS)/4_1_spares.log | tail -3

spares: $(FLOW_SPARES)

$(FLOW_STAMPS)/4_2_global: $(FLOW_SPARES) flow-force
	$(call flow_stamp,$@,$(FLOW_SPARES) $(FLOW_SDC_FILES) flow/global_place.tcl flow/scan_nets.tcl flow/common.tcl \
	  $(FLOW_SLOW_LIBS) $(FLOW_FAST_LIBS),$(FLOW_PLACE_SETTINGS))

$(FLOW_GLOBAL): $(FLOW_STAMPS)/4_2_global
	$(call flow_run,4_2_global,env $(flow_env) INPUT='$(FLOW_SPARES)' OUTPUT='$@' \
	  $(FLOW_OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/global_place.tcl)

# Chains are stitched by location once global placement has put the flops
# down, walking the flops of one clock gate in one tile of the tree's leaf
# diameter together
FLOW_CLUSTER_TILE   := 15

$(FLOW_STAMPS)/4_3_stitch: $(FLOW_GLOBAL) flow-force
	$(call flow_stamp,$@,$(FLOW_GLOBAL) flow/scan_stitch.py flow/common.py,$(FLOW_CLUSTER_TILE))

$(FLOW_STITCH): $(FLOW_STAMPS)/4_3_stitch
	$(call flow_run,4_3_stitch,env $(flow_env) INPUT='$(FLOW_GLOBAL)' OUTPUT='$@' CLUSTER_TILE='$(FLOW_CLUSTER_TILE)' \
	  $(FLOW_OPENROAD) -python -no_splash -exit flow/scan_stitch.py)
	@sed -n '2,/^$$/p' $(FLOW_REPORTS)/4_3_stitch.rpt

$(FLOW_STAMPS)/4_place: $(FLOW_STITCH) flow-force
	$(call flow_stamp,$@,$(FLOW_STITCH) $(FLOW_SDC_FILES) flow/place.tcl flow/common.tcl \
	  $(FLOW_SLOW_LIBS) $(FLOW_FAST_LIBS),$(FLOW_PLACE_SETTINGS))

$(FLOW_PLACED): $(FLOW_STAMPS)/4_place
	$(call flow_run,4_place,env $(flow_env) INPUT='$(FLOW_STITCH)' OUTPUT='$@' \
	  $(FLOW_OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/place.tcl)
	@cat $(FLOW_REPORTS)/4_place_cells.rpt
	@sed -n 2p $(FLOW_REPORTS)/4_place_setup.rpt
	@sed -n 2p $(FLOW_REPORTS)/4_place_hold.rpt

place: $(FLOW_PLACED) $(FLOW_BUMPS) $(FLOW_REPORTS)/4_place.png

# ============================================================================
# Settings after placement
# ============================================================================
# Routing runs on its own thread count. Margins are in ps. The hold margin
# before routing only needs to cover the top's flat timing, because hold is
# repaired again on extracted parasitics after detailed route. Every
# register of a clock is balanced into a window of SKEW_WINDOW ps at SS,
# each macro is clocked MACRO_LEAD ps ahead of its launching flops, and a
# clock gate gets a copy beside any group of its flops more than GATE_REACH
# um away (see flow/cts.tcl and the clock trees of the specification).
# The router's result depends on the thread count, so each stage keeps the
# count of its recorded run: 13 threads for the detailed route and the ECO
# (run 14), which leaves two of the machine's 15 cores free.
FLOW_ROUTE_THREADS  ?= 13
FLOW_ECO_THREADS    ?= 13
FLOW_SETUP_MARGIN   := 0
FLOW_HOLD_MARGIN    := 4
FLOW_MACRO_LEAD     := 20
FLOW_GATE_REACH     := 40
FLOW_SKEW_WINDOW    := 30
# 1: a second clock buffer beside each macro's clock pins and a last balance
# of the macros. Trial 13b against the release build (run 12), both detailed
# routes before any ECO: core_clk skew 71.0 ps against 76.3, hold at SS
# -1.4 ps against -14.5, setup +19.2 ps against +12.7, and 2,149 hold
# buffers at the tree and global route against 2,481.
FLOW_MACRO_PIN_BUFFER ?= 1
FLOW_ROUTE_ADJUST   := M2 0.45 M3 0.35 M4-M7 0.20
FLOW_ROUTE_PASSES   := 64
FLOW_MODES          := func shift capture bist
FLOW_CORNERS        := slow fast
FLOW_RCX_RULES      := $(FLOW_PLATFORM)/rcx_patterns.rules
FLOW_STD_GDS         = $(foreach vt,$(FLOW_VTS),$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(call flow_vt_tag,$(vt))_220121a.gds)

FLOW_REPAIR_SETTINGS = $(FLOW_VTS) $(FLOW_DONT_USE) $(FLOW_SIGNAL_LAYERS) $(FLOW_MAX_FANOUT) $(FLOW_SDC) \
                       $(FLOW_SETUP_MARGIN) $(FLOW_HOLD_MARGIN)
FLOW_CTS_SETTINGS    = $(FLOW_REPAIR_SETTINGS) $(FLOW_MACRO_LEAD) $(FLOW_GATE_REACH) $(FLOW_SKEW_WINDOW) \
                       $(if $(filter 1,$(FLOW_MACRO_PIN_BUFFER)),macro_pin_buffer)
FLOW_GROUTE_SETTINGS = $(FLOW_REPAIR_SETTINGS) $(FLOW_ROUTE_ADJUST)
FLOW_ROUTE_SETTINGS  = $(FLOW_SIGNAL_LAYERS) $(FLOW_ROUTE_PASSES)

FLOW_CTS         := $(FLOW_BUILD)/5_cts.odb
FLOW_GROUTE      := $(FLOW_BUILD)/6_groute.odb
FLOW_DECAP       := $(FLOW_BUILD)/6_decap.odb
FLOW_ROUTED      := $(FLOW_BUILD)/7_route.odb
FLOW_ROUTE_SPEF  := $(FLOW_BUILD)/7_route.spef
FLOW_ECO_ROUTE   := $(FLOW_BUILD)/7_eco_route.odb
FLOW_ROUTE_WIRES := $(FLOW_BUILD)/7_route_wires.txt
FLOW_ECO_WIRES   := $(FLOW_BUILD)/7_eco_route_wires.txt
FLOW_ECO         := $(FLOW_BUILD)/7_eco.odb
FLOW_PIN_RISK    := $(FLOW_BUILD)/7_pin_risk.txt

# The final database comes from the ECO on extracted parasitics
FLOW_FINAL_INPUT ?= $(FLOW_ECO)
FLOW_FINAL_DIR   := $(FLOW_BUILD)/final
FLOW_FINAL       := $(FLOW_FINAL_DIR)/$(FLOW_DESIGN).odb
FLOW_GDS         := $(FLOW_FINAL_DIR)/$(FLOW_DESIGN).gds

# Stage reports shown at the end of each stage (1: stage)
flow_summary = @cat $(FLOW_REPORTS)/$(1)_cells.rpt; \
               sed -n 2p $(FLOW_REPORTS)/$(1)_setup.rpt; \
               sed -n 2,3p $(FLOW_REPORTS)/$(1)_hold.rpt

.PHONY: cts groute decap route eco final views

# ============================================================================
# 5. Clock trees
# ============================================================================
$(FLOW_STAMPS)/5_cts: $(FLOW_PLACED) flow-force
	$(call flow_stamp,$@,$(FLOW_PLACED) $(FLOW_SDC_FILES) flow/cts.tcl flow/report.tcl flow/common.tcl \
	  $(FLOW_SLOW_LIBS) $(FLOW_FAST_LIBS),$(FLOW_CTS_SETTINGS))

$(FLOW_CTS): $(FLOW_STAMPS)/5_cts
	$(call flow_run,5_cts,env $(flow_env) INPUT='$(FLOW_PLACED)' OUTPUT='$@' \
	  SETUP_MARGIN='$(FLOW_SETUP_MARGIN)' HOLD_MARGIN='$(FLOW_HOLD_MARGIN)' MACRO_LEAD='$(FLOW_MACRO_LEAD)' \
	  GATE_REACH='$(FLOW_GATE_REACH)' SKEW_WINDOW='$(FLOW_SKEW_WINDOW)' MACRO_PIN_BUFFER='$(FLOW_MACRO_PIN_BUFFER)' \
	  $(FLOW_OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/cts.tcl)
	$(call flow_summary,5_cts)
	@cat $(FLOW_REPORTS)/5_cts_hold_buffers.rpt

cts: $(FLOW_CTS) $(FLOW_REPORTS)/5_cts.png

# ============================================================================
# 6. Global route
# ============================================================================
$(FLOW_STAMPS)/6_groute: $(FLOW_CTS) flow-force
	$(call flow_stamp,$@,$(FLOW_CTS) $(FLOW_SDC_FILES) flow/groute.tcl flow/report.tcl flow/common.tcl \
	  $(FLOW_SLOW_LIBS) $(FLOW_FAST_LIBS),$(FLOW_GROUTE_SETTINGS))

$(FLOW_GROUTE): $(FLOW_STAMPS)/6_groute
	$(call flow_run,6_groute,env $(flow_env) INPUT='$(FLOW_CTS)' OUTPUT='$@' THREADS='$(FLOW_ROUTE_THREADS)' \
	  SETUP_MARGIN='$(FLOW_SETUP_MARGIN)' HOLD_MARGIN='$(FLOW_HOLD_MARGIN)' ROUTE_ADJUSTMENT='$(FLOW_ROUTE_ADJUST)' \
	  $(FLOW_OPENROAD) -no_splash -exit -threads $(FLOW_ROUTE_THREADS) flow/groute.tcl)
	$(call flow_summary,6_groute)
	@grep -E "^\[INFO GRT-0(096|101)\]|overflow" $(FLOW_LOGS)/6_groute.log | tail -4

groute: $(FLOW_GROUTE)

# Decap in the free rows, where the router sees it
$(FLOW_STAMPS)/6_decap: $(FLOW_GROUTE) flow-force
	$(call flow_stamp,$@,$(FLOW_GROUTE) flow/decap.py flow/common.py,)

$(FLOW_DECAP): $(FLOW_STAMPS)/6_decap
	$(call flow_run,6_decap,env $(flow_env) INPUT='$(FLOW_GROUTE)' OUTPUT='$@' \
	  $(FLOW_OPENROAD) -python -no_splash -exit flow/decap.py)
	@grep "^decap:" $(FLOW_LOGS)/6_decap.log

decap: $(FLOW_DECAP)

# ============================================================================
# 7. Detailed route and fill
# ============================================================================
$(FLOW_STAMPS)/7_route: $(FLOW_DECAP) flow-force
	$(call flow_stamp,$@,$(FLOW_DECAP) $(FLOW_SDC_FILES) flow/route.tcl flow/report.tcl flow/common.tcl,$(FLOW_ROUTE_SETTINGS))

$(FLOW_ROUTED): $(FLOW_STAMPS)/7_route
	$(call flow_run,7_route,env $(flow_env) INPUT='$(FLOW_DECAP)' OUTPUT='$@' THREADS='$(FLOW_ROUTE_THREADS)' \
	  ROUTE_ITERATIONS='$(FLOW_ROUTE_PASSES)' \
	  $(FLOW_OPENROAD) -no_splash -exit -threads $(FLOW_ROUTE_THREADS) flow/route.tcl)
	@cat $(FLOW_REPORTS)/7_route_cells.rpt
	@grep -E "DRT-0199|Total wire length|Total number of vias" $(FLOW_LOGS)/7_route.log | tail -3

route: $(FLOW_ROUTED) $(FLOW_REPORTS)/7_route.png

# ============================================================================
# 7. ECO on extracted parasitics
# ============================================================================
# The ECO repairs setup, hold, slew and capacitance on the routed wires and
# routes again only the nets that the repair changed. Its hold margin covers
# only the 4 to 6 ps by which flat timing at the top reads worse, because
# the parasitics are already extracted.
FLOW_ECO_HOLD_MARGIN := 6
FLOW_ECO_SETTINGS     = $(FLOW_REPAIR_SETTINGS) $(FLOW_ECO_HOLD_MARGIN) $(FLOW_ROUTE_SETTINGS)

$(FLOW_STAMPS)/7_rcx: $(FLOW_ROUTED) flow-force
	$(call flow_stamp,$@,$(FLOW_ROUTED) flow/extract.tcl flow/common.tcl $(FLOW_RCX_RULES),)

$(FLOW_ROUTE_SPEF): $(FLOW_STAMPS)/7_rcx
	$(call flow_run,7_rcx,env $(flow_env) INPUT='$(FLOW_ROUTED)' OUTPUT='$@' RCX_RULES='$(FLOW_RCX_RULES)' \
	  $(FLOW_OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/extract.tcl)

# Nets whose wires lie on their own pins away from the access points: the
# ECO takes them up, because the router's repair passes stop on them
# (flow/pin_risk.py).
$(FLOW_STAMPS)/7_pin_risk: $(FLOW_ROUTED) flow-force
	$(call flow_stamp,$@,$(FLOW_ROUTED) flow/pin_risk.py flow/common.py,)

$(FLOW_PIN_RISK): $(FLOW_STAMPS)/7_pin_risk
	$(call flow_run,7_pin_risk,env $(flow_env) INPUT='$(FLOW_ROUTED)' OUTPUT='$@' \
	  $(FLOW_OPENROAD) -python -no_splash -exit flow/pin_risk.py)
	@grep "^pin_risk:" $(FLOW_LOGS)/7_pin_risk.log

$(FLOW_STAMPS)/7_eco_route: $(FLOW_ROUTED) $(FLOW_ROUTE_SPEF) $(FLOW_PIN_RISK) flow-force
	$(call flow_stamp,$@,$(FLOW_ROUTED) $(FLOW_ROUTE_SPEF) $(FLOW_PIN_RISK) $(FLOW_SDC_FILES) flow/eco.tcl flow/eco_common.tcl flow/report.tcl flow/common.tcl \
	  $(FLOW_SLOW_LIBS) $(FLOW_FAST_LIBS),$(FLOW_ECO_SETTINGS))

$(FLOW_ECO_ROUTE): $(FLOW_STAMPS)/7_eco_route
	$(call flow_run,7_eco_route,env $(flow_env) INPUT='$(FLOW_ROUTED)' OUTPUT='$@' THREADS='$(FLOW_ECO_THREADS)' \
	  SPEF='$(FLOW_ROUTE_SPEF)' SETUP_MARGIN='$(FLOW_SETUP_MARGIN)' HOLD_MARGIN='$(FLOW_ECO_HOLD_MARGIN)' \
	  RISK_NETS='$(FLOW_PIN_RISK)' \
	  ROUTE_ITERATIONS='$(FLOW_ROUTE_PASSES)' \
	  $(FLOW_OPENROAD) -no_splash -exit -threads $(FLOW_ECO_THREADS) flow/eco.tcl)
	@sed -n 2,3p $(FLOW_REPORTS)/7_eco_before_hold.rpt
	@grep -E "^eco:|DRT-0199" $(FLOW_LOGS)/7_eco_route.log | tail -6

# Digests of every net's wiring before and after the ECO
$(FLOW_STAMPS)/%_wires: $(FLOW_BUILD)/%.odb flow-force
	$(call flow_stamp,$@,$(FLOW_BUILD)/$*.odb flow/wire_digest.py flow/common.py,)

.PRECIOUS: $(FLOW_STAMPS)/%_wires
$(FLOW_BUILD)/%_wires.txt: $(FLOW_STAMPS)/%_wires
	$(call flow_run,$*_wires,env $(flow_env) INPUT='$(FLOW_BUILD)/$*.odb' OUTPUT='$@' \
	  $(FLOW_OPENROAD) -python -no_splash -exit flow/wire_digest.py)

# The router's markers after the ECO are checked against those before and
# the wiring that the ECO changed (flow/eco_markers.py), then the block is
# filled.
$(FLOW_STAMPS)/7_eco: $(FLOW_ECO_ROUTE) $(FLOW_ROUTE_WIRES) $(FLOW_ECO_WIRES) flow-force
	$(call flow_stamp,$@,$(FLOW_ECO_ROUTE) $(FLOW_ROUTE_WIRES) $(FLOW_ECO_WIRES) \
	  $(FLOW_REPORTS)/7_eco_drc_before.rpt $(FLOW_REPORTS)/7_eco_drc_after.rpt \
	  flow/eco_markers.py flow/eco_finish.tcl flow/report.tcl flow/common.tcl flow/common.py,)

$(FLOW_ECO): $(FLOW_STAMPS)/7_eco
	$(call flow_run,7_eco_markers,env $(flow_env) INPUT='$(FLOW_ECO_ROUTE)' OUTPUT='$(FLOW_REPORTS)/7_eco_markers.rpt' \
	  DRC_BEFORE='$(FLOW_REPORTS)/7_eco_drc_before.rpt' DRC_AFTER='$(FLOW_REPORTS)/7_eco_drc_after.rpt' \
	  WIRES_BEFORE='$(FLOW_ROUTE_WIRES)' WIRES_AFTER='$(FLOW_ECO_WIRES)' \
	  $(FLOW_OPENROAD) -python -no_splash -exit flow/eco_markers.py)
	@sed -n 2,8p $(FLOW_REPORTS)/7_eco_markers.rpt
	$(call flow_run,7_eco,env $(flow_env) INPUT='$(FLOW_ECO_ROUTE)' OUTPUT='$@' THREADS='$(FLOW_THREADS)' \
	  $(FLOW_OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/eco_finish.tcl)
	@cat $(FLOW_REPORTS)/7_eco_cells.rpt

eco: $(FLOW_ECO)

# ============================================================================
# 8. Final database and GDS
# ============================================================================
$(FLOW_STAMPS)/8_final: $(FLOW_FINAL_INPUT) flow-force
	$(call flow_stamp,$@,$(FLOW_FINAL_INPUT) $(FLOW_SDC_FILES) flow/final.tcl flow/report.tcl flow/common.tcl \
	  $(FLOW_RCX_RULES) $(FLOW_SLOW_LIBS) $(FLOW_FAST_LIBS),$(FLOW_CORNERS))

$(FLOW_FINAL): $(FLOW_STAMPS)/8_final
	@mkdir -p $(FLOW_FINAL_DIR)
	$(call flow_run,8_final,env $(flow_env) INPUT='$(FLOW_FINAL_INPUT)' OUTPUT='$@' RCX_RULES='$(FLOW_RCX_RULES)' \
	  CORNERS='$(FLOW_CORNERS)' \
	  $(FLOW_OPENROAD) -no_splash -exit -threads $(FLOW_THREADS) flow/final.tcl)
	@sed -n 2,3p $(FLOW_REPORTS)/8_final_setup.rpt
	@sed -n 2,3p $(FLOW_REPORTS)/8_final_hold.rpt

# The GDS is streamed from the final DEF with the platform's layer map, the
# cells as instances of the platform's GDS. The kit has no layout for the
# fake memories, so they stay empty cells of their LEF outline.
$(FLOW_STAMPS)/8_gds: $(FLOW_FINAL) flow-force
	$(call flow_stamp,$@,$(FLOW_FINAL_DIR)/$(FLOW_DESIGN).def $(FLOW_STD_GDS) \
	  $(FLOW_PLATFORM)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py,)

$(FLOW_GDS): $(FLOW_STAMPS)/8_gds
	$(call flow_run,8_gds,$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_PLATFORM)/KLayout/asap7.lyt --output $(FLOW_FINAL_DIR)/klayout.lyt \
	    --lef-files $(FLOW_TECH_LEF) $(FLOW_STD_LEFS) $(FLOW_MACRO_LEFS) --reference-dir $(FLOW_FINAL_DIR) \
	  && GDS_ALLOW_EMPTY='fake.*' $(FLOW_KLAYOUT) -zz -rd design_name=$(FLOW_DESIGN) \
	    -rd in_def=$(FLOW_FINAL_DIR)/$(FLOW_DESIGN).def -rd in_files='$(FLOW_STD_GDS)' -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(FLOW_FINAL_DIR)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py)
	@grep -E "ERROR|WARNING|No orphan|All LEF" $(FLOW_LOGS)/8_gds.log | sort | uniq -c

final: $(FLOW_FINAL) $(FLOW_GDS) $(FLOW_REPORTS)/7_eco.png

# ============================================================================
# 9. Hand-off views
# ============================================================================
# Every view is written from what the final stage left in $(FLOW_FINAL_DIR),
# into a folder of its own
FLOW_VIEWS       := $(FLOW_BUILD)/views
FLOW_VIEW_WORK   := $(FLOW_BUILD)/views_work
FLOW_VIEW_LIBS   := $(foreach mode,$(FLOW_MODES),$(foreach corner,$(FLOW_CORNERS), \
                      $(FLOW_VIEWS)/$(FLOW_DESIGN)_$(mode)_$(corner).lib \
                      $(FLOW_VIEWS)/$(FLOW_DESIGN)_$(mode)_$(corner)_early.lib))
FLOW_VIEW_FILES  := $(addprefix $(FLOW_VIEWS)/$(FLOW_DESIGN), .gds .lef .v _supply.v \
                      $(foreach corner,$(FLOW_CORNERS),_$(corner).spef) \
                      $(foreach mode,$(FLOW_MODES),_$(mode).sdc)) $(FLOW_VIEW_LIBS)

# Layout, netlist and parasitics as the final stage wrote them
$(FLOW_VIEWS)/$(FLOW_DESIGN).gds: $(FLOW_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

$(FLOW_VIEWS)/$(FLOW_DESIGN).v: $(FLOW_FINAL)
	@mkdir -p $(dir $@)
	cp $(FLOW_FINAL_DIR)/$(FLOW_DESIGN).v $@

$(FLOW_VIEWS)/$(FLOW_DESIGN)_%.spef: $(FLOW_FINAL)
	@mkdir -p $(dir $@)
	cp $(FLOW_FINAL_DIR)/$(FLOW_DESIGN)_$*.spef $@

# Abstract and the netlist with supply connections
$(FLOW_STAMPS)/view_abstract: $(FLOW_FINAL) flow-force
	$(call flow_stamp,$@,$(FLOW_FINAL) flow/abstract.py flow/common.py,)

$(FLOW_VIEWS)/$(FLOW_DESIGN).lef: $(FLOW_STAMPS)/view_abstract
	@mkdir -p $(dir $@)
	$(call flow_run,view_abstract,env $(flow_env) INPUT='$(FLOW_FINAL)' LEF='$@' \
	  SUPPLY_NETLIST='$(FLOW_VIEWS)/$(FLOW_DESIGN)_supply.v' \
	  $(FLOW_OPENROAD) -python -no_splash -exit flow/abstract.py)
	@grep "^abstract:" $(FLOW_LOGS)/view_abstract.log

$(FLOW_VIEWS)/$(FLOW_DESIGN)_supply.v: $(FLOW_VIEWS)/$(FLOW_DESIGN).lef
	@test -f $@

# Timing models for each mode and corner, each from a session with only
# that corner's libraries, read from copies of the mode SDCs without
# set_driving_cell (write_timing_model would count the clock port's driver
# into every arc) and without the input loads (which it would add to the
# pins' capacitance). Each session writes a late and an early model, and
# the slow one the SDC of its mode.
$(FLOW_VIEW_WORK)/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	sed -e '/^set_driving_cell/d' -e '/^set_load .*all_inputs/d' $< > $@

flow_view_sdcs := $(foreach name,common $(FLOW_MODES),$(FLOW_VIEW_WORK)/$(FLOW_DESIGN)_$(name).sdc)
flow_view_mode  = $(word 1,$(subst _, ,$(1)))
flow_view_corner = $(word 2,$(subst _, ,$(1)))

$(FLOW_STAMPS)/view_%: $(FLOW_FINAL) $(flow_view_sdcs) flow-force
	$(call flow_stamp,$@,$(FLOW_FINAL) $(FLOW_FINAL_DIR)/$(FLOW_DESIGN)_$(call flow_view_corner,$*).spef \
	  $(flow_view_sdcs) $(dir $(FLOW_SDC))$(FLOW_DESIGN)_common.sdc flow/views.tcl flow/timing_model.py \
	  flow/common.tcl flow/report.tcl \
	  $(FLOW_SLOW_LIBS) $(FLOW_FAST_LIBS),$*)

.PRECIOUS: $(FLOW_STAMPS)/view_%
$(FLOW_VIEWS)/$(FLOW_DESIGN)_%.lib: $(FLOW_STAMPS)/view_%
	@mkdir -p $(dir $@)
	@mkdir -p $(FLOW_VIEW_WORK)
	$(call flow_run,view_$*,env $(flow_env) INPUT='$(FLOW_FINAL)' VIEW_DIR='$(FLOW_VIEWS)' \
	  VIEW_WORK='$(FLOW_VIEW_WORK)' PYTHON='$(FLOW_PYTHON)' BLOCK_SDC='$(dir $(FLOW_SDC))$(FLOW_DESIGN)_common.sdc' \
	  MODE='$(call flow_view_mode,$*)' CORNER='$(call flow_view_corner,$*)' \
	  VIEW_SDC='$(FLOW_VIEW_WORK)/$(FLOW_DESIGN)_$(call flow_view_mode,$*).sdc' \
	  SPEF='$(FLOW_FINAL_DIR)/$(FLOW_DESIGN)_$(call flow_view_corner,$*).spef' \
	  $(FLOW_OPENROAD) -no_splash -exit -threads 1 flow/views.tcl)
	@grep "^views:\|^timing_model:" $(FLOW_LOGS)/view_$*.log

$(FLOW_VIEWS)/$(FLOW_DESIGN)_%_early.lib: $(FLOW_VIEWS)/$(FLOW_DESIGN)_%.lib
	@test -f $@

$(FLOW_VIEWS)/$(FLOW_DESIGN)_%.sdc: $(FLOW_VIEWS)/$(FLOW_DESIGN)_%_slow.lib
	@test -f $@

views: $(FLOW_VIEW_FILES)

# ============================================================================
# Pictures
# ============================================================================
# Each stage that writes a DEF beside its database can be drawn
$(FLOW_STAMPS)/%_image: $(FLOW_BUILD)/%.odb flow-force
	$(call flow_stamp,$@,$(FLOW_BUILD)/$*.def flow/image.py,)

$(FLOW_REPORTS)/%.png: $(FLOW_STAMPS)/%_image
	$(call flow_image,$(FLOW_BUILD)/$*.def,$@)

# ============================================================================
# Static drop estimate
# ============================================================================
# Both rails of a database from global route on, fed at the bump points of
# bumps.toml. Each instance draws its power from the last whole sign-off
# run's power table, and a cell that the table does not name draws its
# master's mean. Every macro adds the locked macro power, as sign-off does,
# and the supply is the typical corner's, at which sign-off reads drop.
# Either rail over the locked limit fails the target.
FLOW_IR_INPUT    ?= $(FLOW_GROUTE)
FLOW_IR_POWER    ?= build/signoff/$(FLOW_DESIGN)/power/instances.tsv
FLOW_IR_NETS     ?= VDD VSS
FLOW_IR_VOLTS    := 0.7
FLOW_IR_REPORTS  ?= $(FLOW_REPORTS)
FLOW_LIMITS      := signoff/$(FLOW_DESIGN).limits.toml
FLOW_IR_LIMIT     = $(shell $(FLOW_PYTHON) -c 'import tomllib; \
                      print(tomllib.load(open("$(FLOW_LIMITS)", "rb"))["limits"]["ir_drop_pct"])')
FLOW_MACRO_MW     = $(shell $(FLOW_PYTHON) -c 'import tomllib; \
                      power = tomllib.load(open("$(FLOW_LIMITS)", "rb"))["power"]["macro_mw"]; \
                      print(" ".join(f"{name} {mw}" for name, mw in power.items()))')

.PHONY: ir
ir: $(FLOW_IR_INPUT) $(FLOW_BUMPS)
	@test -f $(FLOW_IR_POWER) || { echo "flow: no power table $(FLOW_IR_POWER)"; exit 1; }
	@test -n "$(FLOW_IR_LIMIT)" -a -n "$(FLOW_MACRO_MW)" || { echo "flow: no limit or macro power in $(FLOW_LIMITS)"; exit 1; }
	@mkdir -p $(FLOW_LOGS) $(FLOW_IR_REPORTS); status=0; \
	stage=$(basename $(notdir $(FLOW_IR_INPUT))); \
	for net in $(FLOW_IR_NETS); do \
	  env INPUT='$(FLOW_IR_INPUT)' NET=$$net POWER_TABLE='$(FLOW_IR_POWER)' MACRO_MW='$(FLOW_MACRO_MW)' \
	    VOLTS='$(FLOW_IR_VOLTS)' LIMIT_PCT='$(FLOW_IR_LIMIT)' SOURCES='$(FLOW_BUMPS)' \
	    REPORT_DIR='$(FLOW_IR_REPORTS)' STAGE=$$stage \
	    $(FLOW_OPENROAD) -no_splash -no_init -threads 1 -exit flow/ir_drop.tcl \
	    > $(FLOW_IR_REPORTS)/$${stage}_ir_$$net.log 2>&1 || status=1; \
	  grep "^ir_drop:" $(FLOW_IR_REPORTS)/$${stage}_ir_$$net.log || tail -5 $(FLOW_IR_REPORTS)/$${stage}_ir_$$net.log; \
	done; \
	exit $$status

# ============================================================================
# Checks
# ============================================================================
floorplan-check: $(FLOW_PLACED)
	$(call flow_run,floorplan_check,env $(flow_env) FLOORPLAN='$(FLOW_FLOORPLAN)' PLACED='$(FLOW_PLACED)' \
	  $(FLOW_OPENROAD) -python -no_splash -exit scripts/check_floorplan.py)
	@grep -E "^(PASS|FAIL|info|check_floorplan)" $(FLOW_LOGS)/floorplan_check.log

# Synthesis through global placement, which stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply pin
flow-ci: $(FLOW_GLOBAL)

flow-clean:
	rm -rf $(FLOW_BUILD)
