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
        foreach net [lindex $state 3] { if {$net ne ""} { dict set touched $net 1 } }
    }
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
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

# Signal nets whose pins break the slew limit less the margin. The
# libraries' limit is 320 ps, which the constraints leave as it is; the
# tighter limit stands only while the violators are listed.
proc eco_slew_nets {limit margin} {
    set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
    with_output_to_variable text { report_check_types -max_slew -violators }
    set_max_transition $limit [current_design]

    set block [ord::get_db_block]
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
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

# Cells that the repairs left alone are locked, so that only new and
# changed cells move into legal sites.
proc eco_place_changed {before} {
    set after [eco_cell_state]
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
