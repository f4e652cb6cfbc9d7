# ----------------------------------------------------------------------------
# tosb_shift.sdc  Scan shift mode
# ----------------------------------------------------------------------------
set timing_mode shift

# Resets and clocks come straight from the tester while scanning
set_case_analysis 1 [get_ports scan_mode]

# Shift is selected on the SE pin of every scan flop, not on scan_en. An
# ASAP7 clock gate whose SE is held at 1 passes no edge in OpenSTA, so
# scan_en and the clock gates' SE stay free to keep their registers clocked.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
if {![llength $scan_flops]} {
  error "tosb_shift.sdc: the netlist holds no SDFH scan flop"
}
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

source [file join [file dirname [info script]] tosb_common.sdc]

# With SE at 1 no scan flop samples D, but OpenSTA keeps its checks. The
# three clocks of one source would then time the hold of every functional
# crossing between their trees, so hold is cut on D where the launching
# clock is another domain's. Setup stays, within the 10 ns period.
foreach clock {core_clk apb_pclk tap_tck} {
  set own_flops {}
  foreach cell [all_registers -cells -clock $clock] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend own_flops $cell
    }
  }
  set others [get_clocks [lsearch -all -inline -not {core_clk apb_pclk tap_tck} $clock]]
  set_false_path -hold -from $others -to [get_pins -of_objects $own_flops -filter "lib_pin_name == D"]
}

# Scan clock check
# The rising edge must arrive at every scan flop. A pin that only lists a
# clock can still receive no edge, which is how a held clock gate shows.
# Arrivals are searched first, since OpenSTA fails on a stale query.
report_worst_slack -max > /dev/null
set unclocked {}
foreach pin [get_pins -of_objects $scan_flops -filter "lib_pin_name == CLK"] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  error "tosb_shift.sdc: [llength $unclocked] scan flops receive no rising clock edge, such as [lrange $unclocked 0 4]"
}
