# ----------------------------------------------------------------------
# ci_checks.tcl  Constraints and supply pins of the global placement
# ----------------------------------------------------------------------
#
# Run in the flow's settings on the global placement. The committed SDC
# is read afresh, so that a name that matches nothing shows in the log,
# where the Makefile looks for it. The verdict goes to ci_checks.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set failures {}
set report [open $::env(REPORTS_DIR)/ci_checks.tmp w]

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

with_output_to_variable setup_text { check_setup -verbose }
if {[string trim $setup_text] ne ""} {
    lappend failures "constraints: check_setup is not clean"
    puts $report $setup_text
}
puts $report "check_setup: [expr {[string trim $setup_text] eq "" ? "clean" : "see above"}]"

# ----------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 20} { puts $report "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
puts $report "open supply pins: $open_pins"
if {$open_pins} { lappend failures "supply: $open_pins supply pins are not on a supply net" }

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply: grid of $net: $message"
    }
    puts $report "power grid $net: checked"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

foreach failure $failures { puts $report "FAIL $failure" }
puts $report "verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $report
file rename -force $::env(REPORTS_DIR)/ci_checks.tmp $::env(REPORTS_DIR)/ci_checks.rpt
