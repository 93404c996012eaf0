# Blondin-SR sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2.4                   # 3% at 1.25x full-load power, static drop scales with current

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"                       # every target holds at SS, 0.63 V, 100 C
# SRAM power at full load for IR. These carry the whole SRAM power, so the
# SRAMs' power view must state none of its own.
macro_mw.fakeram7_2048x39 = 1.5
macro_mw.fakeram7_64x256 = 4.0

[timing]
max_delay_ns = 0.84175              # crossings and asynchronous inputs: one core period

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.84175                 # 1.188 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.3, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.3, 0.3]

# PORTS

[[timing.port]]
name = ["vin_*"]
modes = ["func"]
input_ns = [0.0, 0.34]              # de-interlacer

[[timing.port]]
name = ["vout_*"]
modes = ["func"]
output_ns = [0.0, 0.38]             # compositor, one block away
load_ff = 15.0

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]               # tester, 100 MHz shift
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY, from the sustained full-load workload

[[goal]]
figure = "bench_cycles_per_input_pixel"
max = 8.0

[[goal]]
figure = "bench_cycles_per_output_pixel"
max = 2.0

[[goal]]
figure = "bench_output_line_lag"        # output line 2r after input line r, in input line times
max = 4.0

# OUTLINE, fixed at RTL freeze: 52% utilization and 4:3 give a 313.092 x 235.980 um die

[[goal]]
figure = "die_area_um2"
max = 73884.0
