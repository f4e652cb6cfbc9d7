# ----------------------------------------------------------------------------
# tosb_common.sdc  Clocks, port budgets and crossings of every mode
# ----------------------------------------------------------------------------
# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.
# The mode file sets timing_mode (func, shift, capture, bist or flow) and its
# case analysis before it sources this file.

if {![info exists timing_mode] || $timing_mode ni {func shift capture bist flow}} {
  error "tosb_common.sdc: set timing_mode to func, shift, capture, bist or flow first"
}

# ============================================================================
# Clocks
# ============================================================================
# The tester drives all three clocks at 100 MHz from one source while shifting
if {$timing_mode eq "shift"} {
  set core_period 10000
  set apb_period  10000
  set tap_period  10000
} else {
  set core_period 941
  set apb_period  5000
  set tap_period  20000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]
create_clock -name tap_tck  -period $tap_period  [get_ports tap_tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The fake memories have a typical view only, so they take 10% each way,
# on their checks as well as their delays
set memories [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late  1.10 $memories
set_timing_derate -cell_check -early 1.10 $memories
set_timing_derate -cell_check -late  1.10 $memories

# ============================================================================
# Port drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# Delays count from the mean clock arrival at the registers once the tree
# is built. Case analysis and loads must be in place before this point.
source /opt/signoff/sdc.tcl

# Half of the 10 ns shift period is left to the tester on every port
if {$timing_mode eq "shift"} {
  set arr_budget  5000
  set smem_budget 5000
  set apb_budget  5000
  set tap_budget  5000
} else {
  set arr_budget  380
  set smem_budget 470
  set apb_budget  2500
  set tap_budget  10000
}

set core_reference [at_mean_arrival core_clk]
set apb_reference  [at_mean_arrival apb_pclk]
set tap_reference  [at_mean_arrival tap_tck]

# ----------------------------------------------------------------------------
# Matrix array, core_clk
# ----------------------------------------------------------------------------
set arr_inputs  [get_ports -filter "direction == input"  arr_*]
set arr_outputs [get_ports -filter "direction == output" arr_*]

set_input_delay  {*}$core_reference -max $arr_budget $arr_inputs
set_input_delay  {*}$core_reference -min 0           $arr_inputs
set_output_delay {*}$core_reference -max $arr_budget $arr_outputs
set_output_delay {*}$core_reference -min 0           $arr_outputs

# ----------------------------------------------------------------------------
# Shared-memory intake, core_clk
# ----------------------------------------------------------------------------
set smem_inputs  [get_ports -filter "direction == input"  smem_*]
set smem_outputs [get_ports -filter "direction == output" smem_*]

set_input_delay  {*}$core_reference -max $smem_budget $smem_inputs
set_input_delay  {*}$core_reference -min 0            $smem_inputs
set_output_delay {*}$core_reference -max $smem_budget $smem_outputs
set_output_delay {*}$core_reference -min 0            $smem_outputs

# ----------------------------------------------------------------------------
# APB, apb_pclk
# ----------------------------------------------------------------------------
# apb_presetn is synchronous to apb_pclk and is timed with the bus
set apb_inputs  [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports -filter "direction == output" apb_*]

set_input_delay  {*}$apb_reference -max $apb_budget $apb_inputs
set_input_delay  {*}$apb_reference -min 0           $apb_inputs
set_output_delay {*}$apb_reference -max $apb_budget $apb_outputs
set_output_delay {*}$apb_reference -min 0           $apb_outputs

# ----------------------------------------------------------------------------
# TAP, tap_tck
# ----------------------------------------------------------------------------
# tap_tdo leaves a rising-edge register, and the chip-level TAP retimes it
set tap_inputs  [get_ports {tap_tms tap_tdi}]
set tap_outputs [get_ports tap_tdo]

set_input_delay  {*}$tap_reference -max $tap_budget $tap_inputs
set_input_delay  {*}$tap_reference -min 0           $tap_inputs
set_output_delay {*}$tap_reference -max $tap_budget $tap_outputs
set_output_delay {*}$tap_reference -min 0           $tap_outputs

# ----------------------------------------------------------------------------
# Scan, core_clk
# ----------------------------------------------------------------------------
# Outside shift the chain ends take half the core period, as on the west
# edge, and scan_en and scan_mode leave the whole period to the flow's
# repair. Sign-off holds both controls by case analysis where they are unused.
if {$timing_mode eq "shift"} {
  set scan_data_budget    5000
  set scan_control_budget 5000
} else {
  set scan_data_budget    470
  set scan_control_budget 0
}

set scan_inputs   [get_ports scan_in]
set scan_outputs  [get_ports scan_out]
set scan_controls [get_ports {scan_en scan_mode}]

set_input_delay  {*}$core_reference -max $scan_data_budget    $scan_inputs
set_input_delay  {*}$core_reference -min 0                    $scan_inputs
set_output_delay {*}$core_reference -max $scan_data_budget    $scan_outputs
set_output_delay {*}$core_reference -min 0                    $scan_outputs
set_input_delay  {*}$core_reference -max $scan_control_budget $scan_controls
set_input_delay  {*}$core_reference -min 0                    $scan_controls

# ============================================================================
# Crossings between core_clk, apb_pclk and tap_tck
# ============================================================================
# Outside shift the three clocks are asynchronous, and every path between
# them passes a synchronizer or is held data that a synchronized request
# qualifies. Each is bounded to one period of the capturing clock, so held
# data settles before the synchronized request selects it.
if {$timing_mode ne "shift"} {
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks {apb_pclk tap_tck}] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency $apb_period  -from [get_clocks core_clk] -to [get_clocks apb_pclk]
  set_max_delay -ignore_clock_latency $tap_period  -from [get_clocks core_clk] -to [get_clocks tap_tck]

  # apb_presetn also enters the core's synchronizer of the APB side's reset.
  # A bound from an input counts its input delay, so the APB budget is
  # added to one core period.
  set_max_delay -ignore_clock_latency [expr {$apb_budget + $core_period}] -from [get_ports apb_presetn] -to [get_clocks core_clk]

  # Hold between unrelated clocks has no meaning, and the bounds above stay
  set_false_path -hold -from [get_clocks {apb_pclk tap_tck}] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {apb_pclk tap_tck}]
}

# ============================================================================
# Asynchronous inputs
# ============================================================================
# The zero input delays only give these paths a launching clock, so that
# the timer lists none of them as unconstrained. The bounds below replace
# them, and no clock latency counts toward a bound.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock tap_tck  [get_ports tap_trst_n]

# core_rst_n is synchronized before use. It is bounded to one core period,
# which also serves the test modes in which scan_mode bypasses the
# synchronizer. Its hold and removal checks have no meaning.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# tap_trst_n clears the TAP controller and IR asynchronously and is
# synchronized into the core. Its release is bounded to one TCK period, and
# the synchronizer input to one core period. Removal is not checked, since
# TMS is held high while the TAP leaves reset.
set_max_delay -ignore_clock_latency $tap_period  -from [get_ports tap_trst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports tap_trst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports tap_trst_n]
