Tapeout rebuild
===============

Release 1.3 rebuilds the block from the folded RTL (commit 77cbc0e) to cut
the clock insertion, the clock power and the hold cells that release 1.1's
bank gates brought, and to place spare cells. Every trial below starts from
one synthesis of the folded RTL and, up to the spare cells, from one placement
of it. Trials with a name in e are clock trees alone, timed on the placement
with the flow's estimates. The others ran the flow's tree, route and ECO
stages, and their figures are from the flow's extraction, or from sign-off's
power check alone where the table says sign-off.

First rebuild
-------------

The folded RTL through release 1.2's flow (build r13_base) met timing but
missed three of the new bars:

================================== ========== ============ ============
figure                             r13_base   release 1.2  bar
================================== ========== ============ ============
mean clk arrival at SS (flow)      445.4 ps   460.0 ps     427 ps
clock power at sign-off            3.693 mW   3.700 mW     3.69 mW
standard cells at sign-off         13.16 mW   12.86 mW     12.86 mW
hold cells                         6,553      5,585        3,510
SLVT cells                         2,583      1,167
================================== ========== ============ ============

Against release 1.2's ECO build, sign-off's power tables put the extra
0.30 mW in logic (0.20 mW, from 3,156 more SLVT cells among logic and fill)
and in hold cells (0.09 mW).

Clock tree trials
-----------------

We split the mean arrival into the stages of each register's clock path
(scripts/clock_report.tcl) and changed one cause at a time. Power is the
estimate of the tree's cells and nets at SS with every clock net toggling,
which reads higher than sign-off but ranks the trials.

======== ============================================= ========= ===========
trial    change against e0                              arrival   tree power
======== ============================================= ========= ===========
e0       release 1.2's tree settings                   469.8 ps  4.67 mW
e1       clock gates may be sized (ICGx3 to ICGx5)     451.5 ps
e2       the builder may copy clock gates              469.8 ps  (no copy made)
e3       cells up to BUFx24, BUFx24 at the root        433.3 ps
e4       e1 and e3                                     416.5 ps  4.90 mW
e5       e4 and one buffer for the free registers      412.6 ps  4.89 mW
         beside the root gates
e7       e1 with cells up to BUFx16f                   457.2 ps  5.06 mW
e8       e4 with a slew aim of 50 ps                   428.5 ps  5.31 mW
e9       e4 with gates up to ICGx8DC                   465.9 ps  5.84 mW
e10      e4 with the root gates at their registers'    409.8 ps  5.18 mW
         centroids
e11      e1 with the root gates at the centroids       492.5 ps  4.90 mW
e12      e4 with leaf cells BUFx4 to BUFx8             470.8 ps  5.69 mW
e13      e4 with leaf cells BUFx6f to BUFx12           443.8 ps  5.66 mW
======== ============================================= ========= ===========

The network branch (5,851 registers) sets the latency, and every other
branch is padded to it. Its root gate stands at the clock pin, 75 um below
the nearest network register, and its path held three buffers before the
root gate, four between the gates, two after the bank gate and two ICGx2
gates. Sizing the gates and freeing the larger cells took one level out of
each part. Moving the root gates to their registers put a trunk of buffers
ahead of them that cost more than it saved, and the builder's leaf settings
only added cells. e4 was taken into the flow.

========================================= ========= ========= ========= =========
figure                                    r13_base  f4        c1        c3
========================================= ========= ========= ========= =========
tree settings                             1.2       e4        e4        e4
SRAM lead branches                        10        10        5         5
scan order                                place     place     place     tree
mean clk arrival at SS (flow)             445.4 ps  401.5 ps  401.2 ps  401.5 ps
tree cells on clk (CTS)                   812       620       620       620
clock power, sign-off                     3.693 mW  3.879 mW  3.649 mW  3.645 mW
of which lead repeaters                   0.593 mW  0.594 mW  0.368 mW  0.367 mW
standard cells, sign-off                  13.16 mW  13.17 mW  12.87 mW  12.78 mW
hold cells                                6,553     6,228     6,163     3,279
SLVT cells                                2,583     2,020     1,561     1,558
setup at SS, func (flow)                                      +46.5 ps  +53.1 ps
hold at FF (flow)                                             +15.1 ps  +14.7 ps
========================================= ========= ========= ========= =========

f4 met the latency but drew 0.19 mW more clock power, in larger leaf cells
(+0.13 mW) and larger bank gates (+0.08 mW). Sign-off's instance table showed
the SRAM lead repeaters at 0.59 mW, 16% of the clock power, for 42 LVT
BUFx16f cells. The ten SRAM clock pins lie in five pairs 13 to 28 um apart at
the north edge, and each SRAM had its own chain from the gate at the south
edge. In c1 a pair shares a chain, which took 20 repeaters and 0.23 mW out
while the SRAMs still lead their launching registers by 50 to 61 ps at FF.
c3 adds the scan order after the tree, which took the hold cells under
3,510 (doc/floorplan.rst, Scan order).

Release placement
-----------------

The pins were then frozen at release 1.2's places, after the abstract
comparison had found 118 of them moved by the pin placer, and the spare
islands came in. Every trial below is placed anew from one synthesis, and
all but cand1 with the frozen pins. The skew bound is 30 ps unless the
table says 45.

======= ================================= ======== ====== ========= ========= ======
trial   change                            arrival  leaves clock     standard  hold
                                                          power     cells     cells
======= ================================= ======== ====== ========= ========= ======
cand1   c4's flow, first spare islands    407.1 ps 616    4.096 mW  13.44 mW  3,241
cand2   frozen pins                                                              3,550
ctl     frozen pins, no spares            431.5 ps 637                        3,765
wt      ctl with the weight gate at       414.7 ps 601                        2,659
        182 um
x2      frozen pins, islands in the       430.4 ps 470    3.761 mW  12.91 mW  3,215
        channels
x1      x2 with the weight gate at        411.8 ps 618    4.206 mW  13.71 mW  2,730
        182 um
cand3   x2 with the weight gate at        461.4 ps 612                        3,146
        165 um
x3      x1 with a skew bound of 45 ps     400.6 ps 421    3.252 mW  12.58 mW  2,741
======= ================================= ======== ====== ========= ========= ======

Arrivals are the flow's, leaves the builder's count, power sign-off's power
check alone and hold cells those of the final layout. cand1 went through the
whole sign-off run, which passed every check but the goals (clock power and
standard cells) and the record.

What the table shows:

- The builder came out in one of two modes. Most placements gave about 610
  leaf buffers aimed at 37.5 ps; some gave 470 with slews up to 46 ps, where
  rows lacked room for the smaller leaves. The first mode drew 0.45 mW more
  clock power, and more SLVT cells in the logic (5,755 against 3,380 cells
  with fill counted), for 0.8 mW more standard-cell power in all.
- Its message CTS-0911 said that with the 30 ps bound the tree kept 60 ps
  back for routing and asked for about 73 ps. At 45 ps (x3) it built 421
  leaves and 500 cells in all, and met every bar with room: 401 ps, 3.25 mW,
  12.58 mW and 2,741 hold cells, with setup at +91.5 ps and hold at +13.3 ps
  in the flow's reports.
- The weight gate at 182 um takes the SRAM input hold cells away (21 in wt
  against 500 in ctl). At 165 um the gate hangs deeper in the free tree and
  the weight branch sets the latency.
- Hold margin 12 ps at FF in place of 15 ps (trial h12 on cand2's placement)
  gave 3,633 hold cells against 3,550, so the margin stays.

Idle power
----------

The release candidate (build cand6, the release build byte for byte) passed
sign-off with every goal, and every own check but one: idle drew 1.028 mW of
standard cells after a lost source against release 1.3's bar of 0.90 mW
(release 1.2: 0.858 mW). Its groups against release 1.2's in that window:

=============== ============= ============= =======
group           release 1.2   release 1.3   change
=============== ============= ============= =======
sequential      0.281 mW      0.285 mW      +0.004
combinational   0.229 mW      0.358 mW      +0.129
of it leakage   0.195 mW      0.324 mW      +0.129
clock           0.348 mW      0.385 mW      +0.037
=============== ============= ============= =======

The logic's leakage is the cause. The rebuild's setup repairs left 2,522
SLVT cells where release 1.2 had 1,167, and idle holds still while they
leak. Two attempts, each on the candidate's databases:

- Threshold recovery on the routed database (``repair_timing
  -recover_power 100`` with sizes and places kept, in the ECO stage)
  swapped 102 SLVT cells to slower ones and took setup from +97 to +63 ps in
  the flow. The leakage barely moved, and the change was not kept.
- SLVT kept out of the layout's repairs, as synthesis keeps it out (trial
  nosl, from the candidate's floorplan): setup +53.7 ps, no SLVT cell, and
  sign-off's leakage at full load fell from 0.284 to 0.146 mW. But the tree
  builder came out in its 571-leaf mode, and clock power rose to 3.88 mW and
  standard cells to 13.07 mW, over both goals, so it was not taken for the
  release.

The third attempt swaps threshold flavours on the routed database after the
ECO, a cell at a time by slack, and keeps every cell, place and wire
(doc/floorplan.rst, Leakage recovery). On cand6's ECO database, with the
same power windows, it met the idle bar at both floors tried, and the stage
wrote the same final DEF on two runs from the same database. A setup floor
of 60 ps gave +55.2 ps at sign-off (run vt60), 8 ps under the flow on the
same path, so the flow takes 75 ps (run vt75). Both went through the whole
sign-off run and every own check with its failing twin:

=============================== ============== ============== ==============
figure                          cand6          vt60           vt75
=============================== ============== ============== ==============
sign-off                        PASS, 13 goals PASS, 13 goals PASS, 13 goals
setup at SS, func (sign-off)    +107.5 ps      +55.2 ps       +70.8 ps
setup at SS, shift (sign-off)   +547.3 ps                     +523.9 ps
hold at FF (sign-off)           +14.3 ps       +14.3 ps       +14.3 ps
clock latency (sign-off)        0.418 ns                      0.418 ns
clock power (sign-off)          3.44 mW                       3.44 mW
standard cells (sign-off)       12.83 mW       12.50 mW       12.52 mW
leakage (sign-off, TT)          0.284 mW                      0.150 mW
full load (power ratio)         16.038 mW      15.609 mW      15.632 mW
bicubic-only (power ratio)      3.715 mW       3.472 mW       3.483 mW
idle after a lost source        1.028 mW       0.822 mW       0.831 mW
idle from reset                 0.943 mW       0.778 mW       0.786 mW
SLVT share                      5.59%          1.74%          1.90%
cells swapped                                  5,671          5,447
hold cells                      3,141          3,141          3,141
=============================== ============== ============== ==============

Blank cells were not read from that run's report.

vt75 swapped 1,341 SLVT and 3,791 LVT data cells to RVT and 336 SLVT cells
to LVT. 845 SLVT and 594 LVT data cells stayed, on paths with less than
75 ps to spare, and the 714 cells of the clock network were left alone. In
idle the logic's leakage fell from 0.324 to 0.147 mW, which is below
release 1.2's 0.195 mW. vt75's figures are those of the release run
(runs/release_1_3.rst).
