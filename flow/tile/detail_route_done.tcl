# ----------------------------------------------------------------------
# detail_route_done.tcl  DEF and router violations after routing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] stage_report.tcl]
stage_report 5_2_route 0

# Each remaining violation is a block that starts "violation type".
set violations 0
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_file]} {
    set channel [open $drc_file r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*violation type} $line]} { incr violations }
    }
    close $channel
} else {
    error "detail_route_done.tcl: no $drc_file"
}
set summary [open $::env(REPORTS_DIR)/5_2_route_summary.rpt a]
puts $summary "violations   $violations"
close $summary
puts "Router violations: $violations"
