# ----------------------------------------------------------------------------
# common.tcl  Libraries, corners and parasitics for the Tcl stages
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7

# ============================================================================
# Corners
# ============================================================================
# Setup is judged at SS and hold at FF. The macros have a typical view only,
# and it serves both corners.
proc read_corners {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# ============================================================================
# Parasitics
# ============================================================================
# The kit gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021): they take the extraction rules' figures. No signal uses them.
proc set_parasitics {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_stage {} {
  read_corners
  read_db $::env(INPUT)
  set_parasitics
}

# ============================================================================
# Constraints
# ============================================================================
# Every object query in the SDC must match something. The queries are
# wrapped while the file is read, and each empty one is counted as an error.
set sdc_unmatched {}
proc read_constraints {path} {
  set ::sdc_unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::sdc_query_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set result [::sdc_query_QUERY {*}$args]
      if {[llength $result] == 0} {
        lappend ::sdc_unmatched "QUERY $args"
      }
      return $result
    }]
  }
  set status [catch {read_sdc $path} message]
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_query_$query ::$query
  }
  if {$status} {
    error $message
  }
  foreach query $::sdc_unmatched {
    puts "ERROR: constraint matches nothing: $query"
  }
  return [llength $::sdc_unmatched]
}

# ============================================================================
# Stage settings
# ============================================================================
proc set_stage_settings {} {
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M4-M7
  # Clock wires are estimated as M5: the platform's clock figure
  # (51 ohm/um) is near three times M5's.
  set_wire_rc -clock -layer M5
  # With a fanout limit, repair splits wide nets into trees. On slew alone
  # it strung scan_en's loads on a chain of 35 buffers in series.
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}
