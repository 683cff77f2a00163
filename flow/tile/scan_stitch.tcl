# ----------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location after placement
# ----------------------------------------------------------------------
#
# Each SDFH flop has only QN, and in shift mode QN is the complement of
# SI, so every stage inverts. A chain of odd length ends in an inverter
# and one of even length in a buffer, so that each scan_out repeats its
# scan_in unchanged after as many cycles as the chain has flops.

source [file join [file dirname [info script]] floorplan_targets.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Rows of the serpentine inside each half of a band
set row_height [expr {round($tile_scan_row_height * $dbu)}]

# ----------------------------------------------------------------------
# Scan flops by location
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "scan_stitch.tcl: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set flop_count [llength $flops]
if {$flop_count < $tile_scan_chains} { error "scan_stitch.tcl: only $flop_count scan flops" }
if {$flop_count > $tile_scan_chains * $tile_scan_max_flops} {
    error "scan_stitch.tcl: $flop_count flops exceed $tile_scan_chains chains of $tile_scan_max_flops"
}

# Serpentine through rows of the given height, northward or southward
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

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# The flops are cut into bands from west to east, of equal counts. Each
# chain runs north through the west half of its band and back south
# through the east half, so both of its ends lie near the south edge,
# where the scan pins are.
set by_x [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set chains {}
for {set chain 0} {$chain < $tile_scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $tile_scan_chains}]
    set last  [expr {($chain + 1) * $flop_count / $tile_scan_chains - 1}]
    set band  [lrange $by_x $first $last]
    set half  [expr {([llength $band] + 1) / 2}]
    lappend chains [concat \
        [serpentine [lrange $band 0 [expr {$half - 1}]] $row_height 1] \
        [serpentine [lrange $band $half end] $row_height 0]]
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

set buffer_master   [$db findMaster $tile_scan_out_buffer]
set inverter_master [$db findMaster $tile_scan_out_inverter]
if {$buffer_master eq "NULL" || $inverter_master eq "NULL"} {
    error "scan_stitch.tcl: no $tile_scan_out_buffer or $tile_scan_out_inverter"
}

set record [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $record [format "%-8s %6s  %s" chain flops "scan_out after the last flop"]

set members {}
for {set chain 0} {$chain < $tile_scan_chains} {incr chain} {
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan_stitch.tcl: no scan port $chain" }

    # Scan input to the first flop, then each QN to the next SI
    set previous [$in_port getNet]
    set position 0
    foreach point [lindex $chains $chain] {
        set inst [lindex $point 2]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        incr position

        # A flop holds scan_in inverted once less than its position.
        lappend members [list $chain $position [$inst getName] [expr {($position - 1) % 2}]]
    }

    # The tie that held the output low in the RTL gives way to the chain.
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} { error "scan_stitch.tcl: [$out_port getName] has a load inside" }
        odb::dbInst_destroy [$iterm getInst]
    }
    set odd [expr {$position % 2}]
    set end [odb::dbInst_create $block [expr {$odd ? $inverter_master : $buffer_master}] scan_chain${chain}_out]
    [$end findITerm A] connect $previous
    [$end findITerm Y] connect $out_net
    set last [[lindex $chains $chain end 2] getBBox]
    $end setLocation [$last xMin] [$last yMin]
    $end setPlacementStatus PLACED

    puts $record [format "%-8d %6d  %s" $chain $position [expr {$odd ? "inverter" : "buffer"}]]
}

# Members, for the test patterns: a flop's stored bit is scan_in
# inverted this many times, modulo 2
puts $record ""
puts $record [format "%-8s %8s  %-9s %s" chain position inverted flop]
foreach member $members {
    lassign $member chain position name inverted
    puts $record [format "%-8d %8d  %-9d %s" $chain $position $inverted $name]
}
close $record

global_connect
puts "Scan stitch: $flop_count flops on $tile_scan_chains chains of\
      [join [lmap chain $chains { llength $chain }] {, }]"
