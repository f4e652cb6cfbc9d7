# ----------------------------------------------------------------------------
# tosb_bist.sdc  Memory BIST mode
# ----------------------------------------------------------------------------
# The BIST owns the macros through a register, so this mode holds only the
# functional test controls and differs from func in what is exercised.
set timing_mode bist

# Test controls held inactive while the BIST runs
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tosb_common.sdc]
