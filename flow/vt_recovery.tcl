set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set stage_in eco
set stage_out final
read_stage $stage_in
read_spef $build_dir/$stage_in.spef

set block [ord::get_db_block]

# DAMAGE FOR THE FAILING TWIN
if {[info exists ::env(VT_DAMAGE)]} {
    source $::env(VT_DAMAGE)
}

# FLOORS
# The floor is set at the fast grade's period. Sign-off read a swapped path
# 8 ps under this timer, so 40 ps keeps the 20 ps bar and about 12 ps for a
# metal-only repair after tapeout. Hold stays above its bar of 10 ps.
set setup_floor 40.0  ;# ps
set hold_floor  13.0  ;# ps

set flavours {R L SL}  ;# by leakage, lowest first

proc flavour_of {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        return $vt
    }
    return ""
}

proc twin_of {master vt} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$vt" twin
    return $twin
}

proc is_dont_use {master} {
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# An unconstrained pin counts as plenty of slack.
proc pin_slack {pin kind} {
    set slack [get_property $pin slack_$kind]
    if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
        return 1e9
    }
    return $slack
}

proc output_pins {inst} {
    return [get_pins -quiet -of_objects $inst -filter "direction==output"]
}

# The drivers' other loads see the swapped cell's input capacitance.
proc input_drivers {inst} {
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==input"] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            lappend drivers $driver
        }
    }
    return $drivers
}

proc worst_through {pins kind} {
    set worst 1e9
    foreach pin $pins {
        set worst [expr {min($worst, [pin_slack $pin $kind])}]
    }
    return $worst
}

# CLOCK NETWORK
# Traced by connectivity, since the routed database marks no clock net.
set clock_cells [dict create]
set front {}
foreach port {clk pclk} {
    lappend front [[$block findBTerm $port] getNet]
}
set seen [dict create]
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(S?DFF|SDF|fakeram)} [[$inst getMaster] getName]]} {
                continue
            }
            dict set clock_cells [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend next [$out getNet]
                }
            }
        }
    }
    set front $next
}

# CANDIDATES
set candidates {}
set counts [dict create clock 0 kept 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set vt [flavour_of $master]
    if {$vt eq "" || $vt eq "R" || [regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $clock_cells $name]} {
        dict incr counts clock
        continue
    }
    if {[string match spare_* $name] || [$inst isDoNotTouch]} {
        dict incr counts kept
        continue
    }
    set sta_inst [get_cells $name]
    set slack [worst_through [output_pins $sta_inst] max]
    lappend candidates [list $name $master $vt $slack]
}
set candidates [lsort -real -decreasing -index 3 $candidates]
puts "vt recovery: [dict size $clock_cells] clock-network cells; [llength $candidates] LVT and SLVT data cells\
    tried, [dict get $counts clock] on the clock network and [dict get $counts kept] spare or dont_touch cells kept"

# SWAPS
set swapped {}
set tally [dict create]
set tried 0
foreach candidate $candidates {
    lassign $candidate name master vt slack
    if {[incr tried] % 1000 == 0} {
        puts "vt recovery: $tried tried, [dict size $swapped] swapped"
    }
    if {$slack < $setup_floor} {
        dict incr tally "$vt short"
        continue
    }
    set inst [get_cells $name]
    set outputs [output_pins $inst]
    set drivers [input_drivers $inst]
    set driver_before [worst_through $drivers max]
    set hold_before [worst_through $outputs min]
    set done 0
    foreach target $flavours {
        if {$target eq $vt} {
            break
        }
        set twin [twin_of $master $target]
        set lib_cell [get_lib_cells -quiet */$twin]
        if {$lib_cell eq "" || [is_dont_use $twin]} {
            continue
        }
        replace_cell $inst $lib_cell
        set setup_after [worst_through $outputs max]
        set driver_after [worst_through $drivers max]
        set hold_after [worst_through $outputs min]
        if {$setup_after >= $setup_floor
            && ($driver_after >= $setup_floor || $driver_after >= $driver_before - 0.5)
            && ($hold_after >= $hold_floor || $hold_after >= $hold_before)} {
            dict set swapped $name [list $master $twin]
            dict incr tally "$vt to $target"
            set done 1
            break
        }
        replace_cell $inst [get_lib_cells */$master]
    }
    if {!$done} {
        dict incr tally "$vt kept"
    }
}
dict for {key value} $tally {
    puts "vt recovery: $key $value"
}

# WHOLE-BLOCK CHECK
proc restore_on_paths {kind floor} {
    global swapped
    set restored 0
    foreach scene [get_scenes] {
        set paths [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 200 \
            -endpoint_path_count 1 -slack_max $floor]
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set name [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $swapped $name]} {
                    replace_cell [get_cells $name] [get_lib_cells */[lindex [dict get $swapped $name] 0]]
                    dict unset swapped $name
                    incr restored
                }
            }
        }
    }
    return $restored
}

# Swapped cells that drive a net over its slew, load or fanout limit go back.
proc restore_on_limits {} {
    global swapped report_dir
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/vt_recovery.drv.rpt
    set restored 0
    set report [open $report_dir/vt_recovery.drv.rpt]
    foreach line [split [read $report] "\n"] {
        set word [lindex $line 0]
        if {![regexp {^(.+)/[A-Za-z0-9]+$} $word -> name] || ![dict exists $swapped $name]} {
            continue
        }
        replace_cell [get_cells $name] [get_lib_cells */[lindex [dict get $swapped $name] 0]]
        dict unset swapped $name
        incr restored
    }
    close $report
    return $restored
}

set rounds 0
for {set round 1} {$round <= 10} {incr round} {
    incr rounds
    set restored [expr {[restore_on_paths max $setup_floor] + [restore_on_paths min $hold_floor]
        + [restore_on_limits]}]
    puts "vt recovery: round $round put $restored cells back"
    if {$restored == 0} {
        break
    }
}
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "vt recovery: %d cells swapped, worst setup %.2f ps, worst hold %.2f ps" \
    [dict size $swapped] $worst_setup $worst_hold]
if {$worst_setup < $setup_floor || $worst_hold < $hold_floor} {
    puts "vt recovery: FAIL the block misses a floor in round $rounds of putting swapped cells back"
    exit 1
}

# RECORD AND DATABASE
set record [open $report_dir/vt_recovery.txt w]
dict for {name pair} $swapped {
    puts $record "$name [lindex $pair 0] [lindex $pair 1]"
}
close $record

write_stage $stage_out
file copy -force $build_dir/$stage_in.spef $build_dir/$stage_out.spef
report_stage $stage_out
