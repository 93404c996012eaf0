source [file join [file dirname [info script]] handoff_ports.tcl]
source [file join [file dirname [info script]] .. flow blondin_sr.tcl]

set view_dir $::env(CHECK_VIEWS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set failures {}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $view_dir/$design.lef

# OUTLINE
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$view_dir/$design.lef has no macro $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
lassign [def_die_size $::env(CHECK_DEF)] die_width die_height
puts [format "abstract: class %s, size %.3f x %.3f um, die %.3f x %.3f um" \
    [$master getType] $width $height $die_width $die_height]
if {[$master getType] ne "BLOCK"} {
    lappend failures "class [$master getType], not BLOCK"
}
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    lappend failures "size differs from the die"
}

# SIGNAL PINS
set ports [handoff_ports $view_dir/$design.v]
set pins {}
foreach mterm [$master getMTerms] {
    dict set pins [$mterm getName] $mterm
}
set counts {west 0 east 0 south 0}
foreach port $ports {
    lassign $port name direction
    if {![dict exists $pins $name]} {
        lappend failures "port $name has no pin"
        continue
    }
    set mterm [dict get $pins $name]
    set edge [port_edge $name]
    set layer [expr {$edge eq "south" ? $pin_layer_south : $pin_layer_side}]
    set found 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set on_edge [dict get [list \
                west [expr {[$box xMin] == 0}] \
                east [expr {[$box xMax] == [$master getWidth]}] \
                south [expr {[$box yMin] == 0}]] $edge]
            if {$on_edge && [[$box getTechLayer] getName] eq $layer} {
                set found 1
            }
        }
    }
    if {!$found} {
        lappend failures "pin $name has no $layer shape on the $edge edge"
    }
    dict incr counts $edge
    if {[string tolower [$mterm getIoType]] ne $direction} {
        lappend failures "pin $name is [$mterm getIoType], the netlist has $direction"
    }
    dict unset pins $name
}
puts "abstract: [llength $ports] signal pins, [dict get $counts west] west, [dict get $counts east] east, [dict get $counts south] south"

# SUPPLY PINS
foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $name]} {
        lappend failures "no supply pin $name"
        continue
    }
    set mterm [dict get $pins $name]
    dict unset pins $name
    if {[$mterm getSigType] ne $type} {
        lappend failures "$name is [$mterm getSigType], not $type"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr shapes [[$box getTechLayer] getName]
        }
    }
    puts "abstract: $name shapes by layer: $shapes"
    foreach layer {M8 M9} {
        if {![dict exists $shapes $layer]} {
            lappend failures "$name has no $layer shape"
        }
    }
}
foreach name [dict keys $pins] {
    lappend failures "pin $name is not a port of the netlist"
}

# OBSTRUCTIONS
# Signals use M1 to M7, and M8 and M9 belong to the grid alone.
set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
        dict set blocked [$layer getName] 1
    }
}
set blocked [lsort -dictionary [dict keys $blocked]]
puts "abstract: obstructions on $blocked"
if {$blocked ne {M1 M2 M3 M4 M5 M6 M7}} {
    lappend failures "obstructions on $blocked, not M1 to M7"
}

foreach failure $failures {
    puts "abstract: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "abstract: PASS"
