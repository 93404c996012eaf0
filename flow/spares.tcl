# SPARE CELL SETTINGS
set spare_pitch 50.0                 ;# um, most between island centres in x and in y
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clearance 10.0             ;# um from SRAM clock pins, lead repeaters and root gates
set spare_margin 3.0                 ;# um added to the clearance for legalization and repeater size
set spare_row_width 6.0              ;# um, longest row of an island before legalization

# Kind, master and count. Kinds that end in a digit take an underscore before
# the index (spare_r2c4_nand2_0), the others none (spare_r2c4_dff0).
set spare_masters {
    dff    DFFHQNx1_ASAP7_75t_R
    inv    INVx2_ASAP7_75t_R
    buf    BUFx2_ASAP7_75t_R
    nand2  NAND2x1_ASAP7_75t_R
    nor2   NOR2x1_ASAP7_75t_R
    and2   AND2x2_ASAP7_75t_R
    or2    OR2x2_ASAP7_75t_R
    xor2   XOR2x1_ASAP7_75t_R
    aoi22  AOI22x1_ASAP7_75t_R
    oai22  OAI22x1_ASAP7_75t_R
}
set spare_kit {dff 2 inv 2 buf 2 nand2 2 nor2 2 and2 2 or2 2 xor2 1 aoi22 1 oai22 1}

# Island grid of the core: tiles no larger than the pitch, counted from the
# south-west corner.
proc spare_grid {} {
    global spare_pitch
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set columns [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
    set rows [expr {int(ceil([$core dy] / ($spare_pitch * $dbu)))}]
    return [list [$core xMin] [$core yMin] [expr {double([$core dx]) / $columns}] \
        [expr {double([$core dy]) / $rows}] $columns $rows]
}

# Pin channels, west to east: the gap between two macros whose pin edges
# face each other, over the height they share. Pins of a macro face the side
# of its bounding box that holds their mean.
proc spare_channels {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set sum 0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                incr sum [[$iterm getBBox] xCenter]
                incr count
            }
        }
        set box [$inst getBBox]
        set side [expr {$sum / $count > [$box xCenter] ? "east" : "west"}]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $side]
    }
    set channels {}
    foreach west $macros {
        lassign $west ax0 ay0 ax1 ay1 aside
        if {$aside ne "east"} {
            continue
        }
        set nearest ""
        foreach east $macros {
            lassign $east bx0 by0 bx1 by1 bside
            if {$bx0 >= $ax1 && min($ay1, $by1) > max($ay0, $by0)
                && ($nearest eq "" || $bx0 < [lindex $nearest 0])} {
                set nearest $east
            }
        }
        if {$nearest ne "" && [lindex $nearest 4] eq "west"} {
            lassign $nearest bx0 by0 bx1 by1
            lappend channels [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        }
    }
    return [lsort -integer -index 0 $channels]
}

# Channel segments, named ch<channel>s<segment> from the west and from the
# south: each channel cut along its length into equal parts no longer than
# the pitch, one island to a part.
proc spare_segments {channels} {
    global spare_pitch
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set segments {}
    set index 0
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        set count [expr {int(ceil(double($y1 - $y0) / ($spare_pitch * $dbu)))}]
        set length [expr {double($y1 - $y0) / $count}]
        for {set part 0} {$part < $count} {incr part} {
            dict set segments ch${index}s$part [list $x0 [expr {round($y0 + $part * $length)}] \
                $x1 [expr {round($y0 + ($part + 1) * $length)}]]
        }
        incr index
    }
    return $segments
}

# Points where the drop is highest: each SRAM clock pin, the root gates, the
# lead roots beside them and the lead repeaters. The clock tree stage gives
# SRAMs of one gate whose clock pins lie within lead_share_distance one branch,
# with its first repeater at their pins' centroid and the others every
# lead_spacing toward the lead root. The grouping here follows it step by step.
proc spare_hot_points {} {
    global lead_spacing lead_share_distance root_gates
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set points {}
    foreach name $root_gates {
        set gate [$block findInst $name]
        if {$gate ne "NULL"} {
            lappend points [[$gate getBBox] xCenter] [[$gate getBBox] yCenter]
        }
    }

    set srams {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pin [$inst findITerm clk]
        lassign [$pin getAvgXY] found pin_x pin_y
        lappend points $pin_x $pin_y
        set driver [net_driver [$pin getNet]]
        if {$driver ne "NULL" && [[$driver getInst] getName] in $root_gates} {
            dict lappend srams [[$driver getInst] getName] [list $pin_x $pin_y]
        }
    }

    foreach {gate pins} $srams {
        lassign [[[$block findInst $gate] findITerm GCLK] getAvgXY] found root_x root_y
        set root_y [expr {$root_y + $dbu}]
        lappend points $root_x $root_y
        set groups {}
        foreach pin $pins {
            lassign $pin pin_x pin_y
            set joined 0
            for {set i 0} {$i < [llength $groups]} {incr i} {
                lassign [lindex $groups $i] group_x group_y count
                if {abs($group_x - $pin_x) + abs($group_y - $pin_y) <= $lead_share_distance * $dbu} {
                    incr count
                    set group_x [expr {($group_x * ($count - 1) + $pin_x) / $count}]
                    set group_y [expr {($group_y * ($count - 1) + $pin_y) / $count}]
                    lset groups $i [list $group_x $group_y $count]
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend groups [list $pin_x $pin_y 1]
            }
        }
        foreach group $groups {
            lassign $group to_x to_y
            set length [expr {(abs($root_x - $to_x) + abs($root_y - $to_y)) / $dbu}]
            set count [expr {max(1, int(ceil($length / $lead_spacing)))}]
            for {set i 0} {$i < $count} {incr i} {
                set x [expr {$to_x + ($root_x - $to_x) * double($i) / $count}]
                set y [expr {$to_y + ($root_y - $to_y) * double($i) / $count}]
                lappend points {*}[spare_off_macros $x $y]
            }
        }
    }
    return $points
}

# A repeater set on a macro is legalized to the nearest spot outside every
# macro halo. Strips that abut have no gap between them, so that spot can lie
# beyond the next macro.
proc spare_off_macros {x y} {
    global macro_halo lead_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($macro_halo * $dbu) + [[[ord::get_db] findMaster $lead_buffer] getWidth] / 2}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set candidates [list [list $x $y]]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend candidates [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]
    }
    set best ""
    foreach candidate $candidates {
        lassign $candidate to_x to_y
        set free 1
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$to_x > $x0 && $to_x < $x1 && $to_y > $y0 && $to_y < $y1} {
                set free 0
                break
            }
        }
        set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
        if {$free && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $to_x $to_y]
        }
    }
    return [lrange $best 1 2]
}

proc spare_mean {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $points {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $points] / 2}]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc spare_name {island kind index} {
    set separator [expr {[string is digit [string index $kind end]] ? "_" : ""}]
    return spare_${island}_$kind$separator$index
}

# Rows of an island before legalization: cells in kit order, cut into the
# fewest rows no longer than spare_row_width, as even as the cells allow.
proc spare_stack {kit} {
    global spare_masters spare_row_width spare_tie
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set tie [$db findMaster $spare_tie]
    set cells [list [list spare_ISLAND_tielo $tie]]
    set total [$tie getWidth]
    set widest [$tie getWidth]
    foreach {kind count} $kit {
        set master [$db findMaster [dict get $spare_masters $kind]]
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list [spare_name ISLAND $kind $index] $master]
            incr total [$master getWidth]
            set widest [expr {max($widest, [$master getWidth])}]
        }
    }
    set rows [expr {max(1, int(ceil(double($total) / ($spare_row_width * $dbu))))}]
    set limit [expr {int(ceil(double($total) / $rows)) + $widest}]
    set x 0
    set row 0
    set width 0
    set placed {}
    foreach cell $cells {
        lassign $cell name master
        if {$x + [$master getWidth] > $limit} {
            set x 0
            incr row
        }
        lappend placed [list $name $master $x $row]
        incr x [$master getWidth]
        set width [expr {max($width, $x)}]
    }
    return [list $width [expr {$row + 1}] $placed]
}

# ISLANDS
# One island in every tile of the grid that has room for it and one in every
# segment of every pin channel, at the free spot nearest the mean of the
# logic there, or nearest the centre where there is none, since the repairs
# put buffers into empty tiles as well. Tile islands stay out of the channels
# and channel islands out of the macro halos. Every island takes the same kit.
proc place_spares {} {
    global spare_masters spare_tie spare_clearance spare_margin spare_kit macro_halo report_dir
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [spare_grid] grid_x grid_y tile_width tile_height columns rows
    set row_height [[$db findMaster $spare_tie] getHeight]

    set halo [expr {round($macro_halo * $dbu)}]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set channels [spare_channels]
    # A tile's island keeps spare_margin clear of a channel's band as well,
    # since legalization may move its cells by a row or a few sites.
    set margin [expr {round($spare_margin * $dbu)}]
    set channel_boxes {}
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        lappend channel_boxes [list [expr {$x0 - $margin}] [expr {$y0 - $halo - $margin}] \
            [expr {$x1 + $margin}] [expr {$y1 + $halo + $margin}]]
    }
    set segments [spare_segments $channels]
    set hot [spare_hot_points]
    set clearance [expr {($spare_clearance + $spare_margin) * $dbu}]

    # Regions: box and blocked areas
    set regions {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            dict set regions r${row}c$column [list \
                [expr {round($grid_x + $column * $tile_width)}] [expr {round($grid_y + $row * $tile_height)}] \
                [expr {round($grid_x + ($column + 1) * $tile_width)}] [expr {round($grid_y + ($row + 1) * $tile_height)}] \
                [concat $macro_boxes $channel_boxes]]
        }
    }
    foreach {segment box} $segments {
        dict set regions $segment [concat $box [list $macro_boxes]]
    }

    # Logic per region
    # Cells that global placement left on a macro or its halo are not
    # counted, as legalization moves them off.
    set logic {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
            || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set x [[$inst getBBox] xCenter]
        set y [[$inst getBBox] yCenter]
        set on_macro 0
        foreach area $macro_boxes {
            lassign $area x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set on_macro 1
            }
        }
        if {$on_macro} {
            continue
        }
        set region ""
        foreach {segment box} $segments {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set region $segment
                break
            }
        }
        if {$region eq ""} {
            set column [expr {max(0, min($columns - 1, int(($x - $grid_x) / $tile_width)))}]
            set row [expr {max(0, min($rows - 1, int(($y - $grid_y) / $tile_height)))}]
            set region r${row}c$column
        }
        dict lappend logic $region $x $y
    }
    set targets {}
    foreach {region box} $regions {
        lassign $box x0 y0 x1 y1
        if {[dict exists $logic $region]} {
            dict set targets $region [spare_mean [dict get $logic $region]]
        } else {
            dict set targets $region [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        }
    }

    # Spots
    set step [expr {$dbu / 2}]
    set spots {}
    set stacks {}
    foreach {region box} $regions {
        lassign $box x0 y0 x1 y1 blocked
        lassign [dict get $targets $region] target_x target_y
        set stack [spare_stack $spare_kit]
        lassign $stack width height
        set half_width [expr {$width / 2 + $dbu}]
        set half_height [expr {$height * $row_height / 2}]
        set best ""
        for {set x [expr {$x0 + $half_width}]} {$x <= $x1 - $half_width} {incr x $step} {
            for {set y [expr {$y0 + $half_height}]} {$y <= $y1 - $half_height} {incr y $step} {
                set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
                if {$best ne "" && $distance >= [lindex $best 0]} {
                    continue
                }
                set free 1
                foreach area $blocked {
                    lassign $area bx0 by0 bx1 by1
                    if {$x + $half_width > $bx0 && $x - $half_width < $bx1
                        && $y + $half_height > $by0 && $y - $half_height < $by1} {
                        set free 0
                        break
                    }
                }
                foreach {hot_x hot_y} $hot {
                    if {!$free} {
                        break
                    }
                    set dx [expr {max(0, abs($x - $hot_x) - $half_width)}]
                    set dy [expr {max(0, abs($y - $hot_y) - $half_height)}]
                    if {hypot($dx, $dy) < $clearance} {
                        set free 0
                    }
                }
                if {$free} {
                    set best [list $distance $x $y]
                }
            }
        }
        if {$best eq ""} {
            if {[dict exists $logic $region]} {
                puts "WARNING: spares: no free spot in $region,\
                    [expr {[llength [dict get $logic $region]] / 2}] logic cells left without an island"
            }
            continue
        }
        dict set spots $region [lrange $best 1 2]
        dict set stacks $region $stack
    }

    # Cells
    # Every input, the flops' clocks among them, hangs on the island's tie
    # cell. Cells start stacked at the spot and detailed_placement legalizes
    # them.
    set report [open $report_dir/spares.rpt w]
    set total 0
    foreach {island spot} $spots {
        lassign $spot spot_x spot_y
        lassign [dict get $stacks $island] width height placed
        set left [expr {$spot_x - $width / 2}]
        set bottom [expr {$spot_y - $height * $row_height / 2}]
        set tie_net [odb::dbNet_create $block spare_${island}_tie]
        foreach cell $placed {
            lassign $cell name master x row
            set inst [odb::dbInst_create $block $master [string map [list ISLAND $island] $name]]
            if {[$master getName] eq $spare_tie} {
                [$inst findITerm L] connect $tie_net
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                        $iterm connect $tie_net
                    }
                }
            }
            $inst setLocation [expr {round($left + $x)}] [expr {round($bottom + $row * $row_height)}]
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
        }
        $tie_net setDoNotTouch 1
        set count [llength $placed]
        incr total $count
        puts $report [format "%-8s %9.3f %9.3f %4d cells" $island [expr {double($spot_x) / $dbu}] \
            [expr {double($spot_y) / $dbu}] $count]
    }
    close $report
    puts "spares: [dict size $spots] islands, $total cells"
}
