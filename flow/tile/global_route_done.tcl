# ----------------------------------------------------------------------
# global_route_done.tcl  Reports and DEF after global routing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
stage_report 5_1_grt
timing_report 5_1_grt
