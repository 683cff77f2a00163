# ----------------------------------------------------------------------
# scan_sync_end_targets.tcl  Targets that take every flop for a synchronizer
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow tile floorplan_targets.tcl]
set tile_scan_sync_first {.}
