# ----------------------------------------------------------------------
# scan_swap.tcl  Plain flops replaced by the kit's scan flops
# ----------------------------------------------------------------------
#
# DFFHQNx1-3 become SDFHx1-3 of the same flavour. Like the plain flop,
# SDFH has only an inverted output: with SE low QN is the complement of D,
# and with SE high the complement of SI, so each stage of a chain inverts.
# The swap keeps the instance name. SE goes to scan_en. Until the chains
# are stitched by location after global placement, each SI reads the
# flop's own QN, so that no pin is left open.

source [file join [file dirname [info script]] floorplan_targets.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap.tcl: no port scan_en" }
set scan_enable [$scan_enable getNet]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set twin ""
    foreach {plain scan} $tile_scan_swap {
        if {[string match ${plain}_ASAP7_75t_* $name]} { set twin [string map [list $plain $scan] $name] }
    }
    if {$twin eq ""} continue

    # Nets of the signal pins, by pin name
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }

    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    if {![dict exists $nets QN]} {
        dict set nets QN [odb::dbNet_create $block ${inst_name}_qn]
        [$inst findITerm QN] connect [dict get $nets QN]
    }
    [$inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# Left plain flops would miss the chains.
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "scan_swap.tcl: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
puts "Scan swap: $swapped flops"
