# ----------------------------------------------------------------------------
# eco_finish.tcl  Fill and the ECO database, once eco_markers.py passed
# ----------------------------------------------------------------------------
source flow/common.tcl
source flow/report.tcl
load_stage

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# ============================================================================
# Fill
# ============================================================================
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# ============================================================================
# Reports and database
# ============================================================================
report_cells 7_eco "Cells after the ECO"
report_to 7_eco_wires.rpt "Detailed route after the ECO" {
  report_wire_length -detailed_route -summary
}

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
