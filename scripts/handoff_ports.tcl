# Port bits of the hand-off netlist's top module, as {name direction} pairs.
proc handoff_ports {netlist} {
    set input [open $netlist r]
    set ports {}
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
        if {![regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;} $line -> direction msb lsb name]} {
            continue
        }
        if {$msb eq ""} {
            lappend ports [list $name $direction]
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend ports [list "$name\[$bit\]" $direction]
        }
    }
    close $input
    if {![llength $ports]} {
        error "no ports found in $netlist"
    }
    return $ports
}

# Die size in um from the DIEAREA of a DEF.
proc def_die_size {def} {
    set input [open $def r]
    set units ""
    while {[gets $input line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            close $input
            return [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
        }
    }
    close $input
    error "no DIEAREA in $def"
}

# Edge that a signal pin must stand on, from the floorplan's pin table.
proc port_edge {port} {
    if {[string match vin_* $port]} {
        return west
    }
    if {[string match vout_* $port]} {
        return east
    }
    return south
}
