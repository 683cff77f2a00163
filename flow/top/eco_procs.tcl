# ----------------------------------------------------------------------
# eco_procs.tcl  Extraction, figures and net bookkeeping of the ECO
# ----------------------------------------------------------------------

# Extraction as in the final report, brought to the timer by SPEF
proc eco_extract {tag} {
    if {![info exists ::eco_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::eco_corner_defined 1
    }
    file mkdir $::env(OBJECTS_DIR)
    set spef $::env(OBJECTS_DIR)/eco_$tag.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

proc eco_figures {tag} {
    set line [format "%-14s setup SS %7.1f ps  TNS %8.1f ps  hold SS %6.1f ps  hold FF %6.1f ps  slew %3d  cap %3d  cells %d" \
                  $tag [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
                  [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
                  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                  [llength [[ord::get_db_block] getInsts]]]
    puts "ECO: $line"
    set file [open $::figures_file a]
    puts $file $line
    close $file
}

# Master, place and nets of every instance
proc eco_cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $state
}

# Nets on instances that were added, removed, resized, moved or
# connected anew between two states
proc eco_touched_nets {before after} {
    set touched [dict create]
    dict for {name state} $before {
        if {[dict exists $after $name] && [dict get $after $name] eq $state} continue

        # A cell that kept its master and place but had pins connected
        # anew touches only those pins' nets, since a tile has hundreds.
        if {[dict exists $after $name] && [lrange [dict get $after $name] 0 2] eq [lrange $state 0 2]} {
            foreach old [lindex $state 3] new [lindex [dict get $after $name] 3] {
                if {$old eq $new} continue
                if {$old ne ""} { dict set touched $old 1 }
                if {$new ne ""} { dict set touched $new 1 }
            }
            continue
        }
        foreach net [lindex $state 3] { if {$net ne ""} { dict set touched $net 1 } }
    }
    dict for {name state} $after {
        if {[dict exists $before $name]} continue
        foreach net [lindex $state 3] { if {$net ne ""} { dict set touched $net 1 } }
    }
    set block [ord::get_db_block]
    foreach net [dict keys $touched] {
        set db_net [$block findNet $net]
        if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND}} { dict unset touched $net }
    }
    return $touched
}

proc eco_destroy_wires {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr count
    }
    return $count
}

# Signal nets whose pins break the slew limit less the margin, or less
# block_margin at a pin of a hardened block. The libraries' limit is
# 320 ps, which the constraints leave as it is; the tighter limit stands
# only while the violators are listed.
proc eco_slew_nets {limit margin block_margin} {
    set tightest [expr {$limit * (1.0 - max($margin, $block_margin) / 100.0)}]
    set cell_limit  [expr {$limit * (1.0 - $margin / 100.0)}]
    set block_limit [expr {$limit * (1.0 - $block_margin / 100.0)}]
    set_max_transition $tightest [current_design]
    with_output_to_variable text { report_check_types -max_slew -violators }
    set_max_transition $limit [current_design]

    set block [ord::get_db_block]
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin slew]} continue
        set sta_pin [get_pins -quiet $pin]
        if {$sta_pin eq ""} continue
        set inst [$block findInst [get_full_name [get_property $sta_pin instance]]]
        set at_block [expr {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"}]
        if {$slew <= ($at_block ? $block_limit : $cell_limit)} continue
        set net [get_nets -quiet -of_objects $sta_pin]
        if {$net eq ""} continue
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
        dict set nets [$db_net getName] 1
    }
    return [dict keys $nets]
}

proc eco_driver {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Next larger or faster cell of the same footprint family. Buffers and
# inverters step up to the strong sizes, and any RVT cell goes to LVT.
proc eco_upsized {master} {
    set ladders {
        BUF {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
        INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}
    }
    if {[regexp {^(BUF|INV)(x[0-9]+f?)_ASAP7_75t_(L|R)$} $master -> kind size flavour]} {
        set ladder [dict get $ladders $kind]
        set index [lsearch -exact $ladder $size]
        set strong [expr {$kind eq "BUF" ? 9 : 6}]
        if {$index >= 0 && $index < [llength $ladder] - 1} {
            set next [lindex $ladder [expr {max($index + 1, $strong)}]]
            return ${kind}${next}_ASAP7_75t_L
        }
    }
    if {[regexp {^(.+)_ASAP7_75t_R$} $master -> stem]} { return ${stem}_ASAP7_75t_L }
    return ""
}

# Stage delays along the late paths under the margin. On each such
# path the slowest stages whose driver can grow are tried, slowest first,
# and a new size stays only if the path's end gains and the worst slack
# does not fall.
proc eco_size_paths {margin rounds} {
    set sized 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -corner slow -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max $margin]
        if {![llength $ends]} break
        set changed [dict create]
        foreach end $ends {
            set endpoint [get_property $end endpoint]
            set points [get_property $end points]
            set stages {}
            for {set index 1} {$index < [llength $points] - 1} {incr index} {
                set pin [get_property [lindex $points $index] pin]
                if {[get_property $pin direction] ne "output"} continue
                set inst [get_full_name [get_cells -of_objects $pin]]
                set bigger [eco_upsized [get_property [get_cells $inst] ref_name]]
                if {$bigger eq "" || [get_lib_cells -quiet */$bigger] eq ""} continue
                set stage [expr {[get_property [lindex $points [expr {$index + 1}]] arrival] \
                                 - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
                lappend stages [list $stage $inst $bigger]
            }
            foreach candidate [lrange [lsort -real -decreasing -index 0 $stages] 0 3] {
                lassign $candidate stage inst bigger
                if {[dict exists $changed $inst]} continue
                set master [get_property [get_cells $inst] ref_name]
                set end_slack [get_property $endpoint slack_max]
                set worst [worst_slack -max -corner slow]
                replace_cell $inst [lindex [get_lib_cells */$bigger] 0]
                if {[get_property $endpoint slack_max] > $end_slack + 0.5
                    && [worst_slack -max -corner slow] >= $worst - 0.1} {
                    dict set changed $inst 1
                    break
                }
                replace_cell $inst [lindex [get_lib_cells */$master] 0]
            }
        }
        set count [dict size $changed]
        incr sized $count
        puts [format "ECO: sizing round %d, %d ends under the margin, %d cells resized, worst setup %.1f ps" \
                  $round [llength $ends] $count [worst_slack -max -corner slow]]
        if {!$count} break
    }
    return $sized
}

# Point halfway between a net's driver and its loads, moved off any
# hardened block to the nearer row beside it, and the net's load pins
proc eco_split_point {name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [$block findNet $name]
    set driver_x ""
    set load_x 0.0
    set load_y 0.0
    set loads {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {[$iterm isOutputSignal]} {
            set driver_x $x
            set driver_y $y
        } else {
            set load_x [expr {$load_x + $x}]
            set load_y [expr {$load_y + $y}]
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$driver_x eq "" || ![llength $loads]} { return {0 0 {}} }
    set count [llength $loads]
    set x [expr {($driver_x + $load_x / $count) / 2.0}]
    set y [expr {($driver_y + $load_y / $count) / 2.0}]

    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set below [expr {[$box yMin] - 2 * $dbu}]
        set above [expr {[$box yMax] + 3 * $dbu}]
        set y [expr {$y - $below < $above - $y ? $below : $above}]
    }
    return [list [expr {$x / $dbu}] [expr {$y / $dbu}] $loads]
}

# Markers in the router's report. A missing report counts as a failure,
# since the router writes one on every run.
proc eco_router_markers {report} {
    if {![file exists $report]} { error "ECO: no router report $report" }
    set file [open $report]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $markers
}

# A net on a path with less than the given slack is not split: its new
# buffer can land up to 80 um from its aim where the rows are full, and on
# the scan enable of u_tile7 that cost 58 ps (R6).
proc eco_split_nets {names strong_buffer least_slack} {
    set buffer [lindex [get_lib_cells */$strong_buffer] 0]
    set resized 0
    set split 0
    foreach name $names {
        set driver [eco_driver $name]
        if {$driver eq "NULL"} continue
        if {[regexp {^BUFx(2|3|4|4f|5|6f|8|10|12|12f)_ASAP7_75t_(L|R|SL)$} [[$driver getMaster] getName]]} {
            replace_cell [$driver getName] $buffer
            incr resized
        }
        set output [lindex [get_pins -of_objects [get_nets $name] -filter "direction == output"] 0]
        if {[get_property $output slack_max] < $least_slack} continue
        lassign [eco_split_point $name] x y loads
        if {![llength $loads]} continue
        insert_buffer -buffer_cell $buffer -load_pins $loads -location [list $x $y] \
            -buffer_name eco_slew -net_name eco_slew
        incr split
    }
    puts "ECO: [llength $names] nets near the slew limit, $split split, $resized drivers resized: $names"
}

# A new cell joins the placement region it stands in. The band's centre
# is a region of its own, and the legaliser kept new buffers out of it:
# a clock leaf's copy aimed at its registers landed 48 um away, at the
# region's edge, and its registers saw 101 ps of clock slew.
proc eco_join_region {inst} {
    lassign [$inst getLocation] x y
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                return 1
            }
        }
    }
    return 0
}

# Cells that the repairs left alone are locked, so that only new and
# changed cells move into legal sites.
proc eco_place_changed {before} {
    set after [eco_cell_state]
    set joined 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]] && [$inst getGroup] eq "NULL"} {
            incr joined [eco_join_region $inst]
        }
    }
    puts "ECO: $joined new cells joined the region they stand in"
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
}

# Wires of the touched nets go, and the routes are mended. The router can
# stop on a pin without access (DRT-1231) on a net that the ECO did not
# touch: that net's wire goes too, and the route runs once more.
proc eco_route {before report} {
    set block   [ord::get_db_block]
    set touched [eco_touched_nets $before [eco_cell_state]]
    set destroyed [eco_destroy_wires [dict keys $touched]]
    puts "ECO: [dict size $touched] nets touched, $destroyed wires destroyed"

    global_route -end_incremental -congestion_report_file [file rootname $report]_congestion.rpt

    if {[catch {detailed_route -output_drc $report -verbose 1} message]} {
        set pins [regexp -all -inline {[^ ]+/[^ ]+} $message]
        if {![string match *DRT-1231* $message] || ![llength $pins]} { error $message }
        set nets {}
        foreach pin $pins {
            lassign [split $pin /] inst_name term_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm $term_name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
        }
        puts "ECO: DRT-1231, wires of [llength $nets] more nets destroyed: $nets"
        eco_destroy_wires $nets
        detailed_route -output_drc $report -verbose 1
    }

    set markers [eco_router_markers $report]
    puts "ECO: $markers router violations"
    if {$markers} {
        write_db $::env(RESULTS_DIR)/eco_failed.odb
        error "ECO: $markers router violations left, see $report"
    }
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

proc eco_net_driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The net above a clock net: the input of its driver if that is a buffer,
# else the net itself, which is then the branch's root (a port or a gate)
proc eco_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [eco_net_driver_iterm $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Clock buffers left without a load go, up to the root.
proc eco_drop_unloaded {names} {
    set block [ord::get_db_block]
    set dropped 0
    while {[llength $names]} {
        set names [lassign $names name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set input [[$driver findITerm A] getNet]
        if {$input ne "NULL"} { lappend names [$input getName] }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr dropped
    }
    return $dropped
}

proc eco_iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Late arrival at the clock pins of the top's registers of a clock
proc eco_register_clocks {clock} {
    set block [ord::get_db_block]
    set arrivals [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne $clock} continue
        dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

# Buffered clock nets by root, each with its driver's place and arrival
proc eco_clock_branches {} {
    set branches [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set pin [get_pins -quiet [$inst getName]/Y]
        if {$pin eq ""} continue
        dict lappend branches [[eco_clock_root $net] getName] \
            [list $net {*}[$inst getLocation] [get_property $pin arrival_max_rise]]
    }
    return $branches
}

# Sign-off bounds the spread of the registers' clock arrivals about their
# mean. A register beyond the tolerance is moved to the clock net of its
# own branch, ahead of any other gate, whose driver lies within reach
# and whose arrival, with the wire to the register, comes nearest the
# mean.
proc eco_clock_outliers {clock tolerance reach wire_ps} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set arrivals [eco_register_clocks $clock]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

    set branches [eco_clock_branches]

    set moved 0
    set left {}
    dict for {name arrival} $arrivals {
        set offset [expr {$arrival - $mean}]
        if {abs($offset) <= $tolerance} continue
        lassign [split $name /] inst_name
        set iterm [[$block findInst $inst_name] findITerm CLK]
        set old_net [$iterm getNet]
        set root [[eco_clock_root $old_net] getName]
        if {![dict exists $branches $root]} continue
        lassign [eco_iterm_centre $iterm] x y
        set best ""
        foreach entry [dict get $branches $root] {
            lassign $entry net net_x net_y net_arrival
            if {$net eq $old_net} continue
            set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
            if {$distance > $reach} continue
            set miss [expr {abs($net_arrival + $distance * $wire_ps - $mean)}]
            if {$best eq "" || $miss < $best_miss} {
                set best $net
                set best_miss $miss
            }
        }
        if {$best eq "" || $best_miss >= abs($offset) - 10.0} {
            puts [format "ECO: clock of %s %+.1f ps from the mean, no nearer net" $name $offset]
            continue
        }
        $iterm disconnect
        $iterm connect $best
        lappend left [$old_net getName]
        incr moved
        puts [format "ECO: clock of %s %+.1f ps from the mean, now on %s (about %+.1f ps)" \
                  $name $offset [$best getName] [expr {$best_miss}]]
    }
    eco_drop_unloaded $left
    puts [format "ECO: mean clock arrival %.1f ps, %d registers moved" $mean $moved]
    return $moved
}

# A register behind a clock gate can only move within the gate's own
# branch. When some of a gate's registers lie beyond the tolerance and
# the gate's registers sit late on average, the gate itself is moved to
# an earlier net of the branch above it, within reach, by their mean.
proc eco_clock_gate_outliers {clock tolerance reach wire_ps} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set arrivals [eco_register_clocks $clock]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

    # Offsets of the registers behind each gate
    set offsets [dict create]
    dict for {name arrival} $arrivals {
        lassign [split $name /] inst_name
        set net [[[$block findInst $inst_name] findITerm CLK] getNet]
        set driver [eco_net_driver_iterm [eco_clock_root $net]]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
        dict lappend offsets [[$driver getInst] getName] [expr {$arrival - $mean}]
    }

    set branches [eco_clock_branches]

    set moved 0
    set left {}
    dict for {gate_name gate_offsets} $offsets {
        set offset [expr {[tcl::mathop::+ {*}$gate_offsets] / [llength $gate_offsets]}]
        set latest [tcl::mathfunc::max {*}$gate_offsets]
        if {$latest <= $tolerance || $offset <= 10.0} continue
        set iterm [[$block findInst $gate_name] findITerm CLK]
        set old_net [$iterm getNet]
        set root [[eco_clock_root $old_net] getName]
        if {![dict exists $branches $root]} continue
        set pin [get_pins -quiet $gate_name/CLK]
        if {$pin eq ""} continue
        set target [expr {[get_property $pin arrival_max_rise] - $offset}]
        lassign [eco_iterm_centre $iterm] x y
        set best ""
        foreach entry [dict get $branches $root] {
            lassign $entry net net_x net_y net_arrival
            if {$net eq $old_net} continue
            set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
            if {$distance > $reach} continue
            set miss [expr {abs($net_arrival + $distance * $wire_ps - $target)}]
            if {$best eq "" || $miss < $best_miss} {
                set best $net
                set best_miss $miss
            }
        }
        if {$best eq "" || $best_miss >= $offset - 10.0} {
            puts [format "ECO: gate %s, %d registers %+.1f ps from the mean (latest %+.1f), no earlier net" \
                      $gate_name [llength $gate_offsets] $offset $latest]
            continue
        }
        $iterm disconnect
        $iterm connect $best
        lappend left [$old_net getName]
        incr moved
        puts [format "ECO: gate %s, %d registers %+.1f ps from the mean (latest %+.1f), now on %s (about %+.1f ps)" \
                  $gate_name [llength $gate_offsets] $offset $latest [$best getName] $best_miss]
    }
    eco_drop_unloaded $left
    puts [format "ECO: %d clock gates moved" $moved]
    return $moved
}

# A leaf of the clock tree whose registers see a slow edge, or that has
# more than most_loads loads, is split along its longer side into groups
# no wider than span and no larger than most_loads. Each group gets a
# copy of the driver at its centre, fed from the same net, and the driver
# goes, since on the landing registers' leaves it stood up to 30 um from
# them. The count catches leaves that took moved registers, whose new
# wires the timer does not yet see.
proc eco_clock_split_leaves {slew_limit span most_loads} {
    if {![info exists ::eco_clock_split_count]} { set ::eco_clock_split_count -1 }
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set nets [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} continue
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net eq "NULL"} continue
        if {[get_property $pin slew_max_rise] > $slew_limit || [llength [$net getITerms]] > $most_loads + 1} {
            dict set nets [$net getName] $net
        }
    }

    set copies 0
    dict for {name net} $nets {
        set driver [eco_net_driver_iterm $net]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        if {![string match BUF* [$master getName]]} continue
        set feed [[$driver_inst findITerm A] getNet]

        set loads {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [eco_iterm_centre $iterm] x y
            lappend loads [list $iterm $x $y]
            lappend xs $x
            lappend ys $y
        }
        set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
        set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set axis [expr {$width >= $height ? 1 : 2}]
        set groups [expr {max(1, int(ceil(max($width, $height) / $span)), \
                              int(ceil([llength $loads] / double($most_loads))))}]
        set loads [lsort -integer -index $axis $loads]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]

        set parts {}
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set part [lrange $loads $first [expr {$first + $size - 1}]]
            set sum_x 0.0
            set sum_y 0.0
            foreach load $part {
                set sum_x [expr {$sum_x + [lindex $load 1]}]
                set sum_y [expr {$sum_y + [lindex $load 2]}]
            }
            set centre_x [expr {round($sum_x / [llength $part])}]
            set centre_y [expr {round($sum_y / [llength $part])}]
            lappend parts [list $part $centre_x $centre_y]
        }
        foreach entry $parts {
            lassign $entry part centre_x centre_y
            set copy_name eco_clock_split_[incr ::eco_clock_split_count]
            set copy [odb::dbInst_create $block $master $copy_name]
            set copy_net [odb::dbNet_create $block ${copy_name}_net]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect $feed
            [$copy findITerm Y] connect $copy_net
            $copy setLocation $centre_x $centre_y
            $copy setPlacementStatus PLACED
            foreach load $part {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr copies
        }
        eco_drop_unloaded [list $name]
        puts [format "ECO: clock leaf %s, %d loads over %.1f x %.1f um, %d groups" \
                  $name [llength $loads] $width $height [llength $parts]]
    }
    global_connect
    puts "ECO: [dict size $nets] clock leaves over $slew_limit ps, $copies driver copies"
    return $copies
}

# ----------------------------------------------------------------------
# Direct feeds to the tiles
# ----------------------------------------------------------------------

# Repair left some tile inputs at the end of buffer chains that wander
# over the band and back (the scan enable of u_tile7 ran 460 um of wire
# for 310 um of distance). Such an input under the margin gets a chain of
# its own from the path's pin with the longest detour: a buffer beside
# that pin, since a register there drove the first long wire at 397 ps of
# slew, then along the top row of the band to below the tile pin and
# straight up to the row nearest it, with a buffer every step along the
# band and at both ends of the climb.
proc eco_direct_feeds {margin buffer_master step band_y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_master]
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100 \
                   -endpoint_path_count 1 -slack_max $margin]
    set fed 0
    set left {}
    set plans {}
    foreach path $paths {
        set end_pin [get_property $path endpoint]
        set end_name [get_full_name $end_pin]
        lassign [split $end_name /] inst_name term_name
        set end_inst [$block findInst $inst_name]
        if {$end_inst eq "NULL" || ![[$end_inst getMaster] isBlock]} continue
        set end_iterm [$end_inst findITerm $term_name]
        lassign [eco_iterm_centre $end_iterm] end_x end_y

        # Driver pins along the path, each with the wire still ahead of it
        set drivers {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL"} continue
            set output [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
            if {$output eq "NULL"} continue
            lappend drivers [list $output {*}[$inst getLocation]]
        }
        # Only a pin with nothing but buffers after it carries the tile
        # input's own value. Fed from ahead of an inverter or a gate, five
        # tile inputs took another signal in a trial of this step.
        set best ""
        set ahead 0.0
        set previous [list $end_x $end_y]
        foreach entry [lreverse $drivers] {
            lassign $entry output x y
            set ahead [expr {$ahead + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            set previous [list $x $y]
            set detour [expr {($ahead - abs($x - $end_x) - abs($y - $end_y)) / double($dbu)}]
            if {$best eq "" || $detour > $best_detour} {
                set best $output
                set best_detour $detour
            }
            if {![string match BUF* [[[$output getInst] getMaster] getName]]} break
        }
        if {$best eq "" || $best_detour < 50.0} continue
        lappend plans [list $end_iterm $end_name $end_x $end_y $best $best_detour]
    }

    # The paths are read before any of them is changed.
    foreach plan $plans {
        lassign $plan end_iterm end_name end_x end_y best best_detour

        # Buffer places from the source to the pin
        set source [$best getNet]
        lassign [[$best getInst] getLocation] x y
        set places [list [list $x $y]]
        set along [expr {$end_x - $x}]
        set count [expr {int(ceil(abs($along) / ($step * $dbu)))}]
        for {set index 1} {$index <= $count} {incr index} {
            lappend places [list [expr {round($x + $along * $index / double($count))}] $band_y]
        }
        if {!$count} { lappend places [list $end_x $band_y] }
        if {$end_y > $band_y + 20 * $dbu} { lappend places [list $end_x [expr {$end_y - 4 * $dbu}]] }

        set old_net [$end_iterm getNet]
        set input $source
        foreach place $places {
            set name eco_feed_$fed
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $net
            $buffer setLocation {*}$place
            $buffer setPlacementStatus PLACED
            set input $net
            incr fed
        }
        $end_iterm disconnect
        $end_iterm connect $input
        lappend left [$old_net getName]
        puts [format "ECO: %s fed directly from %s, detour %.1f um, %d buffers" \
                  $end_name [[$best getInst] getName] $best_detour [llength $places]]
    }
    eco_drop_unloaded $left
    global_connect
    return $fed
}
