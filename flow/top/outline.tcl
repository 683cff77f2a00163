# ----------------------------------------------------------------------
# outline.tcl  Top outline from the tile cluster and the south band
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_targets.tcl]

set db    [ord::get_db]
set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
set tile  [$db findMaster $top_tile_master]
if {$tile eq "NULL"} { error "outline.tcl: no view of $top_tile_master" }

set tile_width  [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

# Cluster with its channels, the side margins for the stream ports, the
# band below and a margin above
set die_width  [expr {2 * $top_side_margin + $top_tile_columns * $tile_width + ($top_tile_columns - 1) * $top_channel}]
set die_height [expr {$top_band + $top_tile_rows * $tile_height + ($top_tile_rows - 1) * $top_channel + $top_north_margin}]
set die_width  [expr {ceil($die_width / $top_grid_x - 1e-6) * $top_grid_x}]
set die_height [expr {$top_core_margin + ceil(($die_height - 2 * $top_core_margin) / $top_grid_y - 1e-6) * $top_grid_y + $top_core_margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $top_core_margin $top_core_margin \
                          [expr {$die_width - $top_core_margin}] [expr {$die_height - $top_core_margin}]]

set summary [open $::env(REPORTS_DIR)/2_outline.rpt w]
puts $summary [format "tile         %10.3f x %.3f um" $tile_width $tile_height]
puts $summary [format "channel      %10.3f um" $top_channel]
puts $summary [format "band         %10.3f um" $top_band]
puts $summary [format "die          %10.3f x %.3f um (aspect %.2f)" $die_width $die_height \
                   [expr {max($die_width, $die_height) / min($die_width, $die_height)}]]
close $summary
puts "Top outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
