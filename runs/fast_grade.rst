Fast grade trials
=================

Release 2.0 closes one database at the fast grade's period of 701.46 ps and
signs it off at both periods. Before any RTL change we laid out release 1.4's
RTL (the cut-line repair folded into rtl/, commit f54bd1c) at the fast period
to see which paths miss and why.

Trial f1: the folded RTL at 701.46 ps
-------------------------------------

The flow was release 1.3's, with the constraints of commit 7c35bd7 (the core
period per grade) and synthesis against func_fast.sdc (commit a358fae), run
at six threads. The spare islands still had release 1.3's cut-line kits. The
leakage recovery ran a second time on the same ECO database once its setup
floor had been lowered from 75 to 40 ps, since 75 ps is more than the routed
block had at this period.

Synthesis met the period with ideal clocks and no wires, for 2% more cell
area than release 1.3's netlist at 841.75 ps:

=============================== ============== ==============
figure                          release 1.3    f1
=============================== ============== ==============
synthesis period                841.75 ps      701.46 ps
cells after synthesis           38,205         39,318
synthesis area (with SRAMs)     35,767.2 um2   35,909.1 um2
worst synthesis slack           +12.6 ps       +7.9 ps
utilization, own check          51.44%         51.64%
=============================== ============== ==============

The utilization check reads the floorplan DEF, flops counted as their scan
twins, against 52.5%. f1 uses 142 um2 of the 760 um2 that release 1.3 left.

Paths at placement
~~~~~~~~~~~~~~~~~~

No path misses at placement (flow estimates, ideal clocks, TNS 0). The 20
worst clk paths fall into five groups:

======================================== ============================================= ==========
group                                    worst path                                    slack
======================================== ============================================= ==========
bicubic horizontal products into sums    u_bicubic.h1_c112[2] to h2_plus[27]           +23.9 ps
MAC lane accumulator loop                lane 12 restart to accumulator[18]            +25.4 ps
MAC output pair into requantization      g_output[0].held_carry[8] to g_layer[0].value +31.8 ps
video output ports                       vout_data[8] to its port                      +37.5 ps
row index into the window tags           row_index[1] to tap_tag3[2]                   +41.7 ps
======================================== ============================================= ==========

The accumulator group holds 11 of the 20 paths, from restart and from the
low accumulator bits into bits 11 to 18.

After the tree, routing and recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================== =========== =========== =========== ===========
figure (flow timer, SS)            tree        route       ECO         recovery
================================== =========== =========== =========== ===========
worst clk setup                    +13.8 ps    +53.5 ps    +53.5 ps    +40.0 ps
worst hold at FF                                                       +14.5 ps
design area, taps included         37,869 um2  37,910 um2  37,926 um2  37,926 um2
================================== =========== =========== =========== ===========

The tree stage's worst path was u_output_store.odd_armed into
u_regs.ack_rdata[1] (the status read), then the vout_data ports at +16.2 ps.
Routing's repair took every path to +53.5 ps or more. The recovery swapped
11,717 cells and, as it is built to, left many paths at its floor:

================================================ ===========
path group after the recovery (flow timer, SS)    worst slack
================================================ ===========
accumulators                                     +40.0 ps
row index into tap tags                          +40.2 ps
into the row store's access tag                  +40.9 ps
into the even line timers                        +41.0 ps
video in and video out ports                     +40.4 ps, +40.5 ps
clock gate enables, all 128                      +42.5 ps
root gate enables (video, network, weight)       +108.5, +101.8, +306.1 ps
weight SRAM W0 and W1 read data into the lanes   +347.8, +374.8 ps
================================================ ===========

Sign-off's timing of f1 at the fast period (trial configuration with
func_fast.sdc and shift_fast.sdc, checks slack, clocks, electrical, power and
ir):

================================ ===========
figure                           f1
================================ ===========
setup, func, SS                  +38.8 ps
hold, func, FF                   +14.3 ps
setup, shift, SS                 +218.0 ps
================================ ===========

The shift figure is the pclk to clk crossing (``u_apb_bridge.req_addr[10]``
into ``u_regs.cmd_addr[10]``), which takes the fast grade's bound of 701.46 ps
in shift mode too. Shift-mode paths within clk keep +6,604 ps.

The paths that limit f1 after the tree and at sign-off are not the ones that
led at placement:

==================================================== ============ ============
path (start to end)                                  tree stage   sign-off
==================================================== ============ ============
``u_regs.act_height`` to ``u_window_gen.l1_win``                  +38.85 ps
(the ``row_ok2`` mask)
``vin_data[2]`` to ``u_raster_ctrl.cap_data[2]``                  +39.5 ps
``u_output_store.odd_armed`` to                                   +40.1 ps
``u_raster_ctrl.video_enable`` (busy decode)
worst accumulator (lane 11, bit 18)                               +42.8 ps
weight SRAM W0 ``ce_in`` from ``wt_free``                         +51.0 ps
``odd_armed`` to ``u_regs.ack_rdata[1]``             +13.8 ps
(the status read)
video output ports                                   +16.2 ps     +98.5 ps
``act_width`` to ``u_window_gen.column_ready``       +21.2 ps
``hin_c`` to ``u_bicubic.h1_c112``                   +30.6 ps     +53.1 ps
==================================================== ============ ============

No accumulator or requantization path was among the tree stage's 20 worst
(all above +48.7 ps). The sign-off figures come from a second timing of
sign-off's own database and parasitics of f1, in OpenROAD, read only.

Decision
~~~~~~~~

The folded RTL meets the fast period with the flow alone. Synthesis at
701.46 ps maps the accumulator's adder, the tag compares and the bicubic
sums to faster structures than it did at 841.75 ps, and the layout repairs
size the rest. The slack that release 1.3 had at 841.75 ps came from a
netlist synthesized and repaired for that period, so it did not predict the
misses at 701.46 ps. We keep the RTL as it is and hold each group's fix in
reserve (doc/specification.rst, Fast grade).

What f1 did not check: the standard grade's power and drop, idle and
bicubic-only power at either grade, scan shift, equivalence and the hand-off
views. It also ran at six threads with the old spare kits, so it is not the
release database.

Trial r20: the release database
-------------------------------

r20 is the release flow at eight threads (commit 40f309d and the views of
b4bb175): the general spare kit, the recovery's 40 ps floor, synthesis and
every stage at 701.46 ps. A second build from the same files wrote the same
final DEF byte for byte (sha256 739a6da2...). Sign-off ran both
configurations on it with --record (figures in runs/signoff.csv):

================================ =========== =========== ===========
figure                           f1          r20, fast   r20, standard
================================ =========== =========== ===========
setup, func, SS                  +38.8 ps    +30.0 ps    +170.3 ps
setup, shift, SS                 +218.0 ps   +221.0 ps   +361.3 ps
hold, FF                         +14.3 ps    +13.8 ps    +13.8 ps
standard cells, sign-off power   15.55 mW    15.08 mW    12.71 mW
clock power                      4.42 mW     4.07 mW     3.42 mW
mean clk arrival at SS           0.404 ns    0.413 ns    0.413 ns
static drop, worse rail          0.73%       1.07%       0.89%
================================ =========== =========== ===========

Sign-off's worst paths at the fast period on r20:

=============================================================== ===========
path                                                            slack, SS
=============================================================== ===========
``u_output_store.odd_armed`` to ``u_raster_ctrl.video_enable``  +30.0 ps
``vin_data[4]`` and ``vin_valid`` to their capture flops        +39.4 ps
``u_window_gen.l1_win_col[1]`` to ``u_feature_store.col_ok8``   +40.1 ps
=============================================================== ===========

The busy decode into the video gate's enable (review F2) is the one path
that sign-off reads 10 ps under the recovery's floor, and it sets the fast
grade's margin. Its reserve fix, ``output_busy`` formed a cycle ahead, would
take it off the list, and was not needed for the 20 ps bar. The own checks on
r20 passed: the power ratio at 1.188 GHz (full load 15.92 mW, bicubic-only
3.698 mW and 23.2%, idle 0.878 mW and 5.5%), the SRAM enables, 3,441 hold
cells, the SLVT share (2.44%), the floorplan check of the final layout, scan
shift through all 16 chains, and the views read-back at both grades.
