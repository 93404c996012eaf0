set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/blondin_sr.tcl

if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set def_file $root_dir/build/$design/placed.def
if {[info exists ::env(PICTURE_DEF)]} {
    set def_file $::env(PICTURE_DEF)
}
set image $root_dir/doc/layout_placed.png
if {[info exists ::env(PICTURE_FILE)]} {
    set image $::env(PICTURE_FILE)
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

# Supply nets and channel blockages hide the placement, so the picture shows
# the macros, the pins and either the placement density or, once the block is
# routed, its signal wires.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set options {}
foreach item {Nets/Power Nets/Ground Blockages/Placement} {
    lappend options -display_option [list $item false]
}
if {!$routed} {
    lappend options -display_option [list {Heat Maps/Placement Density} true]
}
save_image {*}$options -width 600 $image
