# ----------------------------------------------------------------------------
# eco_common.tcl  Procedures shared by the ECO's route and finish stages
# ----------------------------------------------------------------------------

# Markers of a drt::check_drc report, as a dictionary from {type layer box}
# to the nets named as their sources. A report with an entry that cannot be
# read stops the stage.
proc drc_markers {file} {
  if {![file exists $file]} {
    error "eco: no marker report $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set markers [dict create]
  set read 0
  foreach {-> type sources box layer} [regexp -all -inline \
      {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = (\([^)]*\) - \([^)]*\)) on Layer (\S+)} $text] {
    incr read
    set nets {}
    foreach source [split [string trim $sources] " "] {
      if {[string match "net:*" $source]} {
        lappend nets [string range $source 4 end]
      }
    }
    dict set markers [list $type $layer $box] $nets
  }
  set count [regexp -all {violation type:} $text]
  if {$count != $read} {
    error "eco: $file has $count markers, of which only $read could be read"
  }
  return $markers
}

# Wiring digests written by wire_digest.py, as a dictionary from net name
# to digest
proc read_wire_digests {file} {
  if {![file exists $file]} {
    error "eco: no wire digests $file"
  }
  set digests [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set fields [split $line " "]
    if {[llength $fields] != 2} {
      error "eco: cannot read the line '$line' of $file"
    }
    dict set digests [lindex $fields 0] [lindex $fields 1]
  }
  close $handle
  if {[dict size $digests] == 0} {
    error "eco: no net in $file"
  }
  return $digests
}

# ============================================================================
# Clock trim on extracted parasitics
# ============================================================================
# The tree is balanced by the placement estimate, and routed, its sinks
# spread wider than that estimate saw: on trial 13b's detailed route the
# macros of core_clk came up to 24 ps before the earliest register (71.0 ps
# over every sink), and the small apb_pclk and tap_tck trees spread 12.5
# and 5.1 ps. Here the routed wires are known, so clock buffers are resized
# one at a time, each time the single change that narrows the clock's
# spread at SS the most, until none narrows it by 0.3 ps. A change must
# keep the slew at every pin that the buffer drives within the limit at SS,
# and setup at SS no worse than before the trim or zero, whichever is
# lower. Only smaller buffers than the tree's BUFx12 are tried, so a resized
# buffer fits where it stands; it is legalized and rerouted with the ECO's
# other changes.
#
# The trims list each clock with the sinks whose buffers may change and how
# many levels above those sinks; eco.tcl gives every sink of apb_pclk and
# tap_tck, and the macro clock pins of core_clk (their pin buffer and tap
# buffer), whose long loaded wires the estimate read worst.
#
# Run on trial 13b's detailed route with its extracted parasitics, before
# any repair, the trim resized 12 buffers in 8 minutes on 2 threads:
# core_clk 71.0 to 55.4 ps, apb_pclk 12.5 to 3.5 ps, tap_tck 5.1 to 1.4 ps,
# with setup (+19.2 ps) and hold (-1.4 ps, 5 endpoints) unchanged. Those
# figures are read with the SPEF of the wires before the resized buffers'
# nets are routed again.

# Arrival of the latest rising edge at a pin, in ps, or "" when untimed
proc trim_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Clock pins of the registers (clock gates left out) and macros reached by
# the clock alone
proc trim_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[string match "ICG*" [get_name [[$pin instance] cell]]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name $clocks] eq $clock} {
      lappend sinks $pin
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"]] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk} && [lsearch -exact $sinks $pin] < 0} {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 1 && [get_name $clocks] eq $clock} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Earliest and latest arrival over the sinks, and their spread
proc trim_spread {sinks} {
  sta::worst_slack_cmd max
  set low ""
  set high ""
  foreach pin $sinks {
    set time [trim_arrival $pin]
    if {$time eq ""} {
      error "eco: clock trim: no arrival at [get_full_name $pin]"
    }
    if {$low eq "" || $time < $low} {
      set low $time
    }
    if {$high eq "" || $time > $high} {
      set high $time
    }
  }
  return [list $low $high [expr {$high - $low}]]
}

# Buffers up to LEVELS above the chosen sinks, as a dictionary from name to
# the timing tool's cell
proc trim_buffers {sinks levels} {
  set found [dict create]
  foreach pin $sinks {
    for {set level 0} {$level < $levels} {incr level} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1} {
        break
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {![string match BUF* [get_property $cell ref_name]]} {
        break
      }
      dict set found [get_full_name $cell] $cell
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  return $found
}

# Largest slew at SS at the pins that a buffer drives, in ps
proc trim_output_slew {cell} {
  set worst 0.0
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc trim_clocks {trims limit report} {
  set masters {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
  set lines {}
  set changes 0
  foreach {clock sink_kind levels} $trims {
    set sinks [trim_sinks $clock]
    if {[llength $sinks] == 0} {
      error "eco: clock trim: no sink of $clock"
    }
    if {$sink_kind eq "macros"} {
      set chosen {}
      foreach pin $sinks {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
          lappend chosen $pin
        }
      }
    } else {
      set chosen $sinks
    }
    set buffers [trim_buffers $chosen $levels]
    if {[dict size $buffers] == 0} {
      error "eco: clock trim: no buffer above the sinks of $clock"
    }
    report_worst_slack -max -digits 1
    set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max] * 1e12)}]
    lassign [trim_spread $sinks] low high spread
    lappend lines [format "%-9s %5d sinks, %3d buffers may change, spread %.1f ps (%.1f to %.1f)" \
      $clock [llength $sinks] [dict size $buffers] $spread $low $high]
    while {1} {
      set best ""
      dict for {name cell} $buffers {
        set master [get_property $cell ref_name]
        foreach size $masters {
          set candidate ${size}_ASAP7_75t_L
          if {$candidate eq $master} {
            continue
          }
          replace_cell $cell $candidate
          lassign [trim_spread $sinks] new_low new_high new_spread
          if {$new_spread < $spread - 0.3 && ($best eq "" || $new_spread < [lindex $best 0])
              && [sta::worst_slack_cmd max] * 1e12 >= $setup_floor} {
            set slew [trim_output_slew $cell]
            if {$slew <= $limit} {
              set best [list $new_spread $new_low $new_high $name $master $candidate $slew]
            }
          }
          replace_cell $cell $master
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best spread low high name master candidate slew
      replace_cell [dict get $buffers $name] $candidate
      incr changes
      lappend lines [format "  %-30s %s -> %s, spread %.1f ps (%.1f to %.1f), slew %.1f ps" \
        $name $master $candidate $spread $low $high $slew]
    }
  }
  report_to $report "Clock trim on extracted parasitics, SS" {
    foreach line $lines {
      sta::report_line $line
    }
  }
  foreach line $lines {
    puts "eco: clock trim: $line"
  }
  return $changes
}
