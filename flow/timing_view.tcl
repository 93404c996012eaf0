# One session for each mode and corner, since with several corners loaded
# the fast view takes the slow clock-to-output and hides hold at the next
# level.
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
set clock_tree_built 1
set view_threads [thread_count]
source [file join [file dirname [info script]] setup.tcl]
source [file join $root_dir scripts port_timing.tcl]
set_thread_count $view_threads

set view_dir $build_dir/views

read_db $build_dir/final.odb
read_spef $view_dir/${design}_$view_corner.spef

# CONSTRAINTS FOR THE MODEL
# The model would count the slow library's port driver into every arc, so it
# is timed from a copy of the constraints without set_driving_cell. The
# hand-off SDC keeps the driver, so the SoC counts it once.
read_mode_constraints $sdc_file $mode $view_dir/model_sdc_$mode${grade_suffix}_$view_corner set_driving_cell

# MODEL
# Named like the hand-off SDC of its grade, since the minimum_period arc on
# clk follows the grade's period.
set model ${design}_$mode${grade_suffix}_$view_corner
write_timing_model -library_name $model $view_dir/$model.lib
