# ----------------------------------------------------------------------
# stage_report.tcl  DEF and slow-corner timing at the end of a stage
# ----------------------------------------------------------------------

proc stage_report {stage {timed 1} {def 1}} {
    set results $::env(RESULTS_DIR)
    set reports $::env(REPORTS_DIR)

    # DEF beside the database, for the open tools and the checks
    if {$def} { write_def $results/$stage.def }

    set summary [open $reports/${stage}_summary.rpt w]
    puts $summary "stage        $stage"
    puts $summary "instances    [llength [[ord::get_db_block] getInsts]]"

    # Threshold flavours of the standard cells, for the SLVT share
    set flavours {L 0 R 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr flavours $flavour
        }
    }
    set total [tcl::mathop::+ {*}[dict values $flavours]]
    puts $summary [format "flavours     LVT %d, RVT %d, SLVT %d (SLVT %.1f%%)" \
                       [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
                       [expr {$total ? 100.0 * [dict get $flavours SL] / $total : 0}]]

    # Before placement the wires are unknown, so setup is not reported.
    if {!$timed} {
        close $summary
        report_design_area
        return
    }

    # Setup at the slow corner, clocks still ideal before the tree
    report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup_ss.rpt
    report_checks -corner slow -path_delay max -format end -group_path_count 200 -sort_by_slack \
        -digits 1 > $reports/${stage}_endpoints_ss.rpt

    puts $summary [format "setup wns    %.1f ps" [expr {min(0.0, [sta::worst_slack -max])}]]
    puts $summary [format "setup tns    %.1f ps" [sta::total_negative_slack -max]]
    puts $summary [format "worst slack  %.1f ps" [sta::worst_slack -max]]
    close $summary
    report_design_area
}
