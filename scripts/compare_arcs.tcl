lassign $argv check_dir grade
if {$grade ni {standard fast}} {
    puts "arcs: FAIL the grade is standard or fast, not '$grade'"
    exit 1
}

# The hand-off netlist with its constraints must give every port the block's
# sign-off slack, and each model must agree with the netlist.
set handoff_bound 10.0               ;# ps, hand-off against block, either way
set optimism_bound 1.0               ;# ps, hand-off above block
set model_bound 10.0                 ;# ps, model against netlist

# The reset pins are bounded by set_max_delay without clock latency, and the
# model's setup arc on them carries the synchronizer's clock latency, so the
# model reads that latency more than the netlist there and is not compared.
set model_exempt {rst_n presetn}

# Every scan port must be timed in shift mode. The timer once lost the
# registers behind the clock gates there, and block and views then agreed
# on seeing nothing.
source [file join [file dirname [info script]] .. flow blondin_sr.tcl]
set scan_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set views {block netlist model}
set modes {func shift}
set corners {slow fast}
set tags {slow SS fast FF}
set figures {}
foreach mode $modes {
    foreach corner $corners {
        foreach view $views {
            set file $check_dir/ports_${view}_${mode}_$corner.txt
            if {![file exists $file]} {
                puts "arcs: FAIL $file is missing"
                exit 1
            }
            set input [open $file r]
            set count 0
            while {[gets $input line] >= 0} {
                incr count
                if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
                    puts "arcs: FAIL $file has an unreadable line: $line"
                    exit 1
                }
                lassign $line port check slack
                dict set figures [list $mode $port $check] $corner $view $slack
            }
            close $input
            if {!$count} {
                puts "arcs: FAIL $file is empty"
                exit 1
            }
        }
    }
}

# COMPARISON
set failures {}
set scan_timed 0
foreach port $scan_ports {
    foreach check {setup hold} {
        foreach corner $corners {
            if {[dict exists $figures [list shift $port $check] $corner block]} {
                incr scan_timed
            } else {
                lappend failures "$port $check, shift at $corner: the block has no constrained path at this scan port"
            }
        }
    }
}
set rows {}
set worst {}
set model_worst {}
set model_only 0
dict for {key by_corner} $figures {
    lassign $key mode port check
    set row [list $mode $port $check]
    foreach corner $corners {
        set slacks {}
        foreach view $views {
            set slack -
            if {[dict exists $by_corner $corner $view]} {
                set slack [dict get $by_corner $corner $view]
            }
            dict set slacks $view $slack
        }
        dict with slacks {}
        set where "$port $check, $mode at $corner"
        set difference -
        if {$block eq "-" && $netlist ne "-"} {
            lappend failures "$where: the hand-off constraints give $netlist where the block has no constrained path"
        } elseif {$block ne "-" && $netlist eq "-"} {
            lappend failures "$where: the block has $block and the hand-off constraints no constrained path"
        } elseif {$block ne "-"} {
            set difference [format %.2f [expr {$netlist - $block}]]
            if {abs($difference) > $handoff_bound} {
                lappend failures "$where: hand-off constraints give $netlist against the block's $block"
            } elseif {$difference > $optimism_bound} {
                lappend failures "$where: hand-off constraints give $netlist, more than the block's $block"
            }
            if {![dict exists $worst $mode $corner] || abs($difference) > abs([lindex [dict get $worst $mode $corner] 0])} {
                dict set worst $mode $corner [list $difference $port $check]
            }
        }
        # A model arc where the netlist has no constrained path only adds a
        # check at the SoC, while a lost one hides a path.
        if {$port ni $model_exempt} {
            if {$model eq "-" && $netlist ne "-"} {
                lappend failures "$where: the model has no constrained path where the netlist gives $netlist"
            } elseif {$model ne "-" && $netlist eq "-"} {
                incr model_only
            } elseif {$model ne "-"} {
                set gap [format %.2f [expr {$model - $netlist}]]
                if {abs($gap) > $model_bound} {
                    lappend failures "$where: model $model against netlist $netlist"
                }
                if {![dict exists $model_worst $mode $corner] ||
                        abs($gap) > abs([lindex [dict get $model_worst $mode $corner] 0])} {
                    dict set model_worst $mode $corner [list $gap $port $check]
                }
            }
        }
        lappend row $block $netlist $model $difference
    }
    lappend rows $row
}

# TABLE
set columns {mode port check}
foreach corner $corners {
    set tag [dict get $tags $corner]
    lappend columns "$tag block" "$tag hand-off" "$tag model" "$tag diff"
}
set widths [lmap column $columns {string length $column}]
foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] " "]
set output [open $check_dir/arcs.rst w]
puts $output $rule
puts $output [string trimright [join [lmap width $widths column $columns {format %-*s $width $column}] " "]]
puts $output $rule
foreach row $rows {
    puts $output [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] " "]]
}
puts $output $rule
close $output
puts [exec cat $check_dir/arcs.rst]

foreach mode $modes {
    foreach corner $corners {
        if {![dict exists $worst $mode $corner] || ![dict exists $model_worst $mode $corner]} {
            lappend failures "no port is constrained in $mode mode at $corner in all three views"
            continue
        }
        lassign [dict get $worst $mode $corner] difference port check
        lassign [dict get $model_worst $mode $corner] gap model_port model_check
        puts "arcs: $grade grade, $mode at $corner, largest hand-off minus block $difference ps ($port $check),\
            model minus netlist $gap ps ($model_port $model_check)"
    }
}
puts "arcs: $scan_timed of [expr {[llength $scan_ports] * 4}] scan port checks constrained in the block in shift mode"
puts "arcs: $model_only checks constrained in the model alone, reset pins $model_exempt not compared with the model"
foreach failure $failures {
    puts "arcs: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "arcs: PASS at the $grade grade, hand-off constraints within $handoff_bound ps of the block at every port and at most\
    $optimism_bound ps above it, models within $model_bound ps of the netlist"
