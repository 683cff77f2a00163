# ----------------------------------------------------------------------
# global_route_done.tcl  Timing repair and reports after global routing
# ----------------------------------------------------------------------

# Setup and hold repair on the global routes. The flow's own round also
# buffers every net over the tiles for sharper edges, which no limit asks
# for: it added 25,142 buffers and the routes overflowed, so it is skipped
# (SKIP_INCREMENTAL_REPAIR) and only timing is repaired here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

source [file join [file dirname [info script]] .. tile stage_report.tcl]
source [file join [file dirname [info script]] .. tile timing_report.tcl]
stage_report 5_1_grt
timing_report 5_1_grt

# Balance of the top's registers to the tiles' flops, with the 5% late
# derate of the constraints on the tiles' insertion delay
source [file join [file dirname [info script]] clock_balance.tcl]
set tile_lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *quagga_tile_slow.lib]
clock_balance 5_1_grt quagga_tile $tile_lib 1.05
