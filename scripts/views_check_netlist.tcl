source [file join [file dirname [info script]] port_timing.tcl]

set design blondin_sr
set view_dir $::env(CHECK_VIEWS)
set check_dir $::env(CHECK_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set grade_suffix [dict get {standard "" fast _fast} $::env(CHECK_GRADE)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]

foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_2048x39.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_verilog $view_dir/$design.v
link_design $design
read_spef $view_dir/${design}_$corner.spef
read_mode_constraints $view_dir/${design}_$mode${grade_suffix}_$corner.sdc $mode $check_dir/sdc_netlist_${mode}_$corner

write_port_slacks $check_dir/ports_netlist_${mode}_$corner.txt

set output [open $check_dir/netlist_cells.txt w]
puts $output [llength [get_cells *]]
close $output
