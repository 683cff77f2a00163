# ----------------------------------------------------------------------
# scan_enable_fanout_targets.tcl  Targets that allow scan_en four loads a net
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow tile floorplan_targets.tcl]
set tile_scan_enable_fanout 4
