# ----------------------------------------------------------------------
# timing_report.tcl  Setup, hold and clock figures at both corners
# ----------------------------------------------------------------------

proc timing_report {stage} {
    set reports $::env(REPORTS_DIR)

    report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_hold_ff.rpt
    report_checks -corner slow -path_delay min -group_path_count 5 -sort_by_slack \
        -digits 1 > $reports/${stage}_hold_ss.rpt

    set summary [open $reports/${stage}_timing.rpt w]
    foreach corner {slow fast} {
        foreach {side check} {max setup min hold} {
            puts $summary [format "%-6s %-5s worst %8.1f ps  total %10.1f ps" $corner $check \
                               [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
        }
    }
    close $summary

    # Clock arrival at the flops, and at each macro's clock pin
    set macro_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
                lappend macro_clocks [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }

    # Hold into each macro's inputs, which the SRAM needs 50 ps of
    set summary [open $reports/${stage}_timing.rpt a]
    foreach name $macro_clocks {
        set inst [lindex [split $name /] 0]
        set inputs [get_pins -of_objects [get_cells $inst] -filter "direction == input"]
        foreach corner {slow fast} {
            with_output_to_variable text { report_checks -corner $corner -path_delay min -to $inputs -format end -digits 1 }
            if {![regexp {(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> pin slack]} {
                error "timing_report: no hold check into $inst at $corner"
            }
            puts $summary [format "%-6s hold  into %s worst %6.1f ps at %s" $corner $inst $slack $pin]
        }
    }
    close $summary

    foreach corner {slow fast} {
        report_clock_latency -corner $corner -digits 1 >> $reports/${stage}_timing.rpt
        report_clock_skew -setup -corner $corner -digits 1 >> $reports/${stage}_timing.rpt
        report_clock_skew -hold -corner $corner -digits 1 >> $reports/${stage}_timing.rpt
        foreach pin $macro_clocks {
            report_arrival -scene $corner -digits 1 [get_pins $pin] >> $reports/${stage}_timing.rpt
        }
    }
}
