# REFERENCE CELLS
# Names of release 1.1's registers that the ECO joins, and patterns of the
# new registers as the patched netlist names them.
set reference_register {u_output_store.vout_data[0]$_SDFF_PP0_}   ;# new cells start here
set reset_registers {u_reset_sync.stage2$_DFF_P_ u_reset_sync.stage3$_DFF_P_}   ;# rst is high unless both are
set cmd_write_register {u_regs.cmd_write$_DFF_P_}
set answer_register {u_regs.ack_rdata[%d]$_SDFF_PP0_}
set error_register {u_regs.ack_slverr$_SDFF_PP0_}
set decode_sibling {u_regs.sel_id$_DFF_P_}
set sel_crc_register {u_regs.sel_output_crc$_DFF_P_}
set sel_frames_register {u_regs.sel_output_frames$_DFF_P_}
set crc_register {u_output_crc.output_crc[%d]$_SDFFE_PP0P_}
set frames_register {u_output_crc.output_frames[%d]$_SDFFE_PP0P_}

# PLACEMENT
# About 100 um2 of new cells. The rows east of the output SRAM strips, beside
# the vout_data registers, are about 40% free there.
set crc_box {280.5 90.0 306.0 150.0}      ;# um, x and y low, then high

# BOUNDARY
set tap_buffer BUFx2_ASAP7_75t_R

# CLOCK BRANCH
set video_gate u_gate_video.              ;# new gates on the video clock
set clock_tap_levels 3                    ;# buffers above the reference register's clock pin
set clock_cluster 12                      ;# flops per leaf buffer, as the output registers have
set clock_leaf_buffer BUFx4_ASAP7_75t_R

# REPAIR
# With 15 ps, as the block has, the first sign-off run read 8.9 ps of hold at
# FF on a new scan link and 12 to 13 ps on the output count, where the
# router's timer had 15 ps. The new logic gets 25 ps, after which the worst
# hold path is the start's own.
set crc_hold_margin 25                    ;# ps, at FF

# SCAN
# Pattern of new flops and the number of chains they are spread over.
set scan_segments {
    u_output_crc.* 2
    u_regs.*       1
}

# REPORTS
proc report_eco_timing {title} {
    foreach scene [lmap scene [get_scenes] {get_name $scene}] {
        puts "$title: scene $scene"
        report_checks -path_delay max -scenes $scene -format end -group_path_count 1
        report_checks -path_delay min -scenes $scene -format end -group_path_count 1
    }
}

# Clock arrival in the first scene of mission mode, the slow corner.
proc report_eco_clock {} {
    set_mode func
    foreach scene {slow} {
        foreach {label pattern} {"new unit" u_output_crc.* "output registers" u_output_store.vout_*} {
            set arrivals {}
            foreach cell [get_cells $pattern] {
                if {![string match SDFH* [get_property $cell ref_name]]} {
                    continue
                }
                set pin [get_pins -of_objects $cell -filter "name == CLK"]
                lappend arrivals [get_property $pin arrival_max_rise]
            }
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            puts [format "eco: %s clock at %s flops of the %s: mean %.1f ps, %.1f to %.1f ps" $scene \
                [llength $arrivals] $label $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        }
    }
}
