# ----------------------------------------------------------------------------
# tosb_flow.sdc  Repair constraints for placement and routing
# ----------------------------------------------------------------------------
# scan_en and scan_mode stay free, so that the D and SI paths of every scan
# flop are timed at the functional clocks and repaired for hold together.
# Only the sign-off shift mode holds the scan enables.
set timing_mode flow

source [file join [file dirname [info script]] tosb_common.sdc]
