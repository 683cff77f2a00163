# ----------------------------------------------------------------------
# scan_stitch.tcl  Top scan chains stitched by location
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_targets.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set row_height [expr {round($top_scan_row_height * $dbu)}]

# ----------------------------------------------------------------------
# Scan flops by clock and location
# ----------------------------------------------------------------------

# Clock port behind a clock pin, back through clock gates and buffers
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set domains {}
foreach clock $top_scan_clocks { dict set domains $clock {} }
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "scan_stitch.tcl: [$inst getName] is not placed"
    }
    set clock [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
        error "scan_stitch.tcl: [$inst getName] is clocked from '$clock', not from $top_scan_clocks"
    }
    set box [$inst getBBox]
    dict lappend domains $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                      [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# Each domain gets the chains its flops need at most, the largest domain
# the rest, so that a chain never mixes clocks.
set chain_counts {}
set spare $top_scan_chains
set largest ""
dict for {clock flops} $domains {
    set count [expr {max(1, ([llength $flops] + $top_scan_max_flops - 1) / $top_scan_max_flops)}]
    dict set chain_counts $clock $count
    incr spare -$count
    if {$largest eq "" || [llength $flops] > [llength [dict get $domains $largest]]} { set largest $clock }
}
if {$spare < 0} { error "scan_stitch.tcl: the domains need more than $top_scan_chains chains" }
dict incr chain_counts $largest $spare

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

proc serpentine {points row_height northward} {
    set rows {}
    foreach point $points {
        dict lappend rows [expr {[lindex $point 1] / $row_height}] $point
    }
    set order [lsort -integer [dict keys $rows]]
    if {!$northward} { set order [lreverse $order] }
    set path {}
    set eastward 1
    foreach row $order {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {!$eastward} { set sorted [lreverse $sorted] }
        lappend path {*}$sorted
        set eastward [expr {!$eastward}]
    }
    return $path
}

# Bands of equal counts from west to east, each run north through its
# west half and back south through its east half, so that both ends lie
# near the south edge and its scan pins.
set chains {}
dict for {clock flops} $domains {
    set count [dict get $chain_counts $clock]
    set by_x  [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $flops] / $count}]
        set last  [expr {($index + 1) * [llength $flops] / $count - 1}]
        set band  [lrange $by_x $first $last]
        set half  [expr {([llength $band] + 1) / 2}]
        set path  [concat [serpentine [lrange $band 0 [expr {$half - 1}]] $row_height 1] \
                          [serpentine [lrange $band $half end] $row_height 0]]

        # A chain must not end on the first stage of a synchronizer, so
        # such a flop trades places with the nearest one before it.
        set end [expr {[llength $path] - 1}]
        for {set other $end} {$other >= 0} {incr other -1} {
            if {![regexp $top_scan_sync_first [[lindex $path $other 2] getName]]} break
        }
        if {$other < 0} { error "scan_stitch.tcl: a $clock chain holds only synchronizer stages" }
        if {$other != $end} {
            set moved [lindex $path $other]
            lset path $other [lindex $path $end]
            lset path $end $moved
        }
        lappend chains [list $clock $path]
    }
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

# SDFH has only QN, so every stage inverts. A chain of odd length ends
# in an inverter and one of even length in a buffer, so that each
# scan_out repeats its scan_in after as many cycles as the chain has flops.
set buffer_master   [$db findMaster $top_scan_out_buffer]
set inverter_master [$db findMaster $top_scan_out_inverter]
if {$buffer_master eq "NULL" || $inverter_master eq "NULL"} {
    error "scan_stitch.tcl: no $top_scan_out_buffer or $top_scan_out_inverter"
}

set record [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $record [format "%-8s %-6s %6s  %s" port clock flops "scan_out after the last flop"]

set members {}
set chain 0
foreach entry $chains {
    lassign $entry clock path
    set port_index [expr {$top_scan_first_port + $chain}]
    set in_port  [$block findBTerm "scan_in\[$port_index\]"]
    set out_port [$block findBTerm "scan_out\[$port_index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan_stitch.tcl: no scan port $port_index" }

    set previous [$in_port getNet]
    set position 0
    foreach point $path {
        set inst [lindex $point 2]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        incr position
        lappend members [list $port_index $position [$inst getName] [expr {($position - 1) % 2}]]
    }

    # The tie that held the output low in the RTL gives way to the chain.
    # An output that shares the tie's net with others takes a net of its
    # own, and the tie goes with the last of them.
    set tie_net [$out_port getNet]
    set out_net [odb::dbNet_create $block scan_chain${port_index}_port]
    $out_port disconnect
    $out_port connect $out_net
    if {![llength [$tie_net getBTerms]]} {
        foreach iterm [$tie_net getITerms] {
            if {![$iterm isOutputSignal]} { error "scan_stitch.tcl: [$out_port getName] has a load inside" }
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }
    set odd [expr {$position % 2}]
    set end [odb::dbInst_create $block [expr {$odd ? $inverter_master : $buffer_master}] scan_chain${port_index}_out]
    [$end findITerm A] connect $previous
    [$end findITerm Y] connect $out_net
    set last [[lindex $path end 2] getBBox]
    $end setLocation [$last xMin] [$last yMin]
    $end setPlacementStatus PLACED

    puts $record [format "%-8d %-6s %6d  %s" $port_index $clock $position [expr {$odd ? "inverter" : "buffer"}]]
    incr chain
}

puts $record ""
puts $record [format "%-8s %8s  %-9s %s" port position inverted flop]
foreach member $members {
    lassign $member port_index position name inverted
    puts $record [format "%-8d %8d  %-9d %s" $port_index $position $inverted $name]
}
close $record

global_connect
puts "Scan stitch: [join [lmap entry $chains { format "%s %d" [lindex $entry 0] [llength [lindex $entry 1]] }] {, }]"
