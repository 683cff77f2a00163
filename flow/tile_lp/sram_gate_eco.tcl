# ----------------------------------------------------------------------
# sram_gate_eco.tcl  SRAM clock gate and threshold swaps on the tile
# ----------------------------------------------------------------------
#
# Run on the final database of the release 1.0 tile. Its pins, scan
# chains, clock tree and boundary stay as routed, so that the top's
# placement and routing stay valid and the tile swap is a view change.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set tile_lp_dir [file dirname [info script]]
source [file join $tile_lp_dir .. top eco_procs.tcl]
source [file join $tile_lp_dir .. tile floorplan_targets.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set ::figures_file $reports/eco_figures.rpt
file delete $::figures_file

read_db $::env(TILE_ECO_INPUT_ODB)
read_sdc $::env(TILE_ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

eco_extract start
eco_figures start

# ----------------------------------------------------------------------
# SRAM clock gate
# ----------------------------------------------------------------------

# The 1.0 tile clocks its SRAM through a buffer of its own beside the
# clock pin, fed from the upper tree. The patched RTL's clock gate,
# enabled by the SRAM's chip enable, goes between that buffer and the
# SRAM. In the buffer's place it loaded the upper tree 1.1 fF more and
# moved every register's clock 1 to 2 ps. Its test enable comes from the
# scan enable net of the nearest scan flop.
set sram ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_sram_master} { set sram $inst }
}
if {$sram eq ""} { error "sram_gate_eco.tcl: no $tile_sram_master" }

set gated  [[$sram findITerm $tile_sram_clock_pin] getNet]
set enable [[$sram findITerm ce_in] getNet]
set buffer ""
foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
}
if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]] || [llength [$gated getITerms]] != 2} {
    error "sram_gate_eco.tcl: [$gated getName] is not a buffer's net to the SRAM alone"
}
lassign [$buffer getLocation] x y

set scan_enable ""
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$scan_enable eq "" || $distance < $nearest} {
        set scan_enable [[$inst findITerm SE] getNet]
        set nearest $distance
    }
}

set gate_master [$db findMaster $tile_clock_gate_cell]
set gate_name   u_sram.u_ram_gate.u_icg
if {$gate_master eq "NULL"} { error "sram_gate_eco.tcl: no $tile_clock_gate_cell" }

remove_fillers
global_route -start_incremental
set before [eco_cell_state]

set gate [odb::dbInst_create $block $gate_master $gate_name]
set ram_clock [odb::dbNet_create $block u_sram.ram_clk]
$ram_clock setSigType CLOCK
[$sram findITerm $tile_sram_clock_pin] disconnect
[$sram findITerm $tile_sram_clock_pin] connect $ram_clock
[$gate findITerm CLK]  connect $gated
[$gate findITerm ENA]  connect $enable
# The scan enable tree is kept as built, so its net is opened for the
# one new pin alone.
$scan_enable setDoNotTouch 0
[$gate findITerm SE]   connect $scan_enable
$scan_enable setDoNotTouch 1
[$gate findITerm GCLK] connect $ram_clock
$gate setLocation $x $y
$gate setPlacementStatus PLACED
global_connect
puts [format "SRAM gate: %s after %s, enabled by %s, test enable %s" $gate_name \
          [$buffer getName] [$enable getName] [$scan_enable getName]]

eco_place_changed $before
eco_route $before $reports/eco_route_drc.rpt
eco_extract gate
eco_figures gate

# ----------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------

source [file join $tile_lp_dir threshold_recovery.tcl]
eco_figures threshold

# ----------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract final
eco_figures final
report_checks -corner slow -path_delay max -group_path_count 20 -format end > $reports/eco_setup_ss.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format end > $reports/eco_hold_ff.rpt
report_checks -corner slow -path_delay min -group_path_count 20 -format end > $reports/eco_hold_ss.rpt
report_checks -corner slow -path_delay max -through [get_pins $gate_name/ENA] -format full_clock_expanded \
    > $reports/eco_gate_enable_ss.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_limits.rpt

write_db $results/6_1_fill.odb
foreach name {6_1_fill.sdc 6_final.sdc} { file copy -force $::env(TILE_ECO_INPUT_SDC) $results/$name }
