# ----------------------------------------------------------------------
# detail_route_done.tcl  DEF and router violations after routing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] stage_report.tcl]
stage_report 5_2_route 0

# Each remaining violation is a block that starts "violation type". A
# report with text but no such block is not read as clean.
set violations 0
set text_lines 0
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_file]} { error "detail_route_done.tcl: no $drc_file" }
set channel [open $drc_file r]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} { incr text_lines }
    if {[regexp {^\s*violation type} $line]} { incr violations }
}
close $channel
if {$text_lines && !$violations} { error "detail_route_done.tcl: $drc_file has text but no violation was read" }
set summary [open $::env(REPORTS_DIR)/5_2_route_summary.rpt a]
puts $summary "violations   $violations"
close $summary
puts "Router violations: $violations"
