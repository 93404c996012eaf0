set corners [list $::env(CHECK_CORNER)]
set clock_tree_built 1
set check_threads [thread_count]
source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count $check_threads
source [file join [file dirname [info script]] port_timing.tcl]

# The block as it was closed: the final database, the extraction of its last
# stage and the constraints themselves.
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
read_sdc $root_dir/constraints/func.sdc

write_port_timing $::env(CHECK_DIR)/arcs_block_$::env(CHECK_CORNER).txt
