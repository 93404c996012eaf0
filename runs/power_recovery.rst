Power recovery
==============

Release 1.0 (commit 0df0925) draws 20.87 mW in its standard cells at full
load in the sign-off run (41.255 mW in all, less 20.377 mW of SRAM
estimates). Release 1.1 adds register-level clock gating to cut this. Its
goals are:

- at most 17.7 mW of standard-cell power at sign-off,
- at most 20.98 mW at full load in the power-ratio check,
- idle at most 2.18 mW and 12% of full load,
- bicubic-only at most 6.22 mW and 35% of full load.

Where the power goes
--------------------

Every figure below comes from release 1.0 as built by its release run. The
sign-off workload is build/signoff-full of that run (final layout, SS
parasitics and the sign-off activity script). The windows are the own power
windows of the same build (final.def, the slow SPEF and the gate-level VCD
windows of the power-ratio check), with full load the 0.8727/0.1273 mean of
its active and blanking windows. ``make -j4 power-breakdown`` with
BREAKDOWN_SIGNOFF, BREAKDOWN_DEF, BREAKDOWN_SPEF and BREAKDOWN_VCDS pointed at
the preserved copies of that build wrote the tables in
build/owncheck/breakdown.

Each session loads the layout with the mission constraints and propagated
clocks, sets the activity and reads every instance's power. The sign-off
session reproduces the sign-off power check exactly: 20.878 mW of standard
cells, and 11.417, 4.022 and 5.439 mW in the sequential, combinational and
clock groups. The windows reproduce the power-ratio check (24.677, 2.102,
2.182, 7.315 and 6.785 mW). The script fails when an input is missing or when
its rows miss the session's own total by more than 0.5%.

How the power is split:

- Flops carry their register's name, so they go to their unit. A
  combinational cell is traced forward through its fan-out to the first
  register, SRAM or clock gate pins and output ports, and goes to the unit
  of most of what it reaches. A cell that reaches mostly clock pins goes to
  the clock tree (42 cells, among them the SRAM clock leads).
- Clock tree is the clkbuf cells, the three root gates and those traced
  cells, with the switching of the clock nets, which the tool charges to
  their drivers.
- Flop clock is the flop internal power left when every flop's D, SI, SE
  and QN pin is set to zero transitions at its own duty cycle. Flop data is
  the rest of the flop internal power plus the switching of the QN nets.
- Hold cells are HB1xp67 to HB4xp67 (3,510). The 64 buffers that the hold
  fix also placed count as combinational.
- Leakage is every cell's leakage and is kept out of the other kinds.
- Enable flops are those that synthesis named $_DFFE_ or $_SDFFE_.
  The others ($_DFF_P_, $_SDFF_) are free-running.

Sign-off workload by unit and kind (mW):

=============================== ===== ========== ========== ========= ====== ===== ====== ======
row                             flops clock tree flop clock flop data  comb.  hold  leak.  total
=============================== ===== ========== ========== ========= ====== ===== ====== ======
u_raster_ctrl                     143                 0.161     0.022  0.043        0.013  0.240
u_regs                            706                 0.818     0.000  0.000        0.014  0.833
u_apb_bridge                       96                 0.009     0.000  0.000        0.001  0.010
u_row_store                       117                 0.117     0.009  0.040        0.006  0.173
u_window_gen                      420                 0.419     0.016  0.061        0.014  0.509
u_bicubic                         798                 0.820     0.104  0.213        0.018  1.155
u_mac_array operand registers     896                 0.877     0.677  0.166        0.006  1.727
u_mac_array multiplier pipeline  1792                 1.814     0.395  1.232        0.024  3.465
u_mac_array accumulator, split   1124                 1.105     0.403  1.148        0.088  2.744
u_mac_array lane control          112                 0.132     0.066  0.013        0.008  0.220
u_mac_array output shift          504                 0.489     0.087  0.328        0.005  0.910
u_mac_array rest                   97                 0.096     0.015  0.015        0.001  0.128
u_requant                         336                 0.329     0.099  0.269        0.020  0.716
u_feature_store                   999                 0.965     0.048  0.144        0.009  1.166
u_weight_store                    258                 0.266     0.000  0.004        0.002  0.273
u_output_store                    939                 0.954     0.037  0.089        0.023  1.104
u_reset_sync                        3                 0.005     0.000  0.000        0.000  0.005
root clock gates                           0.008                                    0.000  0.008
clock tree                                 5.426                                    0.004  5.431
hold cells                                                                   0.035  0.002  0.036
output ports                                                           0.025        0.001  0.026
total                            9340      5.434      9.377     1.978  3.793 0.035  0.260 20.878
=============================== ===== ========== ========== ========= ====== ===== ====== ======

Own power windows by unit (mW):

=============================== ======= ====== ====== ========= ======= ============
row                             signoff full   idle   idle_lost bicubic bicubic_load
=============================== ======= ====== ====== ========= ======= ============
u_raster_ctrl                     0.240  0.252  0.217     0.217   0.256        0.248
u_regs                            0.833  0.840  0.840     0.838   0.840        0.840
u_apb_bridge                      0.010  0.010  0.010     0.011   0.010        0.013
u_row_store                       0.173  0.209  0.009     0.009   0.217        0.186
u_window_gen                      0.509  0.568  0.017     0.018   0.579        0.532
u_bicubic                         1.155  1.410  0.018     0.027   1.475        1.147
u_mac_array operand registers     1.727  2.086  0.007     0.007   0.007        0.016
u_mac_array multiplier pipeline   3.465  4.560  0.032     0.032   0.032        0.051
u_mac_array accumulator, split    2.744  3.546  0.083     0.135   0.135        0.093
u_mac_array lane control          0.220  0.243  0.009     0.009   0.009        0.010
u_mac_array output shift          0.910  1.101  0.005     0.009   0.009        0.009
u_mac_array rest                  0.128  0.144  0.001     0.002   0.002        0.002
u_requant                         0.716  0.803  0.023     0.027   0.027        0.026
u_feature_store                   1.166  1.322  0.009     0.011   0.013        0.020
u_weight_store                    0.273  0.299  0.002     0.002   0.002        0.018
u_output_store                    1.104  1.248  0.023     0.028   1.238        1.076
u_reset_sync                      0.005  0.005  0.005     0.005   0.005        0.005
root clock gates                  0.008  0.009  0.001     0.001   0.003        0.004
clock tree                        5.431  5.931  0.785     0.785   2.413        2.457
hold cells                        0.036  0.047  0.007     0.008   0.016        0.016
output ports                      0.026  0.044  0.001     0.001   0.027        0.016
total                            20.878 24.677  2.102     2.182   7.315        6.785
=============================== ======= ====== ====== ========= ======= ============

The same windows by kind (mW):

============== ======= ====== ====== ========= ======= ============
kind           signoff full   idle   idle_lost bicubic bicubic_load
============== ======= ====== ====== ========= ======= ============
clock tree       5.434  5.935  0.776     0.776   2.409        2.453
flop clock       9.377 10.044  1.008     1.004   3.441        3.400
flop data        1.978  2.823  0.012     0.013   0.321        0.181
combinational    3.793  5.564  0.022     0.025   0.793        0.467
hold             0.035  0.045  0.004     0.006   0.014        0.015
leakage          0.260  0.264  0.280     0.358   0.337        0.268
============== ======= ====== ====== ========= ======= ============

Free-running and enable flops, all their power (mW):

=============== ===== ======== ====== ====== ========= =======
flops           count sign-off full   idle   idle_lost bicubic
=============== ===== ======== ====== ====== ========= =======
free-running     3545    4.925  5.744  0.084     0.084   0.166
enable           5795    6.491  7.186  1.002     0.997   3.659
=============== ===== ======== ====== ====== ========= =======

The free-running flops are the MAC lanes' operand registers and multiplier
pipeline (2,688), the output shift (378), u_requant (237) and 242 others.
At sign-off their clock pins draw 3.55 mW and those of the enable flops
5.82 mW, about 1.0 uW a flop either way.

Hold cells of the final layout by the endpoint they feed, traced forward
through any logic to the first register, SRAM or port pins. A crossing is a
path whose start registers or ports lie in the other clock domain than its
endpoint (each flop's domain is traced back from its clock pin to clk or
pclk), or start at rst_n or presetn. Power is from the sign-off instances
table:

============ ===== ==========
class        cells power (uW)
============ ===== ==========
scan input    1859       23.4
crossing       504        0.3
other flop D   468        9.7
SRAM input     458        2.8
output port    221        0.2
total         3510       36.4
============ ===== ==========

What the tables show:

- Clocking dominates. At sign-off the flop clock pins draw 9.38 mW and the
  clock tree 5.43 mW, 71% of the standard-cell power together. Flop data
  (1.98 mW) and logic (3.79 mW) are small beside them.
- In both idle windows 852 flops stay clocked: u_regs (706),
  u_raster_ctrl (143) and u_reset_sync (3), which sit on the clock ahead
  of the root gates. They draw 1.020 mW in the idle window, 1.008 mW of it
  clock-pin internal power (1.18 uW a flop). The 512 coefficient registers
  of u_regs (active_coeff, shadow_coeff) draw 0.585 mW of that while holding
  still. The rest of idle is the ungated part of the clock tree (0.785 mW)
  and leakage (0.28 mW).
- In the bicubic window the flop clock pins draw 3.44 mW and the clock tree
  2.41 mW, against 0.79 mW of logic. After the coefficient registers, the
  largest clock-pin loads are u_output_store's queue and fifo (0.31 mW),
  u_window_gen's l1_win and bic_pixels (0.13 mW) and u_row_store's wdata
  (0.04 mW).
- At full load the MAC array takes 11.68 mW, its accumulators and
  multiplier pipeline alone 8.1 mW.

The five statements made before the breakdown, checked against it:

1. Idle, about 852 free-clock flops at about 1.10 mW, almost all clock-pin
   power, about 1.3 uW a flop: holds in count and kind. The measured power
   is lower, 1.020 mW and 1.18 uW a flop in the idle window, 1.017 mW in
   idle_lost.
2. 9,340 flops clocked every cycle of an open root gate, of the order of
   12 mW: holds. All flops draw 11.42 mW at sign-off (9.38 mW of it at the
   clock pins) and 12.93 mW at full load in the windows.
3. 5,795 enable flops and about 5,000 AO32x1 feedback muxes: the count of
   enable flops holds. The netlist has 5,029 AO32x1 cells, of which 3,540
   drive an enable flop's D pin directly, so about 5,000 holds only as the
   number of AO32x1 cells.
4. 3,510 hold cells: holds (HB1xp67 to HB4xp67). Another 24 cells carry a
   hold name but are buffers.
5. Leakage a few tenths of a milliwatt: holds, 0.26 mW at sign-off and 0.26
   to 0.36 mW in the windows.

The tables above were made on the preserved copies of release 1.0's build.
The crossing class of the hold cells was not compared with the sign-off
crossing report. Rows are rounded, so a column can miss its total by a few
microwatts.

Changes
-------

Every change below went into one new synthesis of the whole block in the
outline fixed at RTL freeze, built with ``make final`` at 16:27 from the tree
of commit 1396d76 (the RTL of commit 11a10e2, the flow with the setup margin
of 40 ps). Its sign-off figures come from the whole sign-off run of that
build (build/signoff-full, recorded in runs/signoff.csv), its window figures
from the power-ratio own check on its final views, and the breakdown tables
from ``make power-breakdown`` on both (build/breakdown_11). The savings are
measured, by row of the first table, between the release 1.0 tables above
and those of this build.

Register clock gating (doc/clock_gating.rst). The flop clock row showed
9.38 mW for flops that mostly load once a slot or less, and the clock tree
row 5.43 mW for a tree that reached every one of them every cycle. 124 bank
gates now clock each bank only when it loads. The change was reviewed before
its RTL was written (doc/design_review.rst, Clock gating review), and every
port is cycle-exact with release 1.0 in all eleven testbench runs
(``gating-lockstep``). By row, at sign-off:

================================= ======== ======== ====== ========================================
row                               1.0 (mW) 1.1 (mW) saved  expected, and what it came from
================================= ======== ======== ====== ========================================
u_mac_array operand registers        1.727    1.370  0.357 a quarter of 0.88 mW of clock pins; the
                                                           held operands also stop the multiplier
                                                           toggling in idle cycles
u_mac_array multiplier pipeline      3.465    2.594  0.871 a quarter of 1.81 mW of clock pins, and
                                                           all of it in blanking
u_mac_array accumulator, split       2.744    1.939  0.805 a quarter of 1.11 mW, and 1,064 feedback
                                                           multiplexers
u_mac_array output shift             0.910    0.594  0.316 half of 0.49 mW of clock pins
u_mac_array lane control             0.220    0.111  0.109 the 56 ``active`` flops, now the group
                                                           enables
u_requant                            0.716    0.517  0.199 half of 0.33 mW
u_feature_store                      1.166    0.237  0.929 seven eighths of 0.97 mW
u_bicubic                            1.155    0.415  0.740 half to three quarters of 0.82 mW
u_window_gen                         0.509    0.097  0.412 seven eighths of 0.42 mW
u_output_store                       1.104    0.383  0.721 most of 0.95 mW
u_regs                               0.833    0.040  0.793 all but 0.03 mW, also in idle
u_weight_store                       0.273    0.009  0.264 all but writes
clock tree                           5.431    3.579  1.852 the leaf nets and buffers below closed
                                                           gates
root clock gates (all 127 gates)     0.008    0.135 -0.127 about 1 uW a gate clocked every cycle
u_mac_array rest                     0.128    0.199 -0.071 45 enable flops and 2 ``sum_after``
                                                           flops, clocked every cycle
hold cells                           0.036    0.095 -0.059 not expected, see below
other rows                           0.454    0.465 -0.011
total                               20.878   12.777  8.101
================================= ======== ======== ====== ========================================

The same windows by kind in release 1.1 (mW, build/breakdown_11):

============== ======= ====== ====== ========= ======= ============
kind           signoff full   idle   idle_lost bicubic bicubic_load
============== ======= ====== ====== ========= ======= ============
clock tree       3.706  4.097  0.336     0.336   1.481        1.406
flop clock       3.855  4.253  0.209     0.209   0.931        0.756
flop data        1.939  2.746  0.013     0.014   0.359        0.206
combinational    3.000  4.460  0.026     0.028   0.577        0.350
hold             0.093  0.124  0.005     0.006   0.032        0.024
leakage          0.186  0.191  0.209     0.242   0.229        0.200
total           12.777 15.870  0.798     0.836   3.610        2.942
============== ======= ====== ====== ========= ======= ============

In idle the coefficient banks (0.585 mW of clock pins in release 1.0) and the
free clock's tree below them are gone, so idle is now mostly leakage and the
root of the tree. The flop clock kind fell from 9.38 to 3.86 mW, the clock tree from 5.43 to
3.71 mW (gates included) and the combinational kind from 3.79 to 3.00 mW.
The MAC rows saved more than the duty of 6/8 suggests, because the network
root gate stays open in horizontal blanking and for 64 cycles after each
frame, where the bank enables stay low. The blanking window of a full-load
line shows it: its standard cells drew 17.01 mW in release 1.0, where the
root gates were open on every edge with nothing to compute, and draw
3.89 mW in release 1.1 (the full_blank sessions of the two breakdowns).

The tree builder placed 821 clock buffers on clk where release 1.0 had 525,
and the latency it reports at SS rose from 437.8 to 442.9 ps to 465.1 to
490.1 ps (tree step logs), since each bank gate roots a subtree that it
balances against the root net. The clock report gives the
banked and root-net registers of each branch within 6 ps of each other in
mean arrival at SS (free clock 450.4 and 455.9 ps, video 453.2 and 452.6,
network 459.8 and 463.3), and the port registers at most 24.4 ps from the
mean at SS (sign-off: 25.7 ps, limit 42 ps).

Hold cells rose from 3,510 to 5,573. By class they are scan input 3,738
(was 1,859), other flop D 1,126 (468), crossing 480 (504), output port 216
(221) and SRAM input 13 (458). The scan chains are stitched by location
across bank subtrees, whose clocks now differ by up to the spread of a
branch, so shift mode at FF needs more delay between neighbouring flops.
The SRAM inputs need fewer, because the registers' insertion rose by about
40 ps while the SRAM clock leads stayed, so the video and feature SRAMs now
lead their earliest launching register by 56 to 82 ps at FF. The hold cells
draw 0.095 mW, so we left them.

Setup margin. With a repair margin of 10 ps, the first build of the gated
RTL (make final at 16:08) met setup at sign-off by 38.5 ps (build/so-t1), on
a lane's ``restart`` flop to its accumulator: the lane control flops stayed
on the root net and ended up 72 ps later than the accumulator's gated leaf.
That met the 35 ps target with 3.5 ps to spare. The repair margin of the
tree, route and ECO stages is now 40 ps, the target plus 5 ps, and setup at
sign-off is 58.8 ps. The cost is 0.10 mW (12.676 against 12.777 mW at
sign-off).

COMMIT at the take. The review of the change found that a COMMIT write in
the cycle that takes a pending COMMIT was lost in release 1.0. The write now
wins (doc/design_review.rst, G10), which costs no power.

Before and after
----------------

Release 1.0 figures come from its release run (runs/release_1_0.rst) and the
breakdown above. Release 1.1 figures come from the build of commit 1396d76:
the whole sign-off run (build/signoff-full) and the own checks on its final
views (build/own-steps.txt).

======================================== =============== =============== ========================
figure                                   release 1.0     release 1.1     target of 1.1
======================================== =============== =============== ========================
standard cells at full load, sign-off    20.87 mW        12.78 mW        at most 17.7 mW
standard cells at full load, power ratio 24.68 mW        15.87 mW        at most 20.98 mW
idle, higher of two windows              2.18 mW, 8.8%   0.84 mW, 5.3%   at most 2.18 mW and 12%
idle from reset                          2.10 mW, 8.5%   0.80 mW, 5.0%   (judged with the above)
bicubic-only, higher of two windows      7.32 mW, 29.6%  3.61 mW, 22.7%  at most 6.22 mW and 35%
SRAMs enabled in idle and bicubic-only   as specified    as specified    sram-enables passes
setup at SS, both modes                  +60.0 ps        +58.8 ps        at least +35 ps
hold at FF, both modes                   +15.0 ps        +14.6 ps        at least +10 ps
static drop at full load, VDD and VSS    0.82%, 0.79%    0.88%, 0.81%    at most 2.2%
SLVT share                               4.24%           2.14%           at most 28%
utilization at the floorplan             51.99%          51.31%          outline unchanged
die                                      313.092 x       313.092 x       the same
                                         235.980 um      235.980 um
======================================== =============== =============== ========================

Every power target is met on the first attempt. The drop rose by 0.06 and
0.02 points although the total fell from 41.26 to 33.31 mW. The worst point
of both rails is at the top edge of the channel between the two weight
SRAMs (144.5, 233.6 um), where the lanes sit between two 4 mW SRAMs. The
placement differs from release 1.0's, and we did not trace the rise further.

Not measured: glitch power (the activity comes from simulations without
delays), and any SRAM power beyond the specification's estimates.
