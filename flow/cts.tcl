# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, timing repair after the tree
# ----------------------------------------------------------------------------
source flow/common.tcl
source flow/report.tcl
load_stage
read_constraints $::env(SDC_FILE)
set_stage_settings
estimate_parasitics -placement

set block [ord::get_db_block]

proc buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# ============================================================================
# Macro clock pins
# ============================================================================
# The tree builder puts every macro on a macro tree of its own, balanced
# apart from the flops that drive the macro inputs. The clock pins are taken
# off the clock net here and hung on the register tree after it is built,
# so that macro and flops see nearly the same arrival and hold repair at the
# 50 ps macro inputs stays small.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach lib_pin [get_lib_pins -quiet -filter "is_clock==1" [$master getName]/*] {
    set term [$inst findITerm [get_name $lib_pin]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    if {[lsearch -exact $macro_clock_pins $term] < 0} {
      lappend macro_clock_pins $term [[$term getNet] getName]
    }
  }
}
foreach {term net_name} $macro_clock_pins {
  $term disconnect
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] macro clock pins taken off their nets"

# ============================================================================
# Clock gates beside their flops
# ============================================================================
# A gate whose flops lie in more than one place gets a copy for each remote
# group, placed at the group's centre, with the same clock, enable and test
# enable. Without the copies, the tree behind a hold-buffer entry's gate ran
# 60 to 110 um out to the entry's tag flops and clocked them 60 ps after
# the rest.
set gate_reach [expr {$::env(GATE_REACH) * [$block getDbUnitsPerMicron]}]
set gate_copies 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  foreach term [$gated getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      lappend sinks [list $term $x $y]
    }
  }

  # Groups grown from the sink nearest the gate, then from the first sink
  # left over, each taking every sink within reach of its seed
  lassign [$inst getLocation] gate_x gate_y
  set sinks [lsort -real -index 0 [lmap sink $sinks {
    list [expr {abs([lindex $sink 1] - $gate_x) + abs([lindex $sink 2] - $gate_y)}] {*}$sink
  }]]
  set groups {}
  while {[llength $sinks] > 0} {
    lassign [lindex $sinks 0] distance seed_term seed_x seed_y
    set group {}
    set rest {}
    foreach sink $sinks {
      lassign $sink distance term x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $gate_reach} {
        lappend group [list $term $x $y]
      } else {
        lappend rest $sink
      }
    }
    lappend groups $group
    set sinks $rest
  }

  foreach group [lrange $groups 1 end] {
    set name [$inst getName]_copy[incr copy_index([$inst getName])]
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
      }
    }
    set copy_net [odb::dbNet_create $block ${name}_gclk]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink term x y
      $term disconnect
      $term connect $copy_net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "cts: $gate_copies clock gate copies for remote flop groups"
detailed_placement

# ============================================================================
# Clock trees
# ============================================================================
# BUFx12 throughout, with clock wires estimated on M5 (set_stage_settings).
# Leaf clusters are kept within 15 um: at the default diameter a leaf of
# eight hold-buffer flops spread along a bank channel reached 146 ps of
# clock slew at TT, against the kit's 60 ps.
estimate_parasitics -placement
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
  -sink_clustering_max_diameter 15 -repair_clock_nets

# Long clock wires
# Upper nets of the register tree also reach a few flops directly, across
# up to 110 um, and their clock slew at SS reached 205 ps against the kit's
# 60 ps at TT. Clock wires are split at 50 um here, and the balance below
# takes up the delay that the splits add.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 50

# ============================================================================
# Balance
# ============================================================================
# Every subtree whose sinks all arrive early at SS is delayed as a whole by
# a chain of small buffers in front of its driver, until each sink of the
# clock lies within SKEW_WINDOW ps of the latest. A subtree with late sinks
# of its own is opened, down to single flops.
proc slow_arrival {term} {
  set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc is_sink {term} {
  set master [[$term getInst] getMaster]
  if {[$master isBlock]} {
    return [expr {$::balance_macros && [[$term getMTerm] getName] in {clk rclk wclk}}]
  }
  return [expr {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]] && [[$term getMTerm] getName] eq "CLK"}]
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]
}

proc tree_output {inst} {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

# Earliest and latest sink below a net, kept in ::span
proc measure {net} {
  set low ""
  set high ""
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_sink $term]} {
      set time [slow_arrival $term]
      if {$time eq ""} {
        continue
      }
      set ::span($term) [list $time $time]
    } elseif {[is_tree_cell $inst] && [[$term getMTerm] getName] in {A CLK}} {
      set out [[tree_output $inst] getNet]
      if {$out eq "NULL"} {
        continue
      }
      set ::span($term) [measure $out]
    } else {
      continue
    }
    lassign $::span($term) term_low term_high
    if {$term_low eq ""} {
      continue
    }
    if {$low eq "" || $term_low < $low} {
      set low $term_low
    }
    if {$high eq "" || $term_high > $high} {
      set high $term_high
    }
  }
  return [list $low $high]
}

proc balance {net floor ceiling step} {
  set added 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || ![info exists ::span($term)]} {
      continue
    }
    lassign $::span($term) low high
    if {$low eq "" || $low >= $floor} {
      continue
    }
    set count [expr {int(ceil(($floor - $low) / $step))}]
    if {$high + $count * $step <= $ceiling || [is_sink $term]} {
      delay_chain $term $count clkdelay $::delay_master
      incr added $count
    } else {
      incr added [balance [[tree_output [$term getInst]] getNet] $floor $ceiling $step]
    }
  }
  return $added
}

# Buffers in series in front of one input pin
proc delay_chain {term count prefix master} {
  set block [ord::get_db_block]
  set net [$term getNet]
  lassign [[$term getInst] getLocation] x y
  $term disconnect
  for {set i 0} {$i < $count} {incr i} {
    set name ${prefix}_[incr ::delay_index]
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net $out
  }
  $term connect $net
}

proc balance_clocks {window macros} {
  set ::balance_macros $macros
  set block [ord::get_db_block]
  set total 0
  foreach clock {core_clk apb_pclk tap_tck} {
    set root [$block findNet $clock]
    for {set pass 1} {$pass <= 4} {incr pass} {
      estimate_parasitics -placement
      report_worst_slack -max -digits 1
      array unset ::span
      lassign [measure $root] low high
      # Each BUFx2 adds about 18 ps at SS, and a step a little longer keeps
      # the chains from overshooting the window.
      set added [balance $root [expr {$high - $window}] $high 20.0]
      puts [format "cts: %s balance pass %d, sinks %.1f to %.1f ps at SS, %d delay buffers added" \
        $clock $pass $low $high $added]
      incr total $added
      if {$added == 0} {
        break
      }
    }
  }
  return $total
}

set ::delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::delay_index 0
set window $::env(SKEW_WINDOW)
set_propagated_clock [all_clocks]
balance_clocks $window 0

# ============================================================================
# Macros on the register tree
# ============================================================================
# Every net of the register tree (buffers below the root, no clock gate on
# the way) is a place to hang a macro clock pin.
proc tree_nets {root_name} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [$block findNet $root_name]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend found $net $driver
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc term_pin {term} {
  return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
}

# Flops whose outputs reach the macro's inputs through logic only
proc launching_flops {macro} {
  set flops {}
  set seen {}
  set terms {}
  foreach term [$macro getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend terms $term
    }
  }
  while {[llength $terms] > 0} {
    set terms [lassign $terms term]
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set master [$inst getMaster]
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend flops $inst
    } elseif {![$master isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend terms $input
        }
      }
    }
  }
  return $flops
}

estimate_parasitics -placement
report_worst_slack -max -digits 1

# Each macro gets a clock buffer of its own at a tap of the tree, because a
# clock pin loads 25 fF and would slow any tree net it joined. The buffer
# takes its input from the tree net that brings the macro's clock MACRO_LEAD
# ps at SS before the early tenth of the flops that launch into the macro,
# counting the buffer (30 ps) and its output wire (0.6 ps/um), and never
# before the skew window of the balance above. The macro's 55 ps of hold
# (50 ps and its derate) is then partly covered by the tree. Nets more than
# 60 um away are not taken.
#
# With MACRO_PIN_BUFFER = 1 (the default since trial 13b, see flow/flow.mk) a
# second buffer beside the clock pins drives them over a short wire, the
# wire between the two buffers counts 0.3 ps/um, and the macros are
# balanced once more after the last register balance. Hung on the tap's
# buffer over up to 60 um, the pins' 25 fF made a wire whose delay the
# placement estimate read up to 29 ps too long against the routed block
# (run 12: g_acc[0] 45 ps late against a mean of 16 ps over every sink),
# and the balance then left that macro early.
set pin_buffers $::env(MACRO_PIN_BUFFER)
set lead $::env(MACRO_LEAD)
set buffer_delay 30.0
set wire_delay [expr {$pin_buffers ? 0.3 : 0.6}]
set buffer_count [expr {$pin_buffers ? 2 : 1}]
estimate_parasitics -placement
report_worst_slack -max -digits 1
array unset ::span
lassign [measure [$block findNet core_clk]] earliest latest
set macro_floor [expr {$latest - $window - $lead}]
set reach 60.0
set dbu [$block getDbUnitsPerMicron]
set macro_buffers {}
foreach {term net_name} $macro_clock_pins {
  set inst [$term getInst]
  set inst_name [$inst getName]
  if {[dict exists $macro_buffers $inst_name]} {
    $term connect [dict get $macro_buffers $inst_name]
    continue
  }
  set launches {}
  foreach flop [launching_flops $inst] {
    set arrival [slow_arrival [$flop findITerm CLK]]
    if {$arrival ne ""} {
      lappend launches $arrival
    }
  }
  set launches [lsort -real $launches]
  if {[llength $launches] == 0} {
    error "cts: no launching flop found for $inst_name"
  }
  set early [lindex $launches [expr {[llength $launches] / 10}]]
  set target [expr {max($early - $lead, $macro_floor) - $buffer_delay}]

  # The wire to the macro's edge hangs on the new buffer, which sits at
  # the tap. Placed at the macro instead, its input wire slowed the tapped
  # tree nets by up to 30 ps.
  lassign [$term getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - 2 * $dbu}]
  } else {
    set buffer_x [expr {[$box xMax] + 2 * $dbu}]
  }

  set best ""
  set best_cost 0
  foreach {net driver} [tree_nets $net_name] {
    set arrival [slow_arrival $driver]
    if {$arrival eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $buffer_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set expected [expr {$arrival + $buffer_count * $buffer_delay + $wire_delay * $distance}]
    set cost [expr {abs($expected - $target) + 0.05 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $net $arrival $distance $x $y]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "cts: no net of the tree of $net_name for $inst_name"
  }
  lassign $best tree_net arrival distance tap_x tap_y

  set index [dict size $macro_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_macro_$index]
  if {$pin_buffers} {
    set tap_net [odb::dbNet_create $block clknet_macro_${index}_long]
  } else {
    set tap_net [odb::dbNet_create $block clknet_macro_$index]
  }
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $tap_net
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED
  set macro_net $tap_net
  if {$pin_buffers} {
    set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_macro_${index}_pin]
    set macro_net [odb::dbNet_create $block clknet_macro_$index]
    $macro_net setSigType CLOCK
    [$pin_buffer findITerm A] connect $tap_net
    [$pin_buffer findITerm Y] connect $macro_net
    $pin_buffer setLocation $buffer_x $pin_y
    $pin_buffer setPlacementStatus PLACED
  }
  $term connect $macro_net
  dict set macro_buffers $inst_name $macro_net
  puts [format "cts: %-28s launches %4d, early tenth %6.1f ps, buffer on %s at %6.1f ps, %5.1f um away" \
    $inst_name [llength $launches] $early [$tree_net getName] $arrival $distance]
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] macro clock pins on [dict size $macro_buffers] buffers off the register tree"

# A macro that came out further ahead than its lead is delayed back
balance_clocks [expr {$window + $lead}] 1


detailed_placement
estimate_parasitics -placement

# ============================================================================
# Constraints after the tree
# ============================================================================
# Port budgets count from the mean arrival at the registers, which the SDC
# finds once the tree is built. It is read again for that.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

dict for {inst_name net} $macro_buffers {
  puts [format "cts: %-28s clock at %6.1f ps (SS)" $inst_name [slow_arrival [$net getFirstOutput]]]
}

# ============================================================================
# Repair at both corners
# ============================================================================
# Setup at SS and hold at FF are repaired together, with a hold margin for
# the top's flat timing.
set buffers_before [buffer_count]
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
set buffers_setup [buffer_count]

# Legalizing the repair moves flops along their leaf nets, which shifted
# a bank's read leaf 20 ps late. The tree is balanced once more before hold
# is repaired against it.
detailed_placement
balance_clocks $window 0
# That balance moves the registers later (run 12: from 459.9 to 488.0 ps
# at the earliest) and leaves the macros where they were (460.5 to 491.7 ps
# at their pins, 57 ps before the latest register). With MACRO_PIN_BUFFER,
# a macro more than its lead ahead of the window is delayed back once more.
if {$pin_buffers} {
  balance_clocks [expr {$window + $lead}] 1
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
dict for {inst_name net} $macro_buffers {
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      puts [format "cts: %-28s clock pin %-4s at %6.1f ps (SS) after the last balance" $inst_name [[$term getMTerm] getName] [slow_arrival $term]]
    }
  }
}
set buffers_balance [buffer_count]

# The kit's hold cells (HB*xp67) are barred with the other small cells,
# and are freed for hold repair alone: each covers the hold of a scan link
# that otherwise takes two or three BUFx2.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30
set_dont_use $::env(DONT_USE_CELLS)
set buffers_hold [buffer_count]
puts "cts: buffers $buffers_before before repair, [expr {$buffers_setup - $buffers_before}] added for setup and slew, [expr {$buffers_balance - $buffers_setup}] for balance, [expr {$buffers_hold - $buffers_balance}] for hold"

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports and database
# ============================================================================
report_timing_of 5_cts "clocks propagated, placement parasitics"
report_clock_trees 5_cts
report_cells 5_cts "Cells after the clock tree and repair"
report_to 5_cts_hold_buffers.rpt "Hold buffers" {
  sta::report_line [format "%-28s %6d" "buffers before repair" $buffers_before]
  sta::report_line [format "%-28s %6d" "added for setup and slew" [expr {$buffers_setup - $buffers_before}]]
  sta::report_line [format "%-28s %6d" "added for balance" [expr {$buffers_balance - $buffers_setup}]]
  sta::report_line [format "%-28s %6d" "added for hold" [expr {$buffers_hold - $buffers_balance}]]
}

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
