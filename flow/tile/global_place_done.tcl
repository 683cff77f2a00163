# ----------------------------------------------------------------------
# global_place_done.tcl  Reports and DEF after global placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] stage_report.tcl]
stage_report 3_3_place_gp
