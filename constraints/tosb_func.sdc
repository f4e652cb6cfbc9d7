# ----------------------------------------------------------------------------
# tosb_func.sdc  Functional mode
# ----------------------------------------------------------------------------
set timing_mode func

# Test controls held inactive in functional operation
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tosb_common.sdc]
