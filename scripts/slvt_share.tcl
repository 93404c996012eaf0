set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/blondin_sr.tcl

if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "FAIL slvt share: no DEF given in CHECK_DEF"
    exit 1
}
set def_file $::env(CHECK_DEF)
set limit 28.0                       ;# percent of cells, from the specification

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

# COUNT
# Fill, decap and tap cells have no function and are left out, as are the
# SRAMs.
set counts {R 0 L 0 SL 0}
set physical 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr counts $vt
}
if {[llength $unknown] > 0} {
    puts "FAIL slvt share: [llength $unknown] cells of no known threshold, such as [lindex $unknown 0]"
    exit 1
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
    puts "FAIL slvt share: no standard cells in $def_file"
    exit 1
}

# REPORT
puts "$def_file: $cells cells, $physical fill, decap and tap cells left out"
foreach {vt name} {R RVT L LVT SL SLVT} {
    puts [format "%-5s %7d  %5.2f %%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share <= $limit} {
    puts [format "PASS slvt share: %.2f %% of cells, limit %.0f %%" $share $limit]
} else {
    puts [format "FAIL slvt share: %.2f %% of cells, limit %.0f %%" $share $limit]
    exit 1
}
