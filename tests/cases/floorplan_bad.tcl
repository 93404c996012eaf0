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
