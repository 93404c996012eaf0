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
        set flops [link_chain $chain_index $flops $root]
        puts $report "chain $chain_index $root length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
        incr chain_index
    }
    close $report
    puts "scan: [llength $chains] chains stitched"
}

# LINKS
# One chain from scan_in to scan_out through the SI pins of its flops, which
# are given in order. The flops come back in the order stitched.
proc link_chain {chain_index flops root} {
    set block [ord::get_db_block]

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

    return $flops
}

# RESTITCH AFTER THE CLOCK TREE
# Once the tree stands, the chains are stitched again by clock: neighbours in
# a chain share a clock leaf where they can, else a bank gate, else a root
# branch. Arrivals of two bank subtrees differ by up to the spread of a
# branch, and every link between them needs hold cells in shift mode at FF.
set scan_port_buffer BUFx4_ASAP7_75t_R  ;# as the other ports
set scan_cut_slack 0.02              ;# of a chain's length either way, which keeps the chains within 1.09 of each other

# Leaf net, nearest clock gate and root gate above a flop's clock pin.
proc clock_groups {inst} {
    global root_gates scan_clock_groups
    set net [[$inst findITerm CLK] getNet]
    set leaf [$net getName]
    if {[info exists scan_clock_groups($leaf)]} {
        return $scan_clock_groups($leaf)
    }
    set gate ""
    set branch free
    for {set depth 0} {$depth < 32 && [llength [$net getBTerms]] == 0} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq ""} {
                set gate [$source getName]
            }
            if {[$source getName] in $root_gates} {
                set branch [$source getName]
            }
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            break
        }
    }
    set scan_clock_groups($leaf) [list $branch $gate $leaf]
    return $scan_clock_groups($leaf)
}

# Kind of a link between two flops: leaf, gate, branch or across.
proc link_kind {from to} {
    lassign [clock_groups $from] from_branch from_gate from_leaf
    lassign [clock_groups $to] to_branch to_gate to_leaf
    if {$from_leaf eq $to_leaf} {
        return leaf
    } elseif {$from_gate eq $to_gate} {
        return gate
    } elseif {$from_branch eq $to_branch} {
        return branch
    }
    return across
}

proc link_summary {links} {
    set counts {leaf 0 gate 0 branch 0 across 0}
    set wire 0.0
    foreach {from to} $links {
        dict incr counts [link_kind $from $to]
        set a [$from getBBox]
        set b [$to getBBox]
        set wire [expr {$wire + abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [format "%d links: %d in a leaf, %d in a gate, %d in a branch, %d across, %.0f um" \
        [expr {[llength $links] / 2}] [dict get $counts leaf] [dict get $counts gate] \
        [dict get $counts branch] [dict get $counts across] [expr {$wire / $dbu}]]
}

# UNSTITCH
# The SI pins, the scan_out ports and the buffers, inverters and hold cells
# that repairs put on the chains are taken off. Buffers that also drive
# logic stay. The links found are returned as flop pairs.
proc scan_unstitch {} {
    global scan_chains
    set block [ord::get_db_block]
    set chain_cells {}
    set links {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set input [$inst findITerm SI]
        set net [$input getNet]
        if {$net eq "NULL"} {
            continue
        }
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                break
            }
            set source [$driver getInst]
            set master [[$source getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend links $source $inst
                break
            }
            if {![regexp {^(BUF|INV|HB)} $master]} {
                break
            }
            dict set chain_cells [$source getName] $source
            set net [[$source findITerm A] getNet]
        }
        $input disconnect
    }
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port [$block findBTerm "scan_out\[$chain\]"]
        set net [$port getNet]
        if {$net eq "NULL"} {
            continue
        }
        $port disconnect
        while {true} {
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set source [$driver getInst]
            dict set chain_cells [$source getName] $source
            set net [[$source findITerm A] getNet]
        }
    }

    # A cell goes once nothing loads its output, so chains of buffers go
    # from the SI end backwards.
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name cell} $chain_cells {
            set output [[$cell findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getBTerms]] > 0 || [net_loads $output] > 0)} {
                continue
            }
            odb::dbInst_destroy $cell
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            dict unset chain_cells $name
            incr removed
            set changed 1
        }
    }
    foreach net [$block getNets] {
        if {[string match scan_q_* [$net getName]] && [net_loads $net] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts "scan: chains taken off, $removed cells removed from them"
    return $links
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# ORDER
# A leaf is finished before the chain moves on, then the gate and then the
# branch. Each step goes to the nearest flop left, and the next group is the
# one that holds the nearest flop. Each flop comes with the level of the
# boundary before it: 3 a new branch, 2 a new gate, 1 a new leaf, 0 none.
proc order_flops {tree core} {
    set sequence {}
    set x [$core xMin]
    set y [$core yMin]
    while {[dict size $tree] > 0} {
        set branch [nearest_group $tree 2 $x $y]
        set gates [dict get $tree $branch]
        dict unset tree $branch
        set level 3
        while {[dict size $gates] > 0} {
            set gate [nearest_group $gates 1 $x $y]
            set leaves [dict get $gates $gate]
            dict unset gates $gate
            set level [expr {max($level, 2)}]
            while {[dict size $leaves] > 0} {
                set leaf [nearest_group $leaves 0 $x $y]
                set left [dict get $leaves $leaf]
                dict unset leaves $leaf
                set level [expr {max($level, 1)}]
                while {[llength $left] > 0} {
                    set index [nearest_flop $left $x $y]
                    lassign [lindex $left $index] inst x y
                    lappend sequence [list $inst $level]
                    set level 0
                    set left [lreplace $left $index $index]
                }
            }
        }
    }
    return $sequence
}

proc nearest_flop {flops x y} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Key of the group whose flops come nearest, in a tree that stands depth
# levels above its leaves.
proc nearest_group {groups depth x y} {
    set best ""
    set best_distance inf
    dict for {key group} $groups {
        set flops [flops_below $group $depth]
        set flop [lindex $flops [nearest_flop $flops $x $y]]
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$distance < $best_distance} {
            set best $key
            set best_distance $distance
        }
    }
    return $best
}

proc flops_below {group depth} {
    if {$depth == 0} {
        return $group
    }
    set flops {}
    dict for {key child} $group {
        lappend flops {*}[flops_below $child [expr {$depth - 1}]]
    }
    return $flops
}

# RESTITCH
proc scan_restitch {} {
    global scan_chains scan_cut_slack report_dir
    set block [ord::get_db_block]
    set core [$block getCoreArea]

    set old_links [scan_unstitch]

    # Flops by domain, branch, gate and leaf
    set trees {pclk {} clk {}}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set root [clock_root [$inst findITerm CLK]]
        if {![dict exists $trees $root]} {
            error "scan: [$inst getName] is clocked from '$root'"
        }
        set path [list $root {*}[clock_groups $inst]]
        set flops [expr {[dict exists $trees {*}$path] ? [dict get $trees {*}$path] : {}}]
        set box [$inst getBBox]
        lappend flops [list $inst [$box xCenter] [$box yCenter]]
        dict set trees {*}$path $flops
    }

    set chains [list [lmap entry [order_flops [dict get $trees pclk] $core] {lindex $entry 0}]]

    # Each cut goes to the highest boundary within its slack, the nearest
    # one among equals.
    set sequence [order_flops [dict get $trees clk] $core]
    set count [llength $sequence]
    set parts [expr {$scan_chains - 1}]
    set slack [expr {int($scan_cut_slack * $count / $parts)}]
    set cuts 0
    for {set k 1} {$k < $parts} {incr k} {
        set ideal [expr {$k * $count / $parts}]
        set cut $ideal
        set cut_level [lindex $sequence $ideal 1]
        for {set step 1} {$step <= $slack} {incr step} {
            foreach position [list [expr {$ideal - $step}] [expr {$ideal + $step}]] {
                if {[lindex $sequence $position 1] > $cut_level} {
                    set cut $position
                    set cut_level [lindex $sequence $position 1]
                }
            }
        }
        lappend cuts $cut
    }
    lappend cuts $count
    set starts {domain domain}
    for {set k 0} {$k < $parts} {incr k} {
        set flops [lrange $sequence [lindex $cuts $k] [expr {[lindex $cuts [expr {$k + 1}]] - 1}]]
        lappend chains [lmap entry $flops {lindex $entry 0}]
        if {$k > 0} {
            lappend starts [lindex {mid-leaf leaf gate branch} [lindex $flops 0 1]]
        }
    }

    set report [open $report_dir/scan_restitch.rpt w]
    set new_links {}
    set chain_index 0
    foreach flops $chains {
        set root [expr {$chain_index == 0 ? "pclk" : "clk"}]
        set flops [link_chain $chain_index $flops $root]
        set groups [lsort -unique [lmap inst $flops {lindex [clock_groups $inst] 2}]]
        puts $report "chain $chain_index $root length [llength $flops] leaves [llength $groups]\
            cut [lindex $starts $chain_index] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
        foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
            lappend new_links $from $to
        }
        incr chain_index
    }
    set before [link_summary $old_links]
    set after [link_summary $new_links]
    puts $report "before: $before"
    puts $report "after:  $after"
    close $report
    puts "scan: [llength $chains] chains stitched again by clock leaf"
    puts "scan: before, $before"
    puts "scan: after, $after"

    # PORT BUFFERS
    # A chain's first and last flops may lie far from the scan pins, and the
    # SoC's driver and load would then see the whole wire. Each scan port gets
    # a buffer beside its pin, as the other ports got one before placement.
    scan_port_buffers [llength $chains]

    # The new links lost the buffers of the placement repair, and the
    # repairs after the tree fix timing alone, so slew is repaired here.
    estimate_parasitics -placement
    repair_design
}

proc scan_port_buffers {count} {
    global scan_port_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    for {set chain 0} {$chain < $count} {incr chain} {
        foreach kind {in out} {
            set port [$block findBTerm "scan_$kind\[$chain\]"]
            set box [[lindex [$port getBPins] 0] getBBox]
            set x [expr {min(max([$box xCenter], [$core xMin] + $dbu), [$core xMax] - $dbu) / double($dbu)}]
            set y [expr {min(max([$box yCenter], [$core yMin] + $dbu), [$core yMax] - $dbu) / double($dbu)}]
            set net [$port getNet]
            if {$kind eq "in"} {
                set loads [lmap iterm [$net getITerms] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
                insert_buffer -buffer_cell $scan_port_buffer -load_pins $loads -location [list $x $y] \
                    -buffer_name scan_in_buf -net_name scan_in_buf
            } else {
                insert_buffer -buffer_cell $scan_port_buffer -net [get_nets [$net getName]] -location [list $x $y] \
                    -buffer_name scan_out_buf -net_name scan_out_buf
            }
        }
    }
    puts "scan: [expr {2 * $count}] scan ports buffered beside their pins"
}
