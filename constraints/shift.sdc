# CORE PERIOD OF THE GRADE
# Shift runs at 100 MHz at both grades. The core period of the grade still
# sets the crossing bound in common.sdc: 841.75 ps for the standard part, and
# 701.46 ps where shift_fast.sdc hands it over before it reads this file.
# The handed value is cleared once read, so that a later read of this file
# alone in the same session gets the standard period again.
if {[info exists ::fast_grade_period]} {
    set core_period $::fast_grade_period
    unset ::fast_grade_period
} else {
    set core_period 841.75
}

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty 300 [get_clocks pclk]

# TEST CONTROLS

# Scan shift: test_mode holds every root clock gate open.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: scan_en selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# CLK PORTS
# Chain 0 shifts on pclk, chains 1 to 15 on clk.
set clk_inputs {vin_valid vin_sof vin_eol vin_data test_mode scan_en}
set clk_outputs {vout_valid vout_sof vout_eol vout_data}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend clk_inputs "scan_in\[$chain\]"
    lappend clk_outputs "scan_out\[$chain\]"
}

source /opt/signoff/sdc.tcl
set clk_ports [at_mean_arrival clk]
set_input_delay {*}$clk_ports -max 3000 [get_ports $clk_inputs]
set_input_delay {*}$clk_ports -min 0 [get_ports $clk_inputs]
set_output_delay {*}$clk_ports -max 3000 [get_ports $clk_outputs]
set_output_delay {*}$clk_ports -min 0 [get_ports $clk_outputs]

# PCLK PORTS
set pclk_inputs {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb scan_in[0]}
set pclk_outputs {apb_prdata apb_pready apb_pslverr irq scan_out[0]}

set pclk_ports [at_mean_arrival pclk]
set_input_delay {*}$pclk_ports -max 3000 [get_ports $pclk_inputs]
set_input_delay {*}$pclk_ports -min 0 [get_ports $pclk_inputs]
set_output_delay {*}$pclk_ports -max 3000 [get_ports $pclk_outputs]
set_output_delay {*}$pclk_ports -min 0 [get_ports $pclk_outputs]
