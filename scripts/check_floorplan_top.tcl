# ----------------------------------------------------------------------
# check_floorplan_top.tcl  Top items of the floorplan check
# ----------------------------------------------------------------------

# Sourced by check_floorplan.tcl when the targets are the top's, with
# the DEF read, the layout settings parsed and its helpers defined.

# ----------------------------------------------------------------------
# Layout settings
# ----------------------------------------------------------------------

foreach {key target} [list MIN_ROUTING_LAYER $top_min_layer MAX_ROUTING_LAYER $top_max_layer] {
    set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
    result "settings $key" [expr {$value eq $target}] "$value, target $target"
}

# ----------------------------------------------------------------------
# Tiles, channels and band
# ----------------------------------------------------------------------

set tiles {}
set srams {}
set others {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $top_tile_master} {
        lappend tiles $inst
    } elseif {$master eq $top_sram_master} {
        lappend srams $inst
    } elseif {[[$inst getMaster] isBlock]} {
        lappend others $inst
    }
}
set tile_count [expr {$top_tile_columns * $top_tile_rows}]
result "tile count" [expr {[llength $tiles] == $tile_count && [llength $others] == 0}] \
    "[llength $tiles] $top_tile_master and [llength $others] other blocks, target $tile_count"

set misplaced {}
set columns {}
set rows {}
foreach inst $tiles {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $top_tile_orient || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend misplaced "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
    dict set columns [$box xMin] [$box xMax]
    dict set rows [$box yMin] [$box yMax]
}
result "tiles fixed" [expr {[llength $misplaced] == 0}] \
    "[expr {[llength $tiles] - [llength $misplaced]}] of [llength $tiles] fixed in $top_tile_orient[expr {[llength $misplaced] ? "; off: [join $misplaced {; }]" : ""}]"
result "tile grid" [expr {[dict size $columns] == $top_tile_columns && [dict size $rows] == $top_tile_rows}] \
    "[dict size $columns] columns and [dict size $rows] rows, target $top_tile_columns and $top_tile_rows"

# Channels between neighbouring columns and rows
set channels {}
foreach spans [list $columns $rows] {
    set starts [lsort -integer [dict keys $spans]]
    for {set index 1} {$index < [llength $starts]} {incr index} {
        set previous_end [dict get $spans [lindex $starts [expr {$index - 1}]]]
        lappend channels [um [expr {[lindex $starts $index] - $previous_end}]]
    }
}
set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : -1}]
set narrowest [expr {[llength $channels] ? [tcl::mathfunc::min {*}$channels] : -1}]
result channels [expr {[llength $channels] == $top_tile_columns + $top_tile_rows - 2 && $narrowest > 0 && $widest <= $top_channel_max}] \
    [format "%d channels of %.3f to %.3f um, allowed up to %.1f" [llength $channels] $narrowest $widest $top_channel_max]

set band [expr {[dict size $rows] ? [um [expr {[lindex [lsort -integer [dict keys $rows]] 0] - [$die yMin]}]] : -1}]
result band [expr {abs($band - $top_band) < 0.001}] [format "tile row 0 at %.3f um above the south edge, target %.2f" $band $top_band]

# ----------------------------------------------------------------------
# L/D SRAM
# ----------------------------------------------------------------------

result "sram count" [expr {[llength $srams] == 1}] "[llength $srams] $top_sram_master, target 1"
foreach sram $srams {
    set box [$sram getBBox]
    set name [$sram getName]
    result "sram orientation" [expr {[$sram getOrient] eq $top_sram_orient}] \
        "$name [$sram getOrient], target $top_sram_orient (pins facing east)"
    result "sram fixed" [expr {[$sram getPlacementStatus] in {FIRM LOCKED COVER}}] "$name [$sram getPlacementStatus]"
    result "sram south edge" [expr {[$box yMin] == [$core yMin]}] \
        "$name [box_text $box], core south edge [format %.3f [um [$core yMin]]]"
    result "sram in band" [expr {[um [expr {[$box yMax] - [$die yMin]}]] <= $top_band - $top_sram_halo && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}] \
        "$name [box_text $box], band up to [format %.2f $top_band] um less the halo"
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc side_of {name} {
    foreach {side patterns} [list left $::top_west_ports right $::top_east_ports bottom $::top_south_ports] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $side }
        }
    }
    return ""
}
set ::top_west_ports  $top_west_ports
set ::top_east_ports  $top_east_ports
set ::top_south_ports $top_south_ports

# The streams stand beside the band and tile row 0.
set tile_view [[ord::get_db] findMaster $top_tile_master]
set side_top [expr {[$die yMin] + round(($top_band + ($tile_view eq "NULL" ? 0 : [um [$tile_view getHeight]])) * $dbu)}]

set misplaced {}
set signal_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach pin [$bterm getBPins] {
        lappend shapes {*}[$pin getBoxes]
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach shape $shapes { dict set supply_layers [[$shape getTechLayer] getName] 1 }
        continue
    }
    incr signal_pins
    set side [side_of $name]
    if {$side eq "" || ![llength $shapes]} {
        lappend misplaced "$name [expr {$side eq "" ? "has no side" : "unplaced"}]"
        continue
    }
    foreach shape $shapes {
        switch $side {
            left   { set on_edge [expr {[$shape xMin] == [$die xMin] && [$shape yMax] <= $side_top}] }
            right  { set on_edge [expr {[$shape xMax] == [$die xMax] && [$shape yMax] <= $side_top}] }
            bottom { set on_edge [expr {[$shape yMin] == [$die yMin]}] }
        }
        if {!$on_edge} { lappend misplaced "$name off the $side edge at [box_text $shape]" }
    }
    if {$name eq $top_clock_port} {
        set shape [lindex $shapes 0]
        set offset [um [expr {abs(([$shape xMin] + [$shape xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]]
        result "clock pin" [expr {$offset <= $top_clock_window}] \
            [format "%s %.3f um from the centre of the south edge, allowed %.1f" $name $offset $top_clock_window]
    }
}
result "pins side" [expr {[llength $misplaced] == 0}] \
    "[expr {$signal_pins - [llength $misplaced]}] of $signal_pins signal pins on their edge (ql and kv west, gr and sg east, both up to [format %.3f [um $side_top]] um, the rest south)[expr {[llength $misplaced] ? "; off: [join [lrange $misplaced 0 4] {; }]" : ""}]"
result "supply pins" [expr {[dict keys $supply_layers] eq [list $top_supply_layer]}] \
    "on [expr {[dict size $supply_layers] ? [join [dict keys $supply_layers] {, }] : "no layer"}], target $top_supply_layer"

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# Signals stay at or below the top routing layer, and the supply mesh
# alone uses the layers above it. Routed wires are read from the DEF's
# NETS section, since the database gives their shapes only by decoding.
set top_level [[$tech findLayer $top_max_layer] getRoutingLevel]
set channel [open $::env(CHECK_DEF) r]
set text [read $channel]
close $channel
set start [string first "\nNETS " $text]
set end   [string first "\nEND NETS" $text]
set high {}
if {$start >= 0 && $end > $start} {
    foreach entry [split [string range $text $start $end] ";"] {
        if {![regexp {^\s*-\s+(\S+)} $entry -> net_name]} continue
        foreach {whole layer_name} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)} $entry] {
            set layer [$tech findLayer $layer_name]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend high $net_name; break }
        }
    }
}
unset text
set high [lsort -unique $high]
result "routing layers" [expr {[llength $high] == 0}] \
    "[llength $high] signal nets above $top_max_layer[expr {[llength $high] ? ", such as [lindex $high 0]" : ""}]"

set mesh {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} { dict set mesh [[$shape getTechLayer] getName] 1 }
        }
    }
}
set supply_high [lsort [lmap layer [dict keys $mesh] { expr {[[$tech findLayer $layer] getRoutingLevel] > $top_level ? $layer : [continue]} }]]
result "supply mesh" [expr {[llength $supply_high] == 2 && [dict exists $mesh $top_supply_layer]}] \
    "supply straps above $top_max_layer on [expr {[llength $supply_high] ? [join $supply_high {, }] : "no layer"}], target M8 and M9"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Source of a net back through buffers and inverters, with the count of
# inverters odd or even
proc source_of {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set prefix [expr {$inverted ? "inverted " : ""}]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "${prefix}port [$bterm getName]" }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master]} {
            return "${prefix}pin [$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Clock port behind a clock pin, back through gates and the tree
proc clock_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set plain {}
set enable_off {}
set flops {}
set self_fed 0
set next_of {}
set clock_of_flop {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { lappend plain [$inst getName] }
    if {![string match SDF* $master]} continue
    lappend flops $inst
    if {[source_of [[$inst findITerm SE] getNet]] ne "port scan_en"} { lappend enable_off [$inst getName] }
    dict set clock_of_flop [$inst getName] [clock_of [$inst findITerm CLK]]
    set source [source_of [[$inst findITerm SI] getNet]]
    if {$source eq "pin [$inst getName]/QN"} {
        incr self_fed
    } else {
        dict set next_of $source [$inst getName]
    }
}
result "scan flops" [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
    "[llength $flops] scan flops, [llength $plain] plain flops[expr {[llength $plain] ? ", such as [lindex $plain 0]" : ""}]"
result "scan enable" [expr {[llength $enable_off] == 0}] \
    "[expr {[llength $flops] - [llength $enable_off]}] of [llength $flops] scan enables from scan_en[expr {[llength $enable_off] ? ", not [lindex $enable_off 0]" : ""}]"

# The tiles' chains pass straight from the top's ports to the tile pins.
set tile_ports_ok 1
set tile_ports 0
foreach inst $tiles {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^scan_(in|out)\[(\d+)\]$} $pin -> direction bit]} continue
        incr tile_ports
        set tile_index [regsub {^u_tile} [$inst getName] {}]
        set port "scan_$direction\[[expr {6 * $tile_index + $bit}]\]"
        if {$direction eq "in"} {
            if {[source_of [$iterm getNet]] ne "port $port"} { set tile_ports_ok 0 }
        } else {
            set ends [lmap bterm [$block getBTerms] { expr {[$bterm getName] eq $port && [source_of [$bterm getNet]] eq "pin [$inst getName]/$pin" ? 1 : [continue]} }]
            if {![llength $ends]} { set tile_ports_ok 0 }
        }
    }
}
result "tile chains" [expr {$tile_ports_ok && $tile_ports == 2 * 6 * $tile_count}] \
    "$tile_ports tile scan pins, each joined to its own top port"

# The top's chains on scan_in and scan_out from top_scan_first_port up
if {[llength $flops] && $self_fed == [llength $flops]} {
    result "scan chains" 0 "not stitched, each of [llength $flops] flops feeds its own scan input"
} else {
    set ends {}
    foreach port [$block getBTerms] {
        if {[string match {scan_out*} [$port getName]]} { dict set ends [source_of [$port getNet]] [$port getName] }
    }
    set chains {}
    set lengths {}
    set on_chains 0
    set chains_ok 1
    for {set chain 0} {$chain < $top_scan_chains} {incr chain} {
        set port_name "scan_in\[[expr {$top_scan_first_port + $chain}]\]"
        set source "port $port_name"
        set length 0
        set clocks {}
        set last ""
        while {[dict exists $next_of $source] && $length <= [llength $flops]} {
            set last [dict get $next_of $source]
            dict set clocks [dict get $clock_of_flop $last] 1
            set source "pin $last/QN"
            incr length
        }
        set wanted [expr {$length % 2 ? "inverted " : ""}]
        set other  [expr {$length % 2 ? "" : "inverted "}]
        if {[dict exists $ends $wanted$source]} {
            set ended "[dict get $ends $wanted$source] unchanged"
        } elseif {[dict exists $ends $other$source]} {
            set ended "[dict get $ends $other$source] inverted"
            set chains_ok 0
        } else {
            set ended "open"
            set chains_ok 0
        }
        if {$length == 0 || $length > $top_scan_max_flops || [dict size $clocks] != 1} { set chains_ok 0 }
        if {$last ne "" && [regexp $top_scan_sync_first $last]} {
            set ended "$ended, ends on synchronizer stage $last"
            set chains_ok 0
        }
        set clock [join [dict keys $clocks] +]
        lappend chains "$port_name $length $clock flops to $ended"
        dict lappend lengths $clock $length
        incr on_chains $length
    }
    if {$on_chains != [llength $flops] || $self_fed} { set chains_ok 0 }
    result "scan chains" $chains_ok \
        "[join $chains {, }]; $on_chains of [llength $flops] flops on chains, at most $top_scan_max_flops a chain, one clock each"

    set spreads {}
    set balance_ok 1
    dict for {clock counts} $lengths {
        set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
        if {$spread > $top_scan_balance} { set balance_ok 0 }
        lappend spreads "$clock [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts]"
    }
    result "scan balance" $balance_ok "lengths by clock [join $spreads {, }], allowed spread $top_scan_balance"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures items failed on $::env(CHECK_DEF)"
    exit 1
}
puts "check_floorplan: all items passed on $::env(CHECK_DEF)"
exit 0
