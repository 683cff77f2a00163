# ----------------------------------------------------------------------
# views.tcl  Tile LEF and timing view of one corner
# ----------------------------------------------------------------------
#
# Run in the flow's settings with CORNERS naming one corner, so that the
# view holds that corner's delays alone. The views are written from the
# detailed placement into VIEWS_DIR.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set ::env(SDC_FOR_VIEWS) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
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
