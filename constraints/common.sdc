# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 15 [get_ports vout_*]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM Liberty exists only at the typical corner, so its own delays get
# twice the derate of the characterized cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256}]

# CLOCK CROSSINGS
# The bound is one mission-mode core period of the grade, in shift mode too,
# because it limits the skew between bits of a crossing, which the shift
# clock does not change.
set crossing_bound $core_period

# Core to APB: each qualifier passes a two-flop synchronizer in pclk and the
# data it qualifies is held until acknowledged, so one core period bounds the
# spread between bits and no hold check applies.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check on the asynchronous core to APB paths, as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# APB to core: the request toggle passes a two-flop synchronizer in clk and
# address, data and strobes stay stable until the acknowledge returns.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check on the asynchronous APB to core paths, as above.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS

# rst_n and presetn are sampled only by the first stages of reset
# synchronizers, so they take the crossing bound and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold check on the asynchronous reset pins, as above.
set_false_path -hold -from [get_ports {rst_n presetn}]
