# ----------------------------------------------------------------------------
# tosb_capture.sdc  At-speed capture mode
# ----------------------------------------------------------------------------
set timing_mode capture

# Scan configuration with the flops taking their functional inputs
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tosb_common.sdc]
