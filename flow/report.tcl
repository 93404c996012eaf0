if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
} else {
    set stage placed
}

# From the clock tree on, both corners are timed with the tree propagated.
if {$stage in {cts route final}} {
    set corners {slow fast}
    set clock_tree_built 1
}
source [file join [file dirname [info script]] setup.tcl]
read_stage $stage
if {$stage in {route final}} {
    extract_stage $report_dir/${stage}_$mode.spef
} else {
    estimate_parasitics -placement
}
report_stage ${stage}_$mode
