# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement and its checks
# ----------------------------------------------------------------------------
source flow/common.tcl
load_stage
set unmatched [read_constraints $::env(SDC_FILE)]
set_stage_settings

set block [ord::get_db_block]

# ============================================================================
# Checks before placement
# ============================================================================
# A constraint that matches nothing, a macro out of place or a loose supply
# pin stops the stage before the placer runs.
proc stop_on {failures} {
  foreach failure $failures {
    puts "ERROR: $failure"
  }
  if {[llength $failures] > 0} {
    exit 1
  }
}

set failures {}
if {$unmatched > 0} {
  lappend failures "$unmatched constraint queries match nothing"
}

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

set unpowered 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unpowered
      if {$unpowered <= 10} {
        puts "ERROR: [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unpowered > 0} {
  lappend failures "$unpowered supply pins are not connected"
}

stop_on $failures
puts "global_place: constraints as read, macros and supplies checked"

# ============================================================================
# Global placement
# ============================================================================
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# ============================================================================
# Scan nets
# ============================================================================
source flow/scan_nets.tcl
build_scan_enable_tree $::env(MAX_FANOUT)
tie_scan_inputs $::env(MAX_FANOUT)
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

# ============================================================================
# Checks after placement
# ============================================================================
set failures {}

# The timer's own list, then the two kinds of finding that stop the flow:
# an endpoint that no clock or delay reaches, and a register without a clock
check_setup -verbose
proc timer_findings {no_clock unconstrained} {
  set count 0
  foreach finding [sta::check_timing_cmd 0 0 0 $no_clock $unconstrained 0 0] {
    incr count [expr {[llength $finding] - 1}]
  }
  return $count
}
set unconstrained [timer_findings 0 1]
set unclocked [timer_findings 1 0]
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}
if {$unclocked > 0} {
  lappend failures "$unclocked registers without a clock"
}

# ============================================================================
# Database
# ============================================================================
# A failed stage keeps its database under another name, so that make never
# takes it for a finished stage.
if {[llength $failures] > 0} {
  write_db [file rootname $::env(OUTPUT)]_failed.odb
}
stop_on $failures
puts "global_place: endpoints and clocks checked"
write_db $::env(OUTPUT)
