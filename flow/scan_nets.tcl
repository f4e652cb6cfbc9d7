# ----------------------------------------------------------------------------
# scan_nets.tcl  Scan enable tree and scan input ties by location
# ----------------------------------------------------------------------------

# Pins taken in serpentine order over horizontal bands and cut into groups
# of at most group_size. The band height gives each group a square-ish patch.
proc location_groups {terms group_size} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set count [expr {max(1, [llength $terms])}]
  set band [expr {max(1, int(sqrt(double([$core dx]) * [$core dy] * $group_size / $count)))}]
  set entries {}
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    set row [expr {$y / $band}]
    lappend entries [list $row [expr {$row % 2 ? -$x : $x}] $term $x $y]
  }
  set entries [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
  set groups {}
  for {set first 0} {$first < [llength $entries]} {incr first $group_size} {
    lappend groups [lrange $entries $first [expr {$first + $group_size - 1}]]
  }
  return $groups
}

# A new cell driving one group from its centre. The net takes an _net suffix,
# because Verilog forbids a net and an instance of one name.
proc drive_group {name master output group} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_net]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm $output] connect $net
  set sum_x 0
  set sum_y 0
  foreach entry $group {
    set term [lindex $entry 2]
    $term disconnect
    $term connect $net
    incr sum_x [lindex $entry 3]
    incr sum_y [lindex $entry 4]
  }
  $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $inst setPlacementStatus PLACED
  return $inst
}

# ============================================================================
# Scan enable
# ============================================================================
# The placer's repair leaves scan_en (every scan flop and clock gate) as
# chains of fanout buffers, ten deep. They are removed, and a tree is built
# level by level from the loads' locations.
proc build_scan_enable_tree {group_size} {
  set block [ord::get_db_block]
  set root [[$block findBTerm scan_en] getNet]

  set buffers {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  foreach inst $buffers {
    set branch [[$inst findITerm Y] getNet]
    foreach load [$branch getITerms] {
      if {[$load getInst] ne $inst} {
        $load disconnect
        $load connect $root
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $branch
  }
  puts "scan_nets: [llength $buffers] placement buffers removed from scan_en"

  set loads {}
  foreach term [$root getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  set level 0
  set buffers 0
  while {[llength $loads] > $group_size} {
    set inputs {}
    set index 0
    foreach group [location_groups $loads $group_size] {
      set buffer [drive_group scan_en_${level}_$index BUFx4f_ASAP7_75t_L Y $group]
      [$buffer findITerm A] connect $root
      lappend inputs [$buffer findITerm A]
      incr index
      incr buffers
    }
    set loads $inputs
    incr level
  }
  puts "scan_nets: scan_en tree of $level levels, $buffers buffers"
}

# ============================================================================
# Scan inputs
# ============================================================================
# Open SI pins are tied low until the chains are stitched, each tie cell
# shared by a group of nearby flops.
proc tie_scan_inputs {group_size} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
      lappend open $scan_in
    }
  }
  set index 0
  foreach group [location_groups $open $group_size] {
    drive_group scan_tie_$index TIELOx1_ASAP7_75t_L L $group
    incr index
  }
  puts "scan_nets: [llength $open] scan inputs tied low by $index tie cells"
}
