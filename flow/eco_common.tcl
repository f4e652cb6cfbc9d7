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
