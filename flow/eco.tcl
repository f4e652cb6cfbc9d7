# ----------------------------------------------------------------------------
# eco.tcl  Repair on extracted parasitics and incremental route
# ----------------------------------------------------------------------------
source flow/common.tcl
source flow/report.tcl
load_stage

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# ============================================================================
# Extracted parasitics and constraints
# ============================================================================
# The SPEF comes from the routed database in a session of its own
# (extract.tcl), because extraction rewrites the wires it reads. It is read
# before the SDC and again after it, as in the final stage. Read after the
# SDC alone, it gave run 6 a hold of -1.9 ps at FF where the final stage and
# sign-off read -5.8 and -6.1 ps.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_stage_settings
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
report_timing_of 7_eco_before "flow SDC, extracted parasitics, before the ECO"

# ============================================================================
# Repair
# ============================================================================
# Master and location of each cell
proc placement_of {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

proc unrouted_count {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

remove_fillers
set placement_before [placement_of $block]
global_route -start_incremental -allow_congestion

repair_design
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
set_dont_use $::env(DONT_USE_CELLS)

# Only new and resized cells move. Every other cell is locked while the
# placement is legalized, so that the wires around it stay valid.
set added 0
set resized 0
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement_before $name]} {
    incr added
    lappend changed $inst
    continue
  }
  if {[lindex [dict get $placement_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    lappend changed $inst
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Neighbours of the new cells
# The router finds pin access only for the pins of nets without wires. A
# repair pass that later rips up a net at an untouched neighbour of a new
# cell then stops with DRT-1231, as on run 12 at acc_wdata[83]/SE after
# 75 minutes. The nets of every cell within 1.5 um of a new or resized cell
# in its row lose their wires too, so that the router takes them up.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(1.5 * $dbu)}]
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set cleared [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x_min x_max neighbour
    if {$x_max < [$box xMin] - $reach || $x_min > [$box xMax] + $reach} {
      continue
    }
    foreach term [$neighbour getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $cleared [$net getName]]} {
        continue
      }
      dict set cleared [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "eco: [dict size $cleared] nets beside the changed cells taken up"

# The incremental global route takes up the wires of every net whose pins
# changed, and only those. Congestion is allowed, because otherwise it also
# takes up every net through a crowded gcell.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_eco_congestion.rpt
puts "eco: $added cells added, $resized resized, [unrouted_count $block] nets to route"

# ============================================================================
# Incremental detailed route
# ============================================================================
# The router is stepped by hand. Its own first pass cuts the die into
# workers of 7 gcells (4 um), and each worker loads and checks its whole
# surroundings even where nothing changed. Workers of 35 gcells ran the
# same pass about four times faster on run 6. In this pass only the nets
# without wires are routed.
detailed_route -single_step_dr -output_drc $reports/7_eco_drc.rpt -verbose 1
drt::step_dr 35 0 3 8 0 8 0.95 3 1

# Repair passes of the router's own schedule, each ripping up only the nets
# at a violation
set passes {
  {7 0 8 8 32 16 0.95 0 0} {7 -1 8 8 32 16 0.95 0 0} {7 -2 8 8 32 16 0.95 0 0}
  {7 -3 8 8 32 16 0.95 0 0} {7 -4 8 8 32 16 0.95 0 0} {7 -5 8 8 32 16 0.95 0 0}
  {7 -6 8 8 32 16 0.95 0 0} {7 0 8 16 32 24 0.95 0 0} {7 -1 8 16 32 24 0.95 0 0}
  {7 -2 8 16 32 24 0.95 0 0} {7 -3 8 16 32 24 0.95 0 0} {7 -4 8 16 32 24 0.95 0 0}
  {7 -5 8 16 32 32 0.95 0 0} {7 -6 8 16 32 32 0.95 0 0}
}
foreach pass [lrange $passes 0 [expr {$::env(ROUTE_ITERATIONS) - 1}]] {
  if {[drt::detailed_route_num_drvs] == 0} {
    break
  }
  drt::step_dr {*}$pass
}
drt::step_end
check_antennas -report_file $reports/7_eco_antennas.rpt

# The repair re-encodes every wire in memory without moving it, so the
# nets rerouted are counted by comparing the databases, not here.
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations violations after the last pass"
if {$violations > 0} {
  error "eco: $violations routing violations left, see $reports/7_eco_drc.rpt"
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
