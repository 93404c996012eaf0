source [file join [file dirname [info script]] handoff_ports.tcl]
source [file join [file dirname [info script]] port_timing.tcl]

set design blondin_sr
set view_dir $::env(CHECK_VIEWS)
set check_dir $::env(CHECK_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set grade_suffix [dict get {standard "" fast _fast} $::env(CHECK_GRADE)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]

# WRAPPER
# The model stands as one instance in a top of the same ports, as it will
# in the SoC.
set ports [handoff_ports $view_dir/$design.v]
set declarations {}
set connections {}
foreach port $ports {
    lassign $port name direction
    set bus [regsub {\[\d+\]$} $name {}]
    if {[regexp {\[(\d+)\]$} $name -> bit]} {
        dict lappend widths $bus $bit
    } else {
        dict set widths $bus {}
    }
    dict set directions $bus $direction
}
dict for {bus bits} $widths {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  [dict get $directions $bus] $range$bus;"
    lappend connections ".$bus\($bus\)"
}
set wrapper $check_dir/wrapper.v
set output [open $wrapper w]
puts $output "module ${design}_top ([join [dict keys $widths] {, }]);"
puts $output [join $declarations \n]
puts $output "  $design u_$design ([join $connections {, }]);"
puts $output "endmodule"
close $output

# MODEL AND HAND-OFF CONSTRAINTS
# The kit's buffer library serves the port driver that the constraints name.
read_liberty $view_dir/$::env(CHECK_MODEL)
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_verilog $wrapper
link_design ${design}_top
read_sdc $view_dir/${design}_$mode${grade_suffix}_$corner.sdc

write_port_slacks $check_dir/ports_model_${mode}_$corner.txt
puts "model: $::env(CHECK_MODEL) read with ${design}_$mode${grade_suffix}_$corner.sdc"
