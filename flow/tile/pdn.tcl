# ----------------------------------------------------------------------
# pdn.tcl  Tile supply grid, M1/M2 rails, M5/M6 straps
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
# Standard cell grid
# ----------------------------------------------------------------------

# The supply pins are the M6 straps, which the top reaches from M7.
# The M2 rails double the thin M1 rails, as in the kit's own grid.
define_pdn_grid -name core -voltage_domains CORE -pins $tile_supply_layer
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -pitch 5.40 -offset 0.300 -spacing 0.072
add_pdn_stripe  -grid core -layer M6 -width 0.288 -pitch 5.40 -offset 0.513 -spacing 0.096
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# SRAM
# ----------------------------------------------------------------------

# The SRAM's supply pins are M4 bars across its width. The core's M5
# straps run over it, since it blocks only M1 to M4, and join the bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $tile_sram_master \
    -halo [lrepeat 4 $tile_sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}
