# ----------------------------------------------------------------------
# macro.tcl  SRAM placement, west side, pins facing east
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_targets.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_sram_master} { lappend srams $inst }
}
if {[llength $srams] != 1} {
    error "macro.tcl: expected one $tile_sram_master, found [llength $srams]"
}
set sram   [lindex $srams 0]
set height [expr {double([[$sram getMaster] getHeight]) / $dbu}]

# Flush with the north-west corner of the core. Mirrored about the y axis,
# the pins of the west edge face east. The core's top lies on the 2.16 um
# grid and the SRAM is 84 um tall, so its M4 pins stay on their tracks.
set x [expr {double([$core xMin]) / $dbu}]
set y [expr {double([$core yMax]) / $dbu - $height}]
place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $tile_sram_orient -exact
$sram setPlacementStatus FIRM

set box [$sram getBBox]
puts [format "SRAM %s at %.3f %.3f to %.3f %.3f, %s" [$sram getName] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$sram getOrient]]
