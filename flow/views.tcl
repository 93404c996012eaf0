set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_stage final

set view_dir $build_dir/views
file mkdir $view_dir

# NETLIST, ABSTRACT AND CONSTRAINTS
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $view_dir/$design.v
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
write_sdc $view_dir/$design.$mode.sdc
