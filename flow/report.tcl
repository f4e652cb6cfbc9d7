# ----------------------------------------------------------------------------
# report.tcl  Timing, clock and cell reports of the later stages
# ----------------------------------------------------------------------------

# A report goes to the log and to its file, and an error in it stops the
# stage
proc report_to {name title body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} message]
  set text "$title\n[sta::redirect_string_end]"
  set handle [open $::env(REPORT_DIR)/$name w]
  puts -nonewline $handle $text
  close $handle
  puts $text
  if {$status} {
    error $message
  }
}

# ============================================================================
# Timing
# ============================================================================
# Worst and total negative slack of one corner, in ps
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

proc report_timing_of {stage title} {
  report_to ${stage}_setup.rpt "Setup at SS (slow corner), $title" {
    sta::report_line [corner_slack slow max]
    report_corner slow max
  }
  report_to ${stage}_hold.rpt "Hold at FF (fast corner), $title" {
    sta::report_line [corner_slack fast min]
    sta::report_line "hold at SS: [corner_slack slow min]"
    report_corner fast min
  }
  report_to ${stage}_electrical.rpt "Slew, capacitance and fanout limits" {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
}

# ============================================================================
# Clocks
# ============================================================================
# Insertion delay and skew of each tree at both corners
proc report_clock_trees {stage} {
  report_to ${stage}_clocks.rpt "Clock trees, propagated" {
    foreach corner {slow fast} {
      foreach clock {core_clk apb_pclk tap_tck} {
        report_clock_latency -clocks $clock -scenes $corner -digits 1
      }
      report_clock_skew -setup -scenes $corner -digits 1
      report_clock_skew -hold -scenes $corner -digits 1
    }
  }
}

# ============================================================================
# Cells
# ============================================================================
# Cells by function. Clock buffers are those that drive a clock net, and
# the other buffers (repair, hold and port buffers) get their own line.
proc count_of {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0
}

proc report_cells {stage title} {
  set block [ord::get_db_block]
  set kinds {flops {^(SDF|DFF)} latches {^(DHL|DLL)} {clock gates} {^ICG} buffers {^(BUF|HB)}
             inverters {^INV} ties {^TIE} taps {^TAPCELL} fill {^(FILLER|DECAP)} macros {^fake}}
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
    if {$kind in {buffers inverters}} {
      set output [lindex [$inst getITerms] end]
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set output $term
        }
      }
      set net [$output getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set kind "clock $kind"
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
    if {$kind ne "fill"} {
      set placed_area [expr {$placed_area + [dict get $areas $kind]}]
    }
  }
  set standard 0
  foreach kind [dict keys $counts] {
    if {$kind ni {macros taps fill}} {
      incr standard [dict get $counts $kind]
    }
  }
  report_to ${stage}_cells.rpt $title {
    sta::report_line [format "%-16s %8d" "standard cells" $standard]
    foreach kind {flops latches {clock gates} logic inverters buffers {clock buffers} {clock inverters} ties} {
      sta::report_line [format "  %-14s %8d %10.1f um2" $kind [count_of $counts $kind] [count_of $areas $kind]]
    }
    foreach kind {taps fill macros} {
      sta::report_line [format "%-16s %8d %10.1f um2" $kind [count_of $counts $kind] [count_of $areas $kind]]
    }
    sta::report_line [format "%-16s %19.1f um2" core $core_area]
    sta::report_line [format "%-16s %18.2f %%" utilization [expr {100.0 * $placed_area / $core_area}]]
  }
  return [count_of $counts buffers]
}
