# Port timing of the block against its hand-off views, one table for both
# corners. The model must agree with the hand-off netlist under the same
# constraints, and the hand-off constraints must never read more slack
# than the block's own.
set check_dir [lindex $argv 0]
set model_bound 10.0                 ;# ps, model against netlist
set optimism_bound 1.0               ;# ps, hand-off against block

set views {block netlist model}
set corners {slow fast}
set figures {}
foreach view $views {
    foreach corner $corners {
        set file $check_dir/arcs_${view}_$corner.txt
        if {![file exists $file]} {
            puts "arcs: FAIL $file is missing"
            exit 1
        }
        set input [open $file r]
        while {[gets $input line] >= 0} {
            lassign $line port check slack
            dict set figures [list $port $check] $view $corner $slack
        }
        close $input
    }
}

set failures {}
set rows {}
dict for {key by_view} $figures {
    lassign $key port check
    set row [list $port $check]
    foreach corner $corners {
        foreach view $views {
            if {![dict exists $by_view $view $corner]} {
                lappend failures "$port $check has no $view figure at $corner"
                lappend row -
                continue
            }
            lappend row [dict get $by_view $view $corner]
        }
        if {[llength [lsearch -all $row -]]} {
            continue
        }
        set block [dict get $by_view block $corner]
        set netlist [dict get $by_view netlist $corner]
        set model [dict get $by_view model $corner]
        if {abs($model - $netlist) > $model_bound} {
            lappend failures "$port $check at $corner: model $model against netlist $netlist"
        }
        if {$netlist - $block > $optimism_bound} {
            lappend failures "$port $check at $corner: hand-off constraints give $netlist against the block's $block"
        }
    }
    lappend rows $row
}

# TABLE
set columns {port check {SS block} {SS netlist} {SS model} {FF block} {FF netlist} {FF model}}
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

foreach failure $failures {
    puts "arcs: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "arcs: PASS, model within $model_bound ps of the netlist, hand-off constraints within $optimism_bound ps of the block or below"
