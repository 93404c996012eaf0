set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
read_stage placed

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# SRAM CLOCK PINS
# An SRAM clock pin loads its net like fifty flops, and the tree builder
# clocks it some 20 ps after its registers, which is the wrong side for the
# SRAM's 50 ps hold. The pins come off the tree here and get lead branches of
# their own once the tree stands.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set gate [[net_driver [$pin getNet]] getInst]
    if {[$gate getName] ni $root_gates} {
        error "cts: [$inst getName] is clocked from [$gate getName], not from a root clock gate"
    }
    dict set sram_gates $inst $gate
    $pin disconnect
}

# CLOCK TREE
# The builder may size the clock gates up to the load of their first level.
# Repairs keep the sizes it chose.
unset_dont_use [get_lib_cells [lmap cell $clock_gate_sizes {string cat */ $cell}]]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_dont_use [get_lib_cells [lmap cell $clock_gate_sizes {string cat */ $cell}]]
estimate_parasitics -placement

# SRAM LEAD BRANCHES
# The tree reaches the far SRAM pins as fast as a chain of repeaters would,
# so a lead needs a faster path. Each gate gets one lead root beside it, the
# only load that the lead branches put on the gate, and each of its SRAMs a
# chain of LVT repeaters from there to the clock pin.
proc repeat_to {load from_x from_y to_x to_y} {
    global lead_buffer lead_spacing dbu
    set length [expr {(abs($from_x - $to_x) + abs($from_y - $to_y)) / $dbu}]
    set count [expr {max(1, int(ceil($length / $lead_spacing)))}]
    set buffers {}
    for {set i 0} {$i < $count} {incr i} {
        set share [expr {double($i) / $count}]
        set x [expr {($to_x + ($from_x - $to_x) * $share) / $dbu}]
        set y [expr {($to_y + ($from_y - $to_y) * $share) / $dbu}]
        set buffer [insert_buffer -buffer_cell $lead_buffer -load_pins $load -location [list $x $y] \
            -buffer_name sram_lead -net_name sram_lead]
        lappend buffers [get_full_name $buffer]
        set load [get_pins [lindex $buffers end]/A]
    }
    return $buffers
}

# SRAMs of one gate whose clock pins lie side by side share a branch, whose
# last repeater drives both pins.
set lead_buffers {}
foreach gate [lsort -unique [dict values $sram_gates]] {
    set gate_net [[$gate findITerm GCLK] getNet]
    set srams [dict keys [dict filter $sram_gates value $gate]]
    foreach sram $srams {
        [$sram findITerm clk] connect $gate_net
    }
    lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
    set root [insert_buffer -buffer_cell $lead_buffer \
        -load_pins [lmap sram $srams {get_pins [$sram getName]/clk}] \
        -location [list [expr {$gate_x / $dbu}] [expr {$gate_y / $dbu + 1.0}]] \
        -buffer_name sram_lead_root -net_name sram_lead_root]
    lappend lead_buffers [get_full_name $root]
    lassign [[[$block findInst [get_full_name $root]] findITerm Y] getAvgXY] found root_x root_y

    set groups {}
    foreach sram $srams {
        lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
        set joined 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] group_x group_y members
            if {abs($group_x - $pin_x) + abs($group_y - $pin_y) <= $lead_share_distance * $dbu} {
                lappend members $sram
                set count [llength $members]
                set group_x [expr {($group_x * ($count - 1) + $pin_x) / $count}]
                set group_y [expr {($group_y * ($count - 1) + $pin_y) / $count}]
                lset groups $i [list $group_x $group_y $members]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $pin_x $pin_y [list $sram]]
        }
    }
    foreach group $groups {
        lassign $group group_x group_y members
        set pins [lmap sram $members {get_pins [$sram getName]/clk}]
        lappend lead_buffers {*}[repeat_to $pins $root_x $root_y $group_x $group_y]
    }
}
foreach name $lead_buffers {
    set_dont_touch [get_cells $name]
}
estimate_parasitics -placement

# Lead of each SRAM at FF over the registers that launch its inputs.
set lead_report {}
foreach sram [dict keys $sram_gates] {
    set inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"]
    set arrivals {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {![get_property $start is_port] && [get_property $start is_register_clock]} {
            lappend arrivals [get_property $start arrival_min_rise]
        }
    }
    set launch [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set lead [expr {$launch - [get_property [get_pins [$sram getName]/clk] arrival_min_rise]}]
    lappend lead_report [format "%-32s lead %6.1f ps at FF" [$sram getName] $lead]
}

# SCAN ORDER
# The chains are stitched again by clock leaf, gate and branch, so that
# neighbours in a chain share their clock and shift mode needs no hold cells
# between them.
scan_restitch

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree stands.
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# Hold needs 300 ps on every pclk path, so the kit's hold buffers (HB*) are
# freed for hold repair alone.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set report [open $report_dir/cts_leads.rpt w]
puts $report [join $lead_report \n]
close $report
report_cts
report_clock_skew
report_stage cts

write_stage cts
