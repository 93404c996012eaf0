include = ["signoff/blondin_sr.limits.toml", "signoff/blondin_sr.power.toml"]
name = "blondin_sr_fast"
# The bench and the power workload run at the first clock's period in the
# design file, so the fast grade reads its own copy of design.json with clk at
# 0.70146 ns. make design-files fails if the two differ in anything else.
design = "design_fast.json"

[files]
synth = "build/blondin_sr/synth/blondin_sr.v"
def = "build/blondin_sr/final.def"
gds = "build/blondin_sr/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_fast.sdc"]

# MACROS

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/sim/fakeram7_2048x39.v"]
# Run-time copy without the kit's internal and leakage power (make sram-power),
# so that the specification's SRAM figure carries the whole SRAM power.
lib = { slow = "build/lib/power/fakeram7_2048x39.lib", typical = "build/lib/power/fakeram7_2048x39.lib", fast = "build/lib/power/fakeram7_2048x39.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.v"]
# Run-time copy without the kit's internal and leakage power (make sram-power),
# so that the specification's SRAM figure carries the whole SRAM power.
lib = { slow = "build/lib/power/fakeram7_64x256.lib", typical = "build/lib/power/fakeram7_64x256.lib", fast = "build/lib/power/fakeram7_64x256.lib" }

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become SDFH after the floorplan and are stitched into 16 chains after global placement"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_regs.ack", "u_regs.busy", "u_regs.irq_level"]
reason = "APB request into clk, acknowledge, clk-side busy and interrupt level into pclk, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into its domain by a reset synchronizer and rst_n also into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_write", "u_apb_bridge.req_addr", "u_apb_bridge.req_wdata", "u_apb_bridge.req_strb"]
reason = "request fields held stable while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_slverr"]
reason = "response fields held stable while the synchronized acknowledge is high"

# RELEASE 2.0 GOALS, FAST GRADE

[[goal]]
figure = "period_ns"                   # 1.4256 GHz
max = 0.70146

[[goal]]
figure = "setup_slack_func_SS_ns"      # release 2.0 margin at 701.46 ps, the base of the standard bar
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"     # release 1.4's bar
min = 0.035

[[goal]]
figure = "hold_slack_func_FF_ns"       # release 1.4's bar
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"      # release 1.4's bar
min = 0.010

[[goal]]
figure = "clock_latency_ns"            # release 1.0's 0.427 ns
max = 0.427

[[goal]]
figure = "ir_drop_pct"                 # 0.2 points under the specification's 2.4%
max = 2.2

# GENERATED FILES

[[rebuilt]]
committed = "signoff/blondin_sr.power.toml"
built = "build/blondin_sr/power_sources.toml"
