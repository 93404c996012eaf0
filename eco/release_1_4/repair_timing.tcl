set corners {slow fast}
set clock_tree_built 1
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow setup.tcl]

# Worst setup and hold through every output of the repair's spares, every
# pin that the repair moved and the driver of every net of the start that it
# taps, in each mode and corner, on the ECO's final database with its own
# extraction.
read_stage final
read_spef $build_dir/final.spef

set points {}
foreach name [split [string trim [read [open $build_dir/repair_cells.txt]]] \n] {
    foreach pin {Y QN} {
        set found [get_pins -quiet $name/$pin]
        if {[llength $found]} {
            lappend points [get_full_name $found]
        }
    }
}
foreach line [split [string trim [read [open $build_dir/moved_pins.txt]]] \n] {
    lappend points $line
}
set new_nets [split [string trim [read [open $build_dir/repair_nets.txt]]] \n]
foreach name [split [string trim [read [open $build_dir/changed_nets.txt]]] \n] {
    if {$name in $new_nets || [string match clknet* $name] || [string match spare_*_tie $name]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        if {[get_property $pin direction] eq "output"} {
            lappend points [get_full_name $pin]
        }
    }
}

proc worst {pin kind scene} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $kind -scenes $scene -group_path_count 1]
    if {[llength $paths] == 0} {
        return "-"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set out [open $build_dir/repair_timing.txt w]
puts $out [format "%-34s %9s %9s %9s %9s %9s %9s %9s %9s" point \
    func_SS_s func_FF_h shift_SS_s shift_FF_h func_FF_s func_SS_h shift_FF_s shift_SS_h]
set worst_setup 1e9
set worst_hold 1e9
foreach point $points {
    set row {}
    foreach {mode scene kind} {func slow max func fast min shift shift_slow max shift shift_fast min \
                               func fast max func slow min shift shift_fast max shift shift_slow min} {
        set_mode $mode
        set value [worst $point $kind $scene]
        lappend row $value
        if {$value ne "-"} {
            if {$kind eq "max"} {
                set worst_setup [expr {min($worst_setup, $value)}]
            } else {
                set worst_hold [expr {min($worst_hold, $value)}]
            }
        }
    }
    puts $out [format "%-34s %9s %9s %9s %9s %9s %9s %9s %9s" $point {*}$row]
}
puts $out "worst setup $worst_setup ps, worst hold $worst_hold ps"
close $out
puts "repair timing: worst setup $worst_setup ps, worst hold $worst_hold ps"
