source [file join [file dirname [info script]] setup.tcl]

if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
} else {
    set stage placed
}
read_stage $stage
estimate_parasitics -placement

set prefix $report_dir/${stage}_$mode
report_worst_slack -max -digits 1 > $prefix.summary.rpt
report_tns -max -digits 1 >> $prefix.summary.rpt
report_worst_slack -min -digits 1 >> $prefix.summary.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $prefix.max.rpt
report_checks -path_delay min -group_path_count 5 > $prefix.min.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
report_failing_paths -format tsv -max_count 200 -file $prefix.failing.tsv
puts "$stage $mode: [string map {\n { }} [exec cat $prefix.summary.rpt]]"
