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
# Every timing step runs at the slow corner (SS, 0.63 V, 100 C). The SRAMs
# have a typical view only, which the constraints derate.
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macro_masters {
    lappend cell_lefs $lef_dir/$macro.lef
}

# Constraints of the mode under study, func unless MODE says otherwise.
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode func
}
set sdc_file $root_dir/constraints/$mode.sdc

proc read_stage {stage} {
    global build_dir sdc_file dont_use_cells platform_dir
    read_db $build_dir/$stage.odb
    read_sdc $sdc_file
    set_dont_use $dont_use_cells
    source $platform_dir/setRC.tcl
    # The platform gives the grid layers no resistance, which stops the
    # drop analysis, so they take the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc write_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}
