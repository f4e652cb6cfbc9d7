# ----------------------------------------------------------------------------
# pdn.tcl  Power grid from the cell rails to the M9 bump straps
# ----------------------------------------------------------------------------
read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 crosses the rows and the macros' M4 supply bars
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Offsets count from the core's corner to the first strap's centre, and
# each pair starts with VSS.

# M6 carries VSS and VDD half a pitch apart, and M8 lies centred over it,
# so each M7 strap joins M6 to M8 in a stack of vias at every crossing.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.513

# M7 straps are single tracks on the two unreserved phases (VSS on phase 0,
# VDD on phase 1) and never touch the reserved third phase. They start on
# the first phase-0 track inside the core, every 42 tracks (2.688 um): each
# M6 to M8 crossing has one via of each kind, so the strap count sets the
# resistance between the bump straps and the macros' supply bars. The
# straps run to the die's edge, because at the core's edge the last V7
# lacked the deck's end enclosure (V7.M7.EN.1).
set m7_offset 0.016
set m7_pitch 0.064
set m7_first [expr {int(ceil(($core_left + 0.5 - $m7_offset) / (3 * $m7_pitch))) * 3}]
set m7_start [expr {$m7_offset + $m7_first * $m7_pitch - $core_left}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch [expr {42 * $m7_pitch}] \
  -offset $m7_start -extend_to_boundary

# M9 alternates VDD and VSS every 4 um, so each 16 um bump pad covers two
# straps of its own net wherever it lands.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches that the kit's rule deck accepts: pdngen's defaults put V6
# cuts 34 nm apart (45 needed) and break the M8 to M9 arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Macro grid
# ============================================================================
# The macros' supply bars run on M4 across their whole width; the core M5
# straps pass over them and drop onto every bar.
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ============================================================================
# Reserved M7 tracks
# ============================================================================
# Every M7 track position left out of the track grid (one in three) gets a
# routing obstruction over the whole height. They go in after pdngen, which
# otherwise drops the M7 straps on the tracks next to them.
set m7 [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $m7]
set unreserved {}
foreach x [$grid getGridX] {
  dict set unreserved $x 1
}
set pitch [$m7 getPitch]
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set reserved 0
for {set x [lindex [lsort -integer [$grid getGridX]] 0]} {$x < [$die xMax]} {incr x $pitch} {
  if {![dict exists $unreserved $x]} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [$die yMax]
    incr reserved
  }
}
puts "pdn: $reserved reserved M7 tracks covered"

# ============================================================================
# Checks and database
# ============================================================================
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
