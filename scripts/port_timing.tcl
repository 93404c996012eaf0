# Worst setup and hold slack from each input and to each output, clocks
# aside, as a dict by port and check. A check without a constrained path
# is left out, so a port held by case analysis or a false path has none.
proc port_slacks {} {
    set slacks {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
            if {[llength $paths]} {
                dict set slacks $name $check [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
            }
        }
    }
    if {![dict size $slacks]} {
        error "no port has a constrained path"
    }
    return $slacks
}

# One line for each port and check: port, check, slack in ps.
proc write_port_slacks {file} {
    set output [open $file w]
    dict for {port checks} [port_slacks] {
        dict for {check slack} $checks {
            puts $output [list $port $check [format %.2f $slack]]
        }
    }
    close $output
    puts "port slacks: [file tail $file]"
}

# SHIFT MODE
# The kit's clock gate has a conditional falling arc from CLK to GCLK, true
# when ENA or SE is 1, and the timer disables the unconditional arc beside
# it whenever that condition holds. With test_mode and scan_en held at 1 the
# gates pass no rising edge, and every register behind them is unclocked,
# although in shift the gates pass the clock. The constraints are therefore
# read without their case analysis on ports, so that the gated registers
# also count in the mean clock arrival that the port budgets are placed on,
# as sign-off counts them. The held value is then set on every load of those
# ports except the clock gates, whose checks on the held pin are disabled
# instead, since the pin never switches in this mode.

# Copies of the SDC files beside sdc_file in copy_dir, without the commands
# in skip and, if hold is set, without the case analysis on ports that
# sdc_file itself or the mode's own file gives. The fast grade's file only
# hands its period to the mode's own file (shift_fast.sdc to shift.sdc), so
# that file holds the case analysis for both grades. A port held from any
# other file is not found here. Returns the copy of sdc_file and the port
# values left out.
proc copy_constraints {sdc_file mode copy_dir skip hold} {
    file mkdir $copy_dir
    set held {}
    set holders [lmap file [list $sdc_file [file join [file dirname $sdc_file] $mode.sdc]] {file normalize $file}]
    foreach file [glob [file join [file dirname $sdc_file] *.sdc]] {
        set main [expr {[file normalize $file] in $holders}]
        set input [open $file r]
        set lines [split [string trimright [read $input] \n] \n]
        close $input
        set output [open [file join $copy_dir [file tail $file]] w]
        foreach line $lines {
            set command [lindex [regexp -inline {^\s*(\S*)} $line] 1]
            if {$command in $skip} {
                continue
            }
            if {$hold && $main && $command eq "set_case_analysis" && [string match {*get_ports*} $line]} {
                if {![regexp {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]\}]+)\}?\]\s*$} \
                        $line -> value ports]} {
                    error "copy_constraints: cannot read $line"
                }
                foreach port $ports {
                    lappend held $port $value
                }
                continue
            }
            puts $output $line
        }
        close $output
    }
    return [list [file join $copy_dir [file tail $sdc_file]] $held]
}

# Loads of a net through buffers and inverters, each with its inversion.
proc leaf_loads {net {inverted 0}} {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set flip [expr {$inverted ^ [get_property $cell is_inverter]}]
            lappend loads {*}[leaf_loads [get_nets -of_objects $output] $flip]
        } else {
            lappend loads [list $pin $inverted]
        }
    }
    return $loads
}

# Holds each port's value on its loads, clock gates aside. held is a list of
# port and value pairs from copy_constraints.
proc hold_behind_gates {held} {
    global held_pins open_gates
    set held_pins {0 {} 1 {}}
    set open_gates {}
    if {![llength $held]} {
        return
    }
    foreach {port value} $held {
        set net [get_nets -quiet $port]
        if {![llength [get_ports -quiet $port]] || ![llength $net]} {
            error "hold_behind_gates: no port and net $port"
        }
        unset_case_analysis [get_ports $port]
        foreach load [leaf_loads $net] {
            lassign $load pin inverted
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_clock_gate]} {
                lappend open_gates $cell [get_property $pin lib_pin_name]
            } else {
                dict lappend held_pins [expr {$value ^ $inverted}] $pin
            }
        }
    }
    if {![llength $open_gates]} {
        error "hold_behind_gates: no clock gate behind [dict keys $held]"
    }
    dict for {value pins} $held_pins {
        if {[llength $pins]} {
            set_case_analysis $value $pins
        }
    }
    foreach {cell pin} $open_gates {
        set_disable_timing -to $pin $cell
    }
    puts "shift: [llength [concat {*}[dict values $held_pins]]] pins held and [expr {[llength $open_gates] / 2}]\
        clock gates left open behind [dict keys $held]"
}

# Puts the case analysis back on the ports, as the constraints give it.
proc release_gates {held} {
    global held_pins open_gates
    if {![llength $held]} {
        return
    }
    dict for {value pins} $held_pins {
        if {[llength $pins]} {
            unset_case_analysis $pins
        }
    }
    foreach {cell pin} $open_gates {
        unset_disable_timing -to $pin $cell
    }
    foreach {port value} $held {
        set_case_analysis $value [get_ports $port]
    }
}

# Reads the constraints of a mode, in shift mode by way of copies in
# copy_dir. Returns the port values held behind the gates.
proc read_mode_constraints {sdc_file mode copy_dir {skip {}}} {
    set hold [expr {$mode eq "shift"}]
    if {!$hold && ![llength $skip]} {
        read_sdc $sdc_file
        return {}
    }
    lassign [copy_constraints $sdc_file $mode $copy_dir $skip $hold] copy held
    read_sdc $copy
    file delete -force $copy_dir
    if {$hold && ![llength $held]} {
        puts "shift: no port held by case analysis"
    }
    hold_behind_gates $held
    return $held
}
