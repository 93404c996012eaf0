set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
set clock_tree_built 1
set view_threads [thread_count]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $view_threads

set view_dir $build_dir/views
set handoff_sdc $view_dir/${design}_${mode}_$view_corner.sdc

# The parasitics come before the constraints, so that the register nearest
# the mean clock arrival is chosen on extracted timing.
read_db $build_dir/final.odb
read_spef $view_dir/${design}_$view_corner.spef
read_sdc $sdc_file

write_sdc -digits 4 $handoff_sdc.timer
set input [open $handoff_sdc.timer r]
set lines [split [string trimright [read $input] \n] \n]
close $input
file delete $handoff_sdc.timer

# PORT BUDGETS AS NUMBERS
# The constraints count port delays from the clock arrival at a register
# near the mean, through a helper of the sign-off installation. The SoC has
# neither the helper nor that register, so each delay takes the register's
# clock arrival at this corner and counts from the clock edge at the port.
# An input launches after the late arrival in setup and the early one in
# hold, and an output is captured at the early arrival in setup and the late
# one in hold. Clock reconvergence credit between the register and the port
# path is lost, which costs up to a few ps.
set output [open $handoff_sdc w]
puts $output "# Hand-off constraints of $design, $mode mode, [dict get $corner_tags $view_corner] corner."
puts $output "# Written by flow/handoff_sdc.tcl from constraints/$mode.sdc on the final database"
puts $output "# with its extracted parasitics. Times in ps, capacitances in fF. Port delays"
puts $output "# count from the clock edge at the block's clock port."
set resolved 0
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line] || [regexp {^current_design } $line]} {
        continue
    }
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $line -> command direction delay options reference ports]} {
        set edge [expr {[string match *-clock_fall* $options] ? "fall" : "rise"}]
        set late [get_property [get_pins $reference] arrival_max_$edge]
        set early [get_property [get_pins $reference] arrival_min_$edge]
        set side [expr {[string match *-max* $options] ? "max" : "min"}]
        if {$direction eq "input"} {
            set delay [expr {$delay + ($side eq "max" ? $late : $early)}]
        } else {
            set delay [expr {$delay - ($side eq "max" ? $early : $late)}]
        }
        set line [format "%s %.4f %s%s" $command $delay $options $ports]
        incr resolved
    }
    puts $output $line
}
close $output
puts "handoff_sdc: $resolved port delays counted from the clock port in $handoff_sdc"
