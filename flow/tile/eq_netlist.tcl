# ----------------------------------------------------------------------
# eq_netlist.tcl  Netlist of the global placement for equivalence
# ----------------------------------------------------------------------
#
# Run in the flow's settings. The scan outputs are taken off, as they are
# off the reference, and the taps, which have no function, are left out.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(EQ_NETLIST)
