set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
set view_threads [thread_count]
source [file join [file dirname [info script]] setup.tcl]
source [file join $root_dir scripts port_timing.tcl]
set_thread_count $view_threads

set view_dir $build_dir/views
set handoff_sdc $view_dir/${design}_$mode${grade_suffix}_$view_corner.sdc

# The block as sign-off times it: the final DEF in sign-off's own timer.
# The parasitics come before the constraints, so that the register nearest
# the mean clock arrival is chosen on extracted timing.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build_dir/final.def
read_spef $view_dir/${design}_$view_corner.spef

# BUDGETS FROM THE CLOCK PORT
# Before the tree the helper gives no reference register, so every port
# budget counts from the clock edge at the port, as the SoC will count it.
set clock_tree_built 0
set sdc_copy $view_dir/handoff_sdc_$mode${grade_suffix}_$view_corner
set held [read_mode_constraints $sdc_file $mode $sdc_copy]
set_propagated_clock [all_clocks]
set port_slack [port_slacks]

# SIGN-OFF BUDGETS
# The same constraints read again with the tree built set each delay on the
# reference register. The timer cannot safely remove a delay that names a
# reference pin, so the plain reading comes first.
set clock_tree_built 1
read_mode_constraints $sdc_file $mode $sdc_copy
set signoff_slack [port_slacks]

# The hand-off SDC holds the ports as the constraints do. The gates are
# opened again after it is written, because the reference register can sit
# behind one and its clock arrival is still needed.
release_gates $held
write_sdc -digits 4 $handoff_sdc.timer
hold_behind_gates $held
set input [open $handoff_sdc.timer r]
set lines [split [string trimright [read $input] \n] \n]
close $input
file delete $handoff_sdc.timer

# PORT DELAYS AS NUMBERS
# Slack moves one for one with a port delay, so each port's own delay is
# moved by what its slack from the clock port exceeds its sign-off slack.
# This carries the reference register's clock arrival as sign-off's timer
# counts it, the late one for a -max delay and the early one for a -min
# delay, and any clock reconvergence credit of the port's worst path. A
# port without a constrained path takes that arrival alone.
set output [open $handoff_sdc w]
set grade [expr {$grade_suffix eq "" ? "standard" : "fast"}]
puts $output "# Hand-off constraints of $design, $grade grade, $mode mode, [dict get $corner_tags $view_corner] corner."
puts $output "# Written by flow/handoff_sdc.tcl from constraints/[file tail $sdc_file] on the final database"
puts $output "# with its extracted parasitics. Times in ps, capacitances in fF. Port delays"
puts $output "# count from the clock edge at the block's clock port and give each port the"
puts $output "# slack that sign-off gives the block."
set matched 0
set unconstrained 0
set clocks {}
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line] || [regexp {^current_design } $line]} {
        continue
    }
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $line -> command direction delay options reference ports]} {
        if {![regexp {^\[get_ports \{([^\} ]+)\}\]$} $ports -> port]} {
            error "handoff_sdc: expected one port in: $line"
        }
        regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock
        set side [expr {[string match *-max* $options] ? "max" : "min"}]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {[dict exists $clocks $port $side] && [dict get $clocks $port $side] ne $clock} {
            error "handoff_sdc: $port has $side delays on two clocks"
        }
        dict set clocks $port $side $clock

        if {[dict exists $signoff_slack $port $check] != [dict exists $port_slack $port $check]} {
            error "handoff_sdc: $port $check is constrained in one reading of the constraints only"
        }
        if {[dict exists $signoff_slack $port $check]} {
            set excess [expr {[dict get $port_slack $port $check] - [dict get $signoff_slack $port $check]}]
            set delay [expr {$side eq "max" ? $delay + $excess : $delay - $excess}]
            incr matched
        } else {
            set edge [expr {[string match *-clock_fall* $options] ? "fall" : "rise"}]
            set arrival [get_property [get_pins $reference] arrival_${side}_$edge]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                error "handoff_sdc: no clock arrival at $reference"
            }
            set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
            incr unconstrained
        }
        set line [format "%s %.4f %s%s" $command $delay $options $ports]
    }
    puts $output $line
}
close $output
puts "handoff_sdc: $matched port delays set to the sign-off slack and $unconstrained without a constrained path\
    moved by the reference arrival in $handoff_sdc"
