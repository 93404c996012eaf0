# One session for each corner, since with several corners loaded the fast
# view takes the slow clock-to-output and hides hold at the next level.
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set view_dir $build_dir/views
file mkdir $view_dir/sdc

# CONSTRAINTS FOR THE VIEW
# The model would count the slow library's port driver into every arc, so it
# is timed from a copy of the constraints without set_driving_cell.
foreach file [glob $root_dir/constraints/*.sdc] {
    set input [open $file r]
    set lines [split [read $input] \n]
    close $input
    set output [open $view_dir/sdc/[file tail $file] w]
    foreach line $lines {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $output $line
        }
    }
    close $output
}
set sdc_file $view_dir/sdc/$mode.sdc
read_stage final

# PARASITICS
# The kit has one set of extraction rules, so the slow and fast files hold
# the same extraction.
extract_stage $view_dir/${design}_$view_corner.spef

write_timing_model -library_name ${design}_$view_corner $view_dir/${design}_$view_corner.lib
