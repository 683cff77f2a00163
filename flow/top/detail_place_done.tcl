# ----------------------------------------------------------------------
# detail_place_done.tcl  Setup repair, reports and DEF after placement
# ----------------------------------------------------------------------

# Setup repair with ideal clocks. The detailed placement step does not
# bar the flow's cells by itself.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] tile_net_layers.tcl]
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] .. tile stage_report.tcl]
stage_report 3_5_place_dp
