# One session for each corner, since with several corners loaded the fast
# view takes the slow clock-to-output and hides hold at the next level.
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
set clock_tree_built 1
set view_threads [thread_count]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $view_threads

set view_dir $build_dir/views
set model_sdc_dir $view_dir/model_sdc_$view_corner
file mkdir $model_sdc_dir

# CONSTRAINTS FOR THE MODEL
# The model would count the slow library's port driver into every arc, so it
# is timed from a copy of the constraints without set_driving_cell. The
# hand-off SDC keeps the driver, so the SoC counts it once.
foreach file [glob $root_dir/constraints/*.sdc] {
    set input [open $file r]
    set lines [split [read $input] \n]
    close $input
    set output [open $model_sdc_dir/[file tail $file] w]
    foreach line $lines {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $output $line
        }
    }
    close $output
}

read_db $build_dir/final.odb
read_spef $view_dir/${design}_$view_corner.spef
read_sdc $model_sdc_dir/func.sdc

write_timing_model -library_name ${design}_$view_corner $view_dir/${design}_$view_corner.lib
file delete -force $model_sdc_dir
