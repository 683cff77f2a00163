# ----------------------------------------------------------------------
# clock_tree_done.tcl  SRAM clock, port budgets and repair after the tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_targets.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# L/D SRAM clock
# ----------------------------------------------------------------------

# Buffers from the clock port down to a net, or -1 where anything else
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

set root [[$block findBTerm $top_clock_port] getNet]
set tree_nets {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set level [tree_level $net $root]
    if {$level < 1 || $level > $top_sram_clock_level} continue
    dict set tree_nets $net [lmap iterm [$net getITerms] { [$iterm getInst] getLocation }]
}
if {![dict size $tree_nets]} { error "clock_tree_done.tcl: the tree has no nets up to level $top_sram_clock_level" }

# The SRAM gets a buffer of its own at its clock pin, fed from the upper
# tree where it comes nearest, as in the tile. Clocked ahead of the flops,
# it meets the hold of its inputs, and its read path keeps ample setup.
set buffer_master [[ord::get_db] findMaster $top_sram_clock_buffer]
foreach sram_name $::top_sram_clocks {
    set pin [[$block findInst $sram_name] findITerm $top_sram_clock_pin]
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

    set buffer [odb::dbInst_create $block $buffer_master ${sram_name}_clock_buffer]
    set net [odb::dbNet_create $block ${sram_name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock: %s fed from %s, %.1f um away" $sram_name [$nearest getName] [expr {double($best) / $dbu}]]
}
global_connect

# ----------------------------------------------------------------------
# Port budgets from the built tree, then repair
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] .. tile stage_report.tcl]
source [file join [file dirname [info script]] .. tile timing_report.tcl]
stage_report 4_1_cts
timing_report 4_1_cts

# Balance of the top's registers to the tiles' flops, with the 5% late
# derate of the constraints on the tiles' insertion delay
source [file join [file dirname [info script]] clock_balance.tcl]
set tile_lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *quagga_tile_slow.lib]
clock_balance 4_1_cts quagga_tile $tile_lib 1.05
