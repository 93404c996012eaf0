set out $env(SYNTH_DIR)
set_thread_count $env(THREADS)

# LIBRARIES
read_liberty $env(LIB_FILES)
flow_source $env(PLATFORM_DIR)/setRC.tcl

# Plain DFFHQN flops only, in RVT, so that each has a scan twin after the
# floorplan. Cells under 1x drive are barred as in the platform, for pin access.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
    DFF*_ASAP7_75t_L
}
set_dont_use $env(DONT_USE_EXTRA)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the layout
# can be checked register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set parameters {}
if {$env(LANES) ne ""} {
    set parameters [list -parameter LANES=$env(LANES)]
}
read_rtl -top blondin_sr {*}$parameters {*}$env(RTL_FILES)
if {$env(KEEP_UNITS) ne ""} {
    set_keep_hierarchy {*}$env(KEEP_UNITS)
}
read_sdc -read_dir /opt/signoff $env(SDC)

# Port budgets count from the mean clock arrival at the registers, so the
# tree delays neither side of a port path. Ideal clocks give gatesyn that
# view, where its own tree estimate would charge outputs the whole latency.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
if {$env(KEEP_UNITS) eq ""} {
    synthesize -stages $out/stages
} else {
    synthesize
}

# REPORTS
report_results
report_cell_usage
report_estimate -path_count 5
write_netlist -flat $out/blondin_sr.v
