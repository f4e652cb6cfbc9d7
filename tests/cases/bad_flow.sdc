# ----------------------------------------------------------------------------
# bad_flow.sdc  Flow constraints with a query that matches nothing
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] ../../constraints/tosb_flow.sdc]

set_output_delay 100 -clock core_clk [get_ports smem_done_count]
