# ----------------------------------------------------------------------
# tile_views.tcl  Tile timing view of one corner after its clock tree
# ----------------------------------------------------------------------

# The top balances its registers to the tile's flops, so its tree needs
# the tile's own insertion delay, which only a view of the tile with its
# tree built carries (as max_clock_tree_path). Run in the tile's flow
# settings with CORNERS naming one corner.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The view carries the tile's own clock tree; the source latency is the
# parent's.
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set views  $::env(VIEWS_DIR)
file mkdir $views
write_timing_model -scene $corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
