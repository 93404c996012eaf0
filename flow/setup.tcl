# PATHS
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

source $flow_dir/blondin_sr.tcl

if {[info exists ::env(BUILD_DIR)]} {
    set build_dir [file normalize $::env(BUILD_DIR)]
} else {
    set build_dir $root_dir/build/$design
}
set report_dir $build_dir/reports
file mkdir $build_dir $report_dir

set_thread_count $threads

# LIBRARIES
# Floorplan and placement time at the slow corner (SS, 0.63 V, 100 C) alone.
# From the clock tree on, a stage sets corners to {slow fast} before it
# sources this file, so that hold is repaired at FF as well. The SRAMs have a
# typical view only, which serves both corners and which the constraints derate.
if {![info exists corners]} {
    set corners slow
}
set corner_tags {slow SS fast FF}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        read_liberty {*}$scene $lib_dir/$macro.lib
    }
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macro_masters {
    lappend cell_lefs $lef_dir/$macro.lef
}

# Constraints of the mode under study, func unless MODE says otherwise. The
# block is laid out once and closed at the fast grade's period (701.46 ps);
# GRADE=standard times a stage at the standard part's 841.75 ps instead.
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode func
}
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "standard"} {
    set grade_suffix ""
} elseif {![info exists ::env(GRADE)] || $::env(GRADE) eq "fast"} {
    set grade_suffix _fast
} else {
    error "GRADE is fast or standard, not $::env(GRADE)"
}
set sdc_file $root_dir/constraints/$mode$grade_suffix.sdc

proc read_stage {stage} {
    global build_dir sdc_file dont_use_cells platform_dir
    read_db $build_dir/$stage.odb
    read_constraints
    set_dont_use $dont_use_cells
    source $platform_dir/setRC.tcl
    # The platform prices clock wires at 51 ohm/um. The tree is routed on M4
    # to M7, and M5 (19 ohm/um) is a fair mean, so the tree is not overbuilt.
    set_wire_rc -clock -layer M5
    # The platform gives the grid layers no resistance, which stops the
    # drop analysis, so they take the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Once the tree stands and both corners are loaded, mission and shift mode
# are timed together, so that repairs see the scan chains and the scan ports
# with their shift budgets, which mission mode leaves out. Mission mode keeps
# the corners' own scenes, and shift mode gets one scene a corner.
proc read_constraints {} {
    global sdc_file root_dir corners corner_tags macro_masters grade_suffix
    if {![info exists ::clock_tree_built] || !$::clock_tree_built || [llength $corners] < 2} {
        read_sdc $sdc_file
        return
    }
    read_sdc -mode func $root_dir/constraints/func$grade_suffix.sdc
    read_sdc -mode shift $root_dir/constraints/shift$grade_suffix.sdc
    foreach corner $corners {
        set tag [dict get $corner_tags $corner]
        set libraries [lmap library [get_libs *_${tag}_*] {get_name $library}]
        define_scene shift_$corner -mode shift -liberty [concat $libraries $macro_masters]
    }
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

# A net held by case analysis gets no slew in the timer, yet sign-off holds
# the scan_en and test_mode trees to their slew limits. They are repaired with
# both ports free, and then held again as the mode constraints hold them
# (0 in mission mode, 1 in shift mode).
proc repair_design_free {} {
    set test_ports [get_ports {scan_en test_mode}]
    foreach mode {shift func} {
        set_mode $mode
        unset_case_analysis $test_ports
    }
    repair_design
    foreach {mode value} {shift 1 func 0} {
        set_mode $mode
        set_case_analysis $value $test_ports
    }
}

# With the shift scenes defined, extract_parasitics leaves the timer without
# the result, so the extraction is written out and read back as SPEF.
proc extract_stage {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

proc write_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# Worst slack at each corner in the log, and the paths in the reports.
proc report_stage {stage} {
    global report_dir
    report_design_area
    report_tns -max
    report_tns -min
    foreach scene [lmap scene [get_scenes] {get_name $scene}] {
        puts "$stage: scene $scene"
        report_checks -path_delay max -scenes $scene -format end -group_path_count 1
        report_checks -path_delay min -scenes $scene -format end -group_path_count 1
        report_checks -path_delay max -scenes $scene -group_path_count 20 -format full_clock_expanded \
            > $report_dir/${stage}_$scene.max.rpt
        report_checks -path_delay min -scenes $scene -group_path_count 20 -format full_clock_expanded \
            > $report_dir/${stage}_$scene.min.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.drv.rpt
}
