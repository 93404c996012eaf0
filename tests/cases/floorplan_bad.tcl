# Each edit below breaks one rule of the floorplan check, which must fail.
set block [ord::get_db_block]

# weight SRAM turned to face the strip behind it
foreach inst [$block getInsts] {
    if {[string match *weight_store*w0* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

# output SRAM lifted half an M4 pitch, off the track grid
foreach inst [$block getInsts] {
    if {[string match *output_store*even* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [[$inst getBBox] xMin] [expr {[[$inst getBBox] yMin] + 24}]
        $inst setPlacementStatus FIRM
    }
}

# video input pin moved to the north edge
set port [$block findBTerm vin_valid]
set pin [lindex [$port getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set width [$shape getDX]
set height [$shape getDY]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
set die [$block getDieArea]
set x [expr {[$die xCenter]}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$pin setPlacementStatus PLACED

# a cell dropped into the halo of a strip
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *row_store*rows1* [$inst getName]]} {
        set box [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMin] - 540}] [expr {[$box yMin] + 2700}]
        break
    }
}

# two scan flops far apart trade their scan inputs
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set first [[lindex $scan_flops 0] findITerm SI]
set second [[lindex $scan_flops end] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

# signals allowed onto M8
set signal_layers M2-M8

# SPARE CELLS
proc spare_cells {pattern} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort $names] {$block findInst $name}]
}

set islands {}
foreach tie [spare_cells spare_*_tielo] {
    regexp {^spare_([^_]+)_tielo$} [$tie getName] -> island
    lappend islands $island
}
set largest ""
foreach island $islands {
    set size [llength [spare_cells spare_${island}_*]]
    if {$largest eq "" || $size > $largest_size} {
        set largest $island
        set largest_size $size
    }
}
set others [lsearch -all -inline -regexp [lsearch -all -inline -not -exact $islands $largest] {^r}]

# largest island, the timers' repair kit, carried off to the core's corner
set core [$block getCoreArea]
set x [$core xMin]
foreach inst [spare_cells spare_${largest}_*] {
    $inst setLocation $x [$core yMin]
    incr x [[$inst getMaster] getWidth]
}

# spares beyond 2% of the cells
set first [lindex $others 0]
set tie_net [[[lindex [spare_cells spare_${first}_tielo] 0] findITerm L] getNet]
set spot [[lindex [spare_cells spare_${first}_tielo] 0] getLocation]
set master [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
set extra [expr {[llength [$block getInsts]] / 40}]
for {set i 0} {$i < $extra} {incr i} {
    set inst [odb::dbInst_create $block $master spare_${first}_inv[expr {100 + $i}]]
    [$inst findITerm A] connect $tie_net
    $inst setLocation {*}$spot
    $inst setPlacementStatus PLACED
}

# a spare input on logic, and a spare flop clocked from the tree
set second [lindex $others 1]
set flop [lindex $scan_flops 100]
set nand [lindex [spare_cells spare_${second}_nand2_0] 0]
[$nand findITerm A] disconnect
[$nand findITerm A] connect [[$flop findITerm QN] getNet]
set spare_flop [lindex [spare_cells spare_${second}_dff0] 0]
[$spare_flop findITerm CLK] disconnect
[$spare_flop findITerm CLK] connect [[$flop findITerm CLK] getNet]

# a spare flop fed from a scan chain
set third [lindex $others 2]
set spare_flop [lindex [spare_cells spare_${third}_dff1] 0]
[$spare_flop findITerm D] disconnect
[$spare_flop findITerm D] connect [[[lindex $scan_flops 200] findITerm QN] getNet]

# a spare gate dropped into the output SRAM channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *output_store*even* [$inst getName]]} {
        set even [$inst getBBox]
    }
    if {[[$inst getMaster] isBlock] && [string match *output_store*odd* [$inst getName]]} {
        set odd [$inst getBBox]
    }
}
set xor [lindex [spare_cells spare_[lindex $others 3]_xor2_0] 0]
$xor setLocation [expr {([$even xMax] + [$odd xMin]) / 2}] [expr {[$even yMin] + 50000}]

# the output channel, the easternmost, left without its islands
set east 0
foreach island $islands {
    if {[regexp {^ch([0-9]+)s} $island -> channel]} {
        set east [expr {max($east, $channel)}]
    }
}
foreach inst [spare_cells spare_ch${east}s*] {
    odb::dbInst_destroy $inst
}

# a lead repeater set 5 um beside a tile island
set spot [[lindex [spare_cells spare_[lindex $others 4]_tielo] 0] getLocation]
set lead [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] sram_lead_beside]
$lead setLocation [expr {[lindex $spot 0] + 5000}] [lindex $spot 1]
$lead setPlacementStatus PLACED
