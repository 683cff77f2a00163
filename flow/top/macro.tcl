# ----------------------------------------------------------------------
# macro.tcl  Tile cluster and L/D SRAM placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_targets.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------

# Tile t stands in row t / 4 and column t % 4, from the south-west, with
# its pins facing south: row 0 into the band, row 1 into the channel.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $top_tile_master} { dict set tiles [$inst getName] $inst }
}
if {[dict size $tiles] != $top_tile_columns * $top_tile_rows} {
    error "macro.tcl: expected [expr {$top_tile_columns * $top_tile_rows}] tiles, found [dict size $tiles]"
}

set tile_master [[lindex [dict values $tiles] 0] getMaster]
set tile_width  [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set x0 [expr {double([$die xMin]) / $dbu + $top_side_margin}]
set y0 [expr {double([$die yMin]) / $dbu + $top_band}]

for {set index 0} {$index < $top_tile_columns * $top_tile_rows} {incr index} {
    set name u_tile$index
    if {![dict exists $tiles $name]} { error "macro.tcl: no instance $name" }
    set column [expr {$index % $top_tile_columns}]
    set row    [expr {$index / $top_tile_columns}]
    set x [expr {$x0 + $column * ($tile_width + $top_channel)}]
    set y [expr {$y0 + $row * ($tile_height + $top_channel)}]
    place_fixed [dict get $tiles $name] $x $y $top_tile_orient
}

# ----------------------------------------------------------------------
# L/D SRAM
# ----------------------------------------------------------------------

# Flush with the south edge of the core, a quarter of the way east, where
# it sits between the query ingress and the softmax. Mirrored, its pins of
# the west edge face east.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $top_sram_master} { lappend srams $inst }
}
if {[llength $srams] != 1} { error "macro.tcl: expected one $top_sram_master, found [llength $srams]" }
set sram_x [expr {round(double([$die xMax]) / $dbu * $top_sram_share / $top_grid_x) * $top_grid_x}]
place_fixed [lindex $srams 0] $sram_x [expr {double([$core yMin]) / $dbu}] $top_sram_orient

foreach inst [concat [dict values $tiles] $srams] {
    set box [$inst getBBox]
    puts [format "%-16s %9.3f %9.3f %s" [$inst getName] \
              [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# ----------------------------------------------------------------------
# Compute region
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] regions.tcl]
