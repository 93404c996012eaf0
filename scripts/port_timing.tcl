# Ports whose worst setup and hold paths are compared between the block and
# its views: video in and out, APB in and out.
set compared_ports {
    vin_valid       input
    vin_data[0]     input
    vout_valid      output
    vout_data[0]    output
    apb_psel        input
    apb_pwdata[0]   input
    apb_pready      output
    apb_prdata[0]   output
}

# One line for each port and check: port, check, slack, arrival, required.
proc write_port_timing {file} {
    global compared_ports
    set output [open $file w]
    foreach {port direction} $compared_ports {
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            with_output_to_variable text [list report_checks -path_delay $delay $side [get_ports $port] \
                -format full -digits 2]
            set figures {}
            foreach {name pattern} {
                arrival {(-?[0-9.]+)\s+data arrival time}
                required {(-?[0-9.]+)\s+data required time}
                slack {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)}
            } {
                if {![regexp -line "^\\s*$pattern\\s*\$" $text -> value]} {
                    close $output
                    error "no $name for $check at $port:\n$text"
                }
                dict set figures $name $value
            }
            puts $output [list $port $check [dict get $figures slack] [dict get $figures arrival] \
                [dict get $figures required]]
            puts "$port $check: slack [dict get $figures slack]"
        }
    }
    close $output
}
