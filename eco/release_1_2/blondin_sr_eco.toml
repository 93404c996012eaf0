include = [
    "signoff/blondin_sr.limits.toml",
    "signoff/blondin_sr.power.toml",
]
name = "blondin_sr_eco"
design = "eco/design.json"

[files]
synth = "build/eco/synth/blondin_sr.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco/src/rtl/sim/fakeram7_2048x39.v"]
# Run-time copy without the kit's internal and leakage power (make sram-power),
# so that the specification's SRAM figure carries the whole SRAM power.
lib = { slow = "build/lib/power/fakeram7_2048x39.lib", typical = "build/lib/power/fakeram7_2048x39.lib", fast = "build/lib/power/fakeram7_2048x39.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/rtl/sim/fakeram7_64x256.v"]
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

# FROZEN LAYOUT
# Release 1.1's final DEF as make rebuilds it. Fill and decap cells under
# new cells are the only start cells that go. The check leaves fill out of
# its comparison and refuses an except name that matches no change, so they
# are listed in build/eco/removed_fill.txt instead.

[frozen]
start = "build/blondin_sr/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "release 1.2 adds the output CRC to release 1.1's routed layout without moving a cell"

# RELEASE 1.2 TARGETS

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.035

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.035

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2613                         # 5% of the start's 52,267 nets

[[goal]]
figure = "standard_cell_power_mw"  # release 1.1's 12.78 mW and 0.5 mW
value = "power_mw - macro_power_mw"
max = 13.28

[[goal]]
figure = "ir_drop_pct"
max = 2.2

# GENERATED FILES

[[rebuilt]]
committed = "signoff/blondin_sr.power.toml"
built = "build/blondin_sr/power_sources.toml"

