# ----------------------------------------------------------------------
# check_views.tcl  Read-back of a level's LEF and Liberty views
# ----------------------------------------------------------------------

foreach name {CHECK_CELL CHECK_TECH_LEF CHECK_LEF CHECK_DEF CHECK_LIBS CHECK_CLOCKS \
              CHECK_OBS_LAYERS CHECK_SUPPLY_LAYER CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check views: $name is not set"
        exit 1
    }
}

set cell_name $::env(CHECK_CELL)
set report [open $::env(CHECK_REPORT) w]
set failed {}

proc note {text} {
    puts $::report $text
    puts $text
}

proc fail {reason} {
    lappend ::failed $reason
    note "FAIL $reason"
}

# ----------------------------------------------------------------------
# Outline and pins of the DEF
# ----------------------------------------------------------------------

# Only the head of the DEF is read, up to the end of its pins.
set def_pins [dict create]
set die {}
set pin ""
set in_pins 0
set file [open $::env(CHECK_DEF)]
while {[gets $file line] >= 0} {
    if {!$in_pins} {
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        }
        if {[regexp {^PINS \d+ ;} $line]} { set in_pins 1 }
        continue
    }
    if {[string match "END PINS*" $line]} break
    if {[regexp {^\s*- (\S+) .*\+ USE (\w+)} $line -> pin use]} {
        dict set def_pins $pin use $use
        dict set def_pins $pin layers {}
    } elseif {$pin ne "" && [regexp {\+ LAYER (\S+)} $line -> layer]} {
        dict with def_pins $pin { lappend layers $layer }
    }
}
close $file

set def_signals [lsort [dict keys [dict filter $def_pins script {name info} {
    expr {[dict get $info use] ni {POWER GROUND}}
}]]]
if {[llength $die] != 2 || [llength $def_signals] == 0} {
    fail "def: no outline or no signal pins in $::env(CHECK_DEF)"
    set die {0 0}
}
note "cell     $cell_name"
note "def      [llength $def_signals] signal pins, die [lindex $die 0] x [lindex $die 1] dbu"

# ----------------------------------------------------------------------
# LEF abstract, read by the router
# ----------------------------------------------------------------------

read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)

set db     [ord::get_db]
set master [$db findMaster $cell_name]
if {$master eq "NULL"} {
    fail "lef: no macro $cell_name in $::env(CHECK_LEF)"
} else {
    set width  [$master getWidth]
    set height [$master getHeight]
    note "lef      [$master getType], $width x $height dbu"
    if {[$master getType] ne "BLOCK"} { fail "lef: class [$master getType], not BLOCK" }
    if {[list $width $height] ne $die} { fail "lef: size $width x $height, DEF outline [join $die { x }]" }

    # Signal pins against the DEF, each on the DEF's layer and at the outline
    set lef_signals {}
    set supplies [dict create]
    foreach mterm [$master getMTerms] {
        set name   [$mterm getName]
        set layers {}
        set at_edge 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
                if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
                    set at_edge 1
                }
            }
        }
        set layers [lsort -unique $layers]
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies $name [list [$mterm getSigType] $layers]
            continue
        }
        lappend lef_signals $name
        if {![dict exists $def_pins $name]} continue
        set def_layers [lsort -unique [dict get $def_pins $name layers]]
        if {$layers ne $def_layers} { fail "lef: pin $name on $layers, DEF on $def_layers" }
        if {!$at_edge} { fail "lef: pin $name does not reach the outline" }
    }
    set lef_signals [lsort $lef_signals]
    note "lef      [llength $lef_signals] signal pins, supplies [dict keys $supplies]"
    if {$lef_signals ne $def_signals} {
        fail "lef: [llength $lef_signals] signal pins, DEF [llength $def_signals], or other names"
    }

    # Supply pins, as pins on the supply layer
    foreach {name type} {VDD POWER VSS GROUND} {
        if {![dict exists $supplies $name]} {
            fail "lef: no supply pin $name"
            continue
        }
        lassign [dict get $supplies $name] sig_type layers
        note "lef      $name $sig_type on $layers"
        if {$sig_type ne $type} { fail "lef: $name is $sig_type, not $type" }
        if {$layers ne [list $::env(CHECK_SUPPLY_LAYER)]} {
            fail "lef: $name on $layers, not on $::env(CHECK_SUPPLY_LAYER)"
        }
    }

    # Obstructions over the whole outline on every routing layer in use
    set covered {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
            lappend covered [$layer getName]
        }
    }
    foreach layer $::env(CHECK_OBS_LAYERS) {
        if {$layer ni $covered} { fail "lef: no obstruction over the outline on $layer" }
    }
    note "lef      obstructions [lsort -unique [lsearch -all -inline -regexp $covered {^M\d}]]"
}

# ----------------------------------------------------------------------
# Liberty views, read by the timer
# ----------------------------------------------------------------------

# Each view under a corner of its own, since all name the same library
define_corners {*}[lmap lib_file $::env(CHECK_LIBS) { file rootname [file tail $lib_file] }]
foreach lib_file $::env(CHECK_LIBS) {
    read_liberty -corner [file rootname [file tail $lib_file]] $lib_file
}

foreach lib_file $::env(CHECK_LIBS) {
    set name [file tail $lib_file]
    set cell ""
    foreach candidate [get_lib_cells -quiet */$cell_name] {
        if {[get_property [get_property $candidate library] filename] eq $lib_file} { set cell $candidate }
    }
    if {$cell eq ""} {
        fail "liberty: no cell $cell_name in $name"
        continue
    }
    set ports [lsort [lmap port [get_lib_pins -of_objects $cell] { get_name $port }]]
    set clocks {}
    foreach port [get_lib_pins -of_objects $cell] {
        if {[get_property $port is_clock]} { lappend clocks [get_name $port] }
    }
    note "liberty  $name: [llength $ports] ports, clocks [lsort $clocks]"
    if {$ports ne $def_signals} {
        fail "liberty: $name has [llength $ports] ports, DEF [llength $def_signals], or other names"
    }
    foreach clock $::env(CHECK_CLOCKS) {
        if {$clock ni $clocks} { fail "liberty: $name has no clock pin $clock" }
    }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {[llength $failed] == 0} {
    note "VIEWS CHECK PASS"
    close $report
    exit 0
}
note "VIEWS CHECK FAIL ([llength $failed] items)"
close $report
exit 1
