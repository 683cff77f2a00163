# ----------------------------------------------------------------------
# global_place_done.tcl  Scan enable tree, reports and DEF
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] scan_enable.tcl]

# Later repair would merge and rebuffer the tree by timing alone, which
# left 64 loads on one net and nine levels after routing. The tile keeps
# its tree as built, with ample slack on scan_en.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match scan_enable_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
}

source [file join [file dirname [info script]] stage_report.tcl]
stage_report 3_3_place_gp
