# ----------------------------------------------------------------------
# power_recovery.tcl  Sizing and threshold recovery inside the tile
# ----------------------------------------------------------------------
#
# Cells on internal paths with setup slack are made smaller or swapped
# to a slower threshold flavour, down to TILE_RECOVERY_MARGIN of slack.
# The boundary is kept as timing repair left it: the top's worst paths
# start and end at the tile's port registers, and its view's arcs must
# stay those of release 1.0.

set block [ord::get_db_block]

source [file join [file dirname [info script]] boundary.tcl]
set boundary [tile_boundary]
set registers 0
dict for {name _} $boundary {
    set inst [$block findInst $name]
    if {[tile_is_register $inst]} { incr registers }
    $inst setDoNotTouch 1
}
puts "Power recovery: [dict size $boundary] boundary cells kept, $registers of them registers"

# ----------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------

proc master_counts {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set counts [$inst getName] [[$inst getMaster] getName]
    }
    return $counts
}

set before [master_counts]
set area_before [sta::format_area [rsz::design_area] 0]
# Recovery does nothing while any path is short of its margin, so the
# margin is at most the worst slack that repair left.
estimate_parasitics -placement
set margin [expr {min($::env(TILE_RECOVERY_MARGIN), [sta::worst_slack -max])}]
puts [format "Power recovery: setup margin %.1f ps" $margin]
repair_timing -recover_power 100 -setup_margin $margin

set changed 0
dict for {name master} [master_counts] {
    if {[dict exists $before $name] && [dict get $before $name] ne $master} { incr changed }
}
puts "Power recovery: $changed cells changed, area $area_before to [sta::format_area [rsz::design_area] 0] um2"

dict for {name _} $boundary { [$block findInst $name] setDoNotTouch 0 }

detailed_placement
check_placement -verbose
estimate_parasitics -placement
