# ----------------------------------------------------------------------------
# eco.tcl  Repair on extracted parasitics and incremental route
# ----------------------------------------------------------------------------
source flow/common.tcl
source flow/report.tcl
source flow/eco_common.tcl
load_stage

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# ============================================================================
# The router's view of the routed database
# ============================================================================
# Read back from the database, a route that ended clean in its own session
# shows markers to the router's checker: run 12's detailed route, which
# ended with none, shows 445 (296 end-of-line keep-outs, mostly one net's
# own wire ends on M2 to M4, 76 metal spacings, 36 corner spacings), and
# the kit's gcd shows 5. The router's repair passes need not clear them.
# The ECO's route is judged as the detailed route is, by the router's own
# count at the end of its passes; eco_markers.py then compares the markers
# after the ECO with this list and with the wiring that the ECO changed.
drt::check_drc -output_file $reports/7_eco_drc_before.rpt
set markers_before [drc_markers $reports/7_eco_drc_before.rpt]
puts "eco: [dict size $markers_before] router markers on the routed database before the ECO"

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

# Plain fillers only: the decap stays, as the router saw it
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set placement_before [placement_of $block]
global_route -start_incremental -allow_congestion

# The clock trees, trimmed on the routed wires (eco_common.tcl): every
# buffer of apb_pclk and tap_tck, and the two buffers above each macro's
# clock pins on core_clk. The slew limit is the kit's clock-pin limit at
# TT, held here at SS.
set trimmed [trim_clocks {apb_pclk all 8 tap_tck all 8 core_clk macros 2} 60.0 7_eco_clock_trim.rpt]
puts "eco: $trimmed clock buffers resized by the clock trim"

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

# Nets at risk of DRT-1231
# A repair pass of the router finds a net's pins by the wires on them in its
# window, and stops the route when none of a pin's access points lies in
# that window. Run 12's ECO route stopped so twice at acc_wdata[83]/SE,
# whose own wire runs along the pin into the next window. pin_risk.py lists
# every net with a wire on its own pin outside the access point's gcell
# (1,955 nets on run 12's route); their wires are taken up here, and the
# router lays them again from their access points.
set cleared 0
set risk_file [open $::env(RISK_NETS)]
foreach line [split [read $risk_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set name [lindex [split $line " "] 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of the risk list is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
close $risk_file
puts "eco: $cleared nets at risk of DRT-1231 taken up"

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
set first_pass {35 0 3 8 0 8 0.95 3 1}

# Repair passes of the router's own schedule, each ripping up only the nets
# at a violation
set passes {
  {7 0 8 8 32 16 0.95 0 0} {7 -1 8 8 32 16 0.95 0 0} {7 -2 8 8 32 16 0.95 0 0}
  {7 -3 8 8 32 16 0.95 0 0} {7 -4 8 8 32 16 0.95 0 0} {7 -5 8 8 32 16 0.95 0 0}
  {7 -6 8 8 32 16 0.95 0 0} {7 0 8 16 32 24 0.95 0 0} {7 -1 8 16 32 24 0.95 0 0}
  {7 -2 8 16 32 24 0.95 0 0} {7 -3 8 16 32 24 0.95 0 0} {7 -4 8 16 32 24 0.95 0 0}
  {7 -5 8 16 32 32 0.95 0 0} {7 -6 8 16 32 32 0.95 0 0}
}
set passes [lrange $passes 0 [expr {$::env(ROUTE_ITERATIONS) - 1}]]

# One pass of the router. It returns the pin of a DRT-1231 stop, or an
# empty string; any other error stops the stage.
proc route_pass {pass} {
  utl::teeStringBegin
  set failed [catch {drt::step_dr {*}$pass} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return ""
  }
  if {$message ne "DRT-1231" || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
    error "eco: routing pass {$pass} stopped: $message"
  }
  return $pin
}

# Should a pass still stop on DRT-1231, the router's state is written back
# as it stood after the last finished batch of workers, the wires of the
# net on that pin are taken up, and the router starts again with a first
# pass that routes it; then the pass that stopped is run again. At most
# three such restarts.
proc start_router {} {
  detailed_route -single_step_dr -output_drc $::env(REPORT_DIR)/7_eco_drc.rpt -verbose 1
}
# The passes stop at no violation, or after three passes without a new
# lowest count, since markers of the list above may stay.
set restarts 0
set queue [list $first_pass {*}$passes]
set lowest ""
set stalled 0
start_router
while {[llength $queue] > 0} {
  set pass [lindex $queue 0]
  if {$pass ne $first_pass && ([drt::detailed_route_num_drvs] == 0 || $stalled >= 3)} {
    break
  }
  set pin [route_pass $pass]
  if {$pin eq ""} {
    set queue [lrange $queue 1 end]
    set count [drt::detailed_route_num_drvs]
    if {$lowest eq "" || $count < $lowest} {
      set lowest $count
      set stalled 0
    } else {
      incr stalled
    }
    continue
  }
  incr restarts
  if {$restarts > 3} {
    error "eco: DRT-1231 at $pin after $restarts restarts"
  }
  drt::step_end
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: DRT-1231 names $pin, which is not a connected pin"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: DRT-1231 at $pin; wires of [$net getName] taken up, restart $restarts"
  start_router
  if {$pass ne $first_pass} {
    set queue [list $first_pass {*}$queue]
  }
}
drt::step_end
check_antennas -report_file $reports/7_eco_antennas.rpt

puts "eco: [drt::detailed_route_num_drvs] violations after the last pass"
if {[drt::detailed_route_num_drvs] > 0} {
  write_db [file rootname $::env(OUTPUT)]_failed.odb
  error "eco: [drt::detailed_route_num_drvs] routing violations left, see $reports/7_eco_drc.rpt"
}

# The router's checker on the result, for the finish stage's comparison
drt::check_drc -output_file $reports/7_eco_drc_after.rpt
write_db $::env(OUTPUT)
