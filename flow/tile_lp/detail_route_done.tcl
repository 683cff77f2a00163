# ----------------------------------------------------------------------
# detail_route_done.tcl  Router violations, then threshold recovery
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. tile detail_route_done.tcl]
source [file join [file dirname [info script]] route_recovery.tcl]
