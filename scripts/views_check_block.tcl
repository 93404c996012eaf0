set corners [list $::env(CHECK_CORNER)]
set clock_tree_built 1
set check_threads [thread_count]
source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count $check_threads
source [file join [file dirname [info script]] port_timing.tcl]

# The block as it was signed off: the final layout, the extraction of its
# last stage and the constraints themselves, in the timer that sign-off
# uses. The layout tool's own timer put one cell's output slew 3 ps apart
# from it, 1 ps of hold on an APB input, which the comparison with the
# hand-off views would charge to the constraints.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build_dir/final.def
read_spef $build_dir/final.spef
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set grade_suffix [dict get {standard "" fast _fast} $::env(CHECK_GRADE)]
read_mode_constraints [file normalize $::env(CHECK_CONSTRAINTS)/$mode$grade_suffix.sdc] $mode \
    $::env(CHECK_DIR)/sdc_block_${mode}_$corner

write_port_slacks $::env(CHECK_DIR)/ports_block_${mode}_$corner.txt
