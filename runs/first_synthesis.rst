First synthesis of the full RTL
===============================

The first synthesis of the whole block ran on the RTL of every unit, with the
network units (mac_array, mac_lane, csa_multiplier, carry_save_tree, requant,
feature_store, weight_store) still in their owners' working copies. It decided
the lane count, the threshold mix and how synthesis treats the clock tree.
Every run used the SS corner (0.63 V, 100 C), the functional constraints and
eight threads.

Cells per unit
--------------

We counted cells per unit in a second run that keeps each unit's module whole
(``make synth-units``). Keeping the borders costs about 4% against the flat
netlist (42,852 against 41,144 cells), so the column is a close upper figure.
SRAM macros count as one cell each, inside the unit that holds them.

============== ============ ========== ==========================
unit           cells        planned    note
============== ============ ========== ==========================
raster_ctrl    799          800
row_store      644          1,500      two SRAMs
window_gen     1,891        1,500
bicubic        3,720        4,000
feature_store  3,580        4,000      four SRAMs
mac_array      21,828       27,000     2,734 plus 48 lanes of 398
requant        2,163        3,000
weight_store   927          2,500      two SRAMs
output_store   4,373        3,000      two SRAMs
apb_bridge     284          2,000      hold buffers come in layout
regs           2,604        2,500
top            39                      clock gates, reset synchronizer
total          42,852       50,300
============== ============ ========== ==========================

The flat netlist holds 8,895 flops (all DFFHQN in RVT, ready for the scan
swap) and 8,260 RVT inverters. Most of the inverters sit behind flops, since
DFFHQN has only QN and every register keeps its RTL polarity for the
equivalence checks.

Lane count
----------

The plan asks for the lane count between 42 and 56 that brings the block
nearest 50,000 cells. We synthesized the flat design at five counts:

===== ========= ============ ================ ============
lanes cycles    cells        area (um2)       slack (ps)
===== ========= ============ ================ ============
42    8         38,465       35,573           +13
48    7         41,144       35,949           +1
52    7         41,746       36,072           +12
54    6         41,844       36,122           +2
56    6         43,096       36,247           +1
===== ========= ============ ================ ============

Area includes the 30,208 um2 of SRAMs. Slack is synthesis's own estimate of
the layout, which trades spare time for area, so the small differences in
slack carry no weight. No count reaches 50,000: the array is about 22,000
cells where the plan assumed 27,000 to 30,000. By the rule the choice is 56
lanes, which adds 1,952 cells (4.7%) over 48 and gives no throughput, since
the input sets eight cycles a pixel at every count from 42 up. The RTL
default is still 48, and the flow takes the count from the RTL, so the choice
takes effect only when the top's default and the testbench move with it.

Threshold mix
-------------

SLVT is barred in synthesis, and flops stay in RVT. With SLVT logic allowed
(flops still barred) synthesis took 2,841 SLVT cells (7.0%) and gained
nothing it needed, so we keep it out:

============== ======= ======= ======== ============
run            RVT     LVT     SLVT     slack (ps)
============== ======= ======= ======== ============
SLVT barred    35,975  5,159   0        +1
SLVT allowed   35,154  2,572   2,841    +2
============== ======= ======= ======== ============

After global placement and repair the layout holds 863 SLVT cells (2.0%),
which the router's repair brought in. 65 of them and 226 LVT cells are scan
flops, which the plan wants in RVT.

Clock tree in synthesis
-----------------------

The first run missed its estimate by 32 ps, and the latest path ran from the
vout_valid register of the output store (u_output_store.vout_valid) to the
vout_valid port.

Synthesis counted the port delays from the clock source, so each output lost
the whole estimated tree latency. Our port budgets count from the mean clock
arrival at the registers, which the tree moves with the registers, so that
loss does not exist at sign-off. Synthesis now runs with zero clock latency.
The same RTL then met the estimate, and vout_valid has 195 ps to spare:

================== ============= =============
run                cells         slack (ps)
================== ============= =============
tree estimated     41,251        -32
ideal clocks       41,144        +1
================== ============= =============

Timing
------

The latest path starts at the MAC schedule phase register and ends at a lane
accumulator:

=============================== ============================================
start                           u_mac_array.phase[3]
end                             u_mac_array.g_lane[1].u_lane.accumulator[15]
slack by the estimate           +0.8 ps
fan-out on the way              15 and 30, through buffers left to layout
=============================== ============================================

The phase register drives the accumulate selects of all 48 lanes through a
buffer tree before the accumulator add, so this path grows with the spread of
the array in layout. After global placement and repair the functional mode
has 44 ps of setup slack and shift mode 505 ps. Hold misses by up to 232 ps
on pclk paths (scan paths inside the APB bridge against 300 ps of
uncertainty) with ideal clocks, which hold repair after the clock tree must
cover.

================== ========= ========= ========== ======== ===========
stage              WNS (ps)  TNS (ps)  hold (ps)  cells    area (um2)
================== ========= ========= ========== ======== ===========
synthesis          +1        n/a       n/a        41,144   35,949
global placement   +44.0     0.0       -232.4     43,852   37,391
================== ========= ========= ========== ======== ===========

Checks
------

The placed netlist, with 8,895 flops swapped to SDFH and stitched into 16
chains, is equivalent to the RTL (scan_en held at 0, scan_out left out), and
the early sign-off run on the placed DEF passed its lock, placement, sdc,
constrained and exceptions checks in both modes. Not run here: the testbench,
routing and the sign-off timing at the fast corner. A later synthesis of the
working tree (8,999 registers, 41,059 cells, 3 ps to spare) moved every unit
by less than 3%. The network units were still uncommitted at both runs, so
neither count has been repeated on committed RTL.
