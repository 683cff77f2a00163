# ----------------------------------------------------------------------
# eco.tcl  Setup and slew ECO on the routed top
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_procs.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set figures_file $reports/eco_figures.rpt
file delete -force $figures_file

read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------

# Sign-off's timer reads a SPEF node of a net that bears the name of an
# instance as a pin of that instance, and then times the net without its
# wire (STA-1652). The clocks of tile row 1 were read 44 ps early so,
# which showed as a setup miss into their inputs. Such nets are renamed
# before anything else reads the design.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} { append new _1 }
    $net rename $new
    incr renamed
}
puts "ECO: $renamed nets renamed away from instance names"

# The start as sign-off's [frozen] check reads it, with only these names
# changed, since its netlist reader stops on the old ones.
write_def $results/eco_start.def

read_sdc $::env(ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------

# Sign-off extracts with OpenROAD, which read the late paths of R6 up to
# 16 ps slower at SS than this session's extraction (25 ps on paths with
# slack to spare), and hold at FF up to 4 ps tighter, both timed here.
# The repairs aim past those gaps.
#
# At tile inputs sign-off read slews up to 21% above this timer's on the
# same parasitics (325 ps against 268 ps on one wb_data input, R030),
# where at the pins of cells it read them lower. A tile input therefore
# keeps a slew margin of 25%, other pins 15%.
set setup_margin 20
set hold_margin  5
set slew_margin  15
set tile_slew_margin 25

set strong_buffer BUFx16f_ASAP7_75t_L

# ----------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------

eco_extract start
eco_figures start

remove_fillers
set before [eco_cell_state]
global_route -start_incremental

# ----------------------------------------------------------------------
# Clock tree and tile inputs
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_targets.tcl]

# Sign-off allows 55.6 ps between a register's clock and the mean of all
# the top's registers, and 60 ps of clock slew at TT. The buffers of the
# landing registers' leaves stood up to 30 um from them, which gave 80 ps
# of slew at SS, and four gradient egress registers hung 72 ps late on a
# leaf of their own.
#
# Each such edit moves the arrival at the registers it touches, which on
# run R6 cost the reduction tree up to 27 ps of setup that resizing could
# not win back, so the edits can be left out (ECO_CLOCK_EDITS = 0).
#
# A leaf can also come over the limit once the ECO's own routing has
# wired it again, so every round below checks the leaves once more on the
# new extraction.
if {$::env(ECO_CLOCK_EDITS)} {
    eco_clock_gate_outliers $top_clock_port 45.0 60.0 $top_clock_wire_ps_per_um
    eco_clock_outliers $top_clock_port 45.0 60.0 $top_clock_wire_ps_per_um
    eco_clock_split_leaves 52.0 40.0 48
}

set band_y [expr {round(($top_band - $top_tile_halo - 1.0) * [$block getDbUnitsPerMicron])}]
eco_direct_feeds $setup_margin $strong_buffer 80.0 $band_y
eco_figures clock

eco_place_changed $before
eco_route $before $reports/eco_route_drc_0.rpt
eco_extract round_0
eco_figures routed_0

# ----------------------------------------------------------------------
# Setup, slew and hold
# ----------------------------------------------------------------------

# The router's own setup repair on this routed top times every net that
# it changes on estimates, which read the nets over the tiles hundreds of
# ps late, and it took its repair back. Cells on the late paths are
# therefore only resized, which keeps every wire and its extraction.
#
# The nets that come within the margin of the slew limit run between
# the band and tile row 1 and take detours of up to 2.5 times the
# distance over tile row 0, so the wire, not the driver, sets most of
# their slew. The router's own repair_design cannot be kept to them: it
# buffers a thousand nets over the tiles for sharper edges, which no limit
# asks for. Each such net therefore gets a strong buffer halfway between
# its driver and its loads, moved off the tiles to the nearest rows, and
# a small buffer that drives it gets the strong size too. A net whose
# first half still detours is split again in a later round.
#
# Each round checks the state that the last one routed, so a net or a
# clock leaf that the router has detoured is repaired in the next round.
# The loop ends on a round that finds nothing to change.
for {set round 1} {$round <= 5} {incr round} {
    global_route -start_incremental
    set before [eco_cell_state]

    set sized [eco_size_paths $setup_margin 8]
    puts "ECO: $sized cells resized for setup"
    eco_figures setup_$round

    set slew_nets [eco_slew_nets 320 $slew_margin $tile_slew_margin]
    set leaf_copies 0
    if {$::env(ECO_CLOCK_EDITS)} {
        set leaf_copies [eco_clock_split_leaves 52.0 40.0 48]
    }
    if {!$sized && ![llength $slew_nets] && !$leaf_copies && [worst_slack -min -corner fast] >= $hold_margin} {
        global_route -end_incremental
        break
    }
    # The last round also splits nets on paths with a quarter of that
    # slack, since the scan enables that were at risk now have feeds of
    # their own and new cells now stay in the band's regions.
    set least_slack [expr {$round < 3 ? 4 * $setup_margin : $setup_margin}]
    eco_split_nets $slew_nets $strong_buffer $least_slack
    eco_figures slew_$round

    # Hold at FF is repaired only where the changes took it under the
    # margin, since the router pads every end that meets hold narrowly.
    if {[worst_slack -min -corner fast] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin
        eco_figures hold_$round
    }

    eco_place_changed $before
    eco_route $before $reports/eco_route_drc_$round.rpt
    eco_extract round_$round
    eco_figures routed_$round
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
report_check_types -max_slew -max_capacitance -violators > $reports/eco_limits.rpt

# The constraints are those of the input, unchanged.
write_db $results/6_1_fill.odb
file copy -force $::env(ECO_INPUT_SDC) $results/6_1_fill.sdc
file copy -force $::env(ECO_INPUT_SDC) $results/6_final.sdc
