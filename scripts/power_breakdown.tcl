set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/blondin_sr.tcl

if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL power breakdown: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file readable $path]} {
        puts "FAIL power breakdown: $name $path is missing"
        exit 1
    }
    return $path
}

set def_file [input_file BREAKDOWN_DEF]
set spef_file [input_file BREAKDOWN_SPEF]
set activity_file [input_file BREAKDOWN_ACTIVITY]
set sdc_file [input_file BREAKDOWN_SDC]
set output [setting BREAKDOWN_OUTPUT]
file mkdir [file dirname $output]

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
foreach library [setting LIB_FILES] {
    if {![file readable $library]} {
        puts "FAIL power breakdown: library $library is missing"
        exit 1
    }
    read_liberty $library
}
read_def $def_file
read_sdc $sdc_file
read_spef $spef_file
set_propagated_clock [all_clocks]

# ACTIVITY
# A waveform of the testbench, or the per-pin activity script of the sign-off
# workload run, which sets every pin.
if {[file extension $activity_file] eq ".vcd"} {
    read_vcd -scope blondin_sr_tb/dut $activity_file
    sta::with_output_to_variable annotation { report_activity_annotation }
    if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
        puts "FAIL power breakdown: cannot read the annotation report of $activity_file"
        exit 1
    }
    set share [expr {100.0 * $annotated / ($annotated + $missing)}]
    if {$share < 95.0} {
        puts "FAIL power breakdown: $activity_file annotates only [format %.1f $share] % of the pins"
        exit 1
    }
} else {
    # The script sets each pin in transitions a second through setters that
    # this build lacks, so they are given here over set_power_activity, whose
    # density is in the session's time unit.
    namespace eval ::so {}
    set seconds [sta::time_ui_sta 1.0]
    proc sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * $::seconds}] -duty $duty
    }
    proc sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * $::seconds}] -duty $duty
    }
    source $activity_file
    set share 100.0
}

# SESSION TOTAL
sta::with_output_to_variable text { report_power -digits 6 }
set number {([-+0-9.eE]+)}
foreach group {Total Macro Pad} {
    if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $text -> internal switching leak total]} {
        puts "FAIL power breakdown: no $group line in the power report"
        exit 1
    }
    dict set report $group $total
}
puts $text

# INSTANCE POWER
set scene [sta::cmd_scene]
set flops {}
set table [open $output.power.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
        continue
    }
    set cell [get_property $instance ref_name]
    lassign [sta::instance_power $instance $scene] internal switching leakage
    if {$internal == 0.0 && $switching == 0.0 && $leakage == 0.0} {
        continue
    }
    set name [string map {\\ {}} [get_full_name $instance]]
    puts $table "$name\t$cell\t$internal\t$switching\t$leakage"
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $cell]} {
        lappend flops $instance
    }
}
close $table

# FLOP CLOCK PINS
# With the data, scan and output pins held still at their own duty cycle, a
# flop's internal power is what its clock pin alone causes.
# Every duty is read before the first pin is set, because each change makes
# the next read propagate the activity of the whole design again.
set held {}
foreach instance $flops {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin lib_pin_name] in {D SI SE Q QN}} {
            lappend held $pin [lindex [get_property $pin activity] 1]
        }
    }
}
foreach {pin duty} $held {
    set_power_activity -pins $pin -density 0 -duty $duty
}
set table [open $output.clock.tsv w]
puts $table "instance\tclock_internal_w"
foreach instance $flops {
    set name [string map {\\ {}} [get_full_name $instance]]
    puts $table "$name\t[lindex [sta::instance_power $instance $scene] 0]"
}
close $table

# CONNECTIVITY
# One line a net: its name, then drivers and loads as instance:pin, ports as
# @port.
set table [open $output.nets.tsv w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend drivers $pin
        } else {
            lappend loads $pin
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers @[$bterm getName]
        } else {
            lappend loads @[$bterm getName]
        }
    }
    puts $table [string map {\\ {}} "[$net getName]\t[join $drivers { }]\t[join $loads { }]"]
}
close $table

set summary [open $output.summary w]
puts $summary "total_w [dict get $report Total]"
puts $summary "macro_w [dict get $report Macro]"
puts $summary "pad_w [dict get $report Pad]"
puts $summary "annotated_percent $share"
puts $summary "activity $activity_file"
puts $summary "def $def_file"
puts $summary "spef $spef_file"
puts $summary "sdc $sdc_file"
close $summary
puts "power breakdown: [llength $flops] flops, session total [dict get $report Total] W"
