set corners {slow fast}
set clock_tree_built 1
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow setup.tcl]

# START
# Release 1.3's final database as make rebuilds it, with the points of the
# repair found by eco/find_points.py in the netlist written from it.
read_db $::env(ECO_START_DB)
read_constraints
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source $::env(ECO_POINTS)

set block [ord::get_db_block]

proc point {label} {
    set name [dict get $::cut_points $label]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name for $label"
    }
    return $net
}

proc cell {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} {
        error "eco: no cell $name"
    }
    return $found
}

# The tie nets stay dont_touch, and give up a spare's pin only here.
proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
}

# START STATE
set start_cells {}
foreach item [$block getInsts] {
    dict set start_cells [$item getName] [list [[$item getMaster] getName] [$item getLocation] [$item getOrient]]
}
set start_pins {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set start_pins [$net getName] [lsort $pins]
}

# SPARES
# The timers' half of the repair draws on island ch2s0 and the sender's half
# on ch3s3, each by kind and index. A kind used up there falls to the
# nearest island that has one left.
set islands {timers ch2s0 sender ch3s3}
set used {}

proc island_center {island} {
    set xs {}
    set ys {}
    foreach item [$::block getInsts] {
        if {[string match "spare_${island}_*" [$item getName]]} {
            set box [$item getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
    }
    if {[llength $xs] == 0} {
        error "eco: island $island is empty"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc take_spare {kind group} {
    set island [dict get $::islands $group]
    lassign [island_center $island] x y
    set pattern [expr {[regexp {[0-9]$} $kind] ? "spare_*_${kind}_*" : "spare_*_${kind}\[0-9\]*"}]
    set best ""
    set best_distance inf
    foreach item [$::block getInsts] {
        set name [$item getName]
        if {![string match $pattern $name] || [dict exists $::used $name]} {
            continue
        }
        set box [$item getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {[string match "spare_${island}_*" $name]} {
            set distance -1
        }
        if {$distance < $best_distance} {
            set best $item
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no spare $kind left"
    }
    dict set ::used [$best getName] 1
    return $best
}

# LOGIC
# Each gate is a spare of the kind given, its inputs in pin order and its
# output net. An input names a point of the repair or another gate's output.
# The AOI22 serves as a NOR2 with its inputs paired, because the timers'
# island holds two NOR2 cells. Each point is tapped once where it can be,
# and flop outputs only where no gated copy exists, since every tap loads a
# net of release 1.3's closed paths.
set gates {
    fire_one    dff    timers {D go_one CLK timer_clock_local}          fire_one_n
    timer_clock clkbuf timers {A timer_clock}                          timer_clock_local
    fire1       inv    timers {A fire_one_n}                           fire1
    odd_load    inv    timers {A odd_load_n}                           odd_load
    fire0       and2   timers {A odd_load B fire_one_n}                fire0
    fire0_n     nand2  timers {A odd_load B fire_one_n}                fire0_n
    take0       and2   timers {A raw0 B fire0_n}                       take0
    arm0        or2    timers {A arm_count0 B take0}                   arm0
    take1       and2   timers {A raw1 B fire_one_n}                    take1
    arm1        or2    timers {A arm_count1 B take1}                   arm1
    low0        nand2  timers {A wait_low0_n B fire0}                  low0
    held0_n     nand2  timers {A upper_zero0 B low0}                   held0_n
    due0        nor2   timers {A reload0 B held0_n}                    due0
    low1        or2    timers {A wait_low1 B fire_one_n}               low1
    held1_n     nand2  timers {A upper_zero1 B low1}                   held1_n
    due1        nor2   timers {A reload1 B held1_n}                    due1
    due         or2    timers {A due0 B due1}                          due
    firing      or2    timers {A odd_load B fire1}                     firing
    free_odd    aoi22  timers {A1 firing A2 firing B1 odd_armed B2 odd_armed} free_odd
    free        and2   timers {A free_odd B odd_clear}                 free
    start_next  and2   timers {A free B due}                           start_next
    live_free   and2   timers {A free B live}                          live_free
    older1      nand2  timers {A due0 B select_n}                      older1
    pick1       and2   timers {A due1 B older1}                        pick1
    go_one      and2   timers {A live_free B pick1}                    go_one
    raw1_n      inv    timers {A raw1}                                 raw1_n
    odd_ending  dff    sender {D ending_next CLK sender_clock_local}    ending_n
    send_clock  clkbuf sender {A sender_clock}                         sender_clock_local
    last_pair   and2   sender {A last_pair_a B last_pair_b}            last_pair
    tick_same   xor2   sender {A tick_wait1_n B tick_wait0}            tick_same
    tick_near   nor2   sender {A tick_wait2 B tick_same}               tick_near
    pair_near   and2   sender {A last_pair B tick_near}                pair_near
    active      inv    sender {A send_active_n}                        active
    ending_next and2   sender {A pair_near B active}                   ending_next
    odd_line    and2   sender {A active B send_sram}                   odd_line
    odd_clear   nand2  sender {A odd_line B ending_n}                  odd_clear
}

global_route -start_incremental

# The timers' clock leaf, which the repair's flop joins through the
# island's clock buffer.
# The clock leaves of the timers and of the sender, which the repair's
# flops join through the islands' clock buffers. The layout keeps a
# register's bit index escaped.
proc register_clock {pattern} {
    foreach item [$::block getInsts] {
        if {[regexp $pattern [$item getName]]} {
            return [[[$item findITerm CLK] getNet] getName]
        }
    }
    error "eco: no register matches $pattern"
}
dict set cut_points timer_clock [register_clock {^u_output_store\.even_armed\\?\[0\\?\]\$}]
dict set cut_points sender_clock [register_clock {^u_output_store\.tick_wait\\?\[0\\?\]\$}]

set repair_nets {}
set repair_cells {}
set spare_of {}
set output_of {}
foreach {label kind group inputs output} $gates {
    set spare [take_spare $kind $group]
    dict set spare_of $label $spare
    $spare setDoNotTouch 0
    set net_name cut_$output
    if {[$block findNet $net_name] ne "NULL" || [$block findInst $net_name] ne "NULL"} {
        error "eco: name $net_name is taken"
    }
    set net [odb::dbNet_create $block $net_name]
    dict set output_of $output $net
    lappend repair_nets $net_name
    lappend repair_cells [$spare getName]
    set out_pin [expr {$kind eq "dff" ? "QN" : ($kind eq "tielo" ? "L" : "Y")}]
    reconnect [$spare findITerm $out_pin] $net
}
foreach {label kind group inputs output} $gates {
    set spare [dict get $spare_of $label]
    foreach {pin source} $inputs {
        if {[dict exists $output_of $source]} {
            set net [dict get $output_of $source]
        } else {
            set net [point $source]
        }
        reconnect [$spare findITerm $pin] $net
    }
}
puts "eco: [llength $repair_cells] spares used: $repair_cells"

# MOVED PINS
# Loads of the due nets that start a line now take the fire nets, the
# timers' arming takes the new arm nets, and the odd_load flop's D cell the
# start decision.
set moved_pins {}
set targets [dict create fire0 fire0 fire1 fire1 fire1_n fire_one_n raw1_n raw1_n arm0 arm0 arm1 arm1 \
    start_next start_next]
foreach {name pin target} $cut_moves {
    if {![dict exists $targets $target]} {
        error "eco: no net for move target $target"
    }
    set iterm [[cell $name] findITerm $pin]
    set old [$iterm getNet]
    reconnect $iterm [dict get $output_of [dict get $targets $target]]
    lappend moved_pins $name/$pin
    puts "eco: $name/$pin from [$old getName] to cut_[dict get $targets $target]"
}

# ROUTING
# Only nets whose pins changed lose their wires. The router keeps below the
# M8 and M9 grid.
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [lsort $pins]} {
        continue
    }
    lappend changed $name
}
puts "eco: [llength $changed] nets new or with new pins"

foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt

# CELLS UNCHANGED
set differ 0
foreach item [$block getInsts] {
    set name [$item getName]
    if {![dict exists $start_cells $name]} {
        puts "eco: cell $name was added"
        incr differ
        continue
    }
    if {[dict get $start_cells $name] ne [list [[$item getMaster] getName] [$item getLocation] [$item getOrient]]} {
        puts "eco: cell $name changed"
        incr differ
    }
}
if {[dict size $start_cells] != [llength [$block getInsts]] || $differ > 0} {
    error "eco: $differ cells added, moved or changed"
}

set listing [open $build_dir/repair_cells.txt w]
puts $listing [join [lsort $repair_cells] \n]
close $listing
set listing [open $build_dir/repair_nets.txt w]
puts $listing [join [lsort $repair_nets] \n]
close $listing
set listing [open $build_dir/moved_pins.txt w]
puts $listing [join $moved_pins \n]
close $listing
set listing [open $build_dir/changed_nets.txt w]
puts $listing [join [lsort $changed] \n]
close $listing

write_db $build_dir/final.odb
write_def $build_dir/final.def
extract_stage $build_dir/final.spef
report_stage final
