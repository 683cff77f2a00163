# ----------------------------------------------------------------------
# check_floorplan.tcl  Placed tile held to its floorplan and scan targets
# ----------------------------------------------------------------------
#
# Run by OpenROAD with CHECK_DEF, CHECK_LEFS, CHECK_CONFIG (the layout
# settings) and CHECK_TARGETS (the targets file). Each item prints PASS
# or FAIL, and any FAIL, or an item that cannot be judged, ends the run
# with exit status 1.

set failures 0
proc result {item ok detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

foreach name {CHECK_DEF CHECK_LEFS CHECK_CONFIG CHECK_TARGETS} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
}
source $::env(CHECK_TARGETS)

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc box_text {box} {
    format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a_x0 a_y0 a_x1 a_y1 b_x0 b_y0 b_x1 b_y1} {
    expr {$a_x0 < $b_x1 && $b_x0 < $a_x1 && $a_y0 < $b_y1 && $b_y0 < $a_y1}
}

# ----------------------------------------------------------------------
# Layout settings
# ----------------------------------------------------------------------

set settings {}
set config [open $::env(CHECK_CONFIG) r]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(\S+)} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config

# The top's targets name its own items, which a file of their own checks.
if {[info exists top_tile_master]} {
    source [file join [file dirname [info script]] check_floorplan_top.tcl]
}

foreach {key target} [list MIN_ROUTING_LAYER $tile_min_layer MAX_ROUTING_LAYER $tile_max_layer] {
    set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
    result "settings $key" [expr {$value eq $target}] "$value, target $target"
}

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

set core_width  [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set aspect      [expr {$core_height / $core_width}]
result outline [expr {abs($aspect - $tile_aspect) <= 0.02 * $tile_aspect}] \
    [format "core %.3f x %.3f um, height over width %.3f, target %.2f" $core_width $core_height $aspect $tile_aspect]

set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
                  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set margins_ok 1
foreach margin $margins {
    if {abs($margin - $tile_margin) > 0.001} { set margins_ok 0 }
}
result margins $margins_ok "west, south, east, north [join [lmap m $margins {format %.3f $m}] {, }] um, target $tile_margin"

set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}

# Legalized when nearly every placed cell sits on a site of a row
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set on_sites 0
set placed 0
foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    incr placed
    lassign [$inst getLocation] x y
    if {($x - [$core xMin]) % $site_width == 0 && ($y - [$core yMin]) % $row_height == 0} { incr on_sites }
}
set legalized [expr {$placed > 0 && $on_sites >= 0.99 * $placed}]

# The outline is sized at the target; repair and the tree may add up to
# ten points before routing, and fewer than three points less means the
# outline is too large for the netlist.
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result utilization [expr {$utilization >= $tile_utilization - 0.03 && $utilization <= $tile_utilization + 0.10}] \
    [format "%.1f%% (cells %.0f um2, SRAM %.0f um2), target %.0f%%, allowed %.0f%% to %.0f%%" \
         [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $tile_utilization}] \
         [expr {100 * $tile_utilization - 3}] [expr {100 * $tile_utilization + 10}]]

# ----------------------------------------------------------------------
# SRAM
# ----------------------------------------------------------------------

set srams [lmap inst $macros { expr {[[$inst getMaster] getName] eq $tile_sram_master ? $inst : [continue]} }]
result "sram count" [expr {[llength $srams] == 1 && [llength $macros] == 1}] \
    "[llength $srams] $tile_sram_master of [llength $macros] macros, target 1"

foreach sram $srams {
    set box [$sram getBBox]
    set name [$sram getName]

    result "sram orientation" [expr {[$sram getOrient] eq $tile_sram_orient}] \
        "$name [$sram getOrient], target $tile_sram_orient (pins facing east)"
    result "sram fixed" [expr {[$sram getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "$name [$sram getPlacementStatus]"
    result "sram west side" [expr {[$box xMin] == [$core xMin]}] \
        "$name [box_text $box], core west edge [format %.3f [um [$core xMin]]]"
    result "sram inside core" [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                                     [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        "$name [box_text $box], core [box_text $core]"

    # On the manufacturing grid, and with the M4 pins on their tracks
    set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
    set m4_pitch [[$tech findLayer M4] getPitchY]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && [$box yMin] % $m4_pitch == 0}]
    result "sram grid" $on_grid "$name origin [format "%.3f %.3f" [um [$box xMin]] [um [$box yMin]]], M4 pitch [um $m4_pitch]"

    # Keep-out: no row and no cell within the halo
    set halo [expr {round($tile_sram_halo * $dbu)}]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set rows_in 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[overlaps $x0 $y0 $x1 $y1 [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]} { incr rows_in }
    }

    # Cells count once legalized: global placement may still overlap
    # the halo, and legalization keeps to the rows, which must not.
    set cells_in {}
    foreach inst $cells {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set cell_box [$inst getBBox]
        if {[overlaps $x0 $y0 $x1 $y1 [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]} {
            lappend cells_in [$inst getName]
        }
    }
    if {$legalized} {
        result "sram keep-out" [expr {$rows_in == 0 && [llength $cells_in] == 0}] \
            "$rows_in rows and [llength $cells_in] cells within $tile_sram_halo um[expr {[llength $cells_in] ? ", such as [lindex $cells_in 0]" : ""}]"
    } else {
        result "sram keep-out" [expr {$rows_in == 0}] \
            "$rows_in rows within $tile_sram_halo um; cells not legalized yet ([llength $cells_in] in the halo)"
    }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set edge_y [expr {$tile_pin_edge eq "bottom" ? [$die yMin] : [$die yMax]}]
set misplaced {}
set signal_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set layers {}
    set boxes {}
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            lappend layers [[$shape getTechLayer] getName]
            lappend boxes $shape
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach layer $layers { dict set supply_layers $layer 1 }
        continue
    }
    incr signal_pins
    if {![llength $boxes]} {
        lappend misplaced "$name unplaced"
        continue
    }
    foreach shape $boxes layer $layers {
        set on_edge [expr {$tile_pin_edge eq "bottom" ? [$shape yMin] == $edge_y : [$shape yMax] == $edge_y}]
        if {!$on_edge || $layer ne $tile_pin_layer} {
            lappend misplaced "$name on $layer at [box_text $shape]"
        }
    }
    if {$name eq $tile_clock_port} {
        set shape [lindex $boxes 0]
        set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
        set offset [um [expr {abs(([$shape xMin] + [$shape xMax]) / 2.0 - $centre)}]]
        result "clock pin" [expr {$offset <= $tile_clock_window}] \
            [format "%s %.3f um from the centre of the %s edge, allowed %.1f" $name $offset $tile_pin_edge $tile_clock_window]
    }
}
result "pins side" [expr {[llength $misplaced] == 0}] \
    "[expr {$signal_pins - [llength $misplaced]}] of $signal_pins signal pins on the $tile_pin_edge edge on $tile_pin_layer[expr {[llength $misplaced] ? "; off: [join [lrange $misplaced 0 4] {; }]" : ""}]"
result "supply pins" [expr {[dict keys $supply_layers] eq [list $tile_supply_layer]}] \
    "on [expr {[dict size $supply_layers] ? [join [dict keys $supply_layers] {, }] : "no layer"}], target $tile_supply_layer"

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# Read from the DEF's wiring, since the database gives no Tcl access to
# the shapes of a routed net: each ROUTED, FIXED, COVER or NEW names the
# layer of the segment that follows.
set top_level [[$tech findLayer $tile_max_layer] getRoutingLevel]
set high {}
set def_channel [open $::env(CHECK_DEF) r]
set net_name ""
set in_nets 0
while {[gets $def_channel line] >= 0} {
    if {[regexp {^\s*(SPECIALNETS|NETS)\s+\d+} $line]} { set in_nets 1; continue }
    if {[regexp {^\s*END\s+(SPECIALNETS|NETS)} $line]} { set in_nets 0; continue }
    if {!$in_nets} continue
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} { set net_name $name }
    foreach {match layer_name} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line] {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            lappend high "$net_name on unknown layer $layer_name"
        } elseif {[$layer getRoutingLevel] > $top_level} {
            lappend high $net_name
        }
    }
}
close $def_channel
result "routing layers" [expr {[llength $high] == 0}] \
    "[llength [lsort -unique $high]] nets above $tile_max_layer"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_in  [lmap b [$block getBTerms] { expr {[string match {scan_in*} [$b getName]] ? $b : [continue]} }]
set scan_out [lmap b [$block getBTerms] { expr {[string match {scan_out*} [$b getName]] ? $b : [continue]} }]
result "scan ports" [expr {[llength $scan_in] == $tile_scan_chains && [llength $scan_out] == $tile_scan_chains}] \
    "[llength $scan_in] scan inputs and [llength $scan_out] scan outputs, target $tile_scan_chains each"

# The net's source, looked for back through buffers and inverters, which
# repair puts into long nets; an odd count of inverters is named.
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

# The clock port behind a flop, back through the tree's buffers,
# inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$cell findITerm A] getNet]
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
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { lappend plain [$inst getName] }
    if {![string match SDF* $master]} continue
    lappend flops $inst
    if {[source_of [[$inst findITerm SE] getNet]] ne "port scan_en"} { lappend enable_off [$inst getName] }

    # Scan input source: the flop itself until stitched, else the
    # previous flop's output or a scan input port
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

# The enable's buffer tree, level by level from the port
set enable_port [$block findBTerm scan_en]
set tree_nets [expr {$enable_port eq "NULL" ? {} : [list [$enable_port getNet]]}]
set tree_levels 0
set widest 0
while {[llength $tree_nets]} {
    set below {}
    foreach net $tree_nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                lappend below [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set tree_nets $below
    incr tree_levels
}
result "scan enable tree" [expr {$tree_levels > 1 && $widest <= $tile_scan_enable_fanout}] \
    "$tree_levels levels of nets, at most $widest loads a net, allowed $tile_scan_enable_fanout"

# Each chain runs from its scan input through SI and QN to its output.
# Every stage inverts, so an odd chain needs one more inverter before
# its output to repeat its input unchanged.
if {$self_fed == [llength $flops]} {
    result "scan chains" 0 "not stitched, each of [llength $flops] flops feeds its own scan input"
} else {
    set ends {}
    foreach port $scan_out {
        dict set ends [source_of [$port getNet]] [$port getName]
    }
    set chains {}
    set lengths {}
    set on_chains 0
    set chains_ok 1
    set mixed {}
    set sync_ends {}
    foreach port $scan_in {
        set source "port [$port getName]"
        set length 0
        set roots {}
        set last ""
        while {[dict exists $next_of $source] && $length <= [llength $flops]} {
            set last [dict get $next_of $source]
            dict set roots [clock_root [$block findInst $last]] 1
            set source "pin $last/QN"
            incr length
        }
        if {[dict size $roots] > 1 || [dict exists $roots ""]} {
            lappend mixed "[$port getName] on [join [lmap root [dict keys $roots] { expr {$root eq "" ? "no clock port" : $root} }] {, }]"
        }
        if {$last ne "" && [regexp $tile_scan_sync_first $last]} { lappend sync_ends "[$port getName] ends on $last" }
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
        if {$length == 0 || $length > $tile_scan_max_flops} { set chains_ok 0 }
        lappend chains "[$port getName] $length flops to $ended"
        lappend lengths $length
        incr on_chains $length
    }
    if {$on_chains != [llength $flops] || $self_fed} { set chains_ok 0 }
    result "scan chains" $chains_ok \
        "[join $chains {, }]; $on_chains of [llength $flops] flops on chains, at most $tile_scan_max_flops a chain"

    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result "scan balance" [expr {$spread <= $tile_scan_balance}] \
        "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], allowed spread $tile_scan_balance"
    result "scan clocks" [expr {[llength $mixed] == 0}] \
        [expr {[llength $mixed] ? "more than one clock port or none: [join $mixed {; }]" : "each chain on one clock port"}]
    result "scan chain ends" [expr {[llength $sync_ends] == 0}] \
        [expr {[llength $sync_ends] ? [join $sync_ends {; }] : "no chain ends on a synchronizer's first stage"}]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures items failed on $::env(CHECK_DEF)"
    exit 1
}
puts "check_floorplan: all items passed on $::env(CHECK_DEF)"
