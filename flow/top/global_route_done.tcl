# ----------------------------------------------------------------------
# global_route_done.tcl  Reports after global routing and its repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. tile stage_report.tcl]
source [file join [file dirname [info script]] .. tile timing_report.tcl]
stage_report 5_1_grt
timing_report 5_1_grt

# Balance of the top's registers to the tiles' flops, with the 5% late
# derate of the constraints on the tiles' insertion delay
source [file join [file dirname [info script]] clock_balance.tcl]
set tile_lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *quagga_tile_slow.lib]
clock_balance 5_1_grt quagga_tile $tile_lib 1.05
