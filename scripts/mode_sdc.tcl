# ----------------------------------------------------------------------
# mode_sdc.tcl  Constraints of one mode, written as plain values
# ----------------------------------------------------------------------

foreach name {SDC_MODE SDC_LIBS SDC_ODB SDC_SPEF SDC_FILE SDC_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "mode sdc: $name is not set"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Routed level
# ----------------------------------------------------------------------

foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_db   $::env(SDC_ODB)
read_spef $::env(SDC_SPEF)

# ----------------------------------------------------------------------
# Constraints as sign-off reads them
# ----------------------------------------------------------------------

# The budgets count from the built tree's mean clock arrival, so the
# written file names the register each one refers to.
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
set ::clock_tree_built  1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc $::env(SDC_OUT)
