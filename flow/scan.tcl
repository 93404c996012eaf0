# SCAN TWINS
# Plain DFFHQN flops become SDFH flops of the same drive and threshold. Both
# give QN only, so the function keeps its polarity.
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# SWAP
# The kit's scan flop has two more pins than the plain one, so the odb cannot
# swap masters in place. Each flop is rebuilt under its own name.
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]
    set swapped 0
    set refused {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match DFF* $name] || [string match SDFL* $name]} {
            set twin [scan_twin $name]
            if {$twin eq ""} {
                lappend refused "[$inst getName] ($name)"
                continue
            }
            set nets {}
            foreach pin {CLK D QN} {
                lappend nets $pin [[$inst findITerm $pin] getNet]
            }
            set inst_name [$inst getName]
            $inst rename "${inst_name}__plain"
            set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
            odb::dbInst_destroy $inst
            foreach {pin net} $nets {
                if {$net ne "NULL"} {
                    [$scan_inst findITerm $pin] connect $net
                }
            }
            [$scan_inst findITerm SE] connect $scan_enable
            incr swapped
        }
    }
    if {[llength $refused] > 0} {
        error "scan: [llength $refused] flops have no scan twin, such as [lindex $refused 0]"
    }
    puts "scan: $swapped flops swapped to SDFH"
}

# getDrivingITerm is not kept up to date on every net, so the driver is
# looked up among the pins.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# CLOCK DOMAINS
# A flop belongs to the port that its clock pin traces back to, through clock
# gates, buffers and inverters.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# SYNCHRONIZER FIRST STAGES
# A flop is a first stage when its data cone reaches an asynchronous port or a
# flop on another clock within a few levels of logic.
proc first_stage {inst root} {
    global scan_async_ports scan_cone_depth
    set front [list [$inst findITerm D]]
    set seen {}
    for {set level 0} {$level <= $scan_cone_depth && [llength $front] > 0} {incr level} {
        set next {}
        foreach iterm $front {
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach port [$net getBTerms] {
                if {[lsearch -exact $scan_async_ports [$port getName]] >= 0} {
                    return 1
                }
            }
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            set master [$source getMaster]
            if {[$master isBlock]} {
                continue
            }
            set clock_pin [$source findITerm CLK]
            if {$clock_pin ne "NULL" && [string match *DF* [$master getName]]} {
                if {[clock_root $clock_pin] ne $root} {
                    return 1
                }
                continue
            }
            foreach input [$source getITerms] {
                if {[$input isInputSignal]} {
                    lappend next $input
                }
            }
        }
        set front $next
    }
    return 0
}

# Index of a point along a Hilbert curve over a 1024 by 1024 grid.
proc hilbert_index {x y} {
    set size 1024
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            set swap $x
            set x $y
            set y $swap
        }
    }
    return $index
}

# STITCH
# Flops are ordered along a Hilbert curve over the core, so that each chain
# covers one compact area, and the clk flops are cut into equal chains.
proc scan_stitch {} {
    global scan_chains report_dir
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set span [expr {max([$core dx], [$core dy])}]

    set domains {pclk {} clk {}}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set root [clock_root [$inst findITerm CLK]]
        if {![dict exists $domains $root]} {
            error "scan: [$inst getName] is clocked from '$root'"
        }
        set box [$inst getBBox]
        set x [expr {int(1023.0 * ([$box xCenter] - [$core xMin]) / $span)}]
        set y [expr {int(1023.0 * ([$box yCenter] - [$core yMin]) / $span)}]
        dict lappend domains $root [list [hilbert_index $x $y] $inst]
    }

    set chains [list [lsort -integer -index 0 [dict get $domains pclk]]]
    set clk_flops [lsort -integer -index 0 [dict get $domains clk]]
    set count [llength $clk_flops]
    set parts [expr {$scan_chains - 1}]
    for {set k 0} {$k < $parts} {incr k} {
        set first [expr {$k * $count / $parts}]
        set last [expr {($k + 1) * $count / $parts - 1}]
        lappend chains [lrange $clk_flops $first $last]
    }

    set report [open $report_dir/scan_chains.rpt w]
    set chain_index 0
    foreach chain $chains {
        set flops {}
        foreach entry $chain {
            lappend flops [lindex $entry 1]
        }
        set root [expr {$chain_index == 0 ? "pclk" : "clk"}]

        # Move the last flop that is no first stage to the end of the chain.
        for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
            if {![first_stage [lindex $flops $i] $root]} {
                break
            }
        }
        if {$i < 0} {
            error "scan: chain $chain_index holds only synchronizer first stages"
        }
        set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]

        set net [port_net "scan_in\[$chain_index\]"]
        foreach inst $flops {
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
                $output connect $net
            }
        }

        # Each SDFH stores its scan input and drives QN, so a chain of odd
        # length ends inverted. An inverter then restores the scan_in bit.
        set length [llength $flops]
        if {$length % 2 == 1} {
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] "scan_out_inv_$chain_index"]
            [$inverter findITerm A] connect $net
            set net [odb::dbNet_create $block "scan_out_net_$chain_index"]
            [$inverter findITerm Y] connect $net
            set box [[lindex $flops end] getBBox]
            $inverter setLocation [$box xMin] [$box yMin]
            $inverter setPlacementStatus PLACED
        }

        set port [$block findBTerm "scan_out\[$chain_index\]"]
        set tie_net [$port getNet]
        $port disconnect
        $port connect $net
        if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
            set loads 0
            foreach iterm [$tie_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach iterm [$tie_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tie_net
            }
        }

        puts $report "chain $chain_index $root length $length first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
        incr chain_index
    }
    close $report
    puts "scan: [llength $chains] chains stitched"
}
