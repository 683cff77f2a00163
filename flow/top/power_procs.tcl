# ----------------------------------------------------------------------
# power_procs.tcl  Procedures of the power ECO on the routed top
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------

# The input's constraints already hold the window's. On release 1.1 the
# ECO's timer read setup 9.4 ps and hold at FF 5.6 ps kinder than
# sign-off (20.2 against 10.8 ps, and 6.1 against 0.5 ps, R035), so the
# repairs aim at setup 20 ps and hold 12 ps, for sign-off's +10 and +5.
# Recovery keeps 5 ps more setup in hand, and buffer removal 4 ps more
# hold, for the legalisation and routes to come. On the first routed
# result sign-off read the slew at the far end of two nets of 155 um
# over a tile 24% and 30% above the ECO's timer (333 against 269 ps and
# 323 against 248 ps), where a margin of 15% was kept, so the slew
# rounds keep 25% at every pin, and recovery keeps the loads of a
# changed cell under that limit too.
proc power_open {odb sdc} {
    read_db $odb
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_propagated_clock [all_clocks]
    set_dont_use $::env(DONT_USE_CELLS)
    # Sign-off read a tile output path into the gradient egress at +5.8 ps
    # where this timer read more than +19.4 ps (R044), so setup is sized
    # up to 30 ps. Slew splits keep the least slack of a 20 ps margin.
    set ::setup_margin     30
    set ::split_slack      80
    set ::hold_aim         12
    set ::recovery_floor   25
    set ::removal_margin   16
    set ::recovery_slew    150
    set ::removal_slew     200
    set ::slew_margin      25
    set ::tile_slew_margin 25
    set ::strong_buffer    BUFx16f_ASAP7_75t_L
}

# ----------------------------------------------------------------------
# Cells left alone
# ----------------------------------------------------------------------

# Clock tree, registers and clock gates, macros, the cells on port nets,
# the scan enable tree, and the cone of the window's compare into
# record 1, whose hold at FF was the tightest end at sign-off.
proc power_protected {} {
    set block [ord::get_db_block]
    set keep [dict create]

    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set keep [[$iterm getInst] getName] clock }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set keep [$inst getName] macro
        } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
            dict set keep [$inst getName] register
        }
    }

    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] { dict set keep [[$iterm getInst] getName] port }
    }

    # Scan enable tree
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            if {[dict exists $keep [$inst getName]] && [dict get $keep [$inst getName]] eq "scan"} continue
            dict set keep [$inst getName] scan
            lappend nets [[$inst findITerm Y] getNet]
        }
    }

    # Window compare
    set nets [lmap pin [get_pins {u_compute.u_scheduler.record_mask*1*/D}] { get_full_name [get_nets -of_objects $pin] }]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets name]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $keep [$inst getName]]} continue
            dict set keep [$inst getName] window
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [[$input getNet] getName] }
            }
        }
    }
    return $keep
}

proc power_hold_cells {keep on} {
    set block [ord::get_db_block]
    dict for {name kind} $keep {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setDoNotTouch $on }
    }
}

proc power_count_kinds {keep} {
    set kinds [dict create]
    dict for {name kind} $keep { dict incr kinds $kind }
    return $kinds
}

# ----------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------

proc power_stage_delay {path name} {
    set input ""
    set output ""
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin eq "$name/A"} { set input [get_property $point arrival] }
        if {$pin eq "$name/Y"} { set output [get_property $point arrival] }
    }
    if {$input eq "" || $output eq ""} { return "" }
    return [expr {$output - $input}]
}

proc power_net_driver {pin} {
    set net [get_nets -of_objects [get_pins $pin]]
    return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

# Hold buffers go, most hold slack first, where the worst early path
# through each, less the buffer's own delay, keeps the margin at both
# corners. The buffers of the flow and of both earlier ECOs all carry the
# name hold<N>. The buffer's loads then hang on its driver, whose setup
# slack and slew are read again. One buffer had hidden 9 fF of wire from
# a BUFx2 on a late path, which lost 36 ps, so a removal that takes the
# driver under the floor is taken back.
proc power_remove_hold_buffers {keep margin setup_floor slew_limit} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^hold[0-9]+$} $name] || [dict exists $keep $name]} continue
        lappend candidates [list $name [get_property [get_pins $name/Y] slack_min]]
    }

    set removed 0
    set kept 0
    set undone 0
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        lassign $candidate name
        set spare 1
        foreach corner {fast slow} {
            set path [lindex [find_timing_paths -through $name/Y -path_delay min -corner $corner] 0]
            if {$path eq ""} { set spare 0; break }
            set delay [power_stage_delay $path $name]
            if {$delay eq "" || [get_property $path slack] - $delay < $margin} { set spare 0; break }
        }
        set driver [power_net_driver $name/A]
        if {!$spare || $driver eq ""} {
            incr kept
            continue
        }
        set driver [get_full_name $driver]

        begin_trial
        remove_buffers $name
        set pin [get_pins $driver]
        if {[get_property $pin slack_max] < $setup_floor || [get_property $pin slew_max] > $slew_limit} {
            end_trial -undo
            incr undone
            continue
        }
        end_trial -keep
        incr removed
    }
    puts "Power ECO: $removed hold buffers removed, $kept needed, $undone taken back"
    return $removed
}

# ----------------------------------------------------------------------
# Sizes and thresholds
# ----------------------------------------------------------------------

proc power_vt_rank {vt} {
    return [dict get {R 0 L 1 SL 2} $vt]
}

proc power_cell_name {name} {
    if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(p[0-9]+)?f?_ASAP7_75t_(R|L|SL)$} $name -> base whole fraction vt]} {
        return ""
    }
    set size $whole
    if {$fraction ne ""} { set size "$whole.[string range $fraction 1 end]" }
    return [list $base $size $vt]
}

# Usable cells by function, each with its drive and threshold
proc power_families {} {
    set families [dict create]
    foreach cell [get_lib_cells */*] {
        set name [get_name $cell]
        set parts [power_cell_name $name]
        if {$parts eq ""} continue
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {$barred} continue
        lassign $parts base size vt
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} continue
        dict set families $base $name [list $size $vt [$master getWidth]]
        dict set ::power_lib_cells $name $cell
    }
    return $families
}

# Cells of the same function with no more drive, no lower threshold and
# no greater width, RVT first and the smallest first. A narrower cell
# stays in its sites: with wider ones allowed, six of 7,433 resized
# buffers overlapped locked neighbours after legalisation.
proc power_alternatives {families master} {
    set parts [power_cell_name $master]
    if {$parts eq ""} { return {} }
    lassign $parts base size vt
    if {![dict exists $families $base] || ![dict exists $families $base $master]} { return {} }
    set width [lindex [dict get $families $base $master] 2]
    set ranked {}
    dict for {name entry} [dict get $families $base] {
        lassign $entry other_size other_vt other_width
        if {$name eq $master || $other_size > $size || [power_vt_rank $other_vt] > [power_vt_rank $vt]
            || $other_width > $width} continue
        lappend ranked [list [expr {[power_vt_rank $other_vt] * 100 + $other_size}] $name]
    }
    return [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]
}

# A slower edge from the cell can reach a late path through a gate that
# it shares with that path, since a gate's output takes the slowest edge
# of its inputs. The gates that the cell drives are read too: a first pass
# without them lost 4 ps of setup on an XOR beside the worst path. Their
# input slew stays under the slew rounds' limit, since on a long net it
# is far above the slew at the driver.
proc power_cell_fits {name floor slew_limit} {
    set load_limit [expr {320.0 * (1.0 - $::slew_margin / 100.0)}]
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        if {[get_property $pin slack_max] < $floor || [get_property $pin slew_max] > $slew_limit} { return 0 }
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            if {[get_property $load slew_max] > $load_limit} { return 0 }
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                if {[get_property $output slack_max] < $floor} { return 0 }
            }
        }
    }
    return 1
}

# Each cell with setup slack over the floor takes the first alternative
# that keeps the floor and the slew limit, most slack first.
proc power_recover {keep floor slew_limit pattern} {
    set ::power_lib_cells [dict create]
    set families [power_families]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $keep $name] || ![regexp $pattern $name]} continue
        set master [[$inst getMaster] getName]
        set alternatives [power_alternatives $families $master]
        if {![llength $alternatives]} continue
        set slack 1e9
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        if {$slack < $floor} continue
        lappend candidates [list $name $slack $master $alternatives]
    }

    set changed 0
    set tries 0
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        lassign $candidate name slack master alternatives
        set cell [get_cells $name]
        foreach alternative $alternatives {
            incr tries
            replace_cell $cell [dict get $::power_lib_cells $alternative]
            if {[power_cell_fits $name $floor $slew_limit]} {
                incr changed
                break
            }
            replace_cell $cell [dict get $::power_lib_cells $master]
        }
    }
    puts "Power ECO: $pattern, [llength $candidates] candidates, $changed changed in $tries tries"
    return $changed
}

# ----------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------

proc power_hold_slack {} {
    return [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
}

# Without -hold_missed_only the repair padded 3,076 ends that met the
# aim narrowly, where 137 missed it.
proc power_repair_hold {keep aim} {
    power_hold_cells $keep 1
    repair_timing -hold -hold_margin $aim -hold_missed_only
    power_hold_cells $keep 0
}

# ----------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------

proc power_vt_swap {old new} {
    set old_parts [power_cell_name $old]
    set new_parts [power_cell_name $new]
    if {$old_parts eq "" || $new_parts eq ""} { return 0 }
    return [expr {[lrange $old_parts 0 1] eq [lrange $new_parts 0 1] && [lindex $old_parts 2] ne [lindex $new_parts 2]}]
}

# The kit's three thresholds share each cell's outline and pins, so a
# threshold swap that kept its place counts as unchanged: it is neither
# placed nor routed again.
proc power_absorb_swaps {before} {
    set after [eco_cell_state]
    dict for {name state} $before {
        if {![dict exists $after $name]} continue
        set now [dict get $after $name]
        if {[lrange $now 1 3] ne [lrange $state 1 3]} continue
        if {[power_vt_swap [lindex $state 0] [lindex $now 0]]} { dict set before $name $now }
    }
    return $before
}

# The window ECO's route, with a mending pass where markers are left. All
# 14,758 nets of the recovery routed at once left 741 markers after ten
# rounds, 590 of them in one band south of the compute unit, so the
# recovery is routed in three batches, and the markers that a batch
# leaves get the router's mending pass and a second route before the ECO
# stops.
proc power_route {before report} {
    if {![catch {eco_route $before $report} message]} return
    if {![string match "ECO: * router violations left*" $message]} { error $message }
    puts "Power ECO: $message; mending"
    for {set try 1} {$try <= 2} {incr try} {
        set left [finish_route -verbose]
        puts "Power ECO: mending pass $try leaves $left markers"
        detailed_route -output_drc $report -verbose 1
        set markers [eco_router_markers $report]
        puts "Power ECO: route $try after mending leaves $markers markers"
        if {!$markers} return
    }
    write_db $::env(RESULTS_DIR)/eco_failed.odb
    error "Power ECO: $markers router violations left after mending, see $report"
}

proc power_place_and_route {before tag} {
    global reports
    set before [power_absorb_swaps $before]
    eco_place_changed $before
    power_route $before $reports/eco_route_drc_$tag.rpt
    eco_extract round_$tag
    eco_figures routed_$tag
}

# ----------------------------------------------------------------------
# Count of changes
# ----------------------------------------------------------------------

# Masters of the logic cells, without taps, fillers and decaps
proc power_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        dict set masters [$inst getName] $master
    }
    return $masters
}

# Cells removed, added, swapped to another threshold alone, and resized,
# each by the prefix of its name
proc power_changes {start report} {
    set final [power_masters]
    set counts [dict create]
    set prefixes [dict create]
    dict for {name master} $start {
        set prefix [expr {[string match *.* $name] ? "(synthesis)" : [regsub {[0-9_]+$} $name {}]}]
        if {![dict exists $final $name]} {
            set kind removed
        } elseif {[dict get $final $name] eq $master} {
            continue
        } elseif {[power_vt_swap $master [dict get $final $name]]} {
            set kind swapped
        } else {
            set kind resized
        }
        dict incr counts $kind
        dict incr prefixes "$kind $prefix"
    }
    dict for {name master} $final {
        if {[dict exists $start $name]} continue
        dict incr counts added
        dict incr prefixes "added [regsub {[0-9_]+$} $name {}]"
    }

    set file [open $report w]
    puts $file "Cells changed by the power ECO"
    puts $file ""
    foreach kind {swapped resized removed added} {
        puts $file [format "%-10s %6d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
    }
    puts $file ""
    foreach key [lsort [dict keys $prefixes]] {
        lassign $key kind prefix
        puts $file [format "%-10s %-24s %6d" $kind $prefix [dict get $prefixes $key]]
    }
    close $file
    return $counts
}
