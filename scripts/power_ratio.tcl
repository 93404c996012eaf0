set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/blondin_sr.tcl

if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL power ratio: $name is not set"
        exit 1
    }
    return $::env($name)
}

# LIMITS
# Standard-cell power over full load, from the specification's targets.
set limits {idle 0.12 bicubic 0.35}

# A release may also bound a mode's standard-cell power in mW.
set ceilings {}
foreach {mode name} {full POWER_FULL_MAX_MW bicubic POWER_BICUBIC_MAX_MW idle POWER_IDLE_MAX_MW} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        dict set ceilings $mode $::env($name)
    }
}

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
foreach library [setting LIB_FILES] {
    read_liberty $library
}
set def_file [setting POWER_DEF]
read_def $def_file
set sdc_file [setting POWER_SDC]
if {![file readable $sdc_file]} {
    puts "FAIL power ratio: constraints $sdc_file are missing"
    exit 1
}
read_sdc $sdc_file
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
    puts "FAIL power ratio: $sdc_file defines no clk"
    exit 1
}
set period_ps [get_property $clock period]

# PARASITICS
# Extracted parasitics when the stage has them, else estimates from the
# placement with ideal clocks.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set_propagated_clock [all_clocks]
    set parasitics "extracted ([file tail $::env(POWER_SPEF)])"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, ideal clocks"
}

# ACTIVITY AND POWER
# A window is NAME=VCD:WEIGHT or NAME=VCD. Windows of one mode with weights are
# averaged by weight, so that full load can be the mean of an active and a
# blanking part of a line. Of windows without a weight the mode takes the
# highest, so that idle is judged on its worse window.
proc window_power {vcd} {
    read_vcd -scope blondin_sr_tb/dut $vcd
    sta::with_output_to_variable annotation { report_activity_annotation }
    if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
        puts "FAIL power ratio: cannot read the annotation report of $vcd"
        exit 1
    }
    set share [expr {100.0 * $annotated / ($annotated + $missing)}]
    if {$share < 95.0} {
        puts "FAIL power ratio: $vcd annotates only [format %.1f $share] % of the pins"
        exit 1
    }
    sta::with_output_to_variable text { report_power -digits 4 }
    set number {([-+0-9.eE]+)}
    foreach group {Total Macro Pad} {
        if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $text -> \
                internal switching leak total]} {
            puts "FAIL power ratio: no $group line in the power report of $vcd"
            exit 1
        }
        dict set report $group [list $total $leak]
    }
    foreach line [split $text "\n"] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro)\s} $line]} {
            puts "[file tail $vcd]: $line"
        }
    }
    lassign [dict get $report Total] total leakage
    lassign [dict get $report Macro] macro macro_leakage
    lassign [dict get $report Pad] pad
    return [list [expr {$total - $macro - $pad}] [expr {$leakage - $macro_leakage}] $macro $share]
}

# Share of the netlist's net bits that are unknown over the window, from the
# window's summary beside its waveform. The summary also gives the clk period
# that the window was simulated at, which must be the constraints' own, so
# that windows of one grade are never priced at the other's period.
proc unknown_share {vcd} {
    global period_ps sdc_file
    set summary [file rootname $vcd].summary
    if {[catch {open $summary} channel]} {
        puts "FAIL power ratio: no summary $summary"
        exit 1
    }
    set text [read $channel]
    close $channel
    if {![regexp -line {^unknown_share ([0-9.]+)$} $text -> share]} {
        puts "FAIL power ratio: no unknown share in $summary"
        exit 1
    }
    if {![regexp -line {^clk_period_ps ([0-9.]+)$} $text -> window_period]} {
        puts "FAIL power ratio: no clk period in $summary"
        exit 1
    }
    if {abs($window_period - $period_ps) > 0.01 * $period_ps} {
        puts [format "FAIL power ratio: %s was simulated at a %.1f ps clk, %s gives %.2f ps" \
            [file tail $vcd] $window_period $sdc_file $period_ps]
        exit 1
    }
    return [expr {100.0 * $share}]
}

set power {}
set rows {}
foreach mode {full bicubic idle} {
    set weights 0.0
    set cells 0.0
    set leakage 0.0
    set highest {}
    foreach window [setting POWER_WINDOWS] {
        if {![regexp {^([a-z]+)=([^:]+)(?::([0-9.]+))?$} $window -> name vcd weight]} {
            puts "FAIL power ratio: cannot read the window $window"
            exit 1
        }
        if {$name ne $mode} {
            continue
        }
        lassign [window_power $vcd] window_cells window_leakage window_macro share
        set unknown [unknown_share $vcd]
        lappend rows [list $mode [file tail $vcd] [expr {$weight eq "" ? "max" : $weight}] \
            $window_cells $window_leakage $window_macro $share $unknown]
        if {$weight eq ""} {
            if {$highest eq "" || $window_cells > [lindex $highest 0]} {
                set highest [list $window_cells $window_leakage [file tail $vcd]]
            }
        } else {
            set cells [expr {$cells + $weight * $window_cells}]
            set leakage [expr {$leakage + $weight * $window_leakage}]
            set weights [expr {$weights + $weight}]
        }
    }
    if {$highest ne "" && $weights > 0.0} {
        puts "FAIL power ratio: $mode mixes windows with and without a weight"
        exit 1
    }
    if {$highest ne ""} {
        dict set power $mode $highest
    } elseif {$weights > 0.0} {
        dict set power $mode [list [expr {$cells / $weights}] [expr {$leakage / $weights}] "weighted mean"]
    } else {
        puts "FAIL power ratio: no window for $mode"
        exit 1
    }
}

# REPORT
puts "power at SS, 0.63 V, 100 C on $def_file, parasitics $parasitics"
puts [format "clk period %.2f ps from %s" $period_ps $sdc_file]
set full [lindex [dict get $power full] 0]
puts [format "%-8s %-20s %6s %9s %9s %9s %7s %9s %7s" mode window weight cells_mW leak_mW sram_mW pins_% unknown_% full_%]
foreach row $rows {
    lassign $row mode name weight cells leakage macro share unknown
    puts [format "%-8s %-20s %6s %9.3f %9.3f %9.3f %7.1f %9.1f %7.1f" $mode $name $weight [expr {1e3 * $cells}] \
        [expr {1e3 * $leakage}] [expr {1e3 * $macro}] $share $unknown [expr {100.0 * $cells / $full}]]
}
set failed 0
foreach mode {full bicubic idle} {
    lassign [dict get $power $mode] cells leakage source
    set ratio [expr {$cells / $full}]
    if {$mode eq "full"} {
        puts [format "%-8s standard cells %.3f mW (leakage %.3f mW), %s" $mode [expr {1e3 * $cells}] [expr {1e3 * $leakage}] $source]
    } else {
        set limit [dict get $limits $mode]
        set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failed
        }
        puts [format "%s %-8s standard cells %.3f mW (leakage %.3f mW), %.1f %% of full load, limit %.0f %%, from %s" \
            $verdict $mode [expr {1e3 * $cells}] [expr {1e3 * $leakage}] [expr {100.0 * $ratio}] [expr {100.0 * $limit}] $source]
    }
    if {[dict exists $ceilings $mode]} {
        set ceiling [dict get $ceilings $mode]
        set verdict [expr {1e3 * $cells <= $ceiling ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failed
        }
        puts [format "%s %-8s standard cells %.3f mW, limit %s mW" $verdict $mode [expr {1e3 * $cells}] $ceiling]
    }
}
if {$failed > 0} {
    exit 1
}
