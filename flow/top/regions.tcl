# ----------------------------------------------------------------------
# regions.tcl  Placement regions of the south band
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_targets.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left  [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set bottom     [expr {double([$core yMin]) / $dbu}]
set top        [expr {$top_band - $top_tile_halo}]
set top        [expr {$bottom + floor(($top - $bottom) / $top_row_height + 1e-6) * $top_row_height}]
set summary    [open $::env(REPORTS_DIR)/2_regions.rpt w]

# Each region spans the band's height, from the core's south edge to the
# tiles' halo. The partial registers stay out of the centre, so that each
# lands at its tile's pins.
foreach {name side pattern exception density} $top_regions {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {![regexp $pattern $inst_name]} continue
        if {$exception ne "" && [regexp $exception $inst_name]} continue
        set master [$inst getMaster]
        lappend members $inst
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    if {[llength $members] == 0} { error "regions.tcl: no instance of region $name matches $pattern" }

    set width [expr {ceil($area / $density / ($top - $bottom) / $top_grid_x) * $top_grid_x}]
    switch $side {
        west    { set left $core_left }
        east    { set left [expr {$core_right - $width}] }
        centre  { set left [expr {round(($core_left + $core_right - $width) / 2.0 / $top_grid_x) * $top_grid_x}] }
        default { error "regions.tcl: region $name has no side $side" }
    }
    set right [expr {$left + $width}]

    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }

    set line [format "%-8s %6d instances %8.1f um2  box %8.3f %7.3f %8.3f %7.3f  density %.2f" $name \
                  [llength $members] $area $left $bottom $right $top [expr {$area / ($width * ($top - $bottom))}]]
    puts $summary $line
    puts "Region $line"
}
close $summary

# ----------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------

# Above the band, rows run only in the tile channels and the margins. A
# soft blockage keeps the placer's logic out of them and leaves them to
# repair buffers, since every net with a pin inside a channel must leave
# it at its ends, and 1,257 such nets overflowed the central channel.
set channels [odb::dbBlockage_create $block [$core xMin] [expr {round($top_band * $dbu)}] [$core xMax] [$core yMax]]
$channels setSoft
