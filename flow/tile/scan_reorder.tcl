# ----------------------------------------------------------------------
# scan_reorder.tcl  Scan chains reordered by clock leaf after the tree
# ----------------------------------------------------------------------
#
# The chains were stitched by location before the tree existed, so
# neighbours often sit on different leaves, and every such hop needs
# hold buffers. Each chain keeps its flops and its length, but flops
# on one leaf net now follow each other, in the order of the leaf's
# first flop along the chain.

source [file join [file dirname [info script]] floorplan_targets.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

set buffer_master   [$db findMaster $tile_scan_out_buffer]
set inverter_master [$db findMaster $tile_scan_out_inverter]
if {$buffer_master eq "NULL" || $inverter_master eq "NULL"} {
    error "scan_reorder.tcl: no $tile_scan_out_buffer or $tile_scan_out_inverter"
}

# The flop or port that feeds a net, back through buffers and the pairs
# of inverters that repair leaves
proc feeder {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# ----------------------------------------------------------------------
# Present chains
# ----------------------------------------------------------------------

set next_of {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set next_of [feeder [[$inst findITerm SI] getNet]] $inst
    }
}

set record [open $::env(REPORTS_DIR)/4_scan_chains.rpt w]
puts $record "Leaf changes along each chain, before and after"
puts $record [format "%-8s %6s %7s %8s %8s" chain flops leaves before after]
set members {}
set hops_before 0
set hops_after 0
set on_chains 0
for {set chain 0} {$chain < $tile_scan_chains} {incr chain} {
    set flops {}
    set source "scan_in\[$chain\]"
    while {[dict exists $next_of $source]} {
        set inst [dict get $next_of $source]
        lappend flops $inst
        set source [$inst getName]
        if {[llength $flops] > $tile_scan_max_flops} { error "scan_reorder.tcl: chain $chain does not end" }
    }
    if {![llength $flops]} { error "scan_reorder.tcl: chain $chain is empty" }

    # ------------------------------------------------------------------
    # Order by leaf
    # ------------------------------------------------------------------

    set groups {}
    set before 0
    set previous ""
    foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend groups $leaf $inst
        if {$previous ne "" && $leaf ne $previous} { incr before }
        set previous $leaf
    }
    set order [concat {*}[dict values $groups]]
    set after [expr {[dict size $groups] - 1}]

    # ------------------------------------------------------------------
    # Stitch again
    # ------------------------------------------------------------------

    # The first flop keeps the scan input's net, as the port's buffer
    # drives it.
    set previous_net [[[lindex $flops 0] findITerm SI] getNet]
    set position 0
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        incr position
        lappend members [list $chain $position [$inst getName] [expr {($position - 1) % 2}]]
    }

    # Placement repair merges the stitched output cell with any functional
    # inverter of the same flop, so scan_out may now share a net with a
    # data output. The port gets an output cell of its own again.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    $out_port disconnect
    set out_net [odb::dbNet_create $block scan_chain${chain}_end_out]
    $out_port connect $out_net
    set odd [expr {[llength $order] % 2}]
    set end_cell [odb::dbInst_create $block [expr {$odd ? $inverter_master : $buffer_master}] scan_chain${chain}_end]
    [$end_cell findITerm A] connect $previous_net
    [$end_cell findITerm Y] connect $out_net
    set last [[lindex $order end] getBBox]
    $end_cell setLocation [$last xMin] [$last yMin]
    $end_cell setPlacementStatus PLACED

    incr hops_before $before
    incr hops_after $after
    incr on_chains [llength $order]
    puts $record [format "%-8d %6d %7d %8d %8d" $chain [llength $order] [dict size $groups] $before $after]
}

if {$on_chains != [dict size $next_of]} {
    error "scan_reorder.tcl: $on_chains of [dict size $next_of] scan flops found on the chains"
}

# Buffers and inverters that fed only scan inputs or the old scan_out
# nets are left without loads.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set again 1
    }
}

puts $record ""
puts $record [format "%-8s %8s  %-9s %s" chain position inverted flop]
foreach member $members {
    lassign $member chain position name inverted
    puts $record [format "%-8d %8d  %-9d %s" $chain $position $inverted $name]
}
close $record
puts "Scan reorder: leaf changes along the chains $hops_before before, $hops_after after;\
      $removed buffers and inverters left without loads removed"
