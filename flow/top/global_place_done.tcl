# ----------------------------------------------------------------------
# global_place_done.tcl  Scan enable trees, tile net layers, reports
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_targets.tcl]
source [file join [file dirname [info script]] .. tile scan_enable.tcl]

# ----------------------------------------------------------------------
# Tile scan enables
# ----------------------------------------------------------------------

# Each tile spends about 280 ps of the cycle on its own scan enable tree,
# so the eight tile pins leave the tree of the top's flops, where they
# waited behind three levels, and get a branch of their own from a
# driver at the port, which repair then buffers.
set block  [ord::get_db_block]
set port   [$block findBTerm scan_en]
set branch [odb::dbNet_create $block scan_enable_tiles]
set driver [odb::dbInst_create $block [[ord::get_db] findMaster $top_scan_tile_driver] scan_enable_tiles_driver]
[$driver findITerm A] connect [$port getNet]
[$driver findITerm Y] connect $branch

set left {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $top_tile_master} continue
    set pin [$inst findITerm scan_en]
    lappend left [$pin getNet]
    $pin disconnect
    $pin connect $branch
}

# Tree buffers left without a load go, up to the root.
while {[llength $left]} {
    set left [lassign $left net]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set buffer ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] } else { incr loads }
    }
    if {$loads || $buffer eq ""} continue
    lappend left [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set core    [$block getCoreArea]
$driver setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$core yMin]
$driver setPlacementStatus PLACED
global_connect

source [file join [file dirname [info script]] tile_net_layers.tcl]

source [file join [file dirname [info script]] .. tile stage_report.tcl]
stage_report 3_3_place_gp
