# ----------------------------------------------------------------------
# window_eco.tcl  Sliding-window mask inserted into the routed top
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] window_procs.tcl]
source [file join [file dirname [info script]] floorplan_targets.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set figures_file $reports/eco_figures.rpt
file delete -force $figures_file

window_open $::env(WINDOW_INPUT_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

eco_extract start
eco_figures start

remove_fillers
set before [eco_cell_state]
set released_cells [dict size $before]
global_route -start_incremental

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

# patch_named, patch_cells, patch_sinks and patch_renamed, written from the two
# synthesized netlists by scripts/netlist_patch.py
source $::env(WINDOW_PATCH)

# Registers take the kit's scan twin of their flop, as in the layout flow.
source [file join [file dirname [info script]] .. tile floorplan_targets.tcl]
proc window_master {master} {
    global tile_scan_swap
    foreach {plain scan} $tile_scan_swap {
        if {[string match ${plain}_ASAP7_75t_* $master]} { return [string map [list $plain $scan] $master] }
    }
    return $master
}

set created {}
set new_nets [dict create]
foreach entry [concat $patch_named $patch_cells] {
    lassign $entry name master
    set db_master [$db findMaster [window_master $master]]
    if {$db_master eq "NULL"} { error "window ECO: no master [window_master $master]" }
    set inst [odb::dbInst_create $block $db_master [window_db_name $name]]
    if {$inst eq "NULL"} { error "window ECO: cell $name exists already" }
    lappend created $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set net [odb::dbNet_create $block "window_eco_net_[llength [dict keys $new_nets]]"]
        $iterm connect $net
        dict set new_nets "$name/$pin" $net
    }
}
puts "Window ECO: [llength $created] cells created"

# A reference names a new output, a pin of a released cell or a port.
proc window_reference_net {reference} {
    global new_nets
    lassign $reference kind first second
    switch $kind {
        new  { return [dict get $new_nets $first] }
        port { return [window_port_net $first] }
        pin {
            set iterm [[window_find_inst $first] findITerm $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] "window_eco_open_[llength [dict keys $new_nets]]"]
                $iterm connect $net
            }
            return $net
        }
    }
    error "window ECO: reference $reference"
}

# Data pins of the new cells
foreach entry $patch_cells {
    lassign $entry name master pins
    set inst [window_find_inst $name]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [window_reference_net $reference]
    }
}

# Data pins of released cells whose logic changed. The old nets are kept
# for the sweep below.
set released_nets {}
set sinks_moved 0
foreach entry $patch_sinks {
    lassign $entry name pin reference
    if {$name eq "port"} { error "window ECO: output port $pin changed, which this ECO does not handle" }
    set iterm [[window_find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { lappend released_nets $old }
    $iterm disconnect
    $iterm connect [window_reference_net $reference]
    incr sinks_moved
}
puts "Window ECO: $sinks_moved released pins moved to new logic"

# Registers whose reset or enable changed take their new synthesized
# name, so that the final netlist and the changed one name them alike.
# They stay released cells under that name, for the placement locks, the
# scan chains and the nets to route below.
foreach entry $patch_renamed {
    lassign $entry released changed
    set inst [window_find_inst $released]
    set old_name [$inst getName]
    if {![$inst rename [window_db_name $changed]]} {
        error "window ECO: $released cannot be renamed $changed"
    }
    dict set before [$inst getName] [dict get $before $old_name]
    dict unset before $old_name
}
puts "Window ECO: [llength $patch_renamed] registers renamed"

# ----------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------

# Each new cell starts at the mean of the released pins on its nets,
# then of its new neighbours, so that it lands between its drivers and
# loads. Clock, scan and enable pins do not pull.
proc window_pull_point {inst placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] in {CLK SI SE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[[$other getMTerm] getName] in {CLK SI SE}} continue
            if {[dict exists $placed [$other_inst getName]]} {
                lassign [dict get $placed [$other_inst getName]] x y
            } elseif {[$other_inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
                lassign [$other_inst getLocation] x y
            } else {
                continue
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set sum_x [expr {$sum_x + [$box xMin]}]
            set sum_y [expr {$sum_y + [$box yMin]}]
            incr count
        }
    }
    if {!$count} { return "" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $created {
        set point [window_pull_point $inst $placed]
        if {$point ne ""} { dict set placed [$inst getName] $point }
    }
}
foreach inst $created {
    if {![dict exists $placed [$inst getName]]} { error "window ECO: [$inst getName] has no placed neighbour" }
    lassign [dict get $placed [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Clock, scan enable and scan input of the new cells
# ----------------------------------------------------------------------

# A new register hangs on the leaf of its clock gate nearest to it, and
# the new clock gate on the nearest leaf of its clock that feeds a gate,
# so that the tree gains sinks and no buffer.
set clock_sinks [window_clock_sinks]
foreach entry $patch_named {
    lassign $entry name master pins
    set inst [window_find_inst $name]
    lassign [$inst getLocation] x y
    set gate [window_is_clock_gate $inst]
    lassign [dict get $pins CLK] kind source_name
    if {$kind eq "port"} {
        set source "port $source_name"
    } elseif {$kind eq "new"} {
        set source "new [lindex [split $source_name /] 0]"
    } else {
        set source "gate [window_db_name $source_name]"
    }
    if {[lindex $source 0] eq "new"} {
        set net [window_reference_net [dict get $pins CLK]]
    } else {
        set net [window_nearest_leaf $clock_sinks $source $x $y $gate]
    }
    [$inst findITerm CLK] connect $net
}

# Scan enables from the nearest released cell of the same kind
proc window_nearest_inst {inst pattern} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst || ![string match $pattern [[$other getMaster] getName]]} continue
        if {[string match window_eco* [$other getName]] || ![dict exists $::before [$other getName]]} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "window ECO: no released $pattern cell near [$inst getName]" }
    return $best
}

# A new clock gate also takes the size of the released gate nearest to
# it, since synthesis gives the smallest and the tree builder never saw it.
foreach entry $patch_named {
    set inst [window_find_inst [lindex $entry 0]]
    set gate [window_is_clock_gate $inst]
    set sibling [window_nearest_inst $inst [expr {$gate ? "ICG*" : "SDF*"}]]
    [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
    if {$gate} {
        $inst swapMaster [$sibling getMaster]
    } else {
        [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
    }
}

# ----------------------------------------------------------------------
# Scan chains stitched again
# ----------------------------------------------------------------------

# The layout flow cut each clock's flops, in a path by place, into bands
# of equal counts from west to east, with one clock a chain, no chain
# ending on a synchronizer's first stage, and an end cell by parity. The
# flops have moved since, so the path is read back from the released
# chains, each new flop goes into it where it adds the least wire, and
# the path is cut again into equal counts. Only links that differ from
# the released chains are wired again.
set predecessor [dict create]
foreach inst [$block getInsts] {
    if {![window_is_register $inst] || ![dict exists $before [$inst getName]]} continue
    dict set predecessor [window_scan_source [[$inst findITerm SI] getNet]] [$inst getName]
}
set paths [dict create]
set chain_clocks {}
for {set chain 0} {$chain < $top_scan_chains} {incr chain} {
    set port_index [expr {$top_scan_first_port + $chain}]
    set current "scan_in\[$port_index\]"
    set path {}
    while {[dict exists $predecessor $current]} {
        set current [dict get $predecessor $current]
        lappend path $current
        if {[llength $path] > 2 * $top_scan_max_flops} { error "window ECO: chain $port_index runs in a loop" }
    }
    set clock [lindex [window_register_clock [$block findInst [lindex $path 0]]] 1]
    dict lappend paths $clock {*}$path
    lappend chain_clocks $clock
}
set on_chains 0
dict for {clock path} $paths { incr on_chains [llength $path] }
if {$on_chains != [dict size $predecessor]} {
    error "window ECO: $on_chains released flops on the chains, [dict size $predecessor] read"
}

proc window_distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

foreach entry $patch_named {
    set inst [window_find_inst [lindex $entry 0]]
    if {![window_is_register $inst]} continue
    set clock [lindex [window_register_clock $inst] 1]
    set path [dict get $paths $clock]
    set best 0
    set best_cost [window_distance $inst [$block findInst [lindex $path 0]]]
    for {set index 1} {$index < [llength $path]} {incr index} {
        set left  [$block findInst [lindex $path [expr {$index - 1}]]]
        set right [$block findInst [lindex $path $index]]
        set cost [expr {[window_distance $left $inst] + [window_distance $inst $right] - [window_distance $left $right]}]
        if {$cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
    }
    dict set paths $clock [linsert $path $best [$inst getName]]
}

set chains {}
set chain 0
foreach clock [lsort -unique $chain_clocks] { dict set counts $clock [llength [lsearch -all $chain_clocks $clock]] }
set taken [dict create]
foreach clock $chain_clocks {
    set path [dict get $paths $clock]
    set count [dict get $counts $clock]
    set index [expr {[dict exists $taken $clock] ? [dict get $taken $clock] : 0}]
    dict set taken $clock [expr {$index + 1}]
    set first [expr {$index * [llength $path] / $count}]
    set last  [expr {($index + 1) * [llength $path] / $count - 1}]
    set segment [lmap name [lrange $path $first $last] { list 0 0 [$block findInst $name] }]
    set end [expr {[llength $segment] - 1}]
    for {set other $end} {$other >= 0} {incr other -1} {
        if {![regexp $top_scan_sync_first [[lindex $segment $other 2] getName]]} break
    }
    if {$other != $end} {
        set moved [lindex $segment $other]
        lset segment $other [lindex $segment $end]
        lset segment $end $moved
    }
    lappend chains [list $clock $segment]
}

set links_kept 0
set links_new 0
set ends_changed 0
set chain 0
set record [open $reports/window_scan_chains.rpt w]
puts $record [format "%-8s %-6s %6s  %s" port clock flops "scan_out after the last flop"]
foreach entry $chains {
    lassign $entry clock path
    set port_index [expr {$top_scan_first_port + $chain}]
    set previous_name "scan_in\[$port_index\]"
    set previous_net [window_port_net $previous_name]
    foreach point $path {
        set inst [lindex $point 2]
        set scan_input [$inst findITerm SI]
        if {[window_scan_source [$scan_input getNet]] eq $previous_name} {
            incr links_kept
        } else {
            set old [$scan_input getNet]
            $scan_input disconnect
            $scan_input connect $previous_net
            if {$old ne "NULL"} { lappend released_nets $old }
            incr links_new
        }
        set previous_name [$inst getName]
        set previous_net [[$inst findITerm QN] getNet]
    }

    # The output inverts after an odd chain and not after an even one. A
    # chain whose last flop or parity changed gets an end cell of its own
    # in place of whatever drove its port.
    set odd [expr {[llength $path] % 2}]
    set out_port [$block findBTerm "scan_out\[$port_index\]"]
    lassign [window_scan_end [$out_port getNet]] last_name inversions
    if {$last_name ne $previous_name || $inversions % 2 != $odd} {
        set old [$out_port getNet]
        $out_port disconnect
        lappend released_nets $old
        set end_name scan_chain${port_index}_end
        while {[$block findInst $end_name] ne "NULL"} { append end_name _1 }
        set end_master [expr {$odd ? $top_scan_out_inverter : $top_scan_out_buffer}]
        set end [odb::dbInst_create $block [$db findMaster $end_master] $end_name]
        set out_net [odb::dbNet_create $block ${end_name}_port]
        $out_port connect $out_net
        [$end findITerm A] connect $previous_net
        [$end findITerm Y] connect $out_net
        lassign [[lindex $path end 2] getLocation] x y
        $end setLocation $x $y
        $end setPlacementStatus PLACED
        incr ends_changed
    }
    puts $record [format "%-8d %-6s %6d  %s" $port_index $clock [llength $path] [expr {$odd ? "inverter" : "buffer"}]]
    incr chain
}
close $record
puts "Window ECO: scan links kept $links_kept, wired again $links_new, end cells changed $ends_changed"

# ----------------------------------------------------------------------
# Dead logic, placement and routing
# ----------------------------------------------------------------------

set removed [window_sweep $released_nets]
puts "Window ECO: [llength $removed] cells removed"
set sweep_record [open $reports/window_removed.rpt w]
foreach cell $removed { puts $sweep_record [format "%-28s %s" [lindex $cell 1] [lindex $cell 0]] }
close $sweep_record

global_connect
eco_figures patched

# Released cells stay where they are, whatever their connections, so
# that only new cells and the end cells that changed size are placed.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        set state [dict get $before $name]
        if {[[$inst getMaster] getName] eq [lindex $state 0] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } elseif {[$inst getGroup] eq "NULL"} {
        eco_join_region $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
eco_route $before $reports/eco_route_drc_0.rpt
eco_extract round_0
eco_figures routed_0

report_checks -corner slow -path_delay max -group_path_count 10 -format end > $reports/window_patched_setup_ss.rpt
write_db $results/5_window_patched.odb
