# ----------------------------------------------------------------------
# flat_timing.tcl  Timing across the hierarchy at one corner
# ----------------------------------------------------------------------
#
# Reads the top's and the tile's final netlists with their extracted
# parasitics, one corner a session, and reports the worst setup and hold,
# the stall and broadcast paths into every tile, and the clock arrival at
# every flop. The figures go to FLAT_REPORT, and the last line is
# FLAT TIMING PASS or FLAT TIMING FAIL.

foreach name {FLAT_CORNER FLAT_LIBS FLAT_TILE_NET FLAT_TILE_SPEF FLAT_TOP_NET FLAT_TOP_SPEF FLAT_SDC FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat timing: $name is not set"
        exit 1
    }
}

set corner $::env(FLAT_CORNER)
set report [open $::env(FLAT_REPORT) w]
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

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NET)
read_verilog $::env(FLAT_TOP_NET)
link_design quagga_abw

set tiles {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "quagga_tile"} {
        lappend tiles [get_full_name $cell]
    }
}
set tiles [lsort $tiles]
if {[llength $tiles] != 8} {
    fail "design: [llength $tiles] tile instances found, 8 expected"
}

read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

note "corner $corner"
note "tiles  [llength $tiles]"

# ----------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------

# Worst slack from register to register, in ps. Paths from and to the
# ports are the sign-off command's, since their budgets count from the
# mean clock arrival that it measures.
set registers [all_registers]

proc worst_slack {delay} {
    set worst ""
    foreach path [find_timing_paths -from $::registers -to $::registers -path_delay $delay \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set setup_wns [worst_slack max]
set hold_wns  [worst_slack min]
if {$setup_wns eq "" || $hold_wns eq ""} {
    fail "design: no timed path"
    set setup_wns 0
    set hold_wns  0
}
note [format "setup worst slack      %9.1f ps, register to register" $setup_wns]
note [format "hold worst slack       %9.1f ps, register to register" $hold_wns]
if {$corner eq "slow" && $setup_wns < 0} { fail "setup at $corner" }
if {$hold_wns < 0} { fail "hold at $corner" }

# The worst path of each kind, for the report's reader
set paths_file $::env(FLAT_REPORT).paths
report_checks -from $registers -to $registers -path_delay max -group_path_count 3 \
    -fields {slew cap fanout} > $paths_file
report_checks -from $registers -to $registers -path_delay min -group_path_count 3 \
    -fields {slew cap fanout} >> $paths_file

# ----------------------------------------------------------------------
# Stall to clock-gate enables
# ----------------------------------------------------------------------

# Every clock-gate enable in a tile that the tile's stall input reaches.
proc worst_through {through to delay} {
    set paths [find_timing_paths -through $through -to $to -path_delay $delay \
                   -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

set gate_enables [get_pins -hierarchical */ENA -filter "direction == input"]
if {[llength $gate_enables] == 0} {
    fail "stall: no clock-gate enable pin found"
}

foreach tile $tiles {
    set stall_pin [get_pins $tile/stall]
    set enables   [get_pins $tile/*/ENA]
    if {[llength $stall_pin] != 1 || [llength $enables] == 0} {
        fail "stall: $tile has no stall pin or no clock gates"
        continue
    }
    foreach delay {max min} {
        set slack [worst_through $stall_pin $enables $delay]
        if {$slack eq ""} {
            fail "stall: no $delay path from $tile/stall to a clock-gate enable"
            continue
        }
        note [format "stall  %-8s %-4s %9.1f ps" $tile $delay $slack]
        if {$slack < 0 && ($delay eq "min" || $corner eq "slow")} {
            fail "stall: $tile $delay slack [format %.1f $slack] ps"
        }
    }
}

# ----------------------------------------------------------------------
# Broadcast of P and dS
# ----------------------------------------------------------------------

foreach tile $tiles {
    set bus [get_pins [list $tile/bc_valid $tile/bc_p* $tile/bc_ds*]]
    if {[llength $bus] == 0} {
        fail "broadcast: $tile has no broadcast pins"
        continue
    }
    foreach delay {max min} {
        set paths [find_timing_paths -through $bus -path_delay $delay \
                       -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            fail "broadcast: no $delay path through $tile's broadcast pins"
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        note [format "bcast  %-8s %-4s %9.1f ps" $tile $delay $slack]
        if {$slack < 0 && ($delay eq "min" || $corner eq "slow")} {
            fail "broadcast: $tile $delay slack [format %.1f $slack] ps"
        }
    }
}

# ----------------------------------------------------------------------
# Clock arrival at the flops
# ----------------------------------------------------------------------

# Arrival of the rising clock at each register clock pin of clk, tiles
# included. The limits are the specification's: 595 ps from the port to
# any flop, and 100 ps of skew.
set clock_pins [all_registers -rise_clock [get_clocks clk] -clock_pins]
if {[llength $clock_pins] == 0} {
    fail "clock: no register clock pin on clk"
}

array set earliest {}
array set latest   {}
set count 0
foreach pin $clock_pins {
    set name [get_full_name $pin]
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        fail "clock: no arrival at $name"
        continue
    }
    set group top
    if {[regexp {^(u_tile[0-7])/} $name -> tile]} { set group $tile }
    foreach key [list $group all] {
        if {![info exists earliest($key)] || $arrival < $earliest($key)} { set earliest($key) $arrival }
        if {![info exists latest($key)]   || $arrival > $latest($key)}   { set latest($key) $arrival }
    }
    incr count
}
note "clock pins $count"

foreach group [concat top $tiles all] {
    if {![info exists latest($group)]} {
        fail "clock: no flop found in $group"
        continue
    }
    note [format "insert %-8s %9.1f to %9.1f ps, spread %6.1f ps" \
              $group $earliest($group) $latest($group) \
              [expr {$latest($group) - $earliest($group)}]]
}
if {[info exists latest(all)]} {
    set skew [expr {$latest(all) - $earliest(all)}]
    if {$latest(all) > 595.0} { fail "clock: insertion [format %.1f $latest(all)] ps over 595" }
    if {$skew > 100.0} { fail "clock: skew [format %.1f $skew] ps over 100" }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {[llength $failed] == 0} {
    note "FLAT TIMING PASS"
    close $report
    exit 0
}
note "FLAT TIMING FAIL ([llength $failed] items)"
close $report
exit 1
