# ----------------------------------------------------------------------
# pins.tcl  Tile pins copied from the release 1.0 tile
# ----------------------------------------------------------------------
#
# The top is routed to the pins of the release 1.0 tile, so every signal
# pin is placed by name on the layer, with the shape and at the place
# that the routed 1.0 tile has, and fixed. No pin placer runs.

set reference $::env(TILE_PIN_DEF)
if {![file readable $reference]} { error "pins.tcl: no reference DEF $reference" }

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Pins of the reference
# ----------------------------------------------------------------------

# Each entry of the PINS section is read as one statement up to its ';'.
set handle [open $reference r]
set text [read $handle]
close $handle
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> reference_dbu]} {
    error "pins.tcl: $reference has no UNITS"
}
if {$reference_dbu != $dbu} { error "pins.tcl: $reference has $reference_dbu units a micron, the tile $dbu" }
if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> pin_count section]} {
    error "pins.tcl: $reference has no PINS section"
}

set pins {}
foreach statement [lrange [split $section ";"] 0 end-1] {
    set statement [string trim $statement]
    if {[string match "*+ SPECIAL*" $statement]} continue
    set pattern {^- (\S+) \+ NET .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)$}
    if {![regexp $pattern [regsub -all {\s+} $statement " "] -> name layer x1 y1 x2 y2 status x y orient]} {
        error "pins.tcl: unread pin statement in $reference: [string range $statement 0 80]"
    }
    if {$orient ne "N"} { error "pins.tcl: pin $name has orientation $orient" }
    dict set pins [string map {\\ {}} $name] [list $layer [expr {$x + $x1}] [expr {$y + $y1}] \
                                                 [expr {$x + $x2}] [expr {$y + $y2}]]
}

# ----------------------------------------------------------------------
# Pins of this tile
# ----------------------------------------------------------------------

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $pins $name]} { error "pins.tcl: port $name has no pin in $reference" }
    lassign [dict get $pins $name] layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "pins.tcl: no layer $layer_name" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    dict unset pins $name
    incr placed
}
if {[dict size $pins]} { error "pins.tcl: pins of $reference without a port: [dict keys $pins]" }
puts "Pins: $placed fixed as in $reference"
