set corners {slow fast}
set clock_tree_built 1
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow setup.tcl]
source $eco_dir/output_crc_settings.tcl

# START
# The start is release 1.1's final database, as make rebuilds it. Timing in
# this stage uses placement estimates, because the start's parasitics would
# leave every new net without wires.
read_db $::env(ECO_START_DB)
read_constraints
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_CELLS)

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "eco: no master $name"
    }
    return $found
}

# The layout keeps a register's bit index escaped, as the netlist reader
# stored the start's names. New cells are named the same way, or DEF readers
# take the index for a bus bit and lose the cell's pins in the parasitics.
proc layout_name {name} {
    return [string map {[ {\[} ] {\]}} $name]
}

proc inst {name} {
    set found [[ord::get_db_block] findInst [layout_name $name]]
    if {$found eq "NULL"} {
        error "eco: no instance $name"
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A net may not share its name with a cell: the netlist readers of sign-off
# refuse it.
proc new_net {name} {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "eco: net $name would share its name with a cell"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    return $net
}

proc new_cell {master_name name x y} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco: cell $name would share its name with a net"
    }
    set cell [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
    if {$cell eq "NULL"} {
        error "eco: instance $name exists"
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return $cell
}

proc count_moved {label} {
    set moved 0
    foreach item [[ord::get_db_block] getInsts] {
        set name [$item getName]
        if {[dict exists $::start_place $name]
            && [lrange [dict get $::start_place $name] 1 2] ne [list [$item getLocation] [$item getOrient]]} {
            incr moved
        }
    }
    puts "eco: $moved start cells moved after $label"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# START STATE
# Every instance and the pins of every net are kept, so that the changes
# can be listed and only the nets whose pins changed lose their wires.
set start_place {}
set start_pins {}
foreach item [$block getInsts] {
    dict set start_place [$item getName] [list [[$item getMaster] getName] [$item getLocation] [$item getOrient]]
}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set start_pins [$net getName] [lsort $pins]
}
set start_placed {}
foreach item [$block getInsts] {
    if {[$item getPlacementStatus] eq "PLACED" && ![regexp {^(FILLER|DECAP)} [[$item getMaster] getName]]} {
        lappend start_placed $item
    }
}
puts "eco: start has [dict size $start_place] instances and [dict size $start_pins] nets"

# FILL
# Fill and decap cells are taken out and put back where no new cell lands,
# under their own names. Only those under a new cell are removed.
set start_fill {}
foreach item [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$item getMaster] getName]]} {
        lappend start_fill [list [$item getName] [[$item getMaster] getName] [$item getLocation] [$item getOrient]]
    }
}
global_route -start_incremental
remove_fillers

# NEW CELLS
# Plain flops become scan flops of the same drive and threshold, as in the
# flow's scan stage.
set reference [inst $reference_register]
lassign [center $reference] ref_x ref_y
# Registers and clock gates keep their names. Combinational cells take a
# prefix, because the netlist's numbered names are also in use in the layout.
set new_cells {}
set cell_name {}
set cell_group {}
foreach {name cell_master} $eco_cells {
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $cell_master -> drive vt]} {
        set cell_master SDFHx${drive}_ASAP7_75t_$vt
    }
    set layout_name [expr {[string match _* $name] ? "eco$name" : [layout_name $name]}]
    dict set cell_name $name $layout_name
    dict set cell_group $layout_name [dict get $eco_groups $name]
    lappend new_cells [new_cell $cell_master $layout_name $ref_x $ref_y]
}

# BOUNDARY NETS
# A net that the new logic takes from an old register or a port gets a
# buffer beside its driver, so that the old net sees one more input and a
# short wire. Clocks are joined on the tree instead (CLOCK BRANCH).
set boundary_net {}
set tap_index 0
foreach {net kind source pin} $eco_boundary {
    if {$pin eq "GCLK"} {
        dict set boundary_net $net [list clock $source]
        continue
    }
    if {$kind eq "register"} {
        set old [[inst $source] findITerm $pin]
        set old_net [$old getNet]
        lassign [center [inst $source]] x y
    } else {
        set old_net [[$block findBTerm $net] getNet]
        lassign [center $reference] x y
    }
    if {$net eq "scan_en"} {
        set old_net [[$reference findITerm SE] getNet]
    }
    set tap [new_cell $tap_buffer eco_tap_$tap_index $x $y]
    [$tap findITerm A] connect $old_net
    set tap_net [new_net eco_tap_${tap_index}_net]
    [$tap findITerm Y] connect $tap_net
    lappend new_cells $tap
    dict set boundary_net $net [list net $tap_net]
    incr tap_index
}
puts "eco: $tap_index boundary buffers"

# CONNECTIONS
set internal {}
set clock_pins {}
foreach {name pin net} $eco_pins {
    set iterm [[$block findInst [dict get $cell_name $name]] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    if {[dict exists $boundary_net $net]} {
        lassign [dict get $boundary_net $net] kind value
        if {$kind eq "clock"} {
            lappend clock_pins $iterm $value
        } else {
            $iterm connect $value
        }
        continue
    }
    if {![dict exists $internal $net]} {
        dict set internal $net [new_net "eco_[string map {. _ / _ \[ _ \] _ $ _} $net]"]
    }
    $iterm connect [dict get $internal $net]
}
foreach cell $new_cells {
    if {[string match SDFH* [[$cell getMaster] getName]]} {
        [$cell findITerm SE] connect [dict get $boundary_net scan_en net]
    }
}

# READ PATH
# The answer registers of the register file take the new read word beside
# the old one: each data bit ORs in the CRC or count bit of a selected read,
# and the error flag is cleared by either new select. The patched RTL has the
# same form, which the equivalence check proves.
proc flop_net {name pin} {
    return [[[inst $name] findITerm $pin] getNet]
}

set read_select [flop_net $sel_crc_register QN]      ;# low when selected
set frame_select [flop_net $sel_frames_register QN]
set out_of_reset [new_net eco_out_of_reset_net]
set gate [new_cell NOR2x1_ASAP7_75t_R eco_out_of_reset $ref_x $ref_y]
[$gate findITerm A] connect [flop_net [lindex $reset_registers 0] QN]
[$gate findITerm B] connect [flop_net [lindex $reset_registers 1] QN]
[$gate findITerm Y] connect $out_of_reset
lappend new_cells $gate

set read_enable_n [new_net eco_read_enable_n_net]
set gate [new_cell NAND2x1_ASAP7_75t_R eco_read_enable $ref_x $ref_y]
[$gate findITerm A] connect $out_of_reset
[$gate findITerm B] connect [flop_net $cmd_write_register QN]
[$gate findITerm Y] connect $read_enable_n
lappend new_cells $gate

set crc_off [new_net eco_crc_read_n_net]
set gate [new_cell OR2x2_ASAP7_75t_R eco_crc_read $ref_x $ref_y]
[$gate findITerm A] connect $read_select
[$gate findITerm B] connect $read_enable_n
[$gate findITerm Y] connect $crc_off
lappend new_cells $gate

set frames_off [new_net eco_frames_read_n_net]
set gate [new_cell OR2x2_ASAP7_75t_R eco_frames_read $ref_x $ref_y]
[$gate findITerm A] connect $frame_select
[$gate findITerm B] connect $read_enable_n
[$gate findITerm Y] connect $frames_off
lappend new_cells $gate

for {set bit 0} {$bit < 32} {incr bit} {
    set answer [inst [format $answer_register $bit]]
    set d [$answer findITerm D]
    set old_d [$d getNet]
    set crc_bit [new_net eco_crc_bit_${bit}_net]
    set gate [new_cell NOR2x1_ASAP7_75t_R eco_crc_bit_$bit $ref_x $ref_y]
    [$gate findITerm A] connect $crc_off
    [$gate findITerm B] connect [flop_net [format $crc_register $bit] QN]
    [$gate findITerm Y] connect $crc_bit
    lappend new_cells $gate
    set terms [list $old_d $crc_bit]
    if {$bit < 16} {
        set frames_bit [new_net eco_frames_bit_${bit}_net]
        set gate [new_cell NOR2x1_ASAP7_75t_R eco_frames_bit_$bit $ref_x $ref_y]
        [$gate findITerm A] connect $frames_off
        [$gate findITerm B] connect [flop_net [format $frames_register $bit] QN]
        [$gate findITerm Y] connect $frames_bit
        lappend new_cells $gate
        lappend terms $frames_bit
    }
    set new_d [new_net eco_answer_d_${bit}_net]
    set or_master [expr {[llength $terms] == 3 ? "OR3x1_ASAP7_75t_R" : "OR2x2_ASAP7_75t_R"}]
    set gate [new_cell $or_master eco_answer_d_$bit {*}[center $answer]]
    foreach pin {A B C} term $terms {
        if {$term ne ""} {
            [$gate findITerm $pin] connect $term
        }
    }
    $d disconnect
    $d connect $new_d
    [$gate findITerm Y] connect $new_d
    lappend new_cells $gate
}

set error_flop [inst $error_register]
set d [$error_flop findITerm D]
set old_d [$d getNet]
set new_d [new_net eco_error_d_net]
set gate [new_cell AND3x1_ASAP7_75t_R eco_error_d {*}[center $error_flop]]
[$gate findITerm A] connect $old_d
[$gate findITerm B] connect $read_select
[$gate findITerm C] connect $frame_select
$d disconnect
$d connect $new_d
[$gate findITerm Y] connect $new_d
lappend new_cells $gate

# CLOCK BRANCH
# The new clock gate hangs on the video tree at the level of the output
# registers' second buffer, so that gate and leaf buffer stand where that
# buffer and the output registers' leaf buffer stand. New flops behind an
# old bank gate join the leaf net of a register beside them.
set tap_pin [$reference findITerm CLK]
for {set level 0} {$level < $clock_tap_levels} {incr level} {
    set tap_pin [[[net_driver [$tap_pin getNet]] getInst] findITerm A]
}
set clock_tap [$tap_pin getNet]
puts "eco: video clock taken from [$clock_tap getName]"

foreach {iterm source} $clock_pins {
    if {[string match $video_gate* $source]} {
        $iterm connect $clock_tap
    } else {
        $iterm connect [[[inst $decode_sibling] findITerm CLK] getNet]
    }
}

# PLACEMENT
# Each new cell starts at the mean of the old pins it connects to, and cells
# that see only new cells follow their neighbours. Boundary buffers stay
# beside their drivers and pull only lightly, so that the CRC unit gathers
# at the output registers and the read path at the register file. The CRC
# unit is kept to a box beside the output registers with room in it. Old cells
# are locked, so the legalizer moves new cells only, into the room the fill
# left.
proc connected_points {cell new_names} {
    set points {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $cell} {
                continue
            }
            set other_name [$other_inst getName]
            if {[string match eco_tap_* $other_name]} {
                set weight 0.5
            } elseif {[dict exists $new_names $other_name]} {
                set weight 1.0
            } else {
                set weight 3.0
            }
            lappend points [concat [center $other_inst] $weight]
        }
    }
    return $points
}

set new_names {}
foreach cell $new_cells {
    dict set new_names [$cell getName] 1
}
for {set round 0} {$round < 12} {incr round} {
    foreach cell $new_cells {
        if {[string match eco_tap_* [$cell getName]]} {
            continue
        }
        set sx 0.0
        set sy 0.0
        set weight 0.0
        foreach point [connected_points $cell $new_names] {
            lassign $point x y w
            set sx [expr {$sx + $w * $x}]
            set sy [expr {$sy + $w * $y}]
            set weight [expr {$weight + $w}]
        }
        if {$weight > 0} {
            set box [$cell getBBox]
            set x [expr {$sx / $weight - [$box dx] / 2}]
            set y [expr {$sy / $weight - [$box dy] / 2}]
            if {[dict exists $cell_group [$cell getName]] && [dict get $cell_group [$cell getName]] eq "crc"} {
                lassign $crc_box x_low y_low x_high y_high
                set x [expr {min(max($x, $x_low * $dbu), $x_high * $dbu)}]
                set y [expr {min(max($y, $y_low * $dbu), $y_high * $dbu)}]
            }
            $cell setLocation [expr {int($x)}] [expr {int($y)}]
        }
    }
}

proc lock_start {status} {
    foreach item $::start_placed {
        $item setPlacementStatus $status
    }
}

proc legalize_new {} {
    lock_start LOCKED
    detailed_placement
    lock_start PLACED
}
legalize_new
count_moved {first legalization}

# Cells cut in halves along the longer side until each part holds at most
# limit of them.
proc clusters {cells limit} {
    if {[llength $cells] <= $limit} {
        return [list $cells]
    }
    set xs [lmap cell $cells {lindex [center $cell] 0}]
    set ys [lmap cell $cells {lindex [center $cell] 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap cell $cells {list [lindex [center $cell] $axis] $cell}]]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
    set high [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
    return [concat [clusters $low $limit] [clusters $high $limit]]
}

# SCAN
# The new flops of each group are cut by place into segments, and each
# segment takes the place of one link of an old clk chain beside it, before
# the old flop whose scan input is nearest. No two segments share a chain.
# A segment of odd length ends in an inverter, so that the chain keeps its
# polarity.
proc nearest_order {cells x y} {
    set order {}
    while {[llength $cells] > 0} {
        set best 0
        set best_distance inf
        for {set i 0} {$i < [llength $cells]} {incr i} {
            lassign [center [lindex $cells $i]] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        set cell [lindex $cells $best]
        lappend order $cell
        lassign [center $cell] x y
        set cells [lreplace $cells $best $best]
    }
    return $order
}

# The chain of a flop, from its scan input back to the scan_in port, through
# the flops before it and any buffers or inverters between them.
proc scan_chain_of {flop} {
    set iterm [$flop findITerm SI]
    for {set step 0} {$step < 20000} {incr step} {
        set net [$iterm getNet]
        foreach port [$net getBTerms] {
            if {[regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> index]} {
                return $index
            }
            return ""
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set cell_master [[$cell getMaster] getName]
        if {[string match SDFH* $cell_master]} {
            set iterm [$cell findITerm SI]
        } elseif {[regexp {^(BUF|HB|INV)} $cell_master]} {
            set iterm [$cell findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set old_flops {}
foreach item [$block getInsts] {
    if {[string match SDFH* [[$item getMaster] getName]] && ![dict exists $new_names [$item getName]]} {
        lappend old_flops $item
    }
}

set used_chains {0}
set segment_index 0
foreach {pattern parts} $scan_segments {
    set flops {}
    foreach cell $new_cells {
        if {[string match SDFH* [[$cell getMaster] getName]] && [string match $pattern [$cell getName]]} {
            lappend flops $cell
        }
    }
    set limit [expr {([llength $flops] + $parts - 1) / $parts}]
    foreach segment [clusters $flops $limit] {
        set sx 0
        set sy 0
        foreach cell $segment {
            lassign [center $cell] x y
            incr sx $x
            incr sy $y
        }
        set sx [expr {$sx / [llength $segment]}]
        set sy [expr {$sy / [llength $segment]}]
        set candidates [lsort -real -index 0 [lmap item $old_flops {
            lassign [center $item] x y
            list [expr {abs($x - $sx) + abs($y - $sy)}] $item
        }]]
        set link ""
        foreach entry $candidates {
            set item [lindex $entry 1]
            set chain [scan_chain_of $item]
            if {$chain ne "" && [lsearch $used_chains $chain] < 0} {
                set link $item
                lappend used_chains $chain
                break
            }
        }
        if {$link eq ""} {
            error "eco: no free chain for scan segment $segment_index"
        }
        set after [$link findITerm SI]
        set net [$after getNet]
        lassign [center [[net_driver $net] getInst]] x y
        set ordered [nearest_order $segment $x $y]
        foreach flop $ordered {
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
        }
        if {[llength $ordered] % 2 == 1} {
            set inverter [new_cell INVx2_ASAP7_75t_R eco_scan_inv_$segment_index {*}[center [lindex $ordered end]]]
            [$inverter findITerm A] connect $net
            set net [new_net eco_scan_inv_${segment_index}_net]
            [$inverter findITerm Y] connect $net
            lappend new_cells $inverter
            dict set new_names [$inverter getName] 1
        }
        $after disconnect
        $after connect $net
        puts "eco: scan segment $segment_index of [llength $ordered] flops in chain $chain before [$link getName]"
        incr segment_index
    }
}

# LEAF BUFFERS
# The new clock gate drives leaf buffers, each at the centre of a cluster of
# at most clock_cluster flops.
set gate_cell ""
foreach cell $new_cells {
    if {[string match ICG* [[$cell getMaster] getName]]} {
        set gate_cell $cell
    }
}
set gated [[$gate_cell findITerm GCLK] getNet]
set sinks {}
foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks [$iterm getInst]
    }
}
set leaf_index 0
foreach group [clusters $sinks $clock_cluster] {
    set sx 0
    set sy 0
    foreach cell $group {
        lassign [center $cell] x y
        incr sx $x
        incr sy $y
    }
    set n [llength $group]
    set leaf [new_cell $clock_leaf_buffer eco_clock_leaf_$leaf_index [expr {$sx / $n}] [expr {$sy / $n}]]
    set leaf_net [new_net eco_clock_leaf_${leaf_index}_net]
    [$leaf findITerm A] connect $gated
    [$leaf findITerm Y] connect $leaf_net
    foreach cell $group {
        set pin [$cell findITerm CLK]
        $pin disconnect
        $pin connect $leaf_net
    }
    lappend new_cells $leaf
    dict set new_names [$leaf getName] 1
    incr leaf_index
}
puts "eco: $leaf_index leaf buffers under [$gate_cell getName]"
legalize_new
count_moved {second legalization}

# REPAIR
# Old cells and the nets whose pins did not change are held, so that repair
# sizes and buffers the new logic and the links it cut into. Old cells are
# also locked, because the repair makes room for its buffers by moving cells
# beside them.
proc hold_start {value} {
    foreach item [[ord::get_db_block] getInsts] {
        if {![dict exists $::new_names [$item getName]]} {
            $item setDoNotTouch $value
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {![dict exists $::start_pins $name] || [$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        if {[dict get $::start_pins $name] eq [lsort $pins]} {
            $net setDoNotTouch $value
        }
    }
}
hold_start 1
lock_start LOCKED
estimate_parasitics -placement
report_eco_timing "eco: before repair"
repair_design_free
count_moved repair_design
# The repair would otherwise move old cells for shorter wires and touch the
# clock tree in its last steps.
set eco_repair {-skip_pin_swap -skip_cell_moves -skip_placing_again -skip_last_gasp}
repair_timing -setup {*}$eco_repair -setup_margin $setup_margin
count_moved {setup repair}
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold {*}$eco_repair -hold_margin $crc_hold_margin
set_dont_use [get_lib_cells */HB*]
count_moved {hold repair}
foreach item [$block getInsts] {
    if {![dict exists $start_place [$item getName]]} {
        dict set new_names [$item getName] 1
    }
}
legalize_new
count_moved {third legalization}
lock_start PLACED
hold_start 0

# FILL BACK
# Start fill that no new cell overlaps goes back under its own name and in
# its own place. The rest of each gap takes new fill.
set rows {}
foreach item [$block getInsts] {
    set box [$item getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$item getName]]
}
set removed_fill {}
set restored 0
foreach entry $start_fill {
    lassign $entry name fill_master location orient
    lassign $location x y
    set width [[master $fill_master] getWidth]
    set overlaps 0
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            lassign $span low high other
            if {$low < $x + $width && $high > $x} {
                set overlaps 1
                if {![dict exists $new_names $other]} {
                    puts "eco: start fill $name lies under start cell $other"
                }
                break
            }
        }
    }
    if {$overlaps} {
        lappend removed_fill $name
        continue
    }
    set fill [odb::dbInst_create $block [master $fill_master] $name]
    $fill setOrient $orient
    $fill setLocation $x $y
    $fill setPlacementStatus PLACED
    $fill setSourceType DIST
    incr restored
}
puts "eco: $restored fill cells put back, [llength $removed_fill] removed"
filler_placement -prefix ECO_FILL_ $filler_cells
global_connect
check_placement -verbose -report_file $report_dir/eco_placement.rpt

# The frozen check leaves fill out of its comparison, so the fill that new
# cells took is listed here and not in the configuration.
set listing [open $build_dir/removed_fill.txt w]
foreach name [lsort $removed_fill] {
    puts $listing $name
}
close $listing

# TOUCHED NETS
# A net whose pins changed loses its wires and is routed again.
set touched 0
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
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets new or with new pins"

# ROUTING
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt

# CHANGES
set moved 0
set resized 0
foreach item [$block getInsts] {
    set name [$item getName]
    if {![dict exists $start_place $name]} {
        continue
    }
    lassign [dict get $start_place $name] start_master location orient
    if {$start_master ne [[$item getMaster] getName]} {
        incr resized
    }
    if {$location ne [$item getLocation] || $orient ne [$item getOrient]} {
        incr moved
        puts "eco: start cell $name moved"
    }
}
set added 0
foreach item [$block getInsts] {
    if {![dict exists $start_place [$item getName]] && ![regexp {^(FILLER|DECAP)} [[$item getMaster] getName]]} {
        incr added
    }
}
puts "eco: $added cells added besides fill, $resized start cells resized, $moved moved,\
      [llength $removed_fill] fill cells removed"
if {$moved > 0 || $resized > 0} {
    error "eco: start cells changed"
}

set listing [open $build_dir/new_cells.txt w]
foreach item [$block getInsts] {
    set name [$item getName]
    if {![dict exists $start_place $name] && ![regexp {^(FILLER|DECAP)} [[$item getMaster] getName]]} {
        puts $listing $name
    }
}
close $listing

write_db $build_dir/final.odb
write_def $build_dir/final.def

# EXTRACTION
extract_stage $build_dir/final.spef
report_stage final
report_eco_clock
