set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/blondin_sr.tcl
source $root_dir/flow/scan.tcl
source $root_dir/flow/spares.tcl

if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set def_file $root_dir/build/$design/placed.def
if {[info exists ::env(CHECK_DEF)]} {
    set def_file $::env(CHECK_DEF)
}

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

# A bad case edits the design or the settings in memory before the checks.
if {[info exists ::env(CHECK_DAMAGE)]} {
    source $::env(CHECK_DAMAGE)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc check {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

proc near {a b} {
    return [expr {abs($a - $b) < 0.002}]
}

# INSTANCES
set macros {}
set cells {}
set flops {}
set spares {}
set spare_flops {}
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
        lappend cells $inst
        if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
            incr placed
        }
        if {[string match spare_* [$inst getName]]} {
            lappend spares $inst
        }
        if {[string match spare_*_dff* [$inst getName]]} {
            lappend spare_flops $inst
        } elseif {[string match *DF* [$master getName]]} {
            lappend flops $inst
        }
    }
}
set stage [expr {$placed > [llength $cells] / 2 ? "placed" : "floorplan"}]
puts "checking $def_file at the $stage stage"

# OUTLINE AND UTILIZATION
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
check outline [expr {abs($aspect - $core_aspect) < 0.01}] \
    "core [format %.3f $core_width] x [format %.3f $core_height] um, height over width [format %.4f $aspect]"
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$stage eq "floorplan"} {
    check utilization [expr {abs($utilization - $core_utilization) < 0.5}] \
        "[format %.2f $utilization] % of the core, target $core_utilization %"
} else {
    puts "INFO utilization [format %.2f $utilization] % after placement and repair"
}

# MACROS
proc find_macro {pattern} {
    global macros
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc check_macro {pattern x y pins} {
    global dbu
    set found [find_macro $pattern]
    if {[llength $found] != 1} {
        check "macro $pattern" 0 "[llength $found] instances match"
        return
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set orient [expr {$pins eq "east" ? "MY" : "R0"}]
    set ok [expr {[near [um [$box xMin]] $x] && [um [$box yMin]] < $y + 0.002 && [um [$box yMin]] > $y - 0.048 \
        && [$inst getOrient] eq $orient && [$inst getPlacementStatus] in {FIRM LOCKED}}]
    check "macro [$inst getName]" $ok \
        "[$inst getOrient] at [format {%.3f %.3f} [um [$box xMin]] [um [$box yMin]]], planned $orient at [format {%.3f %.3f} $x $y], pins $pins, [$inst getPlacementStatus]"
}

set x0 [um [$core xMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]
set strip_master [[ord::get_db] findMaster fakeram7_2048x39]
set weight_master [[ord::get_db] findMaster fakeram7_64x256]
set strip_width [um [$strip_master getWidth]]
set strip_bottom [expr {$y1 - [um [$strip_master getHeight]]}]
set weight_width [um [$weight_master getWidth]]
set weight_bottom [expr {$y1 - [um [$weight_master getHeight]]}]
set channel [expr {round($channel_width / $site_width) * $site_width}]
check "macro count" [expr {[llength $macros] == 10}] "[llength $macros] macros"

set x $x0
foreach strip $west_strips {
    lassign $strip pattern pins
    check_macro $pattern $x $strip_bottom $pins
    set x [expr {$x + $strip_width + ($pins eq "east" ? $channel : 0)}]
}
set centre_x0 $x
set x $x1
foreach strip $east_strips {
    lassign $strip pattern pins
    set x [expr {$x - $strip_width}]
    check_macro $pattern $x $strip_bottom $pins
    set x [expr {$x - ($pins eq "west" ? $channel : 0)}]
}
set centre_x1 $x
check_macro $weight_west $centre_x0 $weight_bottom east
check_macro $weight_east [expr {$centre_x1 - $weight_width}] $weight_bottom west

# Every SRAM pin must sit on an M4 track, or the router finds no access to it.
lassign [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridPatternY 0] origin count step
set off_track {}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        if {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step != 0} {
            lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check "macro pins on M4 tracks" [expr {[llength $off_track] == 0}] \
    "[llength $off_track] pins off the track grid [lrange $off_track 0 2]"

# KEEP-OUTS
# No row and no cell may come within the halo of a macro.
set halo [expr {round($macro_halo * $dbu)}]
set intrusions {}
foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set top [expr {[$box yMax] + $halo}]
    set boxes {}
    foreach row [$block getRows] {
        set rect [$row getBBox]
        lappend boxes "row [$row getName]" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
    foreach other $cells {
        if {[$other getPlacementStatus] in {PLACED LOCKED FIRM}} {
            set rect [$other getBBox]
            lappend boxes [$other getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }
    foreach {name xmin ymin xmax ymax} $boxes {
        if {$xmin < $right && $xmax > $left && $ymin < $top && $ymax > $bottom} {
            lappend intrusions "$name at [$inst getName]"
        }
    }
}
check keep-outs [expr {[llength $intrusions] == 0}] \
    "[llength $intrusions] rows or cells within $macro_halo um of a macro [lrange $intrusions 0 2]"

# PINS
set misplaced {}
set high_pins {}
set limits [open $root_dir/signoff/$design.limits.toml]
regexp {top_layer\s*=\s*"M([0-9]+)"} [read $limits] -> top_level
close $limits
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$port getBBox]
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins $name
            }
        }
    }
    if {[string match vin_* $name]} {
        set ok [expr {[$box xMin] == [$die xMin] && [um [$box yMax]] < $strip_bottom}]
        set side "west below the strips"
    } elseif {[string match vout_* $name]} {
        set ok [expr {[$box xMax] == [$die xMax] && [um [$box yMax]] < $strip_bottom}]
        set side "east below the strips"
    } else {
        set ok [expr {[$box yMin] == [$die yMin]}]
        set side south
        if {$name eq "clk"} {
            set middle [expr {([$die xMin] + [$die xMax]) / 2}]
            set ok [expr {$ok && abs([$box xCenter] - $middle) < 5.0 * $dbu}]
            set side "south middle"
        }
    }
    if {!$ok} {
        lappend misplaced "$name ($side)"
    }
}
check "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their side [lrange $misplaced 0 3]"

# ROUTING LAYERS
# Routed wires are read from the DEF text, since the layer of each segment
# is written there.
set high_wires 0
set def [open $def_file]
set in_nets 0
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets} {
        foreach {match level} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) M([0-9]+)} $line] {
            if {$level > $top_level} {
                incr high_wires
            }
        }
    }
}
close $def
set settings_ok 1
foreach range [list $signal_layers $clock_layers] {
    set top [lindex [split $range -] 1]
    if {[regexp {^M([0-9]+)$} $top -> level] == 0 || $level > $top_level} {
        set settings_ok 0
    }
}
check "routing layers" [expr {$settings_ok && [llength $high_pins] == 0 && $high_wires == 0}] \
    "signal $signal_layers, clock $clock_layers, [llength $high_pins] pins and $high_wires wires above M$top_level"

# SCAN FLOPS
set plain {}
set loose {}
foreach inst $flops {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
        continue
    }
    set root [clock_root [$inst findITerm SE]]
    if {$root ne "scan_en"} {
        lappend loose [$inst getName]
    }
}
check "scan flops" [expr {[llength $plain] == 0}] \
    "[llength $flops] flops besides [llength $spare_flops] spare flops, [llength $plain] without scan [lrange $plain 0 2]"
check "scan enable" [expr {[llength $loose] == 0}] "[llength $loose] scan flops whose SE does not trace to scan_en"

# SCAN CHAINS
# Each chain is walked from scan_in through the SI pins to scan_out, across
# buffers and inverters, counting inversions.
proc chain_loads {net} {
    set loads {}
    set front [list [list $net 0]]
    for {set level 0} {$level < 16 && [llength $front] > 0} {incr level} {
        set next {}
        foreach entry $front {
            lassign $entry net parity
            foreach port [$net getBTerms] {
                if {[string match scan_out* [$port getName]]} {
                    lappend loads [list port $port $parity]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master]} {
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        lappend loads [list flop $inst $parity]
                    }
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    lappend next [list [[$inst findITerm Y] getNet] $parity]
                } elseif {[regexp {^(INV|CKINV)} $master]} {
                    lappend next [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
                }
            }
        }
        set front {}
        foreach entry $next {
            if {[lindex $entry 0] ne "NULL"} {
                lappend front $entry
            }
        }
    }
    return $loads
}

if {$stage eq "placed"} {
    set lengths {}
    set chain_faults {}
    set chain_nets {}
    set chained_flops {}
    set stitched 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set root [expr {$chain == 0 ? "pclk" : "clk"}]
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [$port getNet]
        set parity 0
        set length 0
        set last ""
        set ended 0
        while {$net ne "NULL" && $length <= [llength $flops]} {
            dict set chain_nets [$net getName] 1
            set loads [chain_loads $net]
            if {[llength $loads] != 1} {
                lappend chain_faults "chain $chain branches or stops after $length flops"
                break
            }
            lassign [lindex $loads 0] kind object step
            set parity [expr {$parity ^ $step}]
            if {$kind eq "port"} {
                if {[$object getName] ne "scan_out\[$chain\]"} {
                    lappend chain_faults "chain $chain ends on [$object getName]"
                }
                set ended 1
                break
            }
            if {[clock_root [$object findITerm CLK]] ne $root} {
                lappend chain_faults "chain $chain holds [$object getName] outside $root"
            }
            set parity [expr {$parity ^ 1}]
            dict set chained_flops [$object getName] 1
            set last $object
            incr length
            set net [[$object findITerm QN] getNet]
        }
        if {!$ended} {
            lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
        }
        if {$parity != 0} {
            lappend chain_faults "chain $chain inverts"
        }
        if {$last ne "" && [first_stage $last $root]} {
            lappend chain_faults "chain $chain ends on the first stage [$last getName]"
        }
        lappend lengths $length
        incr stitched $length
    }
    set clk_lengths [lsort -integer [lrange $lengths 1 end]]
    set shortest [lindex $clk_lengths 0]
    set longest [lindex $clk_lengths end]
    check "scan chains" [expr {[llength $chain_faults] == 0}] \
        "lengths $lengths, [llength $chain_faults] faults [lrange $chain_faults 0 3]"

    # A spare flop whose output is read is a functional flop too.
    set off_chain {}
    foreach inst $flops {
        if {![dict exists $chained_flops [$inst getName]]} {
            lappend off_chain [$inst getName]
        }
    }
    foreach inst $spare_flops {
        set net [[$inst findITerm QN] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend off_chain [$inst getName]
        }
    }
    check "scan coverage" [expr {$stitched == [llength $flops] && [llength $off_chain] == 0}] \
        "$stitched of [llength $flops] flops on a chain, [llength $off_chain] off every chain [lrange $off_chain 0 2]"
    check "scan balance" [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] \
        "clk chains from $shortest to $longest flops"
}

# SPARE CELLS
# Tile islands are named spare_r<row>c<column>_<kind><index> after their tile
# of the spare grid, channel islands spare_ch<channel>s<segment>_<kind><index>
# after their segment of a pin channel.
proc spare_kind {suffix} {
    if {[regexp {^(.*[0-9])_[0-9]+$} $suffix -> kind] || [regexp {^([a-z]+)[0-9]+$} $suffix -> kind]} {
        return $kind
    }
    return $suffix
}

proc tie_driven {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}}]
}

proc box_gap {box x0 y0 x1 y1} {
    set dx [expr {max(0, max($x0 - [$box xMax], [$box xMin] - $x1))}]
    set dy [expr {max(0, max($y0 - [$box yMax], [$box yMin] - $y1))}]
    return [expr {hypot($dx, $dy)}]
}

if {$stage eq "placed"} {
    lassign [spare_grid] grid_x grid_y tile_width tile_height columns rows
    set pitch [expr {$spare_pitch * $dbu}]
    set channels [spare_channels]
    set segments [spare_segments $channels]

    # Islands
    set islands {}
    set misnamed {}
    foreach inst $spares {
        if {![regexp {^spare_(r[0-9]+c[0-9]+|ch[0-9]+s[0-9]+)_(.+)$} [$inst getName] -> island suffix]} {
            lappend misnamed [$inst getName]
            continue
        }
        dict lappend islands $island $inst
    }
    set centres {}
    set outside {}
    foreach {island members} $islands {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            set sum_x [expr {$sum_x + [[$inst getBBox] xCenter]}]
            set sum_y [expr {$sum_y + [[$inst getBBox] yCenter]}]
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        dict set centres $island [list $x $y]
        if {[regexp {^r([0-9]+)c([0-9]+)$} $island -> row column]} {
            set inside [expr {$column == min($columns - 1, int(($x - $grid_x) / $tile_width))
                && $row == min($rows - 1, int(($y - $grid_y) / $tile_height))}]
        } elseif {[dict exists $segments $island]} {
            lassign [dict get $segments $island] x0 y0 x1 y1
            set inside [expr {$x > $x0 && $x < $x1 && $y >= $y0 && $y <= $y1}]
        } else {
            set inside 0
        }
        if {!$inside} {
            lappend outside $island
        }
    }

    # Coverage
    # Every logic cell, those in the pin channels too, must lie within the
    # pitch in x and in y of an island centre.
    set uncovered {}
    set worst 0.0
    set worst_channel 0.0
    foreach inst $cells {
        if {[string match spare_* [$inst getName]] || [$inst getPlacementStatus] eq "NONE"
            || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
            continue
        }
        set x [[$inst getBBox] xCenter]
        set y [[$inst getBBox] yCenter]
        set nearest ""
        foreach {island centre} $centres {
            lassign $centre centre_x centre_y
            set distance [expr {max(abs($x - $centre_x), abs($y - $centre_y))}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest eq "" || $nearest > $pitch} {
            lappend uncovered "[$inst getName] ([format {%.1f %.1f} [um $x] [um $y]])"
            continue
        }
        set in_channel 0
        foreach channel $channels {
            lassign $channel x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set in_channel 1
            }
        }
        if {$in_channel} {
            set worst_channel [expr {max($worst_channel, $nearest)}]
        } else {
            set worst [expr {max($worst, $nearest)}]
        }
    }
    set channel_islands [llength [lsearch -all -regexp [dict keys $islands] {^ch}]]
    check "spare islands" [expr {[llength $misnamed] == 0 && [llength $outside] == 0 && [llength $uncovered] == 0
        && [dict size $islands] > 0}] \
        "[dict size $islands] islands, [expr {[dict size $islands] - $channel_islands}] on a\
        [format %.1f [um $tile_width]] x [format %.1f [um $tile_height]] um grid and $channel_islands in\
        [dict size $segments] channel segments, worst cell [format %.1f [um $worst]] um from one outside the\
        channels and [format %.1f [um $worst_channel]] um inside, [llength $uncovered] cells farther than\
        $spare_pitch um [lrange $uncovered 0 2], [llength $outside] outside their tile or segment\
        [lrange $outside 0 2], [llength $misnamed] misnamed [lrange $misnamed 0 2]"

    # Kits
    # Every island holds the whole kit of flow/spares.tcl.
    set short {}
    foreach {island members} $islands {
        set held {}
        foreach inst $members {
            regexp {^spare_[^_]+_(.+)$} [$inst getName] -> suffix
            set kind [spare_kind $suffix]
            set master [[$inst getMaster] getName]
            if {[dict exists $spare_masters $kind]} {
                regexp {^(.*?)x[0-9p]+f?_ASAP7} [dict get $spare_masters $kind] -> family
                if {[string match ${family}x* $master]} {
                    dict incr held $kind
                }
            }
        }
        foreach {kind count} $spare_kit {
            set found [expr {[dict exists $held $kind] ? [dict get $held $kind] : 0}]
            if {$found < $count} {
                lappend short "$island $kind $found of $count"
            }
        }
    }
    check "spare kits" [expr {[llength $short] == 0}] \
        "[dict size $islands] islands, [llength $short] kinds short [lrange $short 0 2]"

    # Share of the cells besides fill, decap and taps
    set counted 0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_SPACER} && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
            incr counted
        }
    }
    set share [expr {$counted > 0 ? 100.0 * [llength $spares] / $counted : 100.0}]
    check "spare share" [expr {$share <= 2.0}] \
        "[llength $spares] spare cells of $counted, [format %.2f $share] %, at most 2 %"

    # Ties and clocks
    set loose {}
    set clocked {}
    set driving {}
    foreach inst $spares {
        if {[[$inst getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend driving [$inst getName]
                }
            } elseif {![tie_driven $net]} {
                if {$type eq "CLOCK"} {
                    lappend clocked [$inst getName]
                } else {
                    lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    check "spare ties" [expr {[llength $loose] == 0 && [llength $clocked] == 0 && [llength $driving] == 0}] \
        "[llength $loose] inputs off a tie cell [lrange $loose 0 2], [llength $clocked] flop clocks off a tie cell\
        [lrange $clocked 0 2], [llength $driving] spares driving logic [lrange $driving 0 2]"

    # Spare flops stay out of the chains.
    set chained {}
    foreach inst $spare_flops {
        set on_chain [string match SDF* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $chain_nets [$net getName]]} {
                set on_chain 1
            }
        }
        if {$on_chain} {
            lappend chained [$inst getName]
        }
    }
    check "spare flops off the chains" [expr {[llength $chained] == 0}] \
        "[llength $spare_flops] spare flops, [llength $chained] scan flops or on a chain [lrange $chained 0 2]"

    # Keep-outs of the islands
    # A spare may stand in a pin channel only as part of that channel's own
    # island. Once the clock tree stands, the clearance is measured to the
    # lead cells themselves, and before it to the points where the tree stage
    # will put them.
    set hot {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match sram_lead* $name] || $name in $root_gates} {
            set box [$inst getBBox]
            lappend hot $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    set leads [llength [lsearch -all -glob $hot sram_lead*]]
    foreach inst $macros {
        set box [[$inst findITerm clk] getBBox]
        lappend hot "[$inst getName]/clk" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {$leads == 0} {
        foreach {x y} [spare_hot_points] {
            lappend hot "lead point ([format {%.1f %.1f} [um $x] [um $y]])" $x $y $x $y
        }
    }
    set clearance [expr {$spare_clearance * $dbu}]
    set intruders {}
    foreach inst $spares {
        set box [$inst getBBox]
        regexp {^spare_([^_]+)_} [$inst getName] -> island
        set own -1
        regexp {^ch([0-9]+)s} $island -> own
        set index 0
        foreach channel $channels {
            lassign $channel x0 y0 x1 y1
            if {$index == $own} {
                if {[$box xMin] < $x0 + $halo || [$box xMax] > $x1 - $halo || [$box yMin] < $y0 || [$box yMax] > $y1} {
                    lappend intruders "[$inst getName] outside its channel"
                }
            } elseif {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 - $halo && [$box yMin] < $y1 + $halo} {
                lappend intruders "[$inst getName] in channel $index"
            }
            incr index
        }
        foreach {name x0 y0 x1 y1} $hot {
            if {[box_gap $box $x0 $y0 $x1 $y1] < $clearance} {
                lappend intruders "[$inst getName] near $name"
                break
            }
        }
    }
    check "spare keep-outs" [expr {[llength $intruders] == 0}] \
        "[llength $intruders] spares in a channel not their own or within $spare_clearance um of an SRAM clock pin,\
        root gate or [expr {$leads > 0 ? "one of $leads lead cells" : "predicted lead point"}] [lrange $intruders 0 2]"
}

if {$failed > 0} {
    puts "floorplan check failed: $failed of [expr {$passed + $failed}] rules broken"
    exit 1
}
puts "floorplan check passed: all $passed rules held"
