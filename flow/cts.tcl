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
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: [$inst getName] is clocked from [$gate getName], not from a root clock gate"
    }
    dict set sram_gates $inst $gate
    $pin disconnect
}

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
estimate_parasitics -placement

# SRAM LEAD BRANCHES
# Each SRAM hangs on a chain of repeaters from the deepest net of its gate's
# tree that still gives it the lead at FF over the registers that launch its
# inputs. The chain starts at that net's driver and runs to the clock pin.
# Arrivals are the early ones, which the timer takes at FF.
proc launch_arrival {sram} {
    set inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"]
    set arrivals {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
            continue
        }
        set arrival [get_property $start arrival_min_rise]
        if {$arrival < 1e6} {
            lappend arrivals $arrival
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Nets of the tree from the gate down to the leaf nearest a point, passing by
# the lead branches already built.
proc tree_path {net x y} {
    set path {}
    while {$net ne "NULL"} {
        lappend path $net
        set next NULL
        set best 1e18
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]
                || [string match sram_lead* [$inst getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set next [[$inst findITerm Y] getNet]
            }
        }
        set net $next
    }
    return $path
}

proc build_lead {sram net} {
    global lead_buffer lead_spacing dbu
    set pin [$sram findITerm clk]
    $pin connect $net
    lassign [[net_driver $net] getAvgXY] found from_x from_y
    lassign [$pin getAvgXY] found to_x to_y
    set length [expr {(abs($from_x - $to_x) + abs($from_y - $to_y)) / $dbu}]
    set count [expr {max(1, int(ceil($length / $lead_spacing)))}]
    set load [get_pins [$sram getName]/clk]
    set buffers {}
    for {set i 0} {$i < $count} {incr i} {
        set share [expr {double($i) / $count}]
        set x [expr {($to_x + ($from_x - $to_x) * $share) / $dbu}]
        set y [expr {($to_y + ($from_y - $to_y) * $share) / $dbu}]
        set buffer [insert_buffer -buffer_cell $lead_buffer -load_pins $load -location [list $x $y] \
            -buffer_name sram_lead -net_name sram_lead]
        set name [get_full_name $buffer]
        lappend buffers $name
        set load [get_pins $name/A]
    }
    return $buffers
}

proc remove_lead {sram buffers} {
    set block [ord::get_db_block]
    [$sram findITerm clk] disconnect
    foreach name $buffers {
        set inst [$block findInst $name]
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
}

set lead_report {}
foreach {sram gate} $sram_gates {
    lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
    set path [tree_path [[$gate findITerm GCLK] getNet] $pin_x $pin_y]
    set launch [launch_arrival $sram]
    for {set level [expr {[llength $path] - 2}]} {$level >= 0} {incr level -1} {
        set net [lindex $path $level]
        set buffers [build_lead $sram $net]
        estimate_parasitics -placement
        set lead [expr {$launch - [get_property [get_pins [$sram getName]/clk] arrival_min_rise]}]
        if {$lead >= $sram_lead || $level == 0} {
            break
        }
        remove_lead $sram $buffers
    }
    lappend lead_report [format "%-32s from %-28s level %d repeaters %d lead %.1f ps at FF" \
        [$sram getName] [$net getName] $level [llength $buffers] $lead]
    foreach name $buffers {
        set_dont_touch [get_cells $name]
    }
}
estimate_parasitics -placement

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

free_test_controls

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
