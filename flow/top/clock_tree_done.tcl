# ----------------------------------------------------------------------
# clock_tree_done.tcl  Gates, tiles and SRAM on the tree, then repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_targets.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Timing with the built tree
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Tree nets and flop arrivals
# ----------------------------------------------------------------------

proc top_flop_mean {clock} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_register_clock] && [get_full_name [lindex [get_property $pin clocks] 0]] eq $clock} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# True if only buffers lie between the clock port and a net
proc ungated {net clock} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq $clock}] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Buffered nets of a clock ahead of any clock gate, with the place and
# late arrival of their driver
proc tree_nets {clock} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated $net $clock]} continue
        lappend nets [list $net {*}[$inst getLocation] [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
    }
    return $nets
}

# Late arrivals at the registers behind a clock gate
proc gated_arrivals {gate} {
    set arrivals {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]} {
                lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
            }
        }
    }
    return $arrivals
}

# The tree net within reach of a place whose arrival, with the way from
# its driver and one buffer, comes nearest the aim
proc nearest_feed {nets x y aim reach wire_ps buffer_ps} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set chosen ""
    foreach entry $nets {
        lassign $entry net net_x net_y arrival
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
        if {$distance > $reach} continue
        set miss [expr {abs($arrival + $distance * $wire_ps + $buffer_ps - $aim)}]
        if {$chosen eq "" || $miss < $best} {
            set chosen [list $net $arrival $distance]
            set best $miss
        }
    }
    return $chosen
}

# The net takes its own name, since sign-off's parasitics reader takes a
# net named like an instance for that instance's pin and drops its wire.
proc new_clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# A new buffer at a clock pin, fed from the tree net that suits the aim.
# A pin far from the tree gets a relay buffer at relay_y first, straight
# below it, so that the long wire between the two carries one load.
proc hang_clock_pin {iterm name master nets aim reach wire_ps buffer_ps {relay_y ""}} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set box   [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set feed_y $pin_y
    set feed_aim $aim
    if {$relay_y ne ""} {
        set feed_y $relay_y
        set feed_aim [expr {$aim - $buffer_ps - abs($pin_y - $relay_y) / $dbu * $wire_ps}]
    }
    set chosen [nearest_feed $nets $pin_x $feed_y $feed_aim $reach $wire_ps $buffer_ps]
    if {$chosen eq ""} { error "clock_tree_done.tcl: no clock net within $reach um of $name" }
    lassign $chosen feed arrival distance

    set input $feed
    if {$relay_y ne ""} { set input [new_clock_buffer ${name}_clock_relay $master $feed $pin_x $relay_y] }
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} { $iterm disconnect }
    $iterm connect [new_clock_buffer ${name}_clock_buffer $master $input $pin_x $pin_y]
    puts [format "Clock pin: %s fed from %s, which arrives at %.1f ps, %.1f um away, aim %.1f%s" \
              $name [$feed getName] $arrival $distance $feed_aim [expr {$relay_y ne "" ? " at the relay" : ""}]]
    return $old_net
}

# Tree buffers left without a load go, up to the root.
proc drop_unloaded {nets} {
    set block [ord::get_db_block]
    set names [lsort -unique [lmap net $nets { expr {$net eq "NULL" ? [continue] : [$net getName]} }]]
    while {[llength $names]} {
        set names [lassign $names name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        lappend names [[[$driver findITerm A] getNet] getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

# The tree builder hangs each gate on a leaf, and the registers behind
# the wide gates came late: the 256 landing registers up to 100 ps after
# the mean of the top's flops. A gate whose registers are late by more
# than top_gate_tolerance is fed from the tree net near it that arrives
# that much earlier.
set top_mean [top_flop_mean $top_clock_port]
set nets [tree_nets $top_clock_port]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates [$inst getName] }
}
set gates_moved 0
foreach gate $gates {
    set inst [$block findInst $gate]
    set clock_pin [$inst findITerm CLK]
    if {![ungated [$clock_pin getNet] $top_clock_port]} continue
    set arrivals [gated_arrivals $inst]
    if {![llength $arrivals]} continue
    set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $top_mean}]
    if {$late <= $top_gate_tolerance} continue
    set aim [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $late}]
    lassign [$inst getLocation] x y
    set chosen [nearest_feed $nets $x $y $aim $top_gate_reach $top_clock_wire_ps_per_um 0.0]
    if {$chosen eq ""} continue
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [lindex $chosen 0]
    drop_unloaded [list $old_net]
    incr gates_moved
    puts [format "Clock gate: %s, registers %.1f ps late, now fed from %s" [$inst getName] $late [[lindex $chosen 0] getName]]
}
puts "Clock gates: $gates_moved fed earlier"
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Tile clock pins
# ----------------------------------------------------------------------

# The tree builder led the clock of tile row 1 along the channel between
# the rows from a single buffer, and those tiles' flops came up to 680 ps,
# 165 ps after the top's. Each tile gets a buffer of its own at its clock
# pin, fed so that its flops, behind the view's insertion delay, meet the
# mean of the top's flops. Tile row 1 is fed through a relay at the top of
# the band, straight below its pin, and a wire over tile row 0.
source [file join [file dirname [info script]] clock_balance.tcl]
set tile_lib   [lsearch -inline -glob $::env(SLOW_LIB_FILES) *quagga_tile_slow.lib]
set tile_aim   [expr {[top_flop_mean $top_clock_port] - $top_clock_late_derate * [table_value [clock_tree_path $tile_lib] $top_tile_clock_slew]}]
set nets       [tree_nets $top_clock_port]
set tile_master [[ord::get_db] findMaster $top_tile_clock_buffer]
set relay_y     [expr {round(($top_band - $top_tile_halo - 1.0) * $dbu)}]
set left {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $top_tile_master} continue
    set row_one [expr {[lindex [$inst getLocation] 1] > round($top_band * $dbu)}]
    lappend left [hang_clock_pin [$inst findITerm clk] [$inst getName] $tile_master $nets $tile_aim \
                      $top_tile_clock_reach $top_clock_wire_ps_per_um $top_clock_buffer_ps \
                      [expr {$row_one ? $relay_y : ""}]]
}
drop_unloaded $left
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------
# L/D SRAM clock
# ----------------------------------------------------------------------

# The SRAM is fed the same way, top_sram_clock_lead ahead of the top's
# flops. Hung near the root, as in the tile, it was clocked 360 ps early,
# and its read data missed hold by 180 ps.
set sram_aim [expr {[top_flop_mean $top_clock_port] - $top_sram_clock_lead}]
set nets [tree_nets $top_clock_port]
set sram_master [[ord::get_db] findMaster $top_sram_clock_buffer]
foreach sram_name $::top_sram_clocks {
    hang_clock_pin [[$block findInst $sram_name] findITerm $top_sram_clock_pin] $sram_name $sram_master \
        $nets $sram_aim $top_sram_clock_reach $top_clock_wire_ps_per_um $top_clock_buffer_ps
}
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Repair with the port budgets of the built tree
# ----------------------------------------------------------------------

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] .. tile stage_report.tcl]
source [file join [file dirname [info script]] .. tile timing_report.tcl]
stage_report 4_1_cts
timing_report 4_1_cts

# Balance of the top's registers to the tiles' flops
clock_balance 4_1_cts $top_tile_master $tile_lib $top_clock_late_derate
