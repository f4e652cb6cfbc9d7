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
# Revision ties
# ============================================================================
# Each bit of the revision fields (ID[15:0] and IDCODE[31:28]) is taken from
# a tie cell of its own, so that one metal change flips it. The map is
# applied to the multiplexer that selects each constant.
yosys proc
opt_clean
set revision_fields {
  u_test.u_apb.read_value     $pmux  0 15 u_test.u_apb.revision_id_bit
  u_test.u_tap.capture_value  $mux  28 31 u_test.u_tap.revision_idcode_bit
}
set revision_ties 0
foreach {wire type lsb msb prefix} $revision_fields {
  techmap -D REVISION_LSB=$lsb -D REVISION_MSB=$msb -map flow/revision_ties.v \
    w:$wire %ci1:+${type}\[Y\] w:$wire %d
  set listing $out_dir/revision_ties.txt
  tee -q -o $listing select -list c:*revision_tie
  set handle [open $listing]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  yosys cd $top
  foreach name $names {
    set name [lindex [split $name /] end]
    if {![regexp {g_bit\[(\d+)\]} $name -> index]} {
      error "synth: no bit index in $name"
    }
    yosys rename $name $prefix[expr {$index % 32}]
    incr revision_ties
  }
  yosys cd ..
}
set expected [expr {16 + 4}]
if {$revision_ties != $expected} {
  error "synth: $revision_ties revision ties, $expected expected"
}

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
