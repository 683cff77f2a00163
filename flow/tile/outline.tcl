# ----------------------------------------------------------------------
# outline.tcl  Tile outline from the synthesized area
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_targets.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------

set cell_area  0.0
set sram_area  0.0
set swap_area  0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]

    # The scan twin of each plain flop is larger; the swap comes later.
    set name [$master getName]
    foreach {plain scan} $tile_scan_swap {
        if {[string match ${plain}_ASAP7_75t_* $name]} {
            set twin [$db findMaster [string map [list $plain $scan] $name]]
            set grown [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
            set swap_area [expr {$swap_area + $grown}]
            incr flop_count
        }
    }
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Core at the target utilization, portrait, snapped up to the grids of
# the sites, rows and M4/M5 tracks.
set core_area   [expr {($cell_area + $swap_area + $sram_area) / $tile_utilization}]
set core_width  [expr {sqrt($core_area / $tile_aspect)}]
set core_width  [expr {ceil($core_width / $tile_grid_x) * $tile_grid_x}]
set core_height [expr {ceil($core_width * $tile_aspect / $tile_grid_y) * $tile_grid_y}]

set die_width  [expr {$core_width + 2 * $tile_margin}]
set die_height [expr {$core_height + 2 * $tile_margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $tile_margin $tile_margin \
                          [expr {$tile_margin + $core_width}] [expr {$tile_margin + $core_height}]]

set summary [open $::env(REPORTS_DIR)/2_outline.rpt w]
puts $summary [format "cells        %10.1f um2" $cell_area]
puts $summary [format "scan growth  %10.1f um2 (%d flops)" $swap_area $flop_count]
puts $summary [format "sram         %10.1f um2" $sram_area]
puts $summary [format "core         %10.1f um2 at %.0f%%" $core_area [expr {100 * $tile_utilization}]]
puts $summary [format "core         %10.3f x %.3f um" $core_width $core_height]
puts $summary [format "die          %10.3f x %.3f um" $die_width $die_height]
puts $summary [format "utilization  %10.1f %%" \
                   [expr {100 * ($cell_area + $swap_area + $sram_area) / ($core_width * $core_height)}]]
close $summary
puts "Tile outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
