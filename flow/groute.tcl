# ----------------------------------------------------------------------------
# groute.tcl  Global route, repair on its parasitics, antennas
# ----------------------------------------------------------------------------
source flow/common.tcl
source flow/report.tcl
load_stage
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_stage_settings
set_propagated_clock [all_clocks]

set reports $::env(REPORT_DIR)

# ============================================================================
# Global route
# ============================================================================
# Signals use M2 to M7 and clocks M4 to M7 (set_stage_settings). The
# reserved M7 tracks are out of the track grid and under obstructions, so
# the router sees only two thirds of M7.
# ROUTE_ADJUSTMENT is a list of layer (or range) and adjustment pairs. M2
# and M3 carry every pin's access and the turns into the bank channels, so
# they get more reserve than the layers above, which moves long wires up
# and leaves the detailed router room on the pin layers.
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/6_groute_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Repair on global-route parasitics
# ============================================================================
# Each repair moves cells, so the placement is legalized and the moved nets
# are routed again.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
# The kit's hold cells (HB*xp67) are barred with the other small cells,
# and are freed for hold repair alone: each covers the hold of a scan link
# that otherwise takes two or three BUFx2.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_congestion_repair_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing

# ============================================================================
# Antennas
# ============================================================================
# The ASAP7 technology LEF states no antenna rules and the library has no
# diode, so there is nothing to repair. The check stays, so that a change
# of kit shows at once.
check_antennas -report_file $reports/6_groute_antennas.rpt

# ============================================================================
# Reports and database
# ============================================================================
report_timing_of 6_groute "clocks propagated, global-route parasitics"
report_clock_trees 6_groute
report_cells 6_groute "Cells after global route and repair"
report_to 6_groute_wires.rpt "Global route" {
  report_wire_length -global_route -summary
}

write_db $::env(OUTPUT)
