# ----------------------------------------------------------------------------
# no_tap_clock.sdc  Flow constraints that lose the TAP clock
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] ../../constraints/tosb_flow.sdc]

delete_clock [get_clocks tap_tck]
