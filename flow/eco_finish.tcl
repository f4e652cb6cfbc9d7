# ----------------------------------------------------------------------------
# eco_finish.tcl  Check of the ECO's route, fill and the ECO database
# ----------------------------------------------------------------------------
source flow/common.tcl
source flow/report.tcl
source flow/eco_common.tcl
load_stage

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# ============================================================================
# Markers against the database before the ECO
# ============================================================================
# The route stage ended with no violation in the router's own count, as the
# detailed route did. Read back, both databases show markers to the
# router's checker (445 on run 12's detailed route). A marker that was
# not there before and lies on a net whose wiring the ECO left alone
# would be damage to wiring that the ECO did not touch, and stops the
# stage. New markers on the nets that the ECO routed are of the kinds that
# the clean detailed route shows, and are counted.
set markers_before [drc_markers $::env(DRC_BEFORE)]
drt::check_drc -output_file $reports/7_eco_drc_after.rpt
set markers_after [drc_markers $reports/7_eco_drc_after.rpt]

set wires_before [read_wire_digests $::env(WIRES_BEFORE)]
set wires_after [read_wire_digests $::env(WIRES_AFTER)]
set changed [dict create]
set routed [dict size $wires_after]
dict for {name digest} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $digest} {
    dict set changed $name 1
  }
}
puts "eco: [dict size $changed] of $routed routed nets changed by the ECO"

set kept 0
set on_changed 0
set on_untouched {}
dict for {marker nets} $markers_after {
  if {[dict exists $markers_before $marker]} {
    incr kept
    continue
  }
  set untouched {}
  foreach net $nets {
    if {![dict exists $changed $net]} {
      lappend untouched $net
    }
  }
  if {[llength $nets] == 0 || [llength $untouched] > 0} {
    lappend on_untouched [list $marker $untouched]
  } else {
    incr on_changed
  }
}
puts "eco: [dict size $markers_before] router markers before the ECO, [dict size $markers_after] after: $kept kept, $on_changed new on changed nets, [llength $on_untouched] new on untouched nets"
report_to 7_eco_markers.rpt "Router markers of the ECO" {
  sta::report_line "markers before the ECO    [dict size $markers_before]"
  sta::report_line "markers after the ECO     [dict size $markers_after]"
  sta::report_line "kept                      $kept"
  sta::report_line "new on changed nets       $on_changed"
  sta::report_line "new on untouched nets     [llength $on_untouched]"
  sta::report_line "nets changed by the ECO   [dict size $changed] of $routed"
  foreach entry $on_untouched {
    sta::report_line "untouched: $entry"
  }
}
if {[llength $on_untouched] > 0} {
  error "eco: [llength $on_untouched] new markers on nets that the ECO did not change, first [lindex $on_untouched 0]"
}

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
