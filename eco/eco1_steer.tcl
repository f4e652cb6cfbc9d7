# ----------------------------------------------------------------------------
# eco1_steer.tcl  Steered relays of revision 2's ECO route
# ----------------------------------------------------------------------------
# Reads the routed patch of eco/eco1.tcl and the relays that it left
# (REPORT_DIR/9_eco1_steer.txt: the router pass, then one line a net with
# its layer and blockage box in um). The router reads the design once a
# session, so each blockage is made here before the router first runs;
# the nets lose their wires, one pass lays them again, the blockages are
# removed and the route is read back. Any router marker that release 1.2
# does not show stops the stage. With no relay left, the database is
# written as it came.
source flow/common.tcl
source flow/report.tcl
source flow/eco_common.tcl
load_stage

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set dbu [$block getDbUnitsPerMicron]

set steer_file $reports/9_eco1_steer.txt
if {![file exists $steer_file]} {
  error "eco1_steer: no $steer_file"
}
set pass ""
set relays {}
set handle [open $steer_file]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    pass    { set pass [lrange $line 1 end] }
    relay   { lappend relays [lrange $line 1 end] }
    default { error "eco1_steer: cannot read '$line' in $steer_file" }
  }
}
close $handle
if {[llength $pass] != 9} {
  error "eco1_steer: no router pass in $steer_file"
}
if {[llength $relays] == 0} {
  puts "eco1: no steered relay"
  write_db $::env(OUTPUT)
  return
}

set markers_before [drc_markers $reports/9_eco1_drc_before.rpt]
remove_fillers
set blockages {}
foreach relay $relays {
  lassign $relay net_name layer_name box
  if {[llength $box] != 4} {
    error "eco1_steer: blockage box '$box' of $net_name is not four numbers"
  }
  set net "NULL"
  foreach candidate [$block getNets] {
    if {[string map {\\ ""} [$candidate getName]] eq $net_name} {
      set net $candidate
    }
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$net eq "NULL" || $layer eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco1_steer: no routed net $net_name or no layer $layer_name"
  }
  lassign $box x1 y1 x2 y2
  lappend blockages [odb::dbObstruction_create $block $layer \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  odb::dbWire_destroy [$net getWire]
  puts "eco1: steered relay of $net_name, blockage on $layer_name at $box"
}

detailed_route -single_step_dr -output_drc $reports/9_eco1_drc_steer.rpt -verbose 1
drt::step_dr {*}$pass
puts "eco1: router violations after the steered relay: [drt::detailed_route_num_drvs]"
drt::step_end
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

drt::check_drc -output_file $reports/9_eco1_drc_after.rpt
set markers_after [drc_markers $reports/9_eco1_drc_after.rpt]
set new_markers {}
dict for {key nets} $markers_after {
  if {![dict exists $markers_before $key]} {
    lappend new_markers "$key $nets"
  }
}
report_to 9_eco1_markers.rpt "Router markers after the steered relay: [dict size $markers_before] on release 1.2, [dict size $markers_after] after the ECO, [llength $new_markers] new" {
  foreach marker $new_markers {
    sta::report_line $marker
  }
}
puts "eco1: [llength $new_markers] new router markers after the steered relay"

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
if {[llength $new_markers] > 0} {
  write_db [file rootname $::env(OUTPUT)]_failed.odb
  error "eco1: [llength $new_markers] new router markers, see $reports/9_eco1_markers.rpt"
}
write_db $::env(OUTPUT)
