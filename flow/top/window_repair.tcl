# ----------------------------------------------------------------------
# window_repair.tcl  Timing rounds after the window ECO's first route
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] window_procs.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set figures_file $reports/eco_figures.rpt

window_open $results/5_window_patched.odb
set block [ord::get_db_block]

eco_extract repair_start
eco_figures repair_start

# The leaf copies of the released top's ECO keep their names, so new
# copies are numbered after them.
set ::eco_clock_split_count -1
foreach inst [$block getInsts] {
    if {[regexp {^eco_clock_split_(\d+)$} [$inst getName] -> number] && $number > $::eco_clock_split_count} {
        set ::eco_clock_split_count $number
    }
}

# ----------------------------------------------------------------------
# Setup, slew and hold
# ----------------------------------------------------------------------

# The rounds of the release 1.0 timing ECO, with hold repaired at both
# corners. A round that stops prints where, since the flow reports only
# the outermost line.
proc window_hold_slack {} {
    return [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
}

proc window_round {round} {
    global setup_margin hold_margin slew_margin tile_slew_margin strong_buffer reports
    global_route -start_incremental
    set before [eco_cell_state]

    set sized [eco_size_paths $setup_margin 8]
    puts "Window ECO: $sized cells resized for setup"
    eco_figures setup_$round

    set slew_nets [eco_slew_nets 320 $slew_margin $tile_slew_margin]
    set leaf_copies [eco_clock_split_leaves 52.0 40.0 48]
    if {!$sized && ![llength $slew_nets] && !$leaf_copies && [window_hold_slack] >= $hold_margin} {
        global_route -end_incremental
        return 0
    }
    set least_slack [expr {$round < 3 ? 4 * $setup_margin : $setup_margin}]
    eco_split_nets $slew_nets $strong_buffer $least_slack
    eco_figures slew_$round

    if {[window_hold_slack] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin
        eco_figures hold_$round
    }

    eco_place_changed $before
    eco_route $before $reports/eco_route_drc_$round.rpt
    eco_extract round_$round
    eco_figures routed_$round
    return 1
}

for {set round 1} {$round <= 5} {incr round} {
    if {[catch {window_round $round} more options]} {
        puts [dict get $options -errorinfo]
        error $more
    }
    if {!$more} break
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

eco_extract final
eco_figures final
report_checks -corner slow -path_delay max -group_path_count 10 -format end > $reports/eco_setup_ss.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format end > $reports/eco_hold_ff.rpt
report_checks -corner slow -path_delay min -group_path_count 10 -format end > $reports/eco_hold_ss.rpt
report_checks -corner slow -path_delay max \
    -from [get_pins {u_compute.u_scheduler.record_address*/CLK u_compute.u_scheduler.active_*/CLK u_compute.u_scheduler.key_position*/CLK}] \
    -to [get_pins {u_compute.u_scheduler.record_mask\[1\]*/D}] -format full_clock_expanded > $reports/window_mask_path.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_limits.rpt

write_db $results/6_1_fill.odb
# The constraints are those of the input with the window's after them.
foreach name {6_1_fill.sdc 6_final.sdc} {
    set out [open $results/$name w]
    foreach sdc [list $::env(WINDOW_INPUT_SDC) $::env(WINDOW_SDC)] {
        set in [open $sdc r]
        puts $out [read $in]
        close $in
    }
    close $out
}
