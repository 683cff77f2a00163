# ----------------------------------------------------------------------
# views.tcl  Top LEF and timing view of one corner
# ----------------------------------------------------------------------

foreach name {VIEWS_CORNER VIEWS_LIBS VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "top views: $name is not set"
        exit 1
    }
}

set corner $::env(VIEWS_CORNER)
set views  $::env(VIEWS_DIR)

# ----------------------------------------------------------------------
# Routed top after its ECO
# ----------------------------------------------------------------------

# One corner a session, since a view written with several corners loaded
# gets the slow clock-to-output. The tiles are timed on their own views.
define_corners $corner
foreach lib $::env(VIEWS_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Mode func without the input driver, which the view would otherwise
# count into every arc, and with the built tree
set ::env(SDC_FOR_VIEWS) 1
set ::env(SIGNOFF_MODE)  func
set ::clock_tree_built   1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The view carries the top's own clock tree; the source latency is the
# parent's.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

file mkdir $views
write_timing_model -corner $corner $views/quagga_abw_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/quagga_abw.lef
}
