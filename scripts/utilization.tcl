set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/blondin_sr.tcl

if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "FAIL utilization: no DEF given in CHECK_DEF"
    exit 1
}
set def_file $::env(CHECK_DEF)
set tolerance 0.5                    ;# percentage points over core_utilization, 52.5 % in all

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

# AREAS
# Standard cells and macros over the core, as the outline was sized. Tap
# cells are counted apart, since the placement check of sign-off adds them.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set areas {cells 0.0 taps 0.0 spacers 0.0 macros 0.0}
set counts {cells 0 taps 0 spacers 0 macros 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set kind spacers
    } else {
        set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
}
if {$core_area <= 0.0 || [dict get $counts macros] != 10} {
    puts "FAIL utilization: core area $core_area um2 and [dict get $counts macros] macros in $def_file"
    exit 1
}

# OUTLINE
# The core was fixed at RTL freeze from the netlist of that time, at the
# target utilization. A later netlist keeps the outline, so its utilization
# may fall below the target but never rise above it.
lassign $core_size frozen_width frozen_height
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
if {abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001} {
    puts [format "FAIL utilization: core %.3f x %.3f um, frozen outline %.3f x %.3f um" \
        $core_width $core_height $frozen_width $frozen_height]
    exit 1
}

# REPORT
set utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]
set with_taps [expr {$utilization + 100.0 * [dict get $areas taps] / $core_area}]
puts "$def_file: core [format %.3f $core_width] x [format %.3f $core_height] um (the frozen outline), [format %.1f $core_area] um2"
foreach kind {cells macros taps spacers} {
    puts [format "%-8s %7d  %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "with tap cells %.2f %%" $with_taps]
set limit [expr {$core_utilization + $tolerance}]
if {$utilization <= $limit} {
    puts [format "PASS utilization: %.2f %% of the frozen core, limit %.1f %% (%.0f %% at RTL freeze plus %.1f points)" \
        $utilization $limit $core_utilization $tolerance]
} else {
    puts [format "FAIL utilization: %.2f %% of the frozen core, limit %.1f %% (%.0f %% at RTL freeze plus %.1f points)" \
        $utilization $limit $core_utilization $tolerance]
    exit 1
}
