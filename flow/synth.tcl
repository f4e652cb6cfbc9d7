# ----------------------------------------------------------------------------
# synth.tcl  Flat synthesis of the block in Yosys
# ----------------------------------------------------------------------------
yosys -import

set top        $::env(DESIGN)
set out_dir    $::env(SYNTH_DIR)
set std_libs   $::env(SYNTH_STD_LIBS)
set macro_libs $::env(MACRO_LIBS)

# ============================================================================
# Libraries
# ============================================================================
foreach lib [concat $std_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set lib_args {}
foreach lib [concat $std_libs $macro_libs] {
  lappend lib_args -liberty $lib
}

set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}

# ============================================================================
# RTL
# ============================================================================
set slang_args [list -j 1 --top $top --ignore-assertions]
foreach macro $::env(MACRO_NAMES) {
  lappend slang_args --blackboxed-module $macro
}
lappend slang_args {*}$::env(SYNTH_SLANG_ARGS)
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# Initial values are dropped: no ASAP7 flop can hold one
setattr -unset init
hierarchy -check -top $top

# ============================================================================
# Generic synthesis
# ============================================================================
# ABC runs once, on the mapped flops' logic below. There is no adder map,
# so adders reach ABC as gates and never become the kit's FA and HA cells.
synth -top $top -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# ============================================================================
# Flip-flops and gates
# ============================================================================
# Flops take the names of the registers they hold
yosys rename -wire

dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle

# The flow's area script maps for delay in spite of its name (dch, map -B)
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(MIN_BUF_CELL)

# ============================================================================
# Reports and netlist
# ============================================================================
tee -o $out_dir/check.rpt check
tee -o $out_dir/stat.rpt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
