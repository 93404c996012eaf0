set design blondin_sr
set view_dir $::env(CHECK_VIEWS)
set check_dir $::env(CHECK_DIR)
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_2048x39.lef
read_lef $lef_dir/fakeram7_64x256.lef

# The LVS netlist must hold the timing netlist's instances, which the timer
# counted, and the physical cells, with every supply pin connected.
read_verilog $view_dir/${design}_lvs.v
link_design $design

set physical 0
set logic 0
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
        incr physical
    } else {
        incr logic
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
set input [open $check_dir/netlist_cells.txt r]
set timing_cells [string trim [read $input]]
close $input
puts "netlists: timing netlist $timing_cells instances, LVS netlist $logic and $physical fill, decap and tap cells, $open_supplies supply pins open"

set failures {}
if {$logic != $timing_cells} {
    lappend failures "the LVS netlist holds $logic instances besides fill, decap and taps, the timing netlist $timing_cells"
}
if {!$physical} {
    lappend failures "the LVS netlist holds no fill, decap or tap cells"
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins open in the LVS netlist"
}
foreach failure $failures {
    puts "netlists: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "netlists: PASS"
