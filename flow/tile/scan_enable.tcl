# ----------------------------------------------------------------------
# scan_enable.tcl  Buffer tree for scan_en, clustered by location
# ----------------------------------------------------------------------
#
# scan_en reaches every scan flop and clock gate. Whatever buffers and
# inverters the placer left on it are taken out, and a tree is built from clusters of
# at most tile_scan_enable_fanout loads, level by level, up to one root
# buffer at the port. Repair may size its cells later.

source [file join [file dirname [info script]] floorplan_targets.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

set port [$block findBTerm scan_en]
if {$port eq "NULL"} { error "scan_enable.tcl: no port scan_en" }
set root_net [$port getNet]

# ----------------------------------------------------------------------
# Loads of the present tree
# ----------------------------------------------------------------------

# Placement repair may have left buffers and pairs of inverters. Every
# load must see scan_en itself, never its complement.
set sinks {}
set old_buffers {}
set nets [list $root_net 0]
while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            lappend old_buffers $inst
            lappend nets [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]
        } elseif {$inverted} {
            error "scan_enable.tcl: [$inst getName] reads scan_en inverted"
        } else {
            set box [$inst getBBox]
            lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
    }
}

foreach buffer $old_buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$net getITerms] { $iterm disconnect }
    odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# Halves along the longer side until each cluster is small enough
proc bisect {points limit} {
    if {[llength $points] <= $limit} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]
}

set loads $sinks
set level 0
set buffers 0
while {1} {
    set clusters [expr {[llength $loads] > 1 ? [bisect $loads $tile_scan_enable_fanout] : [list $loads]}]
    set cell [lindex $tile_scan_enable_cells [expr {min($level, [llength $tile_scan_enable_cells] - 1)}]]
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "scan_enable.tcl: no cell $cell" }

    set next {}
    set index 0
    foreach cluster $clusters {
        set name scan_enable_${level}_$index
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm Y] connect $net
        foreach load $cluster {
            [lindex $load 2] disconnect
            [lindex $load 2] connect $net
        }

        set x [expr {round([tcl::mathop::+ {*}[lmap load $cluster { lindex $load 0 }]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $cluster { lindex $load 1 }]] / double([llength $cluster]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
        incr buffers
    }
    set loads $next
    incr level
    if {[llength $loads] == 1} break
}
[lindex $loads 0 2] connect $root_net

global_connect
puts "Scan enable: [llength $sinks] loads, $buffers buffers on $level levels,\
      [llength $old_buffers] earlier buffers removed"
