# ----------------------------------------------------------------------
# views.tcl  Tile LEF and timing view of one corner
# ----------------------------------------------------------------------
#
# Run in the flow's settings with CORNERS naming one corner, so that the
# view holds that corner's delays alone. The views are written from the
# routed and extracted tile into VIEWS_DIR.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The constraints without the input driver, which the view would
# otherwise count into every arc, and with the built tree
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The view carries the tile's own clock tree; the source latency is the
# parent's.
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set views  $::env(VIEWS_DIR)
file mkdir $views
write_timing_model -corner $corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
