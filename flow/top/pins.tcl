# ----------------------------------------------------------------------
# pins.tcl  Top pins by edge, buses kept together
# ----------------------------------------------------------------------
#
# The streams take the west and east edges beside the band, and the rest
# the south edge clear of the SRAM. The clock pin is
# fixed at the centre of the south edge; the pin placer puts the others
# near their logic after the first global placement.

source [file join [file dirname [info script]] floorplan_targets.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]

# Clock
place_pin -pin_name $top_clock_port -layer $top_south_layer \
    -location [list [expr {$die_width / 2.0}] [expr {double([$die yMin]) / $dbu}]] -force_to_die_boundary

# Ports of each edge, by pattern
proc ports_of {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name] && $name ne $::top_clock_port} { lappend names $name; break }
        }
    }
    return $names
}
set ::top_clock_port $top_clock_port

# West and east beside the band. Above it the streams would reach their
# logic only through the side margins, where 800 wires from the west
# overflowed global routing, so the pins keep to the band on M4 and M6.
set side_top [expr {$top_band - $top_tile_halo}]
set_io_pin_constraint -pin_names [ports_of $top_west_ports] -region left:0-$side_top
set_io_pin_constraint -pin_names [ports_of $top_east_ports] -region right:0-$side_top

# South, east of the SRAM
set sram_master [[ord::get_db] findMaster $top_sram_master]
set sram_east   [expr {round($die_width * $top_sram_share / $top_grid_x) * $top_grid_x \
                           + double([$sram_master getWidth]) / $dbu + $top_sram_halo}]
set_io_pin_constraint -pin_names [ports_of $top_south_ports] -region bottom:$sram_east-$die_width

# Buses together and in bit order, in groups of at most 256 bits, since
# a group stays on one layer and ql_data would not fit beside the band.
set buses {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> bus bit]} { dict lappend buses $bus [list $bit [$bterm getName]] }
}
dict for {bus bits} $buses {
    set names [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
    for {set first 0} {$first < [llength $names]} {incr first $top_pin_group} {
        set_io_pin_constraint -pin_names [lrange $names $first [expr {$first + $top_pin_group - 1}]] -group -order
    }
}
