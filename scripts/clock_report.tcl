set root_dir [file dirname [file dirname [file normalize [info script]]]]
set corners {slow fast}
set clock_tree_built 1
set report_threads [thread_count]
source $root_dir/flow/setup.tcl
set_thread_count $report_threads

set stage final
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
read_stage $stage
if {$stage in {route final}} {
    extract_stage $report_dir/clock_$stage.spef
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# BRANCHES
# A register belongs to the root clock gate that its clock pin traces back
# to, or to the free clock of its port.
set branch_names {u_gate_video video u_gate_net network u_gate_wt weight clk free pclk pclk}

proc branch_of {iterm} {
    global branch_names banked bank_gate
    set banked 0
    set bank_gate ""
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [dict get $branch_names [$port getName]]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set name [lindex [split [$inst getName] .] 0]
            if {[dict exists $branch_names $name]} {
                return [dict get $branch_names $name]
            }
            set banked 1
            if {$bank_gate eq ""} {
                set bank_gate [$inst getName]
            }
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set net [[$inst findITerm A] getNet]
    }
    error "clock_report: [[$iterm getInst] getName] has no clock root"
}

# Midway between early and late arrival of the rising edge at one corner.
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
        error "clock_report: no rising arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set registers {}
foreach clock {clk pclk} {
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm [get_property [get_property $pin liberty_port] name]]
        set branch [branch_of $iterm]
        dict set registers [get_full_name $pin] [list $clock $branch $pin $banked $bank_gate]
    }
}

set report [open $report_dir/clock_$stage.rpt w]
proc output {line} {
    global report
    puts $line
    puts $report $line
}

# INSERTION AND SKEW BY BRANCH
set clock_mean {}
output "Clock arrival by branch at stage $stage (ps, midway between early and late)"
output [format "%-13s %-8s %6s %9s %9s %9s %7s" branch corner sinks earliest mean latest spread]
foreach corner $corners {
    set by_branch {}
    dict for {name entry} $registers {
        lassign $entry clock branch pin gated
        set time [arrival $pin $corner]
        dict lappend by_branch $branch $time
        if {$gated} {
            dict lappend by_branch "$branch bank" $time
        } else {
            dict lappend by_branch "$branch root" $time
        }
        dict lappend by_clock $clock,$corner $time
        dict set register_time $name,$corner $time
    }
    # Registers behind a bank gate and those on the root net of each branch
    # are given apart, since the tree balances the two only coarsely.
    foreach branch {free video network weight pclk} {
      foreach part [list $branch "$branch root" "$branch bank"] {
        if {$part ne $branch && ![dict exists $by_branch "$branch bank"]} {
            continue
        }
        set times [dict get $by_branch $part]
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        output [format "%-13s %-8s %6d %9.1f %9.1f %9.1f %7.1f" $part $corner [llength $times] \
            $earliest [mean $times] $latest [expr {$latest - $earliest}]]
      }
    }
    foreach clock {clk pclk} {
        dict set clock_mean $clock,$corner [mean [dict get $by_clock $clock,$corner]]
    }
}

# PORT REGISTERS
# Registers that capture a video or APB input or drive such an output,
# against the mean arrival of their clock's registers at each corner. Scan
# and test ports are left out, since mission mode holds them.
set port_registers {}
set inputs [get_ports -filter "direction == input" {vin_* apb_*}]
set outputs [get_ports -filter "direction == output" {vout_* apb_* irq}]
foreach end [get_fanout -from $inputs -endpoints_only] {
    set cell [get_cells -of_objects $end]
    foreach pin [get_pins -quiet [get_full_name $cell]/CLK] {
        dict set port_registers [get_full_name $pin] 1
    }
}
foreach start [get_fanin -to $outputs -startpoints_only] {
    if {![get_property $start is_port] && [get_property $start is_register_clock]} {
        dict set port_registers [get_full_name $start] 1
    }
}
output ""
output "Port registers against their clock's mean arrival (ps)"
output [format "%-6s %-8s %6s %9s %9s" clock corner count worst_off register]
foreach clock {clk pclk} {
    foreach corner $corners {
        set count 0
        set worst 0.0
        set worst_name ""
        foreach name [dict keys $port_registers] {
            if {![dict exists $registers $name] || [lindex [dict get $registers $name] 0] ne $clock} {
                continue
            }
            incr count
            set off [expr {[dict get $register_time $name,$corner] - [dict get $clock_mean $clock,$corner]}]
            if {abs($off) > abs($worst)} {
                set worst $off
                set worst_name $name
            }
        }
        output [format "%-6s %-8s %6d %9.1f %s" $clock $corner $count $worst $worst_name]
    }
}

# SRAM CLOCK LEAD
# Lead of each SRAM's clock over its branch and over the registers that
# launch its inputs, at each corner.
output ""
output "SRAM clock lead (ps)"
output [format "%-30s %-8s %-8s %9s %9s %9s" sram branch corner "on branch" "on launch" "on first"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set branch [branch_of [$inst findITerm clk]]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set launchers {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {![get_property $start is_port] && [dict exists $registers [get_full_name $start]]} {
            lappend launchers [get_full_name $start]
        }
    }
    foreach corner $corners {
        set sram_time [arrival [get_pins $name/clk] $corner]
        set branch_times {}
        dict for {register entry} $registers {
            if {[lindex $entry 1] eq $branch} {
                lappend branch_times [dict get $register_time $register,$corner]
            }
        }
        set launch_times [lmap register $launchers {dict get $register_time $register,$corner}]
        output [format "%-30s %-8s %-8s %9.1f %9.1f %9.1f" $name $branch $corner \
            [expr {[mean $branch_times] - $sram_time}] [expr {[mean $launch_times] - $sram_time}] \
            [expr {[tcl::mathfunc::min {*}$launch_times] - $sram_time}]]
    }
}
# BANK GATES AGAINST THE OUTPUT REGISTERS
# CLOCK_BANKS names bank gates, such as u_output_crc.u_gate_crc, whose
# registers are set beside the registers that drive vout_*.
if {[info exists ::env(CLOCK_BANKS)] && $::env(CLOCK_BANKS) ne ""} {
    set groups {}
    foreach start [get_fanin -to [get_ports -filter "direction == output" vout_*] -startpoints_only] {
        if {![get_property $start is_port] && [dict exists $registers [get_full_name $start]]} {
            dict lappend groups vout_registers [get_full_name $start]
        }
    }
    foreach gate $::env(CLOCK_BANKS) {
        dict for {name entry} $registers {
            set bank_gate [string map {\\ {}} [lindex $entry 4]]
            if {$bank_gate eq $gate || [string first $gate. $bank_gate] == 0} {
                dict lappend groups $gate $name
            }
        }
        if {![dict exists $groups $gate]} {
            error "clock_report: no register is clocked through $gate"
        }
    }
    output ""
    output "Bank registers against the output registers (ps)"
    output [format "%-26s %-8s %6s %9s %9s %9s %7s %9s" group corner sinks earliest mean latest spread "mean off"]
    foreach corner $corners {
        set output_mean [mean [lmap name [dict get $groups vout_registers] {dict get $register_time $name,$corner}]]
        dict for {group names} $groups {
            set times [lmap name $names {dict get $register_time $name,$corner}]
            set earliest [tcl::mathfunc::min {*}$times]
            set latest [tcl::mathfunc::max {*}$times]
            output [format "%-26s %-8s %6d %9.1f %9.1f %9.1f %7.1f %9.1f" $group $corner [llength $times] \
                $earliest [mean $times] $latest [expr {$latest - $earliest}] [expr {[mean $times] - $output_mean}]]
        }
    }
}
# ARRIVAL BY STAGE
# The mean clk arrival of the registers split into the stages of their clock
# path: the port, the buffers ahead of the root gates, the root gate, the
# buffers between it and a bank gate, the bank gate, the buffers after the
# last gate, and the wires between all of them.
proc stage_of {inst seen gates} {
    global root_gates
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [expr {[$inst getName] in $root_gates ? "root gate" : "bank gate"}]
    }
    if {$seen == $gates} {
        return "buffers after gates"
    }
    return [expr {$seen == 0 ? "buffers before gates" : "buffers between gates"}]
}

proc add_to {name key value} {
    upvar $name table
    if {[dict exists $table $key]} {
        set value [expr {[dict get $table $key] + $value}]
    }
    dict set table $key $value
}

set stage_corner [lindex $corners 0]
set stage_sum {}
set stage_levels {}
set stage_count 0
set branch_sum {}
set branch_count {}
dict for {name entry} $registers {
    lassign $entry clock branch pin
    if {$clock ne "clk"} {
        continue
    }
    set iterm [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$iterm findITerm CLK]
    set cells {}
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        lappend cells [list $inst $input $driver]
        set net [$input getNet]
    }
    set gates [llength [lsearch -all -glob [lmap cell $cells {[[lindex $cell 0] getMaster] getName}] ICG*]]
    set seen 0
    set times {}
    set port_time [arrival [get_ports clk] $stage_corner]
    set previous $port_time
    set parts [dict create port $port_time]
    foreach cell [lreverse $cells] {
        lassign $cell inst input output
        set in_time [arrival [get_pins [$inst getName]/[[$input getMTerm] getName]] $stage_corner]
        set out_time [arrival [get_pins [$inst getName]/[[$output getMTerm] getName]] $stage_corner]
        add_to parts wires [expr {$in_time - $previous}]
        set stage [stage_of $inst $seen $gates]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            incr seen
        } else {
            dict lappend stage_levels $stage 1
        dict lappend stage_levels $branch,$stage 1
        }
        add_to parts $stage [expr {$out_time - $in_time}]
        set previous $out_time
    }
    set end_time [dict get $register_time $name,$stage_corner]
    add_to parts wires [expr {$end_time - $previous}]
    dict for {stage time} $parts {
        add_to stage_sum $stage $time
        add_to branch_sum $branch,$stage $time
    }
    incr stage_count
    add_to branch_count $branch 1
}
output ""
output "Mean clk arrival of the registers by stage at $stage_corner (ps, midway between early and late; levels in brackets)"
set stages {port "buffers before gates" "root gate" "buffers between gates" "bank gate" "buffers after gates" wires}
set columns {all free video network weight}
output [format "%-24s %14s %14s %14s %14s %14s" stage {*}$columns]
foreach stage [concat $stages total] {
    set row [format "%-24s" $stage]
    foreach column $columns {
        set key [expr {$column eq "all" ? $stage : "$column,$stage"}]
        set count [expr {$column eq "all" ? $stage_count : [dict get $branch_count $column]}]
        set table [expr {$column eq "all" ? $stage_sum : $branch_sum}]
        if {$stage eq "total"} {
            set time 0.0
            foreach part $stages {
                set part_key [expr {$column eq "all" ? $part : "$column,$part"}]
                if {[dict exists $table $part_key]} {
                    set time [expr {$time + [dict get $table $part_key]}]
                }
            }
            append row [format " %14s" [format "%.1f" [expr {$time / $count}]]]
            continue
        }
        set time [expr {[dict exists $table $key] ? [dict get $table $key] / $count : 0.0}]
        set levels [expr {[dict exists $stage_levels $key] ? [llength [dict get $stage_levels $key]] / double($count) : 0.0}]
        append row [format " %14s" [format "%.1f (%.2f)" $time $levels]]
    }
    output $row
}
close $report
