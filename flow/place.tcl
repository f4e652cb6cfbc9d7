# ----------------------------------------------------------------------------
# place.tcl  Electrical repair, legal placement and placement reports
# ----------------------------------------------------------------------------
source flow/common.tcl
load_stage
read_constraints $::env(SDC_FILE)
set_stage_settings
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
set block [ord::get_db_block]

# ============================================================================
# Repair
# ============================================================================
# Every port that switches gets its own buffer at the edge
buffer_ports
repair_design -verbose

# ============================================================================
# Legal placement
# ============================================================================
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================
# A report goes to the log and to its file, and an error in it stops the
# stage
proc report_to {name title body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} message]
  set text "$title\n[sta::redirect_string_end]"
  set handle [open $::reports/$name w]
  puts -nonewline $handle $text
  close $handle
  puts $text
  if {$status} {
    error $message
  }
}

# Slack and total negative slack of one corner, in ps
proc corner_slack {corner min_max} {
  set scene [sta::find_scene $corner]
  set worst [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
  set total [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
  return [format "worst slack %.1f ps, total negative slack %.1f ps" $worst $total]
}

# The worst endpoints of all groups, then the worst paths in full
proc report_corner {corner path_delay} {
  report_checks -path_delay $path_delay -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1
  report_checks -path_delay $path_delay -scenes $corner -group_path_count 3 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

report_to 4_place_setup.rpt "Setup at SS (slow corner), clocks ideal before the tree" {
  sta::report_line [corner_slack slow max]
  report_corner slow max
}

report_to 4_place_hold.rpt "Hold at FF (fast corner), clocks ideal before the tree" {
  sta::report_line [corner_slack fast min]
  report_corner fast min
}

report_to 4_place_electrical.rpt "Slew, capacitance and fanout limits" {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Cells by function, with every buffer on its own line
set kinds {flops {^(SDF|DFF)} latches {^(DHL|DLL)} {clock gates} {^ICG} buffers {^BUF}
           inverters {^INV} ties {^TIE} taps {^TAPCELL} macros {^fake}}
proc count_of {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0
}

set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind logic
  foreach {name pattern} $kinds {
    if {[regexp $pattern [$master getName]]} {
      set kind $name
      break
    }
  }
  dict incr counts $kind
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  dict set areas $kind [expr {[count_of $areas $kind] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set placed_area 0.0
foreach kind [dict keys $areas] {
  set placed_area [expr {$placed_area + [dict get $areas $kind]}]
}

report_to 4_place_cells.rpt "Cells after placement" {
  set standard 0
  foreach kind [dict keys $counts] {
    if {$kind ni {macros taps}} {
      incr standard [dict get $counts $kind]
    }
  }
  sta::report_line [format "%-16s %8d" "standard cells" $standard]
  foreach kind {flops latches {clock gates} logic inverters buffers ties} {
    sta::report_line [format "  %-14s %8d %10.1f um2" $kind [count_of $counts $kind] [count_of $areas $kind]]
  }
  foreach kind {taps macros} {
    sta::report_line [format "%-16s %8d %10.1f um2" $kind [count_of $counts $kind] [count_of $areas $kind]]
  }
  sta::report_line [format "%-16s %19.1f um2" core $core_area]
  sta::report_line [format "%-16s %18.2f %%" utilization [expr {100.0 * $placed_area / $core_area}]]
}

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
