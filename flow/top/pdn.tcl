# ----------------------------------------------------------------------
# pdn.tcl  Top supply grid, rails to an M8/M9 mesh
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_targets.tcl]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# Rails and M5/M6 straps feed the cells of the band and the channels; the
# tiles block M1 to M6, so those stop at them. M7 runs over everything,
# and M8 and M9 carry only power, with the block's supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -pitch 5.40  -offset 0.300 -spacing 0.072
add_pdn_stripe  -grid core -layer M6 -width 0.288 -pitch 5.40  -offset 0.513 -spacing 0.096
add_pdn_stripe  -grid core -layer M7 -width 0.544 -pitch 10.80 -offset 1.000 -spacing 0.608
add_pdn_stripe  -grid core -layer M8 -width 1.600 -pitch 10.80 -offset 2.000 -spacing 1.600
add_pdn_stripe  -grid core -layer M9 -width 1.600 -pitch 10.80 -offset 2.000 -spacing 1.600
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default vias on V6 and V8 stand too close for the rules, so
# both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Tiles and SRAM
# ----------------------------------------------------------------------

# The tiles' supply pins are M6 straps, reached from the M7 straps above.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $top_tile_master -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# The SRAM's supply pins are M4 bars, joined by the core's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $top_sram_master \
    -halo [lrepeat 4 $top_sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}
