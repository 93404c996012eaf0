set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/blondin_sr.tcl

if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}

proc fail {message} {
    puts "FAIL drop: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file readable $path] || [file size $path] == 0} {
        fail "$name $path is missing or empty"
    }
    return $path
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

set supply 0.63                      ;# V, the SS corner of every target
set limit 2.2                        ;# percent of the supply on each rail, sign-off's drop goal
set source_size 1.0                  ;# um, square around each feed point on its M9 strap

set def_file [input_file DROP_DEF]
set spef_file [input_file DROP_SPEF]
set sdc_file [input_file DROP_SDC]
set sources_file [input_file DROP_SOURCES]
set limits_file [input_file DROP_LIMITS]
set sram_scale [setting DROP_SRAM_SCALE]
set out_dir [setting DROP_DIR]
file mkdir $out_dir

# SRAM POWER
# The specification's full-load figures are for 1.188 GHz. Full load makes
# the same SRAM accesses per clk edge at either grade, so SRAM power is taken
# to grow with the clock, and DROP_SRAM_SCALE is 1.4256 / 1.188 = 1.2.
# Leakage does not grow, so the scaled figure errs high.
set sram_mw {}
foreach line [split [read_text $limits_file] "\n"] {
    if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master value]} {
        dict set sram_mw $master [expr {$value * $sram_scale}]
    }
}
foreach master $macro_masters {
    if {![dict exists $sram_mw $master]} {
        fail "$limits_file gives no full-load power for $master"
    }
}

# FEED POINTS
# The bump points of the sign-off configuration, one list a supply net.
set sources {}
foreach line [split [read_text $sources_file] "\n"] {
    if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\s*\[power\]\s*$} $line]} {
        continue
    }
    if {![regexp {^\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net body]} {
        fail "cannot read the line '[string range $line 0 60]' of $sources_file"
    }
    set points [regexp -all -inline {\[\s*"M9"\s*,\s*[-0-9.]+\s*,\s*[-0-9.]+\s*\]} $body]
    if {[llength $points] == 0 || [llength $points] != [regexp -all {\[} $body]} {
        fail "cannot read every point of $net in $sources_file"
    }
    foreach point $points {
        regexp {([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $point -> x y
        dict lappend sources $net [list $x $y]
    }
}
foreach net {VDD VSS} {
    if {![dict exists $sources $net]} {
        fail "$sources_file has no feed points for $net"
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
    if {![file readable $library]} {
        fail "library $library is missing"
    }
    read_liberty $library
}
read_def $def_file
read_sdc $sdc_file
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
    fail "$sdc_file defines no clk"
}
set period_ps [get_property $clock period]
read_spef $spef_file
set_propagated_clock [all_clocks]

# LAYER RESISTANCE
# The platform's values, and for the grid layers, which it leaves out, the
# ones that the layout flow takes from the extraction rules.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CELL POWER
# A window is VCD:WEIGHT, and the cells take the weighted mean of their power
# over the windows, as full load does in the power ratio. The summary beside
# each waveform must show the constraints' own clk period.
set scene [sta::cmd_scene]
set cell_power {}
set sram_instances {}
set weights 0.0
foreach window [setting DROP_WINDOWS] {
    if {![regexp {^([^:]+):([0-9.]+)$} $window -> vcd weight]} {
        fail "cannot read the window $window"
    }
    if {![file readable $vcd]} {
        fail "no waveform $vcd"
    }
    set summary [file rootname $vcd].summary
    if {![file readable $summary] || ![regexp -line {^clk_period_ps ([0-9.]+)$} [read_text $summary] -> window_period]} {
        fail "no clk period in $summary"
    }
    if {abs($window_period - $period_ps) > 0.01 * $period_ps} {
        fail [format "%s was simulated at a %.1f ps clk, %s gives %.2f ps" [file tail $vcd] $window_period $sdc_file $period_ps]
    }

    read_vcd -scope blondin_sr_tb/dut $vcd
    sta::with_output_to_variable annotation { report_activity_annotation }
    if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
        fail "cannot read the annotation report of $vcd"
    }
    set share [expr {100.0 * $annotated / ($annotated + $missing)}]
    if {$share < 95.0} {
        fail "$vcd annotates only [format %.1f $share] % of the pins"
    }

    set total 0.0
    foreach instance [sta::network_leaf_instances] {
        set cell [$instance liberty_cell]
        if {$cell eq "NULL"} {
            continue
        }
        set name [[sta::sta_to_db_inst $instance] getName]
        if {[get_property $instance ref_name] in $macro_masters} {
            dict set sram_instances $name [get_property $instance ref_name]
            continue
        }
        set power [tcl::mathop::+ {*}[lrange [sta::instance_power $instance $scene] 0 2]]
        dict set cell_power $name [expr {([dict exists $cell_power $name] ? [dict get $cell_power $name] : 0.0) + $weight * $power}]
        set total [expr {$total + $power}]
    }
    puts [format "%s: weight %s, standard cells %.3f mW, %.1f %% of the pins annotated" [file tail $vcd] $weight [expr {1e3 * $total}] $share]
    set weights [expr {$weights + $weight}]
}
if {$weights <= 0.0 || [dict size $cell_power] == 0} {
    fail "no window with cell power"
}
if {[dict size $sram_instances] != 10} {
    fail "[dict size $sram_instances] SRAMs in $def_file, the design has 10"
}

# POWER FOR THE GRID
set cells_w 0.0
foreach {name power} $cell_power {
    set power [expr {$power / $weights}]
    set_pdnsim_inst_power -inst $name -power $power
    set cells_w [expr {$cells_w + $power}]
}
set srams_w 0.0
foreach {name master} $sram_instances {
    set power [expr {1e-3 * [dict get $sram_mw $master]}]
    set_pdnsim_inst_power -inst $name -power $power
    set srams_w [expr {$srams_w + $power}]
}

# ANALYSIS
# One source file a rail, since the solver takes sources of one voltage.
set report [open $out_dir/drop.txt w]
proc record {line} {
    global report
    puts $line
    puts $report $line
}
record "drop at SS, $supply V, clk [format %.2f $period_ps] ps ($sdc_file), on $def_file with [file tail $spef_file]"
record [format "standard cells %.3f mW, weighted mean of the full-load windows" [expr {1e3 * $cells_w}]]
foreach master $macro_masters {
    set count [llength [lsearch -all [dict values $sram_instances] $master]]
    record [format "%d x %s at %.2f mW each" $count $master [dict get $sram_mw $master]]
}
record [format "total %.3f mW" [expr {1e3 * ($cells_w + $srams_w)}]]
record "Note that this figure rests on the specification's SRAM estimates scaled by frequency (x$sram_scale), not on a model of the SRAMs."

set failed 0
foreach {net voltage} [list VDD $supply VSS 0.0] {
    set vsrc $out_dir/$net.vsrc
    set channel [open $vsrc w]
    foreach point [dict get $sources $net] {
        lassign $point x y
        puts $channel "$x,$y,$source_size,$voltage"
    }
    close $channel
    set_pdnsim_net_voltage -net $net -voltage $voltage
    set voltages $out_dir/$net.voltage.csv
    file delete -force $voltages
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages -error_file $out_dir/$net.errors.txt

    # Worst drop at an instance pin, read back from the solver's table
    if {![file readable $voltages]} {
        fail "the solver wrote no voltages for $net"
    }
    set worst ""
    set pins 0
    foreach line [lrange [split [string trim [read_text $voltages]] "\n"] 1 end] {
        set fields [split $line ,]
        set value [lindex $fields end]
        if {[llength $fields] < 6 || ![string is double -strict $value]} {
            fail "cannot read the line '$line' of $voltages"
        }
        set drop [expr {$net eq "VDD" ? $supply - $value : $value}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop [lindex $fields 0]]
        }
        incr pins
    }
    if {$pins == 0} {
        fail "no instance pin on $net in $voltages"
    }
    lassign $worst drop instance
    set percent [expr {100.0 * $drop / $supply}]
    set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    record [format "%s drop %s: %.2f mV, %.2f %% of %.2f V at %s, %d pins, %s the limit %.1f %%, from %d feed points" \
        $verdict $net [expr {1e3 * $drop}] $percent $supply $instance $pins [expr {$verdict eq "PASS" ? "within" : "above"}] \
        $limit [llength [dict get $sources $net]]]
}
close $report
if {$failed > 0} {
    exit 1
}
