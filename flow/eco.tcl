# ----------------------------------------------------------------------------
# eco.tcl  Hold and slew repair on extracted parasitics
# ----------------------------------------------------------------------------
source flow/common.tcl
source flow/report.tcl
load_stage
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_stage_settings
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# ============================================================================
# Extracted parasitics
# ============================================================================
# Global-route parasitics read hold up to 25 ps better than extraction at
# FF, so the last hold repair runs on the routed wires themselves.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(BUILD_DIR)/7_eco_extracted.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_timing_of 7_eco_before "flow SDC, extracted parasitics, before the ECO"

# ============================================================================
# Repair
# ============================================================================
proc placement_of {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

remove_fillers
set before [placement_of $block]
global_route -start_incremental

repair_design
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
set_dont_use $::env(DONT_USE_CELLS)

# Only new and resized cells move: every other cell is locked while the
# placement is legalized, so that the routed wires around them stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell are taken up and
# routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets touched, $rerouted wires taken up"

global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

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
