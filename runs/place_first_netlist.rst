Placement of the first full netlist
===================================

The first synthesis of the complete RTL (LANES = 48) gave 41,144 cells with
8,895 flops. The floorplan sized the core at 307.80 x 230.85 um for 51.99%
utilization, with 6,731.4 um2 of cells counted at scan flop size. All 8,895
flops were swapped to SDFH and stitched into 16 chains: chain 0 holds the 96
pclk flops and chains 1 to 15 hold 586 or 587 clk flops each. The floorplan
check passed on the floorplan (18 checks) and on the placed design (20).

Timing-driven placement, repair_design and legalization alone missed setup in
mission mode by 84 ps:

::

    u_row_store.pixel1[0]  from u_raster_ctrl.slot_start  slack -83.9  total -806.4
        buffers 394.8 ps  wire 196.7 ps  logic 193.5 ps  distance 123 um
    u_bicubic.v1_c112[15]  from u_bicubic.vin_c[1]         slack  -9.3  logic 662.5 ps
    u_regs.size_ok         from u_regs.cmd_strb[0]         slack  -3.3  logic 643.0 ps

The slot_start pulse of the raster controller enables registers in several
units, and the placer's own repairs had buffered its net with INVx1 cells
driving 16 fF each, at slews of 200 to 270 ps. We added a setup repair after
legalization, which sizes cells and rebuilds buffer trees but keeps the logic
and every register of the netlist, so that equivalence still holds register
by register. It resized 8,115 cells (6,673 of them to another threshold),
removed 525 buffers and inserted 399.

======================================== ============= ==============
figure                                   without       with setup
                                         setup repair  repair
======================================== ============= ==============
setup WNS, mission mode (ps)             -83.9         +44.0
setup TNS, mission mode (ps)             -819.1        0.0
setup WNS, shift mode (ps)               +505.4        +505.4
SLVT cells                               987           863
LVT cells                                3,269         3,653
======================================== ============= ==============

The worst mission-mode paths after repair are slot_col[1] into the row store's
address (+44.0 ps), the MAC phase register into the lane accumulators
(+48.2 ps), and the accumulator loop of lane 5 (+56.6 ps). Legalization moved
no cell by more than 28.6 um and added 2% to the wire length. The routability
check on the placement found that the design will route, with its tightest
spot at 108% of easy capacity near the top of the F2 channel and no area
above 100% in total.

Hold was not judged. Clocks are ideal before the tree is built, and the
worst hold slack of -232.4 ps is the 300 ps pclk uncertainty on chain 0 and
the bridge, which the repair after clock tree synthesis must cover. The drop
analysis, routing and the early sign-off run were not run on this placement.
