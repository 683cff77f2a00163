# ----------------------------------------------------------------------
# clock_tree_setup.tcl  Clock wires, clock gates and SRAM clock
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_targets.tcl]

# The trunks are routed on M5 and above, not on the thin lower layers.
set_wire_rc -clock -layer $tile_clock_estimate_layer

# The RTL's clock gates are the smallest ICG, too weak to drive the
# leaf buffers of a gated branch, which then costs a level of its own.
set gate_master [[ord::get_db] findMaster $tile_clock_gate_cell]
if {$gate_master eq "NULL"} { error "clock_tree_setup.tcl: no $tile_clock_gate_cell" }
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "Clock gates: $gates now $tile_clock_gate_cell"

# The tree builder would give the SRAM a macro tree of its own, clocked
# well apart from the flops. Its clock pin is taken off the clock net
# here and hung on the register tree once that is built.
set ::tile_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tile_sram_master} continue
    set pin [$inst findITerm $tile_sram_clock_pin]
    lappend ::tile_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
if {![llength $::tile_sram_clocks]} { error "clock_tree_setup.tcl: no $tile_sram_master" }
