# ----------------------------------------------------------------------
# clock_tree_done.tcl  SRAM clock, port budgets and repair after the tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_targets.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# SRAM clock
# ----------------------------------------------------------------------

# Buffers between the clock port and a net, or -1 where a clock gate
# lies between them
proc tree_level {net root} {
    set level 0
    while {$net ne "NULL"} {
        if {$net eq $root} { return $level }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return -1 }
        set net [[$driver findITerm A] getNet]
        incr level
    }
    return -1
}

# Upper nets of the tree, without clock gates, with the places of their pins
set root [[$block findBTerm $tile_clock_port] getNet]
set tree_nets {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set level [tree_level $net $root]
    if {$level < 1 || $level > $tile_sram_clock_level} continue
    dict set tree_nets $net [lmap iterm [$net getITerms] { [$iterm getInst] getLocation }]
}
if {![dict size $tree_nets]} { error "clock_tree_done.tcl: the tree has no nets up to level $tile_sram_clock_level" }

# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# upper net of the tree that comes nearest. The SRAM's pin lies at the
# far end of the tile from the clock pin. Balanced with the flops, it
# cost every flop 35 ps of insertion delay, and hung on the nearest
# leaf it was clocked 80 ps after them and took 150 hold buffers. Fed
# from the upper tree it is clocked ahead of the flops, which meets the
# 50 ps of hold at its inputs and leaves its read path ample setup.
set sram_master [[ord::get_db] findMaster $tile_sram_clock_buffer]
foreach entry $::tile_sram_clocks {
    lassign $entry sram_name
    set pin [[$block findInst $sram_name] findITerm $tile_sram_clock_pin]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest ""
    dict for {net places} $tree_nets {
        foreach place $places {
            set distance [expr {abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $net
                set best $distance
            }
        }
    }

    set buffer [odb::dbInst_create $block $sram_master ${sram_name}_clock_buffer]
    set net [odb::dbNet_create $block ${sram_name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock: %s on %s, fed from %s, which comes %.1f um near" $sram_name [$buffer getName] \
              [$nearest getName] [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}
global_connect

# ----------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] scan_reorder.tcl]

# ----------------------------------------------------------------------
# Port budgets from the built tree, then repair
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
stage_report 4_1_cts
timing_report 4_1_cts
