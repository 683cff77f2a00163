# ----------------------------------------------------------------------
# tile_insertion.tcl  Clock arrival at a routed tile's registers
# ----------------------------------------------------------------------

foreach name {INSERTION_CORNER INSERTION_LIBS INSERTION_ODB INSERTION_SPEF INSERTION_SDC INSERTION_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "tile insertion: $name is not set"
        exit 1
    }
}

set reference ""
if {[info exists ::env(INSERTION_REFERENCE)]} { set reference $::env(INSERTION_REFERENCE) }
if {$reference ne ""} {
    if {![info exists ::env(INSERTION_TOLERANCE_PS)] \
            || ![string is double -strict $::env(INSERTION_TOLERANCE_PS)]} {
        puts "tile insertion: INSERTION_TOLERANCE_PS is not set to a number"
        exit 1
    }
    set tolerance $::env(INSERTION_TOLERANCE_PS)
}

set report [open $::env(INSERTION_REPORT) w]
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
# Design
# ----------------------------------------------------------------------

foreach lib $::env(INSERTION_LIBS) {
    read_liberty $lib
}
read_db   $::env(INSERTION_ODB)
read_spef $::env(INSERTION_SPEF)

# Mode func as sign-off reads it, with the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built  1
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]

note "corner     $::env(INSERTION_CORNER)"
note "database   $::env(INSERTION_ODB)"
note "parasitics $::env(INSERTION_SPEF)"
note "clock      clk, rising edge, late arrival"

# ----------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------

# The flat timing's way: the late rising arrival at every register clock
# pin of clk, clock gates left out. The SRAM is a group of its own.
set clock_pins [all_registers -rise_clock [get_clocks clk] -clock_pins]
set arrivals(registers) {}
set arrivals(sram)      {}
foreach pin $clock_pins {
    set name [get_full_name $pin]
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $cell]} continue
    set group registers
    if {[string match fakeram* $cell]} { set group sram }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        fail "no arrival at $name"
        continue
    }
    lappend arrivals($group) $arrival
}

set groups {registers sram}
set figures [dict create]
note ""
note [format "%-10s %6s %10s %10s %10s" group pins "min ps" "mean ps" "max ps"]
foreach group $groups {
    set values $arrivals($group)
    if {[llength $values] == 0} {
        fail "no clock pin found in group $group"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    dict set figures $group min  [tcl::mathfunc::min {*}$values]
    dict set figures $group mean $mean
    dict set figures $group max  [tcl::mathfunc::max {*}$values]
    note [format "%-10s %6d %10.2f %10.2f %10.2f" $group [llength $values] \
              [dict get $figures $group min] $mean [dict get $figures $group max]]
}

# ----------------------------------------------------------------------
# Against the reference
# ----------------------------------------------------------------------

# The reference is a report of this script on the released tile, read
# back from its figure rows.
proc read_reference {path groups} {
    set figures [dict create]
    if {[catch {open $path} file]} {
        return $figures
    }
    while {[gets $file line] >= 0} {
        if {[regexp {^(\S+) +\d+ +(-?[\d.]+) +(-?[\d.]+) +(-?[\d.]+)$} $line -> group low mean high]
                && $group in $groups} {
            dict set figures $group [dict create min $low mean $mean max $high]
        }
    }
    close $file
    return $figures
}

if {$reference ne ""} {
    set expected [read_reference $reference $groups]
    note ""
    note "reference  $reference"
    if {![file readable $reference]} { fail "reference $reference cannot be read" }
    note [format "tolerance  %.1f ps" $tolerance]
    note ""
    note [format "%-10s %-6s %12s %10s %10s" group figure "reference ps" "this ps" "change ps"]
    # The top is balanced to the registers' arrival, which the tolerance
    # holds. The SRAM's clock stays inside the tile, where the tile's own
    # sign-off times its paths, so its change is shown but not judged.
    foreach group $groups {
        if {![dict exists $expected $group]} {
            fail "no figures of group $group in the reference"
            continue
        }
        if {![dict exists $figures $group]} continue
        foreach figure {min mean max} {
            set before [dict get $expected $group $figure]
            set after  [format %.2f [dict get $figures $group $figure]]
            set change [expr {$after - $before}]
            note [format "%-10s %-6s %12.2f %10.2f %+10.2f" $group $figure $before $after $change]
            if {$group eq "registers" && abs($change) > $tolerance} {
                fail [format "%s %s arrival moved %+.2f ps, over %.1f" $group $figure $change $tolerance]
            }
        }
    }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

note ""
if {[llength $failed] > 0} {
    note "INSERTION FAIL ([llength $failed] items)"
    close $report
    exit 1
}
if {$reference eq ""} {
    note "INSERTION MEASURED"
} else {
    note "INSERTION PASS"
}
close $report
exit 0
