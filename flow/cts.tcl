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
# Clock trees
# ============================================================================
# BUFx12 throughout, with clock wires estimated on M5 (set_stage_settings).
# Leaf clusters are kept within 15 um: at the default diameter a leaf of
# eight hold-buffer flops spread along a bank channel reached 146 ps of
# clock slew at TT, against the kit's 60 ps.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
  -sink_clustering_max_diameter 15 -repair_clock_nets

# Long clock wires
# Upper nets of the register tree also reach a few flops directly, across
# up to 110 um, and their clock slew at SS reached 205 ps against the kit's
# 60 ps at TT. Clock wires are split at 50 um here, ahead of the branch
# balance below, which then evens out the added delay.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 50

# ============================================================================
# Balance of the gated branches
# ============================================================================
# The tree builder balances the branches behind clock gates against each
# other only coarsely: their median arrivals spread over 70 ps at FF, and
# scan shift between neighbouring flops of different branches then needs
# thousands of hold buffers. Each branch (the flops behind one clock gate,
# or the ungated flops of a clock) that arrives early gets a chain of small
# buffers in front of its gate, so that its median meets the latest one.
proc fast_arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $arrivals {
    if {[dict exists $corners fast]} {
      return [expr {[dict get $corners fast] * 1e12}]
    }
  }
  return ""
}

proc term_pin {term} {
  return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
}

# Clock pins of the flops and latches that a net reaches through buffers
proc branch_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set master [[[$term getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set out [[$term getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master] && [[$term getMTerm] getName] eq "CLK"} {
        lappend sinks $term
      }
    }
  }
  return $sinks
}

# {clock median}: the median fast arrival of a branch and its clock
proc branch_median {sinks} {
  set times {}
  set clock ""
  foreach term $sinks {
    set pin [term_pin $term]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {name corners} $arrivals {
      if {[dict exists $corners fast]} {
        set clock $name
        lappend times [expr {[dict get $corners fast] * 1e12}]
      }
    }
  }
  if {[llength $times] == 0} {
    return {}
  }
  set times [lsort -real $times]
  return [list $clock [lindex $times [expr {[llength $times] / 2}]]]
}

# Buffers in series in front of one input pin
proc delay_chain {term count prefix master} {
  set block [ord::get_db_block]
  set net [$term getNet]
  lassign [[$term getInst] getLocation] x y
  $term disconnect
  for {set i 0} {$i < $count} {incr i} {
    set name ${prefix}_[dict size $::delay_cells]
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set ::delay_cells $name 1
    set net $out
  }
  $term connect $net
}

# Each branch with the pin in front of it: the gate's clock pin, or the
# input of the driver of a clock's ungated register tree
set branches {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend branches [$inst findITerm CLK] [branch_sinks $gated]
    }
  }
}
foreach clock [all_clocks] {
  set regs [$block findNet "[get_name $clock]_regs"]
  if {$regs ne "NULL" && [$regs getFirstOutput] ne "NULL"} {
    lappend branches [[[$regs getFirstOutput] getInst] findITerm A] [branch_sinks $regs]
  }
}

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::delay_cells {}
set step 12.0
set_propagated_clock [all_clocks]
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  set medians {}
  set latest {}
  foreach {term sinks} $branches {
    set median [branch_median $sinks]
    dict set medians $term $median
    if {[llength $median] == 2} {
      lassign $median clock time
      if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
        dict set latest $clock $time
      }
    }
  }
  set added 0
  foreach {term sinks} $branches {
    set median [dict get $medians $term]
    if {[llength $median] != 2} {
      continue
    }
    lassign $median clock time
    set count [expr {int(([dict get $latest $clock] - $time) / $step)}]
    if {$count > 0} {
      delay_chain $term $count clkdelay $delay_master
      incr added $count
    }
  }
  puts [format "cts: balance pass %d, latest medians %s, %d delay buffers added" $pass $latest $added]
  if {$added == 0} {
    break
  }
}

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

# Each macro gets a clock buffer of its own beside its clock pins, because
# a clock pin loads 25 fF and would slow any tree net it joined. The buffer
# takes its input from the tree net that brings the macro's clock MACRO_LEAD
# ps before the early tenth of the flops that launch into the macro,
# counting the buffer (20 ps) and its input wire (0.45 ps/um) at FF. The
# macro's 55 ps of hold (50 ps and its derate) is then mostly covered by
# the tree. Nets more than 60 um away are not taken.
set lead $::env(MACRO_LEAD)
set buffer_delay 20.0
set wire_delay 0.45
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
    set arrival [fast_arrival [get_pins [$flop getName]/CLK]]
    if {$arrival ne ""} {
      lappend launches $arrival
    }
  }
  set launches [lsort -real $launches]
  if {[llength $launches] == 0} {
    error "cts: no launching flop found for $inst_name"
  }
  set early [lindex $launches [expr {[llength $launches] / 10}]]
  set target [expr {$early - $lead - $buffer_delay}]

  # Buffer just outside the macro's halo, level with the pin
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
    set arrival [fast_arrival [term_pin $driver]]
    if {$arrival eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $buffer_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set expected [expr {$arrival + $buffer_delay + $wire_delay * $distance}]
    set cost [expr {abs($expected - $target) + 0.05 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $net $arrival $distance]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "cts: no net of the tree of $net_name for $inst_name"
  }
  lassign $best tree_net arrival distance

  set index [dict size $macro_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_macro_$index]
  set macro_net [odb::dbNet_create $block clknet_macro_$index]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $macro_net
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  $term connect $macro_net
  dict set macro_buffers $inst_name $macro_net
  puts [format "cts: %-28s launches %4d, early tenth %6.1f ps, buffer on %s at %6.1f ps, %5.1f um away" \
    $inst_name [llength $launches] $early [$tree_net getName] $arrival $distance]
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] macro clock pins on [dict size $macro_buffers] buffers off the register tree"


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
  puts [format "cts: %-28s clock at %6.1f ps (fast)" $inst_name [fast_arrival [term_pin [$net getFirstOutput]]]]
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
# The kit's hold cells (HB*xp67) are barred with the other small cells,
# and are freed for hold repair alone: each covers the hold of a scan link
# that otherwise takes two or three BUFx2.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30
set_dont_use $::env(DONT_USE_CELLS)
set buffers_hold [buffer_count]
puts "cts: buffers $buffers_before before repair, [expr {$buffers_setup - $buffers_before}] added for setup and slew, [expr {$buffers_hold - $buffers_setup}] for hold"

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
  sta::report_line [format "%-28s %6d" "added for hold" [expr {$buffers_hold - $buffers_setup}]]
}

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
