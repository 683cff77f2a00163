# ----------------------------------------------------------------------
# global_place_done.tcl  Scan chains, scan enable tree and reports
# ----------------------------------------------------------------------

# With every pin fixed, the flow skips the placement without pins, so
# the chains are stitched by location after this first full placement.
set tile_dir [file join [file dirname [info script]] .. tile]
source [file join $tile_dir scan_stitch.tcl]
source [file join $tile_dir global_place_done.tcl]
