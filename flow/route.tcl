# ----------------------------------------------------------------------------
# route.tcl  Detailed route, antenna check, fill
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
# Detailed route
# ============================================================================
# Signals on M2 to M7 (set_stage_settings), along the guides of the global
# route. M1 is reached only inside the cells' pins.
detailed_route -output_drc $reports/7_route_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# ============================================================================
# Antennas
# ============================================================================
# The kit states no antenna rules (see the global route stage)
check_antennas -report_file $reports/7_route_antennas.rpt

# ============================================================================
# Fill
# ============================================================================
# Plain filler cells close every gap that the decap stage left. Decap is
# placed before the route, because placed after it can break spacing to
# the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# ============================================================================
# Reports and database
# ============================================================================
# The database and DEF are written before any extraction, which drops the
# router's patches.
report_cells 7_route "Cells after detailed route and fill"
report_to 7_route_wires.rpt "Detailed route" {
  report_wire_length -detailed_route -summary
}

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
