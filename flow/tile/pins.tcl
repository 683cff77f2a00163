# ----------------------------------------------------------------------
# pins.tcl  Tile pins on the south edge, clock at its centre
# ----------------------------------------------------------------------
#
# The clock pin is fixed at the centre of the south edge. Every other pin
# is held to the south edge, each bus together and in bit order, and the
# pin placer puts each bus where its logic lies after the first global
# placement. The constraints stay in the database for that step.

source [file join [file dirname [info script]] floorplan_targets.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Clock
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name $tile_clock_port -layer $tile_pin_layer \
    -location [list $centre [expr {double([$die yMin]) / $dbu}]] -force_to_die_boundary

# South edge for the rest
set others {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ne $tile_clock_port} { lappend others [$bterm getName] }
}
set_io_pin_constraint -pin_names $others -region $tile_pin_edge:*

# Buses, each together and in bit order
set buses {}
foreach name $others {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} { dict lappend buses $bus [list $bit $name] }
}
dict for {bus bits} $buses {
    set_io_pin_constraint -pin_names [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }] -group -order
}
