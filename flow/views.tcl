# ----------------------------------------------------------------------------
# views.tcl  Timing model and SDC of one mode at one corner
# ----------------------------------------------------------------------------
source flow/common.tcl
source flow/report.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set design $::env(DESIGN)
set view_dir $::env(VIEW_DIR)

# ============================================================================
# One corner only
# ============================================================================
# With both corners loaded, the fast model would take the slow
# clock-to-output.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(INPUT)
set_parasitics
read_spef -corner $corner $::env(SPEF)

set ::clock_tree_built 1
read_constraints $view_dir/sdc/${design}_$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)

# ============================================================================
# Slack of the mode
# ============================================================================
set scene [sta::find_scene $corner]
set figures {}
foreach {check min_max} {setup max hold min} {
  set worst [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
  set total [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
  lappend figures [format "%s worst %.1f ps total %.1f ps" $check $worst $total]
}
puts "views: $mode $corner [join $figures {, }]"
report_to 8_view_${mode}_$corner.rpt "Mode $mode at the $corner corner, extracted parasitics" {
  sta::report_line [join $figures "\n"]
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay max -format full_clock_expanded -digits 1
  report_checks -path_delay min -format full_clock_expanded -digits 1
}

# ============================================================================
# Views
# ============================================================================
# The model carries the tree's insertion delay but no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
  $view_dir/${design}_${mode}_$corner.lib
if {$corner eq "slow"} {
  write_sdc $view_dir/${design}_$mode.sdc
}
