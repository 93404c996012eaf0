source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
read_stage pdn

# PORT BUFFERS
# Every switching port meets a buffer before the logic. The buffers are RVT,
# since the ports stay live in idle.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Stitched on the global placement, so that each chain runs through
# neighbouring flops.
scan_stitch

# SPARE CELLS
# Islands for metal-only fixes, placed where the logic lies. Repairs and
# legalization leave them as they are.
place_spares

# REPAIR
# scan_en and test_mode are held by case analysis in mission mode, which
# leaves their nets unbuffered unless -case_ports is given. This builds the
# scan_en buffer tree.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# SETUP REPAIR
# The placer's own repairs leave weak inverters on long enable nets, such as
# slot_start into the row store. Sizing them here keeps the placed design
# within its target. Logic and registers are kept one for one with the
# netlist, so that equivalence holds register by register.
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/placed_$mode.max.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_$mode.drv.rpt

write_stage placed
