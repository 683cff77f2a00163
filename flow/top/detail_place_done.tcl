# ----------------------------------------------------------------------
# detail_place_done.tcl  Reports and DEF after detailed placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. tile stage_report.tcl]
stage_report 3_5_place_dp
