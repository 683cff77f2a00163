# ----------------------------------------------------------------------
# final_done.tcl  Timing of the extracted layout at both corners
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

# The flow has written 6_final.def without the routing obstructions.
stage_report 6_final 1 0
timing_report 6_final
