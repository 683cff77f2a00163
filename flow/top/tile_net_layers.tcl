# ----------------------------------------------------------------------
# tile_net_layers.tcl  Upper layers for the nets of tile row 1
# ----------------------------------------------------------------------

# The nets of tile row 1 cross tile row 0, over which only M7 runs, and
# estimated on the average layer they took 140 ps a crossing. Routers and
# repairs keep them on M4 to M7 as far as they can.
source [file join [file dirname [info script]] floorplan_targets.tcl]

set block [ord::get_db_block]
set nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $top_tile_master} continue
    if {[lindex [$inst getLocation] 1] < round($top_band * [$block getDbUnitsPerMicron]) + 1} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        lappend nets [$net getName]
    }
}
set_net_routing -layers $top_tile_net_layers [get_nets [lsort -unique $nets]]
puts "Tile row 1: [llength [lsort -unique $nets]] nets on $top_tile_net_layers"
