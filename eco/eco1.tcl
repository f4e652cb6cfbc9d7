# ----------------------------------------------------------------------------
# eco1.tcl  Revision 2 patch on release 1.2's routed database
# ----------------------------------------------------------------------------
source flow/common.tcl
source flow/report.tcl
source flow/eco_common.tcl
load_stage

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Queries
# ============================================================================
# Instance names keep the netlist's escaped brackets
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# The register of an RTL name: synthesis appends the flop's kind after '$'
proc register {name} {
  set name [escaped $name]
  set found {}
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Registers and input buffers at the start of a net's fan-in
proc fan_in_sources {net depth} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return {}
  }
  if {[[$driver getMaster] isSequential] || [string match input* [$driver getName]]} {
    return [list $driver]
  }
  if {$depth == 0} {
    return [list $driver]
  }
  set sources {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend sources {*}[fan_in_sources [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $sources]
}

# Combinational cells in the fan-in of a net, up to registers and ports
proc fan_in {net depth} {
  set cells {}
  set driver [driver_of $net]
  if {$driver eq "NULL" || $depth == 0 || [[$driver getMaster] isSequential]} {
    return $cells
  }
  lappend cells $driver
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend cells {*}[fan_in [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $cells]
}

# ============================================================================
# Edits
# ============================================================================
# Every added cell starts at the centre of the cells it connects to (or at
# the given place) and is legalized into a free site below. Nets named
# after the RTL keep the synthesised netlist's names.
set added_cells {}
set removed_cells {}
set changed_nets {}
set created_nets {}

proc add_cell {name master pins {near ""}} {
  set name [escaped $name]
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco1: no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  if {$inst eq "NULL"} {
    error "eco1: cannot create $name"
  }
  set places {}
  dict for {pin net} $pins {
    connect $inst $pin $net
    if {$near eq "" && [llength [$net getITerms]] <= 24} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst && [[$iterm getInst] getPlacementStatus] ne "NONE"} {
          lappend places [center_of [$iterm getInst]]
        }
      }
    }
  }
  if {$near ne ""} {
    set places [list $near]
  }
  if {[llength $places] == 0} {
    error "eco1: $name has no placed neighbour"
  }
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  return $inst
}

# A net takes its driver's name with _y, since the netlist cannot give a
# cell and a net one name
proc new_net {name} {
  if {[$::block findInst $name] ne "NULL"} {
    set name ${name}_y
  }
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco1: cannot create net $name"
  }
  lappend ::changed_nets $net
  lappend ::created_nets $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: [master_of $inst] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend ::changed_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::changed_nets $net
}

proc output_net {inst name} {
  set net [new_net $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
      return $net
    }
  }
  error "eco1: [$inst getName] has no output"
}

# A gate between a register's D pin and the logic that drove it, placed at
# the register
proc insert_at_d {register name master pins old_pin} {
  set old [pin_net $register D]
  set gate [add_cell $name $master [dict replace $pins $old_pin $old] [center_of $register]]
  connect $register D [output_net $gate ${name}_d]
  return $gate
}

# Replace a cell by a smaller one that reads the same nets without one OR
# input, keeping its output net
proc drop_or_input {cell pin} {
  set master [master_of $cell]
  switch -glob -- "$master/$pin" {
    AO221x*/C { set kept {A1 A1 A2 A2 B1 B1 B2 B2}; set new_master AO22x1_ASAP7_75t_L }
    AO21x*/B  { set kept {A1 A A2 B}; set new_master AND2x2_ASAP7_75t_L }
    default   { error "eco1: no rule to drop $pin of [$cell getName] ($master)" }
  }
  set pins {}
  foreach {old_pin new_pin} $kept {
    dict set pins $new_pin [pin_net $cell $old_pin]
  }
  set output [pin_net $cell Y]
  set place [center_of $cell]
  lappend ::changed_nets {*}[dict values $pins] $output [pin_net $cell $pin]
  lappend ::removed_cells [$cell getName]
  set name [$cell getName]
  odb::dbInst_destroy $cell
  set replacement [add_cell eco1_${name} $new_master $pins $place]
  connect $replacement Y $output
  return $replacement
}

# Scan flops of one clock whose scan input comes from a flop of the same
# clock through buffers only, as {flop location clock}
proc scan_successors {clock} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [master_of $inst]]} {
      continue
    }
    if {[[$inst findITerm SI] getNet] eq "NULL" || [clock_of $inst] ne $clock} {
      continue
    }
    set net [pin_net $inst SI]
    set driver [driver_of $net]
    while {$driver ne "NULL" && [regexp {^(BUF|HB)} [master_of $driver]]} {
      set driver [driver_of [pin_net $driver A]]
    }
    if {$driver eq "NULL" || ![string match SDFH* [master_of $driver]] || [clock_of $driver] ne $clock} {
      continue
    }
    lappend found $inst
  }
  return $found
}

proc clock_of {inst} {
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"] clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_name $clocks]
}

# ============================================================================
# Router markers and timing of release 1.2
# ============================================================================
# A report of the same database may be given to save the check's time
if {[info exists ::env(DRC_BEFORE)]} {
  file copy -force $::env(DRC_BEFORE) $reports/9_eco1_drc_before.rpt
} else {
  drt::check_drc -output_file $reports/9_eco1_drc_before.rpt
}
set markers_before [drc_markers $reports/9_eco1_drc_before.rpt]
puts "eco1: [dict size $markers_before] router markers on release 1.2"

foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_stage_settings
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}
report_timing_of 9_eco1_before "flow SDC, release 1.2's parasitics, before the ECO"

remove_fillers
set placement_before [dict create]
foreach inst [$block getInsts] {
  dict set placement_before [$inst getName] [list [master_of $inst] {*}[$inst getLocation]]
}
global_route -start_incremental -allow_congestion

# ============================================================================
# Objects of the change
# ============================================================================
set frame_count {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend frame_count [register "frame_errors\[$bit\]"]
}
set frame_error    [register u_intake.u_frame.frame_error]
set start_toggle   [register u_test.apb_start_toggle]
set start_meta     [register u_test.u_apb_start.u_toggle_sync.meta]
set start_late     [register u_test.u_apb_start.toggle_late]
set start_release  [register u_test.u_apb_start.source_reset_synced_n]
set apb_pready     [register apb_pready]
set read_data      [dict create]
foreach bit {0 1 16} {
  dict set read_data $bit [register "apb_prdata\[$bit\]"]
}
set tap_shift [dict create]
foreach bit {28 29} {
  dict set tap_shift $bit [register "u_test.u_tap.data_shift\[$bit\]"]
}

# Port inputs after their input buffers
proc port_input {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco1: no port $name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match input* [$inst getName]]} {
      return [pin_net $inst Y]
    }
  }
  error "eco1: port $name has no input buffer"
}

# The core reset, active high: the first net after the reset synchronizer
# whose fan-in is exactly that flop, core_rst_n and scan_mode (the reset
# that scan_mode selects), and every net that buffers it. The branch nearest
# a place serves the new logic there.
proc core_reset_tree {} {
  set synchronizer [register u_core_reset.rst_n_synced]
  set sources [lsort [list $synchronizer [driver_of [port_input core_rst_n]] [driver_of [port_input scan_mode]]]]
  set front [list [pin_net $synchronizer QN]]
  set root ""
  for {set level 0} {$level < 4 && $root eq ""} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} {
          continue
        }
        set output [pin_net [$iterm getInst] Y]
        if {[lsort [fan_in_sources $output 4]] eq $sources} {
          set root $output
          break
        }
        lappend next $output
      }
      if {$root ne ""} {
        break
      }
    }
    set front $next
  }
  if {$root eq ""} {
    error "eco1: no core reset after u_core_reset"
  }
  return [buffer_tree $root]
}

# A net and every net that buffers it
proc buffer_tree {root} {
  set tree [list $root]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [master_of $inst]]} {
        lappend tree [pin_net $inst Y]
      }
    }
  }
  return $tree
}

# Of a net and its buffered copies, the one with a load nearest a place
proc nearest_copy {root place} {
  set best ""
  foreach net [buffer_tree $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set gap [distance [center_of [$iterm getInst]] $place]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $net $gap]
      }
    }
  }
  return [lindex $best 0]
}

proc nearest_net {nets place} {
  set best ""
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set gap [distance [center_of $driver] $place]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  return [lindex $best 0]
}

set core_reset [core_reset_tree]
puts "eco1: core reset [[lindex $core_reset 0] getName] with [expr {[llength $core_reset] - 1}] buffered branches"

# A new flop with its QN net
proc add_flop {name clock scan_enable near} {
  set flop [add_cell $name SDFHx1_ASAP7_75t_L [dict create CLK $clock SE $scan_enable] [center_of $near]]
  output_net $flop eco1_[string map {. _ [ _ ] _ $ _} $name]_qn
  return $flop
}

proc safe_name {name} {
  return [string map {. _ [ _ ] _ $ _} $name]
}

# ============================================================================
# FRAME_ERRORS clear, APB side
# ============================================================================
# Any write to word 0x005 toggles the clear request, on the leaf that
# clocks the BIST start toggle
set paddr [dict create]
for {set bit 2} {$bit < 12} {incr bit} {
  dict set paddr $bit [port_input "apb_paddr\[$bit\]"]
}
set clear_toggle [add_flop {u_test.apb_clear_toggle$_SDFFE_PN0P_} [pin_net $start_toggle CLK] \
  [pin_net $start_toggle SE] $start_toggle]

set high_bits [add_cell eco1_clear_addr_high OR4x1_ASAP7_75t_L \
  [dict create A [dict get $paddr 11] B [dict get $paddr 10] C [dict get $paddr 9] D [dict get $paddr 8]]]
set mid_bits [add_cell eco1_clear_addr_mid OR4x1_ASAP7_75t_L \
  [dict create A [dict get $paddr 7] B [dict get $paddr 6] C [dict get $paddr 5] D [dict get $paddr 3]]]
set access [add_cell eco1_clear_access AND5x1_ASAP7_75t_L \
  [dict create A [port_input apb_psel] B [port_input apb_penable] C [port_input apb_pwrite] \
    D [dict get $paddr 4] E [dict get $paddr 2]]]
set word_free [add_cell eco1_clear_word NOR3x1_ASAP7_75t_L \
  [dict create A [output_net $high_bits eco1_clear_addr_high] B [output_net $mid_bits eco1_clear_addr_mid] \
    C [pin_net $apb_pready QN]]]
set write_clear [add_cell eco1_clear_write AND2x2_ASAP7_75t_L \
  [dict create A [output_net $access eco1_clear_access] B [output_net $word_free eco1_clear_word]]]
set toggle_next [add_cell eco1_clear_toggle_next XNOR2x1_ASAP7_75t_L \
  [dict create A [pin_net $clear_toggle QN] B [output_net $write_clear u_test.u_apb.write_clear]]]
set toggle_reset [add_cell eco1_clear_toggle_reset AND2x2_ASAP7_75t_L \
  [dict create A [port_input apb_presetn] B [output_net $toggle_next eco1_clear_toggle_next]]]
connect $clear_toggle D [output_net $toggle_reset eco1_clear_toggle_d]

# ============================================================================
# FRAME_ERRORS clear, core side
# ============================================================================
# The toggle crosses as the BIST start does: three flops, and the APB reset
# mask of the start's synchronizer with a release hold of its own. Each
# register holds its RTL value, and an inverter after QN gives it.
set core_clock  [pin_net $start_late CLK]
set core_enable [pin_net $start_late SE]

proc true_value {flop net_name} {
  set inverter [add_cell eco1_inv_[safe_name $net_name] INVx1_ASAP7_75t_L [dict create A [pin_net $flop QN]]]
  return [output_net $inverter $net_name]
}

set clear_meta   [add_flop {u_test.u_apb_clear.u_toggle_sync.meta$_DFF_P_} $core_clock $core_enable $start_meta]
set clear_synced [add_flop {u_test.u_apb_clear.toggle_synced$_DFF_P_} $core_clock $core_enable $start_meta]
set clear_late   [add_flop {u_test.u_apb_clear.toggle_late$_DFF_P_} $core_clock $core_enable $start_late]
set clear_seen   [add_flop {u_test.u_apb_clear.toggle_seen$_DFF_P_} $core_clock $core_enable $start_late]
connect $clear_meta   D [true_value $clear_toggle u_test.apb_clear_toggle]
connect $clear_synced D [true_value $clear_meta u_test.u_apb_clear.u_toggle_sync.meta]
connect $clear_late   D [true_value $clear_synced u_test.u_apb_clear.toggle_synced]
connect $clear_seen   D [true_value $clear_late u_test.u_apb_clear.toggle_late]

# Release hold: 7 while the synchronized APB reset is low, then down to 0
set release {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend release [add_flop "u_test.u_apb_clear.release_hold\[$bit\]\$_SDFFE_PN1P_" $core_clock $core_enable $start_late]
}
lassign $release release0 release1 release2
set released_n [pin_net $start_release QN]
set released [add_cell eco1_clear_released INVx1_ASAP7_75t_L [dict create A $released_n]]
set released [output_net $released eco1_clear_released]
set high [add_cell eco1_clear_hold_high INVx1_ASAP7_75t_L [dict create A [pin_net $release2 QN]]]
set high [output_net $high eco1_clear_hold_high]
set low [add_cell eco1_clear_hold_low NAND2x1_ASAP7_75t_L [dict create A [pin_net $release0 QN] B [pin_net $release1 QN]]]
set low [output_net $low eco1_clear_hold_low]
set done [add_cell eco1_clear_hold_done NOR2x1_ASAP7_75t_L [dict create A $high B $low]]
set done [output_net $done eco1_clear_hold_done]
set counting [add_cell eco1_clear_hold_counting INVx1_ASAP7_75t_L [dict create A $done]]
set counting [output_net $counting eco1_clear_hold_counting]
set next0 [add_cell eco1_clear_hold_next0 AO21x1_ASAP7_75t_L \
  [dict create A1 $counting A2 [pin_net $release0 QN] B $released_n]]
connect $release0 D [output_net $next0 eco1_clear_hold_next0]
set keep1 [add_cell eco1_clear_hold_keep1 OA21x2_ASAP7_75t_L \
  [dict create A1 [pin_net $release0 QN] A2 [pin_net $release1 QN] B $released]]
set next1 [add_cell eco1_clear_hold_next1 OAI21x1_ASAP7_75t_L \
  [dict create A1 [pin_net $release2 QN] A2 $low B [output_net $keep1 eco1_clear_hold_keep1]]]
connect $release1 D [output_net $next1 eco1_clear_hold_next1]
set next2 [add_cell eco1_clear_hold_next2 AO21x1_ASAP7_75t_L \
  [dict create A1 $low A2 $high B $released_n]]
connect $release2 D [output_net $next2 eco1_clear_hold_next2]

# The request, one core cycle long, gated by the core reset as the RTL's is.
# Its inverse (keep the count) is made beside the frame count.
set changed_toggle [add_cell eco1_clear_changed XOR2x2_ASAP7_75t_L \
  [dict create A [pin_net $clear_late QN] B [pin_net $clear_seen QN]]]
set ready_n [add_cell eco1_clear_ready_n NAND3x1_ASAP7_75t_L \
  [dict create A $released B $done C [output_net $changed_toggle eco1_clear_changed]]]
set ready_n [output_net $ready_n eco1_clear_ready_n]

set count_place [center_of [lindex $frame_count 8]]
set count_reset [nearest_net $core_reset $count_place]
set frame_keep [add_cell eco1_frame_keep OR2x2_ASAP7_75t_L [dict create A $count_reset B $ready_n] $count_place]
set frame_keep [output_net $frame_keep eco1_frame_keep]

# ============================================================================
# Frame error count
# ============================================================================
# A clear restarts the count from the error counted at its own edge: bit 0
# takes the error, the others 0. The flag is taken from the buffered copy
# that already reaches the count: read from the flag's own QN net, 145 um
# away, the branch put 388 ps of slew on that net at SS against 320 (trial
# 16d).
set count0_place [center_of [lindex $frame_count 0]]
set frame_flag [nearest_copy [pin_net $frame_error QN] $count0_place]
puts "eco1: frame error flag read from [$frame_flag getName], driven by [[driver_of $frame_flag] getName]"
set counted [add_cell eco1_frame_counted NOR2x1_ASAP7_75t_L \
  [dict create A $frame_keep B $frame_flag] $count0_place]
set counted [output_net $counted eco1_frame_counted]
insert_at_d [lindex $frame_count 0] eco1_frame_count0 AO21x1_ASAP7_75t_L \
  [dict create A2 $frame_keep B $counted] A1
for {set bit 1} {$bit < 16} {incr bit} {
  insert_at_d [lindex $frame_count $bit] eco1_frame_count$bit AND2x2_ASAP7_75t_L [dict create B $frame_keep] A
}

# ============================================================================
# Revision numbers
# ============================================================================
# ID: bit 16 of the read data is set by the ID alone, so its D net is the
# ID's select. The one of bit 0 moves to bit 1.
set id_select [pin_net [dict get $read_data 16] D]
foreach cell [fan_in $id_select 6] {
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set source [driver_of [$iterm getNet]]
      if {$source ne "NULL" && [[$source getMaster] isSequential]} {
        error "eco1: the ID select [$id_select getName] depends on [$source getName]"
      }
    }
  }
}
proc select_pin {register select} {
  set found {}
  foreach cell [fan_in [pin_net $register D] 4] {
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $select} {
        lappend found [list $cell [[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] pins of [$register getName]'s logic read [$select getName]"
  }
  return [lindex $found 0]
}
drop_or_input {*}[select_pin [dict get $read_data 0] $id_select]
insert_at_d [dict get $read_data 1] eco1_id_bit1 OR2x2_ASAP7_75t_L [dict create B $id_select] A

# IDCODE version 1 to 2: the capture term of bit 28 (the OR input of its
# shift-or-capture cell) moves to bit 29
set capture_cell [driver_of [pin_net [dict get $tap_shift 28] D]]
if {![string match AO21x* [master_of $capture_cell]]} {
  error "eco1: data_shift\[28\] is driven by [master_of $capture_cell], not a shift-or-capture AO21"
}
set idcode_capture [pin_net $capture_cell B]
drop_or_input $capture_cell B
insert_at_d [dict get $tap_shift 29] eco1_idcode_bit29 OR2x2_ASAP7_75t_L [dict create B $idcode_capture] A

# ============================================================================
# Scan
# ============================================================================
# New flops join the chain of their clock that passes nearest, ahead of the
# nearest flop whose scan input comes from a flop of the same clock, so no
# chain gains a domain crossing
proc stitch {flops} {
  set clock [clock_of [lindex $flops 0]]
  set place [center_of [lindex $flops 0]]
  set successor ""
  foreach candidate [scan_successors $clock] {
    if {[lsearch -exact $flops $candidate] >= 0} {
      continue
    }
    set gap [distance [center_of $candidate] $place]
    if {$successor eq "" || $gap < $best} {
      set successor $candidate
      set best $gap
    }
  }
  if {$successor eq ""} {
    error "eco1: no scan flop of $clock to stitch before"
  }
  set scan_net [pin_net $successor SI]
  foreach flop $flops {
    connect $flop SI $scan_net
    set scan_net [pin_net $flop QN]
  }
  connect $successor SI $scan_net
  puts [format "eco1: scan: %d flops of %s ahead of %s, %.1f um away" [llength $flops] $clock \
    [$successor getName] [expr {$best / double($::dbu)}]]
}
stitch [list $clear_toggle]
stitch [list $clear_meta $clear_synced $clear_late $clear_seen {*}$release]

# ============================================================================
# Repair and placement
# ============================================================================
# Release 1.2's nets stay as they are, so that repair works only on the
# nets that this change adds or loads. Nets that gained a load must stay
# repairable: held, the frame error flag's net reached 388 ps of slew at SS
# against 320 (trial 16d).
set_dont_touch [get_nets *]
unset_dont_touch [get_nets {VDD VSS}]
foreach net [lsort -unique $changed_nets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
    unset_dont_touch [get_nets [$net getName]]
  }
}
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 1
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_touch [get_nets *]

# Only the new cells move: release 1.2's cells are locked while the new ones
# are legalized into free sites
set locked {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement_before $name]} {
    continue
  }
  if {[lindex [dict get $placement_before $name] 0] ne [master_of $inst]} {
    incr resized
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set wanted [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $placement_before [$inst getName]]} {
    dict set wanted [$inst getName] [$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
set farthest 0
dict for {name place} $wanted {
  set gap [distance [[$block findInst $name] getLocation] $place]
  set farthest [expr {max($farthest, $gap)}]
}
foreach inst $locked {
  if {[lrange [dict get $placement_before [$inst getName]] 1 2] ne [$inst getLocation]} {
    incr moved
  }
}
puts [format "eco1: %d cells added, %d removed, %d resized, %d of release 1.2's moved; legalization moved a new cell %.2f um at most" \
  [dict size $wanted] [llength $removed_cells] $resized $moved [expr {$farthest / double($dbu)}]]
if {$moved > 0 || $resized > 0} {
  error "eco1: release 1.2's cells were moved or resized"
}
report_to 9_eco1_changes.rpt "Cells of the ECO" {
  dict for {name place} $wanted {
    set inst [$block findInst $name]
    sta::report_line [format "added    %-28s %s" [master_of $inst] $name]
  }
  foreach name $removed_cells {
    sta::report_line [format "removed  %s" $name]
  }
}

global_route -end_incremental -allow_congestion -congestion_report_file $reports/9_eco1_congestion.rpt
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "eco1: [llength $unrouted] nets to route"
report_timing_of 9_eco1_placed "flow SDC, release 1.2's parasitics and no wire on new nets, after the patch"

# ============================================================================
# Incremental detailed route
# ============================================================================
# As in the block's ECO stage, a first pass in wide workers routes only the
# nets without wires. The router also counts the markers that release
# 1.2's stored route shows when read back, so after the first pass the route
# is read back as release 1.2's was, and only markers that release 1.2 did
# not show are worked on. A pass that stops on DRT-1231 takes up the wires of the net on
# that pin alone and starts again, at most three times; no other net is
# taken up ahead of the route.
#
# The first pass takes the block's repair passes' marker cost and
# iterations, so that it clears its own shorts among the nets that it
# routes (trial 16b: 49 new markers, 40 of them shorts, after the block's
# first pass of 3 iterations without a marker cost; trial 16c: 32).
set first_pass {35 0 8 8 32 16 0.95 3 1}
# The rounds lay the nets at new markers with the same pass, but free of
# their global-route guides (the last argument), as the router's own repair
# passes are. In trial 16e one short on M3 between two nets that pass
# through the same column (a data net and a clock leaf, at 31.43 um,
# 39.83 to 39.94 um) came back in rounds 1, 2 and 3 although both nets were
# taken up each time: the guides hold both to a gcell whose other tracks
# belong to nets of release 1.2 that are not taken up.
set round_pass {35 0 8 8 32 16 0.95 3 0}

proc route_pass {pass} {
  utl::teeStringBegin
  set failed [catch {drt::step_dr {*}$pass} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return ""
  }
  if {$message ne "DRT-1231" || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
    error "eco1: routing pass {$pass} stopped: $message"
  }
  return $pin
}

proc start_router {} {
  detailed_route -single_step_dr -output_drc $::env(REPORT_DIR)/9_eco1_drc.rpt -verbose 1
}

# Steered relays: a net whose line end the rounds keep putting into the
# keep-out of a cell's own blockage is laid again alone, with a routing
# blockage held over that track piece. Three different route attempts
# (run 17: guided rounds, free rounds that also took up the neighbouring
# cells' nets, and free rounds on the markers' own nets) ended with the same
# four end-of-line markers on M2 at x 39.947 to 39.973 um, y 11.682 to
# 11.700 um: the clock leaf of bank 1's g_entry[1] reached the CLK pin of
# the scan flop entry_data[379] (SDFHx1, flipped) on the M2 track of the
# cell's own M2 blockage, which starts at x 39.973 um, and left its M2 end
# 26 nm short of it. Release 1.2 reaches the same pin 144 nm higher. The
# blockage below, from the pin's right edge to the cell's blockage on that
# track, bars that access; in a scratch trial on run 18's routed patch (one
# relay of the leaf, 4 threads, in a fresh session) the leaf reached the
# pin at y 11.799 um and the read-back showed no new marker. The router
# reads the design once a session, so a blockage made after its first pass
# is not seen (run 18: the relay in this session left the same 4 markers).
# The rounds therefore stop when every new marker names only listed nets,
# and eco/eco1_steer.tcl makes the relay in a session of its own, from
# the entries that this stage writes. Each entry: the net, the layer and
# the blockage's box in um.
set steered_relays {
  {clknet_4_4__leaf_u_operand.g_bank[1].u_bank.u_hold.g_entry[1].entry_clk M2 {39.915 11.682 39.973 11.700}}
}

proc steered_net {name} {
  set plain [string map {\\ ""} $name]
  foreach entry $::steered_relays {
    if {[lindex $entry 0] eq $plain} {
      return $entry
    }
  }
  return ""
}

# Markers of the stored route that release 1.2's do not hold
proc new_markers {name} {
  drt::check_drc -output_file $::env(REPORT_DIR)/$name
  set found {}
  dict for {key nets} [drc_markers $::env(REPORT_DIR)/$name] {
    if {![dict exists $::markers_before $key]} {
      lappend found "$key $nets"
    }
  }
  return $found
}

# The first pass, started again after a DRT-1231 stop
proc route_first_pass {{pass ""}} {
  if {$pass eq ""} {
    set pass $::first_pass
  }
  set restarts 0
  start_router
  while {[set pin [route_pass $pass]] ne ""} {
    incr restarts
    if {$restarts > 3} {
      error "eco1: DRT-1231 at $pin after $restarts restarts"
    }
    drt::step_end
    set iterm [$::block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco1: DRT-1231 names $pin, which is not a connected pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco1: DRT-1231 at $pin; wires of [$net getName] taken up, restart $restarts"
    start_router
  }
  puts "eco1: router violations after the first pass: [drt::detailed_route_num_drvs]"
  drt::step_end
}

# Each new marker's nets lose their wires and the round pass lays them
# again, up to five times. Taking up the nets of the cells around each
# marker as well made things worse (run 17, commit 67ed4ab: 2 new markers
# after round 2, then 12, 27 and 62 as the take-up grew to 394 nets), so
# only the nets that a marker names are taken up. The repair passes would
# instead take up nets at every marker on the die, and on release 1.2 they
# stopped on DRT-1231 at an untouched flop 140 um from the change (trial
# 16c).
route_first_pass
set new_markers [new_markers 9_eco1_drc_first.rpt]
puts "eco1: [llength $new_markers] new router markers after the first pass"
for {set round 1} {$round <= 5 && [llength $new_markers] > 0} {incr round} {
  set names {}
  foreach marker $new_markers {
    lappend names {*}[lrange $marker 3 end]
  }
  set unique {}
  foreach name $names {
    if {[lsearch -exact $unique $name] < 0} {
      lappend unique $name
    }
  }
  set names $unique
  set steered {}
  foreach name $names {
    if {[set entry [steered_net $name]] ne ""} {
      lappend steered $entry
    }
  }
  if {[llength $steered] == [llength $names]} {
    puts "eco1: round $round: every new marker names a steered net, left to the steered relay"
    break
  }
  set taken {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend taken $name
    }
  }
  puts "eco1: round $round: wires of [llength $taken] nets at new markers taken up"
  route_first_pass $round_pass
  set new_markers [new_markers 9_eco1_drc_round$round.rpt]
  puts "eco1: [llength $new_markers] new router markers after round $round"
}

# ============================================================================
# Markers, fill and database
# ============================================================================
# Read back, the route must show no router marker that release 1.2 did
# not, other than those left to the steered relay
set new_markers [new_markers 9_eco1_drc_after.rpt]
set markers_after [drc_markers $reports/9_eco1_drc_after.rpt]
set steer {}
set other {}
foreach marker $new_markers {
  set names [lrange $marker 3 end]
  set entries {}
  foreach name $names {
    if {[set entry [steered_net $name]] ne ""} {
      lappend entries $entry
    }
  }
  if {[llength $names] > 0 && [llength $entries] == [llength $names]} {
    foreach entry $entries {
      if {[lsearch -exact $steer $entry] < 0} {
        lappend steer $entry
      }
    }
  } else {
    lappend other $marker
  }
}
report_to 9_eco1_markers.rpt "Router markers after the rounds: [dict size $markers_before] on release 1.2, [dict size $markers_after] after the ECO, [llength $new_markers] new, [expr {[llength $new_markers] - [llength $other]}] of them left to the steered relay" {
  foreach marker $new_markers {
    sta::report_line $marker
  }
}
set handle [open $reports/9_eco1_steer.txt w]
puts $handle "pass $round_pass"
foreach entry $steer {
  puts $handle "relay $entry"
}
close $handle
puts "eco1: [llength $new_markers] new router markers after the rounds, [llength $steer] nets left to the steered relay"

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
report_cells 9_eco1 "Cells after the ECO"
if {[llength $other] > 0} {
  write_db [file rootname $::env(OUTPUT)]_failed.odb
  error "eco1: [llength $other] new router markers, see $reports/9_eco1_markers.rpt"
}
write_db $::env(OUTPUT)
