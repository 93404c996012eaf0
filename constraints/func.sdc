# CORE PERIOD OF THE GRADE
# The standard part runs the core at 1.188 GHz (841.75 ps). The fast grade's
# constraints (func_fast.sdc) hand 701.46 ps (1.4256 GHz) to this file and then
# read it, so that both grades share every other line.
# The handed value is cleared once read, so that a later read of this file
# alone in the same session gets the standard period again.
if {[info exists ::fast_grade_period]} {
    set core_period $::fast_grade_period
    unset ::fast_grade_period
} else {
    set core_period 841.75
}

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty 300 [get_clocks pclk]

# TEST CONTROLS

# Mission mode: test_mode is low, so every root clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
# Mission mode: scan_en is low, so every scan flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# VIDEO PORTS
source /opt/signoff/sdc.tcl
set clk_ports [at_mean_arrival clk]
set_input_delay {*}$clk_ports -max 340 [get_ports {vin_valid vin_sof vin_eol vin_data}]
set_input_delay {*}$clk_ports -min 0 [get_ports {vin_valid vin_sof vin_eol vin_data}]
set_output_delay {*}$clk_ports -max 380 [get_ports {vout_valid vout_sof vout_eol vout_data}]
set_output_delay {*}$clk_ports -min 0 [get_ports {vout_valid vout_sof vout_eol vout_data}]

# APB PORTS
set pclk_ports [at_mean_arrival pclk]
set_input_delay {*}$pclk_ports -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb}]
set_input_delay {*}$pclk_ports -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb}]
set_output_delay {*}$pclk_ports -max 5000 [get_ports {apb_prdata apb_pready apb_pslverr irq}]
set_output_delay {*}$pclk_ports -min 0 [get_ports {apb_prdata apb_pready apb_pslverr irq}]

# SCAN PORTS
# Chain 0 shifts on pclk and chains 1 to 15 on clk. The ports keep the
# tester's budget from shift mode, and the false paths below take them out of
# mission mode, which never shifts.
set scan_clk_inputs {}
set scan_clk_outputs {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend scan_clk_inputs "scan_in\[$chain\]"
    lappend scan_clk_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$clk_ports -max 3000 [get_ports $scan_clk_inputs]
set_input_delay {*}$clk_ports -min 0 [get_ports $scan_clk_inputs]
set_output_delay {*}$clk_ports -max 3000 [get_ports $scan_clk_outputs]
set_output_delay {*}$clk_ports -min 0 [get_ports $scan_clk_outputs]
set_input_delay {*}$pclk_ports -max 3000 [get_ports {scan_in[0]}]
set_input_delay {*}$pclk_ports -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$pclk_ports -max 3000 [get_ports {scan_out[0]}]
set_output_delay {*}$pclk_ports -min 0 [get_ports {scan_out[0]}]

# scan_in is read only while scan_en is high, which mission mode never sees.
set_false_path -from [get_ports scan_in]
# scan_out carries no meaning in mission mode.
set_false_path -to [get_ports scan_out]
