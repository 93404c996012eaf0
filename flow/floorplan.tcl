source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# NETLIST
if {[info exists ::env(NETLIST)]} {
    set netlist $::env(NETLIST)
} else {
    set netlist $build_dir/synth/$design.v
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Flops are counted at the size of their scan twin, since the swap follows.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) * 100.0 / $core_utilization}]
    set core_width [expr {sqrt($core_area / $core_aspect)}]
    set core_height [expr {$core_width * $core_aspect}]
}

# The strips, the channels and the weight SRAMs set a least width. A netlist
# too small for it gets a wider core and misses the utilization target.
set strip_width [expr {[[$db findMaster fakeram7_2048x39] getWidth] / double($dbu)}]
set weight_width [expr {[[$db findMaster fakeram7_64x256] getWidth] / double($dbu)}]
set least_width [expr {[llength [concat $west_strips $east_strips]] * $strip_width \
    + 4 * $channel_width + 2 * $weight_width + $weight_channel_min}]
if {$core_width < $least_width} {
    puts "WARNING: core widened from [format %.1f $core_width] to [format %.1f $least_width] um to fit the macros"
    set core_height [expr {$core_height * $least_width / $core_width}]
    set core_width $least_width
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
proc find_sram {pattern} {
    global macro_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $macro_masters $master] >= 0 && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: pattern $pattern matches [llength $found] SRAMs"
    }
    return [lindex $found 0]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# The SRAM pins lie on M4, which runs across them, and the router reaches a
# pin only from a track through its centre. Each macro therefore moves down
# to the nearest height that puts its clock pin on an M4 track, which puts
# every pin on one.
proc on_track {inst y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer M4]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    set box [[lindex [[[$inst getMaster] findMTerm clk] getMPins] 0] getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set bottom [expr {round($y * $dbu)}]
    set bottom [expr {$bottom - (($bottom + $centre - $origin) % $step)}]
    return [expr {double($bottom) / $dbu}]
}

# Pins of both SRAM types lie on the west edge in R0, so a strip whose pins
# face east is mirrored about its vertical axis.
proc place_sram {inst x y pins} {
    set y [on_track $inst $y]
    set orient [expr {$pins eq "east" ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set strip_height [expr {[[$db findMaster fakeram7_2048x39] getHeight] / double($dbu)}]
set weight_height [expr {[[$db findMaster fakeram7_64x256] getHeight] / double($dbu)}]
set strip_bottom [expr {$y1 - $strip_height}]
set channel [snap $channel_width $site_width]

# A strip whose pins face the next one leaves a channel before it, and one
# that turns its back to the next abuts it.
set x $x0
foreach strip $west_strips {
    lassign $strip pattern pins
    place_sram [find_sram $pattern] $x $strip_bottom $pins
    set x [expr {$x + $strip_width}]
    if {$pins eq "east"} {
        set x [expr {$x + $channel}]
    }
}
set centre_x0 $x

set x $x1
foreach strip $east_strips {
    lassign $strip pattern pins
    set x [expr {$x - $strip_width}]
    place_sram [find_sram $pattern] $x $strip_bottom $pins
    if {$pins eq "west"} {
        set x [expr {$x - $channel}]
    }
}
set centre_x1 $x

# The weight SRAMs lean against the backs of the inner strips and face each
# other across the middle of the centre.
place_sram [find_sram $weight_west] $centre_x0 [expr {$y1 - $weight_height}] east
place_sram [find_sram $weight_east] [expr {$centre_x1 - $weight_width}] [expr {$y1 - $weight_height}] west
set weight_gap [expr {$centre_x1 - $centre_x0 - 2 * $weight_width}]

# PINS
# Video pins lie in the band below the strips, beside the input capture and
# the output stage, and everything else enters from the south edge. The
# positions are frozen at release 1.2's, so that the SoC's abstract does not
# change with a rebuild.
source $flow_dir/pin_placement.tcl
set die_width [expr {$x1 + $core_margin}]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
scan_swap

# ROOT CLOCK GATES
# The root gates stand in a row just above the clock pin, so that the free
# clock reaching them stays short. A gate named in gate_sites stands by its
# SRAMs instead, so that their lead branch is one repeater long. Each gate's
# enable flop, and any buffer or inverter between them, is fixed in the rows
# above it, because the gate sees an early clock edge. Each spot steps right
# past any tap in the way and takes the row's orientation.
proc place_near {inst x y status} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
            set orient [$row getOrient]
        }
    }
    set moved 1
    while {$moved} {
        set moved 0
        foreach other [$block getInsts] {
            if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
                continue
            }
            set box [$other getBBox]
            if {[$box yMin] == $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
                set x [$box xMax]
                set moved 1
            }
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    return [expr {$x + $width}]
}

set gates {}
foreach name $root_gates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: no root clock gate $name"
    }
    lappend gates [list $name $inst]
}
set gate_x [expr {round([snap [expr {$die_width / 2 - $gate_spacing * ([llength $gates] - 1) / 2.0}] $site_width] * $dbu)}]
set gate_y [expr {round(($y0 + $gate_rows * $row_height) * $dbu)}]
foreach entry [lsort -index 0 $gates] {
    lassign $entry name gate
    set x $gate_x
    set y $gate_y
    if {[dict exists $gate_sites $name]} {
        lassign [dict get $gate_sites $name] site_x site_y
        set x [expr {round([snap $site_x $site_width] * $dbu)}]
        set y [expr {round(($y0 + round(($site_y - $y0) / $row_height) * $row_height) * $dbu)}]
    }
    place_near $gate $x $y FIRM
    set pin [$gate findITerm ENA]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [net_driver [$pin getNet]]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set y [expr {$y + round($row_height * $dbu)}]
        place_near $inst $x $y FIRM
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            break
        }
        set pin [$inst findITerm A]
    }
    if {![dict exists $gate_sites $name]} {
        set gate_x [expr {$gate_x + round($gate_spacing * $dbu)}]
    }
}

# REPORT
set report [open $report_dir/floorplan.rpt w]
puts $report "die [format %.3f [expr {$x1 + $core_margin}]] x [format %.3f [expr {$y1 + $core_margin}]] um"
puts $report "core [format %.3f $core_width] x [format %.3f $core_height] um at $x0 $y0"
puts $report "cells [format %.1f $cell_area] um2 with scan flops, macros [format %.1f $macro_area] um2"
puts $report "utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] %"
puts $report "centre [format %.3f $centre_x0] to [format %.3f $centre_x1] um, weight channel [format %.3f $weight_gap] um"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "%-40s %-18s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] \
            [[$inst getMaster] getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
close $report

write_stage floorplan
