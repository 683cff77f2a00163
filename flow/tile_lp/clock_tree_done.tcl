# ----------------------------------------------------------------------
# clock_tree_done.tcl  SRAM gate, repair after the tree, power recovery
# ----------------------------------------------------------------------

set tile_dir [file join [file dirname [info script]] .. tile]
source [file join $tile_dir floorplan_targets.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# SRAM gate
# ----------------------------------------------------------------------

# Nets of the register tree up to tile_sram_clock_level buffers below
# the clock port, without clock gates
set root [[$block findBTerm $tile_clock_port] getNet]
set upper {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set level 0
    set up $net
    while {$up ne "NULL" && $up ne $root && $level <= $tile_sram_clock_level} {
        set driver ""
        foreach iterm [$up getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { set up "NULL"; break }
        set up [[$driver findITerm A] getNet]
        incr level
    }
    if {$up eq $root && $level >= 1 && $level <= $tile_sram_clock_level} { lappend upper $net }
}
if {![llength $upper]} { error "clock_tree_done.tcl: the tree has no nets up to level $tile_sram_clock_level" }

# Each SRAM's gate stands beside the SRAM's clock pin and is fed from the
# nearest of those nets, as the 1.0 tile feeds its SRAM's clock buffer,
# so that the SRAM is clocked ahead of the flops and meets the hold of
# its inputs.
foreach entry $::tile_sram_gates {
    lassign $entry gate_name sram_name
    set gate [$block findInst $gate_name]
    set box [[[$block findInst $sram_name] findITerm $tile_sram_clock_pin] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest ""
    foreach net $upper {
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $net
                set best $distance
            }
        }
    }
    [$gate findITerm CLK] connect $nearest
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    puts [format "SRAM clock: %s through %s, fed from %s, which comes %.1f um near" $sram_name $gate_name \
              [$nearest getName] [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}

# ----------------------------------------------------------------------
# Scan order, port budgets and repair as in the 1.0 tile, then recovery
# ----------------------------------------------------------------------

source [file join $tile_dir clock_tree_done.tcl]
source [file join [file dirname [info script]] power_recovery.tcl]

stage_report 4_1_cts
timing_report 4_1_cts
