set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_stage cts

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $report_dir/route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_free
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells */HB*]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_stage groute

# FILL
# Fill goes in before detailed routing, so that the router sees the decap
# cells' metal and every row is full at sign-off.
filler_placement $filler_cells
check_placement
global_connect

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this check is the
# record that nothing needs repair.
check_antennas -report_file $report_dir/route_antennas.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage route

# EXTRACTION
extract_stage $build_dir/route.spef
report_stage route
