# ----------------------------------------------------------------------------
# check_clocks.tcl  Insertion delay and skew of each clock tree
# ----------------------------------------------------------------------------
# One session per corner: CORNER names it, LIBS holds its Liberty files and
# SPEF, when set, its extracted parasitics.

proc fail {text} {
  puts "FAIL  clocks $::env(CORNER): $text"
  exit 1
}

proc stats {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $values]}]]
}

# ============================================================================
# Design
# ============================================================================
foreach name {INPUT LIBS SDC CORNER FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name not set"
  }
}
foreach path [concat $::env(INPUT) $::env(LIBS) $::env(SDC)] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT)
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "SDC: $message"
}
set clock_tree_built 1
set_propagated_clock [all_clocks]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    fail "no file $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  puts "parasitics  $::env(SPEF)"
} else {
  estimate_parasitics -placement
  puts "note: no SPEF given, so wire parasitics are estimated from placement"
}

# A clock buffer or inverter outside the gates shows that a tree is built
set tree_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match -nocase "*clkbuf*" [$inst getName]] || [string match "CKINV*" [[$inst getMaster] getName]]} {
    incr tree_cells
  }
}
if {$tree_cells == 0} {
  puts "note: no clock buffers in $::env(INPUT), so each insertion delay is that of the unbuffered clock nets"
}

# ============================================================================
# Sinks
# ============================================================================
# Register clock pins without the clock gates, which are part of the tree,
# and the clock pins of the macros
set clock_names {core_clk apb_pclk tap_tck}
foreach clock $clock_names {
  set sinks($clock) {}
}
set unclocked {}

# The timing tool counts a macro among the registers too, so macros are
# left to their own list below
foreach pin [all_registers -clock_pins] {
  set cell_name [[[$pin instance] cell] name]
  if {[string match "ICG*" $cell_name] || [string match "fake*" $cell_name]} {
    continue
  }
  lappend registers $pin
}
set macro_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"]] {
  if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
    lappend macro_pins $pin
  }
}

proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

foreach {kind pins} [list register $registers macro $macro_pins] {
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    set time [arrival $pin]
    if {[llength $clocks] != 1 || $time eq ""} {
      lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
      continue
    }
    lappend sinks([get_name $clocks]) [list $kind $time [get_full_name $pin]]
  }
}

# ============================================================================
# Report
# ============================================================================
# Skew limits at SS over every sink, macros included: 60 ps for core_clk
# (the specification's skew budget), and for the two test clocks the skew of
# run 6's routed block (11.6 and 5.0 ps), which they are to keep or better
set skew_limit(core_clk) 60.0
set skew_limit(apb_pclk) 11.6
set skew_limit(tap_tck)  5.0

puts ""
puts "Clock trees at $::env(CORNER), func mode, rising edges, late arrival (ps)"
puts [format "%-9s %-9s %6s %9s %9s %9s %9s" tree sinks count min max mean skew]
set failures 0
foreach clock $clock_names {
  if {[llength $sinks($clock)] == 0} {
    puts [format "%-9s no sinks" $clock]
    incr failures
    continue
  }
  set all {}
  foreach kind {register macro} {
    set times {}
    foreach sink $sinks($clock) {
      if {[lindex $sink 0] eq $kind} {
        lappend times [lindex $sink 1]
        lappend all [lindex $sink 1]
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    lassign [stats $times] low high mean
    puts [format "%-9s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $times] $low $high $mean [expr {$high - $low}]]
  }
  lassign [stats $all] low high mean
  set skew [expr {$high - $low}]
  puts [format "%-9s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $clock all [llength $all] $low $high $mean $skew]
  if {$::env(CORNER) eq "slow" && $skew > $skew_limit($clock)} {
    puts [format "FAIL  %s skew %.1f ps at SS over every sink, above %.1f ps" $clock $skew $skew_limit($clock)]
    incr failures
  }
  set ordered [lsort -real -index 1 $sinks($clock)]
  puts [format "          earliest  %s" [lindex $ordered 0 2]]
  puts [format "          latest    %s" [lindex $ordered end 2]]
}

puts ""
if {[llength $unclocked] > 0} {
  puts "FAIL  [llength $unclocked] register or macro clock pins reached by no single clock: [lrange $unclocked 0 3]"
  incr failures
} else {
  puts "PASS  every register and macro clock pin is reached by exactly one of the three clocks"
}
puts "check_clocks $::env(CORNER): $failures failed"
exit [expr {$failures > 0}]
