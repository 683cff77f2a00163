# ----------------------------------------------------------------------
# threshold_recovery.tcl  Threshold swaps on the routed tile
# ----------------------------------------------------------------------
#
# Run on the routed tile with extracted parasitics. Cells with setup
# slack to spare are swapped one at a time to the RVT cell of the same
# footprint, which needs no new routing. A swap stays only while every
# path through the cell keeps TILE_THRESHOLD_SETUP_MARGIN at the slow corner
# and TILE_THRESHOLD_HOLD_MARGIN of hold, or the hold it had. The boundary
# cells and the clock tree stay as routed.

set block [ord::get_db_block]
set db    [ord::get_db]
source [file join [file dirname [info script]] boundary.tcl]

set setup_margin $::env(TILE_THRESHOLD_SETUP_MARGIN)
set hold_margin  $::env(TILE_THRESHOLD_HOLD_MARGIN)
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
puts [format "Threshold recovery: setup %.1f ps, hold %.1f ps before" $setup_before $hold_before]

# ----------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------

# The worst setup and hold slack over a cell's output pins, and over the
# data pin of a register, whose setup and hold times change too
proc cell_slacks {inst} {
    set setup 1e9
    set hold  1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm isClocked] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {![$iterm isOutputSignal] && !([tile_is_register $inst] && [[$iterm getMTerm] getName] eq "D")} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold  [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list $setup $hold]
}

# A register swapped to RVT loads its clock leaf a little differently,
# which moves the clock of every register on that leaf. Registers on the
# leaves of boundary registers keep their flavour, so that the boundary
# keeps its clock arrival and its arcs.
set boundary [tile_boundary]
set boundary_leaves [dict create]
dict for {name _} $boundary {
    set inst [$block findInst $name]
    if {![tile_is_register $inst]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} { dict set boundary_leaves [[$iterm getNet] getName] 1 }
    }
}

proc on_boundary_leaf {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL" &&
            [dict exists $::boundary_leaves [[$iterm getNet] getName]]} { return 1 }
    }
    return 0
}

set candidates {}
foreach inst [$block getInsts] {
    if {[dict exists $boundary [$inst getName]] || [$inst isDoNotTouch]} continue
    if {[tile_is_register $inst] && [on_boundary_leaf $inst]} continue
    set master [$inst getMaster]
    if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavour]} continue
    if {[string match ICG* $base] || [string match TAP* $base] || [string match FILL* $base] ||
        [string match DECAP* $base]} continue
    set output_clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set output_clock 1
        }
    }
    if {$output_clock} continue
    set target [$db findMaster ${base}_ASAP7_75t_R]
    if {$target eq "NULL" || [$target getWidth] != [$master getWidth]} continue
    lassign [cell_slacks $inst] setup hold
    if {$setup < $setup_margin + 2.0} continue
    lappend candidates [list $setup $inst $master $target]
}
puts "Threshold recovery: [llength $candidates] candidates"

# ----------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------

proc lib_cell {master} {
    return [lindex [get_lib_cells */[$master getName]] 0]
}

set swapped {}
set taken_back 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate setup inst master target
    lassign [cell_slacks $inst] setup hold
    if {$setup < $setup_margin + 2.0} continue
    set name [$inst getName]
    replace_cell [get_cells $name] [lib_cell $target]
    lassign [cell_slacks $inst] new_setup new_hold
    if {$new_setup < $setup_margin || ($new_hold < $hold_margin && $new_hold < $hold)} {
        replace_cell [get_cells $name] [lib_cell $master]
        incr taken_back
    } else {
        lappend swapped [list $inst $master]
    }
}

# A swap also loads the cells that drive it, so a few paths can end
# under the margin. The swaps on them are taken back, worst first.
for {set pass 1} {$pass <= 5 && [sta::worst_slack -max] < $setup_margin} {incr pass} {
    set remaining {}
    foreach entry $swapped {
        lassign $entry inst master
        if {[lindex [cell_slacks $inst] 0] < $setup_margin} {
            replace_cell [get_cells [$inst getName]] [lib_cell $master]
            incr taken_back
        } else {
            lappend remaining $entry
        }
    }
    set swapped $remaining
}
set kept [llength $swapped]

set worst_setup [sta::worst_slack -max]
set worst_hold  [sta::worst_slack -min]
puts [format "Threshold recovery: %d cells swapped to RVT, %d taken back; setup %.1f ps, hold %.1f ps" \
          $kept $taken_back $worst_setup $worst_hold]
if {$worst_setup < min($setup_margin, $setup_before) || $worst_hold < min($hold_margin, $hold_before)} {
    error "threshold_recovery.tcl: the swaps left setup at $worst_setup ps and hold at $worst_hold ps"
}
