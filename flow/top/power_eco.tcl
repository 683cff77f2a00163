# ----------------------------------------------------------------------
# power_eco.tcl  Power recovery on the routed top of release 1.1
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] power_procs.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set figures_file $reports/eco_figures.rpt
file delete -force $figures_file

power_open $::env(POWER_INPUT_ODB) $::env(POWER_INPUT_SDC)
set block [ord::get_db_block]

eco_extract start
eco_figures start

remove_fillers
set start [power_masters]
set before [eco_cell_state]
global_route -start_incremental

set keep [power_protected]
puts "Power ECO: cells left alone by kind: [power_count_kinds $keep]"

# ----------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------

power_remove_hold_buffers $keep $removal_margin $recovery_floor $removal_slew
eco_figures hold_removed
power_place_and_route $before hold

# The flow's buffers first, since they hold most of the spare drive, then
# logic and the hold buffers that stay, each batch routed before the next
# reads its slack
global_route -start_incremental
set before [eco_cell_state]
power_recover $keep $recovery_floor $recovery_slew {^(load_slew|rebuffer|wire|max_length)[0-9]}
eco_figures buffers
power_place_and_route $before buffers

global_route -start_incremental
set before [eco_cell_state]
power_recover $keep $recovery_floor $recovery_slew {.}
eco_figures logic

# Smaller inputs make their drivers faster, which takes some ends under
# the hold aim.
if {[power_hold_slack] < $hold_aim} {
    power_repair_hold $keep $hold_aim
    eco_figures hold_0
}

power_place_and_route $before 0

# ----------------------------------------------------------------------
# Setup, slew and hold
# ----------------------------------------------------------------------

# The rounds of the window ECO at this ECO's margins. Each checks the
# state that the last one routed, and the loop ends on a round that finds
# nothing to change.
proc power_round {round} {
    global setup_margin split_slack hold_aim slew_margin tile_slew_margin strong_buffer keep
    global_route -start_incremental
    set before [eco_cell_state]

    set sized [eco_size_paths $setup_margin 8]
    puts "Power ECO: $sized cells resized for setup"
    eco_figures setup_$round

    set slew_nets [eco_slew_nets 320 $slew_margin $tile_slew_margin]
    if {!$sized && ![llength $slew_nets] && [power_hold_slack] >= $hold_aim} {
        global_route -end_incremental
        return 0
    }
    eco_split_nets $slew_nets $strong_buffer $split_slack
    eco_figures slew_$round

    if {[power_hold_slack] < $hold_aim} {
        power_repair_hold $keep $hold_aim
        eco_figures hold_$round
    }

    power_place_and_route $before $round
    return 1
}

for {set round 1} {$round <= 5} {incr round} {
    if {[catch {power_round $round} more options]} {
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
report_check_types -max_slew -max_capacitance -violators > $reports/eco_limits.rpt
set counts [power_changes $start $reports/power_changes.rpt]
puts "Power ECO: cells changed: $counts"

write_db $results/6_1_fill.odb
# The constraints are those of the input, which hold the window's.
file copy -force $::env(POWER_INPUT_SDC) $results/6_1_fill.sdc
file copy -force $::env(POWER_INPUT_SDC) $results/6_final.sdc
