# ----------------------------------------------------------------------
# floorplan_done.tcl  Reports and DEF after the floorplan and grid
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. tile stage_report.tcl]
stage_report 2_floorplan 0
