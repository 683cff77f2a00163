# ----------------------------------------------------------------------
# route_repair.tcl  Setup and hold repair on the extracted routes
# ----------------------------------------------------------------------

# The first routed extraction missed setup by 25 ps (partials into the
# landing registers) and fast-corner hold by 1.4 ps, which the estimates
# of global routing had met.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -setup_margin 5 -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]
