Blondin-SR floorplan and power grid
===================================

Blondin-SR is laid out as one flat block. Its ten SRAMs make up four fifths of
the placed area, so the floorplan is mostly the placement of eight tall
2048x39 strips and the two 64x256 weight SRAMs around the data flow, which runs from the video
input on the west edge to the video output on the east edge. The flow scripts
are in flow/ (settings in flow/blondin_sr.tcl) and find every macro by its
master and the name of the unit that owns it.

.. image:: layout_placed.png
   :width: 600

Outline
-------

The core is sized for 52% utilization, counted as standard cells plus macros
over the core area, with a 4:3 aspect ratio and the long edge horizontal. The
cell area is taken from the synthesized netlist with every flop counted at the
size of its scan twin (SDFH), since the swap follows the floorplan.

======================= ========= ===============================
item                    count     area (um2)
======================= ========= ===============================
fakeram7_2048x39        8         8 x 20.33 x 166.6 = 27,095.8
fakeram7_64x256         2         2 x 33.25 x 46.8 = 3,112.2
standard cells          netlist   A\ :sub:`cells`
======================= ========= ===============================

The core area is (30,208 + A\ :sub:`cells`) / 0.52, the width is the square
root of that area over 0.75, and the height is three quarters of the width.
Both are rounded up, the width to the 0.054 um site and the height to the
0.27 um row. The die adds a margin of 2.16 um (eight rows) on every side for
the pins.

The outline was fixed at RTL freeze from the 56-lane netlist, and the
settings now hold the core as numbers (``core_size``), so a later netlist no
longer moves it:

==================================== ==========================================
figure                               56-lane netlist at RTL freeze
==================================== ==========================================
cells, flops counted as scan flops   41,876 (9,340 flops)
A\ :sub:`cells`                      6,967.8 um2
cells plus macros                    37,175.8 um2
core area at 52%                     71,492.0 um2
width, sqrt(area / 0.75)             308.744 um, rounded to 5,718 sites
height, 0.75 x width                 231.558 um, rounded to 858 rows
core                                 308.772 x 231.660 um (71,530.1 um2)
die                                  313.092 x 235.980 um
utilization at the floorplan         51.97%
centre between the inner strips      94.29 um
weight channel                       27.79 um
==================================== ==========================================

The macro plan sets a least core width of 8 x 20.33 + 4 x 12.96 + 2 x 33.25 +
20 = 301 um, which the formula reaches at about 6,300 um2 of cells. The flow
still checks the fixed width against it.

Macro placement
---------------

The SRAMs' pins all lie on one long edge, on M4, which is a horizontal layer.
The strips therefore stand upright and use only R0 (pins west) and MY (pins
east). A quarter turn would put the M4 pins on a horizontal edge, where they
could only be reached against the layer's direction.

All eight strips stand flush with the north edge of the core, four on each
side. A strip faces its pins toward the logic it serves, and two strips whose
pins face each other share one channel that opens to the south band. Strips
that turn their backs to each other abut. From west to east:

============= ================ =========== =========== =========== ==============
position      instance         orientation pins face   x (um)      neighbour
============= ================ =========== =========== =========== ==============
west edge     row_store rows0  MY          east        2.16        channel
              row_store rows1  R0          west        35.45       abuts F1A
              feature F1A      MY          east        55.78       channel
              feature F1B      R0          west        89.07       abuts W0
centre        weight W0        MY          east        109.40      weight channel
centre        weight W1        R0          west        170.44      abuts F2A
              feature F2A      MY          east        203.69      channel
              feature F2B      R0          west        236.98      abuts even
              output even (O0) MY          east        257.31      channel
east edge     output odd (O1)  R0          west        290.60
============= ================ =========== =========== =========== ==============

The x column gives the lower left corner in the fixed outline. The
SRAM pins are on M4, and the router reaches a pin only along a track through
its centre, so each macro stands at the highest height below the core's top
edge (233.82 um) that puts its pins on the 48 nm M4 track grid. The strips'
lower edge lies at y = 67.200 um and the weight SRAMs' at y = 187.008 um,
20 nm and 12 nm below flush. Flush with the core top, the first routing run
found no access to any of the 1,586 SRAM pins.

The weight SRAMs sit flush with the north edge and lean against the backs of
F1B and F2A, so that no sliver of rows is left between a weight SRAM and a
strip. Their 520-pin edges face each other across the weight channel, which
opens south into the MAC array. W0 feeds lanes 0 to 31, which take all of
layers 1 and 2 (lanes 30 and 31 also the first twelve MACs of layer 3) and
read their windows from the west (window generator and
F1), and W1 feeds lanes 32 to 55, which take only layer 3 and read F2 on the
east. The centre
below the weight SRAMs is open down to the south edge.

The band below the strips is the core height less 166.6 um, about 64 um. The
placer is not fenced, and it gathers the logic where the SRAM pins and the
MAC array pull it. On the first full netlist the centre below the weight SRAMs
ends half full and the band below the strips stays almost empty:

====================================== ============ ==============
area                                   size (um2)   cell area
====================================== ============ ==============
row SRAM channel                       2,159        2.6%
F1 channel                             2,159        1.4%
weight channel                         1,255        42.2%
centre below the weight SRAMs          11,180       49.8%
F2 channel                             2,159        13.9%
output SRAM channel                    2,159        17.6%
band below the strips                  19,776       0.3%
====================================== ============ ==============

The band is the room that the utilization target leaves. We keep it free of
fences, so that clock tree, hold buffers and later repairs find space near
the pins.

Clock entry
-----------

The clock pin stands at the middle of the south edge. The three root clock
gates are fixed in one row, 1.08 um above the core edge and 4.32 um apart,
centred on the pin, so that the free clock reaching them is short. Each
gate's enable flop, with the inverter that turns its QN into the enable, is
fixed in the rows just above its gate. The gate sees an early clock edge, so
the enable must not cross the die to reach it.

Channels and keep-outs
----------------------

A channel between two facing strips is 12.96 um wide. Rows stop 1.08 um short
of every macro edge (the halo), which leaves row pieces of 10.8 um in the
channels. Every row piece carries a tap cell at each end, because the tap cell
also serves as the end cap, so the 30 um tap rule holds in the narrow rows as
well. In wide rows taps stand every 25 um.

Each 2048x39 SRAM has 52 inputs. Hold buffers at five an input take about
19 um2 a strip, against about 1,800 um2 of channel. Each 64x256 SRAM has 265
inputs, or about 97 um2 of hold buffers, in a weight channel of about
1,200 um2. The channels carry no placement blockage. A partial blockage of 50%
made the legalizer push the output store's logic out of its channel by up to
138 um (runs/place_channel_blockages.rst), while without it global placement
leaves the side channels less than a fifth full.

Pins
----

============================================== ======= ===== ==================================
ports                                          edge    layer placement
============================================== ======= ===== ==================================
vin_valid, vin_sof, vin_eol, vin_data          west    M4    in the south band
vout_valid, vout_sof, vout_eol, vout_data      east    M4    in the south band
clk                                            south   M5    middle of the edge
rst_n, pclk, presetn, apb_*, irq, test_mode,   south   M5    placed by the pin placer
scan_en, scan_in, scan_out
============================================== ======= ===== ==================================

Signals, pins included, use M1 to M7. Routing is limited to M2 to M7 for
signals and M4 to M7 for clocks.

Power grid
----------

The grid runs from M1 rails to M9 straps under the bumps. Each rail's bumps
stand on a 50 um pitch, and the VSS bumps are offset from the VDD bumps by
25 um in both directions. M8 and M9 carry nothing but the grid.

===== ========== ========== =========== ======================================
layer direction  width (um) pitch (um)  role
===== ========== ========== =========== ======================================
M1    rows       0.018      0.27        rails of the cell rows
M2    rows       0.018      0.27        second rail, joined to M5
M5    vertical   0.12       5.4         straps over the rows
M5    vertical   0.12       2.16        straps over each SRAM's M4 pins
M6    horizontal 0.288      5.4         straps
M7    vertical   0.544      10.8        straps
M8    horizontal 2.0        3.0         VDD and VSS alternate, 6.0 per net
M9    vertical   6 x 1.8    4.0         one bundle under each bump column,
                                        50 per net, block pins
===== ========== ========== =========== ======================================

A bump feeds the M9 bundle of its column, the bundle feeds every M8 strap of
its net that it crosses, and M8 feeds M7 every 6 um. Current therefore runs
along a column in M9 and across the columns in M8, and no point of the core
is more than half a bump pitch from a column of either net.

The kit's rules want wider cut spacing than the default via arrays give above
M6, so the M6 to M7 and M7 to M8 vias use a cut pitch of 0.078 um and the M8
to M9 vias 0.114 um. The SRAM grid joins each SRAM's horizontal M4 supply pins
to its own M5 straps, which the core's M6 straps cross.

Bump alignment
~~~~~~~~~~~~~~

VDD and VSS together form a 25 um lattice. The core is 231.66 um high, so ten
rows fit, and they are centred: the first VDD row lies 3.33 um above the core's
lower edge and the last VSS row 3.33 um below its upper edge. Each net then has
five rows, and each net's far edge lies 28.33 um from its nearest row. Across
the 308.772 um width twelve columns fit, centred with the first VDD column
16.886 um from the core's left edge, so each net has six columns and its far
edge lies 41.89 um from its nearest column. Both nets have 30 bumps over the
block, and the coverage of one is the mirror image of the other's.

The previous alignment put the first VDD bump 12.5 um from the core corner.
It left VSS four rows against five for VDD, and the top 44 um of the core,
where the weight SRAMs and their clock lead repeaters sit, had no VSS row.

============================ ========================= =========================
bump                         core coordinates (um)     die coordinates (um)
============================ ========================= =========================
first VDD bump               (16.886, 3.33)            (19.046, 5.49)
first VSS bump               (41.886, 28.33)           (44.046, 30.49)
pitch, each net              50 x 50                   50 x 50
bumps over the block         30 VDD, 30 VSS
============================ ========================= =========================

The outer pads of the lowest VDD row and the highest VSS row overhang the die
edge by about 2.5 um, which the SoC's bump map must allow for. The
integration notes give this alignment as what the block needs of the SoC.

Strap widths
~~~~~~~~~~~~

The widths follow from the current per bump and the strap resistance. At full
load the sign-off power run of the trial layout gave 40.86 mW at SS (0.63 V),
or 64.9 mA a rail, and 2.16 mA a bump with 30 bumps a net (41.25 mW and
2.18 mA in the release run, which moves the figures below by 1%). The sign-off drop analysis prices M7,
M8 and M9 at 0.401 ohm a square and a V8 cut at 6.3 ohm.

Half of a bump's current, 1.08 mA, leaves it along its M9 column in each
direction and is drawn off evenly over the 25 um to the midpoint between two
bumps. A strap of width W then drops

    dV = I L r / 2 = 1.08 mA x 25 um x (0.401 / W) ohm/um / 2 = 5.4 mV um / W

At the former width of 1.6 um that is 3.4 mV, or 0.54% of the supply, before
any current has left the mesh, and the former M8 straps, which ran only along
the bump rows, added the same again, with M7 carrying the current the last
25 um across the rows (2.2 mV more). The drop budget is 2.2% (13.9 mV), and
the cells' own rails and vias take most of it where the MAC array is dense,
so we hold each top layer to under 0.1% (0.63 mV):

- M9 needs W of at least 5.4 / 0.63 = 8.6 um a column. The kit allows no
  strap wider than 2 um, and the grid generator drops every second strap of
  one net closer than about 2 um, so a column gets six straps of 1.8 um at a
  4.0 um pitch: 10.8 um of metal in a 21.8 um bundle, 0.50 mV, with 3.2 um
  left to the other net's bundle.
- M8 straps alternate between the nets at 3.0 um, each 2.0 um wide with the
  1.0 um space the kit asks of wide metal. One strap of a net serves a 6 um
  by 50 um band, 0.26 mA, so each half carries 0.13 mA over 25 um and drops
  0.13 mA x 25 um x 0.2 ohm/um / 2 = 0.33 mV.
- M7 is fed by M8 every 6 um, so its own drop is a few microvolts.

Feed points and drop
~~~~~~~~~~~~~~~~~~~~

The power grid stage writes the feed points for the drop analysis to
build/blondin_sr/power_sources.toml: on each of the four M9 straps under a
16 um pad, at five heights 3.6 um apart, so that the source spreads over the
pad as it does on the die. It writes them as a whole TOML file, and its
output for the fixed outline is committed as signoff/blondin_sr.power.toml
(552 points a net).

The sign-off drop check on the same full-load activity, before the change
and on the trial layout after it (runs/power_grid.rst). The release run gave
0.82% on VDD and 0.79% on VSS.

====== ===================================== =====================================
net    1.6 um mesh, first alignment          bundles, centred alignment
====== ===================================== =====================================
VDD    1.98%, 12.5 mV at a clock buffer      0.83%, 5.25 mV at an SRAM lead
       (111.0, 185.5)                        repeater (279.5, 231.9)
VSS    2.39%, 15.1 mV at an SRAM lead        0.83%, 5.25 mV at an SRAM lead
       repeater (144.5, 232.7)               repeater (225.8, 232.2)
====== ===================================== =====================================

Scan
----

Flops are swapped from DFFHQN to SDFH of the same drive and threshold after
the floorplan. Both give only QN, so the function keeps its polarity. Their SE
pins join scan_en at once and their SI pins stay open until the chains are
stitched after global placement.

Chain 0 holds the flops clocked from pclk, and chains 1 to 15 hold the flops
clocked from clk, through the clock gates or not. Each domain's flops are
ordered along a Hilbert curve over the core, and the clk flops are cut into 15
chains of equal length, so each chain covers one compact area. A flop whose
data comes within a few logic levels from an asynchronous port or a flop on
the other clock is a synchronizer's first stage and never ends a chain.

Every SDFH stores its SI and drives QN, so a chain inverts once a flop. A
chain of odd length ends in an inverter, so that scan_out gives the bit that
entered scan_in that many cycles earlier. repair_design builds the scan_en
buffer tree after stitching.

Clock tree
----------

The clock tree is built after placement (flow/cts.tcl) from RVT buffers,
BUFx4 to BUFx12, with a BUFx12 at the root. Estimates take the clock wires at
M5's 19 ohm/um, since the tree is routed on M4 to M7 and the platform's own
51 ohm/um overbuilds it. The skew bound of 30 ps is the window that the port
registers must keep around the mean arrival.

The SRAM clock pins are taken off the tree before it is built. An SRAM pin
loads its net like fifty flops, and the builder clocked each SRAM about
20 ps after its registers, the wrong side for its 50 ps hold. The pins lie at
the north end of the strips, 230 to 360 um from the gates, and the tree's
leaves there arrive as early as an RVT repeater chain would. Each gate
therefore gets one lead root beside it, its only extra load, and each of its
SRAMs a chain of LVT BUFx16f repeaters every 90 um to the clock pin. A chain
hung on the gate output itself, one per SRAM, slowed the weak gate cell and
its whole branch by 120 ps against the free clock.

After the tree the constraints are read again, so that the port budgets count
from the mean clock arrival. From then on every stage times mission and shift
mode together, mission mode at SS and FF and shift mode in a scene of its own
for each corner, and repairs setup and hold in all four. Shift mode must be
among them, because mission mode's false paths hide the scan ports, and the
ports of chain 0 need the 300 ps pclk hold uncertainty. The kit's hold cells
(HB*) are allowed in hold repair alone, which meets that uncertainty with far
fewer cells than buffers. Case analysis leaves the scan_en and test_mode trees
without slew in the timer, so repair_design runs with both ports free.

================================= ========= =====================================
setting                           value     reason
================================= ========= =====================================
setup margin                      40 ps     the 35 ps setup target of release 1.1
                                            and 5 ps of extraction
hold margin at FF                 15 ps     room for the flow's extraction
                                            against sign-off's (0.6 ps apart
                                            on the routed block)
ECO hold margin                   10 ps     repairs only what routing left
lead repeater spacing             90 um     BUFx8 every 50 um was slower than
                                            the tree
================================= ========= =====================================

scripts/clock_report.tcl reports the arrival of every branch on extracted
parasitics, the port registers against the mean, and each SRAM's lead over
its branch and over the registers that launch its inputs. On the block
rebuilt with the line-start fix and the new grid (commit 0df0925), after the
ECO:

======== ====== ================ ===================== ================
branch   sinks  mean SS / FF     spread SS / FF        SRAM lead at FF
======== ====== ================ ===================== ================
free     852    414.8 / 218.8    18.3 / 11.7
video    2,274  421.9 / 228.5    15.5 / 13.6           48 to 61 ps
network  5,860  429.6 / 230.4    10.9 / 9.9            40 to 42 ps
weight   258    436.9 / 235.9    2.3 / 2.5             29 to 32 ps
pclk     96     166.1 / 86.3     4.2 / 3.6
======== ====== ================ ===================== ================

Times are in ps, midway between early and late arrival, and the SRAM lead is
taken over the registers that launch the SRAM's inputs. The weight SRAMs fall
short of the planned 40 ps, and hold buffers cover the rest. The video SRAMs
lead by up to 168 ps at SS, which the setup of their address and data paths
absorbs. The 36 clk port registers lie within 15.7 ps of the clk mean at SS
and 14.3 ps at FF, and the 85 pclk port registers within 2.5 ps. Sign-off
measured 15.6 ps, 13.3 ps and 13.3 ps at SS, TT and FF for the clk port
registers in mission mode, inside its window of 5% of the period (42 ps),
with a mean clk arrival of 427 ps at SS.

Release 1.1 puts 124 bank clock gates behind the root gates and on the free
clock (doc/clock_gating.rst). The placer places them with their flops, and
only the three root gates stand at the clock entry. The tree builder roots a
subtree at each gate and balances the gated subtrees against the registers
left on the root nets, with 821 buffers on clk. On release 1.1's build, after
the ECO (clock report of the views of 17:02):

============= ====== ================ ===================== ================
branch        sinks  mean SS / FF     spread SS / FF        SRAM lead at FF
============= ====== ================ ===================== ================
free          852    454.8 / 241.2    28.5 / 14.4
(bank, root)  684,   455.9, 450.4
              168
video         2,277  452.7 / 246.2    25.1 / 14.9           69 to 82 ps
(bank, root)  1,929, 452.6, 453.2
              348
network       5,851  463.1 / 247.1    25.7 / 17.0           56 to 58 ps
(bank, root)  5,501, 463.3, 459.8
              350
weight        258    473.9 / 256.1    5.8 / 5.1             23 to 26 ps
pclk          96     113.7 / 59.4     1.5 / 1.4
============= ====== ================ ===================== ================

Here the SRAM lead is taken over the earliest register that launches an
input. The registers' insertion rose by about 40 ps while the lead branches
stayed, so the video and feature SRAMs lead by more than their 50 ps of hold
and the SRAM inputs need 13 hold cells where release 1.0 had 458. The 36 clk
port registers lie within 24.4 ps of the clk mean at SS and 12.1 ps at FF.
Sign-off measured 25.7 ps.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7, with a quarter of the
global route capacity held back on every layer (flow/route.tcl). Setup and
hold are repaired again on the global routes. Fill and decap cells of all
three thresholds go in before detailed routing, so that the router sees them.
The kit's technology LEF states no antenna rules, so check_antennas records
that nothing needs repair. The database and DEF are written before
extraction, which would drop the router's patches.

flow/eco.tcl is the scripted ECO on the routed database. It reads the routed
stage's extraction, or the sign-off run's, repairs with the untouched cells
locked, strips the wires of every net on a new, resized or moved cell and
routes them again. It writes final.odb and final.def, which sign-off reads.
Its hold margin lies 5 ps under the stage margin, yet on a block that met
hold its repair still added 332 hold cells to end the run with margin in
hand. Detailed routing of the rebuilt block reached zero violations in its
sixth pass (3,280, 621, 225, 54, 29, 0). On the block rebuilt with the line-start fix and the new grid
(commit 0df0925):

=========================== ========= ========= =========
figure                      routed    ECO       sign-off
=========================== ========= ========= =========
router violations           0         0         0
hold WNS at FF (ps)                   +15.1     +15.0
setup WNS at SS (ps)                            +60.0
hold cells added            1,091     332
cells without fill and taps           49,040
SLVT share                            4.24%
=========================== ========= ========= =========

With the shift scenes defined, extract_parasitics leaves the timer without
its result, so every stage that extracts writes the SPEF and reads it back.

Hand-off views
--------------

flow/views.tcl, flow/timing_view.tcl and flow/handoff_sdc.tcl write the
views from the final database into build/blondin_sr/views: the netlist
without fill, decap and tap cells and one with them for LVS, the LEF
abstract with the M8 and M9 straps as supply pins, a SPEF, a Liberty model a
corner and an SDC for each mode and corner that sources nothing. The kit has
one set of extraction rules, so both SPEF files hold the same extraction.
Each Liberty model is written in a session of its own, from constraints
without set_driving_cell, because with several corners loaded the fast model
takes the slow clock-to-output, and the port driver would be counted into
every arc. The GDS merges the kit's cell layouts at run time, and the SRAM
cells stay empty, since the kit has no layout for them. doc/integration.rst
describes the hand-off, and ``make views-check`` reads every view back.

Floorplan check
---------------

scripts/check_floorplan.tcl reads a floorplan or placed DEF with the flow's
settings and holds them to this plan: the outline and the 52% utilization at
the floorplan, every macro at its planned position and orientation, no row or
cell within the halo of a macro, every pin on its edge, no signal above M7 in
the settings, pins or wires, every flop a scan flop on scan_en, and at the
placed stage 16 chains from scan_in to scan_out with chain 0 on pclk, chains 1
to 15 on clk within 10% of each other's length, no inversion end to end and
no chain ending on a first stage.
It also holds every SRAM pin to an M4 track.
tests/cases/floorplan_bad.tcl breaks seven of these rules on a placed design,
and the check must fail on it.

Release 1.2 ECO
---------------

Release 1.2 adds the output CRC to the routed database of release 1.1
without moving a cell (runs/eco_output_crc.rst). eco/output_crc.tcl places,
clocks and stitches the new logic by these rules, and
eco/output_crc_settings.tcl holds their figures. Both stay at commit cc3ecc2,
since release 1.3 folds the patch into rtl/ and rebuilds the block.

- The CRC unit takes its inputs from the vout_data registers, which stand
  in the column east of the output SRAM strips. Its cells, about 100 um2, are
  held to a box in that column (280.5 to 306 um by 90 to 150 um), where about
  40% of the rows were fill. The read path of the register file is placed
  beside the answer registers, and each new cell starts at the mean of the
  pins it joins.
- All start cells are locked while the legalizer and the repair run. Fill
  and decap cells go back where no new cell landed, so only the fill under
  new cells is removed.
- The new gate is joined to the video tree at the net that feeds the
  vout_data registers' second buffer, three buffers above their clock pins,
  and drives eight leaf buffers of at most twelve flops each. At SS its
  flops are clocked within 8 ps of the output registers' mean.
- Scan adds two segments of 46 and 47 CRC flops to chains 11 and 15 and the
  two new select flops to chain 13, each before the old flop nearest it. The
  odd segment ends in an inverter, so no chain changes polarity, and the
  longest chain (663) is 1.08 times the shortest (615).
- The new logic is repaired for hold with 25 ps of margin at FF, against the
  15 ps of the block, and repair may not move cells or touch the clock tree.

Release 1.3 rebuild
-------------------

Release 1.3 is the tapeout database. It is built again from one RTL tree,
release 1.2's patch folded in, in the same outline, macro places, pins and
grid. The rebuild shortens the clock tree, stitches the scan chains after the
tree and places spare cells for metal-only fixes. Function does not change.

Clock tree
~~~~~~~~~~

Release 1.1's bank gates put about 35 ps on the tree, and sign-off's mean clk
arrival at SS rose from 427 ps (release 1.0) to 462 ps (release 1.1). Five
percent of OCV on that unshared insertion costs setup and hold, and the hand-off
constraints lose it on the video outputs. We split the mean arrival of the 9,238
clk registers into the stages of their clock paths (scripts/clock_report.tcl, last
table) on release 1.2's final database, with the flow's extraction at SS:

======================== ============== ============== ============== ============== ==============
stage (ps, levels)       all            free           video          network        weight
======================== ============== ============== ============== ============== ==============
buffers before the gates 100.6 (2.88)   263.5 (6.48)   30.8 (1.00)    100.3 (3.00)   184.6 (5.00)
root gate                30.1           --             32.1           33.3           38.7
buffers between gates    172.2 (3.56)   --             215.3 (4.24)   182.0 (3.84)   138.9 (2.98)
bank gate                26.7           22.7           24.4           28.1           30.2
buffers after the gates  95.1 (2.27)    138.9 (3.30)   104.0 (2.46)   87.6 (2.10)    42.6 (1.03)
wires                    35.3           29.7           46.1           31.7           38.8
total                    460.0          454.8          452.7          463.1          473.9
======================== ============== ============== ============== ============== ==============

Levels are buffers on the path, averaged over the registers. The free branch has
bank gates of its own (u_regs), so its buffers before those gates are the whole
free tree. The network branch is the longest and sets the latency. The builder
balances every other branch against it with padding, which is why the video root
gate's registers see four buffers between the gates and the weight branch five
buffers before its root gate.

Each stage at SS costs 45 to 67 ps on the network path. The root gates stand at
the clock pin, 75 um below the nearest network register and 130 um below the
centroid of the network registers, so the buffers between the gates carry a
trunk that long before the first branch. The three root gates and every bank
gate are ICGx2 cells, which the builder may not size (ICG* is on the don't-use
list for synthesis and repair), and the largest tree cell allowed is BUFx12.

The rebuild makes five changes to the tree, in flow/cts.tcl, flow/floorplan.tcl
and their settings:

- The builder may size clock gates to ICGx3, ICGx4 or ICGx5 while it builds the
  tree. A bank gate then drives its first level in 35 to 40 ps against a heavier
  load, and fewer gates need a second buffer level below them. The gates return to
  the don't-use list before repair, so that no later step resizes them.
- The tree cells go up to BUFx16f and BUFx24, with a BUFx24 at the root. The long
  trunk levels above the bank gates take the larger cells, and the builder needs
  one level fewer between the gates.
- The SRAM lead branches are shared. The ten SRAM clock pins lie in five pairs
  13 to 28 um apart along the top edge, and each SRAM had its own chain of LVT
  BUFx16f repeaters from its root gate, 42 cells that drew 0.59 mW (16% of the
  clock power) at sign-off on the first rebuild. SRAMs of one gate whose pins lie
  within 30 um share one chain, and its last repeater drives both pins.
- The weight root gate stands below the weight SRAMs' channel, at
  (157, 182) um, with its enable flop above it. The weight SRAMs' lead branch
  then runs about 50 um in one repeater instead of 230 um in four, and their
  inputs need far fewer hold cells: on the placement with frozen pins and
  without spares, the trials ctl and wt held 3,765 and 2,659 hold cells, 500
  and 21 of them on SRAM inputs, and the release build holds 121 there.
- The builder's skew bound is 45 ps, not 30 ps. At 30 ps it kept its whole
  reserve for what legalizing and routing may add (its message CTS-0911 asked
  for about 73 ps), aimed its leaves at 37.5 ps and built about 610 leaf
  buffers on most placements, and 470 on others where rows lacked room. The
  two outcomes were 0.45 mW of clock power apart at sign-off (trials x1 and
  x2). At 45 ps it built 421 leaves on the release placement. The port
  registers must stay within sign-off's window of 5% of the period (42 ps)
  around the mean, and they lie within 21.7 ps of it.

We kept the other root gates at the clock pin. Moving all three to their
registers' centroids (trial e11 on the first rebuild's placement) put four
buffer levels between the pin and the gates and raised the estimated latency
by 40 ps, and a hand-built top (one buffer for the free registers beside the
gates) left the builder's result within 4 ps. The builder's clustering (leaf
size, cluster diameter, leaf cells, a slew aim of 50 to 75 ps or a sink slew
limit) gave no gain in any trial, so its defaults stay, and so do the M4 to
M7 clock layers and the builder's default non-default rules on the upper
levels.

The builder's latency moves with the placement by 20 to 30 ps, so the bar
must be met with room. On the placement with frozen pins and the spare
islands, with the 30 ps skew bound, the weight gate at the clock pin gave
430 ps (trial x2), the gate at 182 um gave 412 ps (trial x1), and the gate at
165 um gave 461 ps (trial cand3), where the gate hung on a leaf six levels
down the free tree and the weight branch set the latency. With the 45 ps bound
the gate at 182 um gave 401 ps (trial x3), which the release build repeats.

The trials ran on the placement of the first rebuild of the folded RTL with the
release 1.2 flow (build r13_base), with the flow's extraction after routing:

========================================= ========== ========== ========== ===============
figure                                    r13_base   trial c1   trial x3   release 1.2
========================================= ========== ========== ========== ===============
mean clk arrival at SS (ps)               445.4      401.2      400.6      460.0
network branch (ps)                       449.0      401.9      403.6      463.1
tree cells on clk (leaves)                812 (660)  620 (470)  500 (421)  821
clock power at sign-off (mW)              3.693      3.649      3.252      3.700
standard cells at sign-off (mW)           13.16      12.87      12.58      12.86
hold cells                                6,553      6,163      2,741      5,585
========================================= ========== ========== ========== ===============

Trial x3 is the release flow: all five changes, the scan order and the spare
islands below, and the pins frozen at release 1.2's, on its own placement.

A trial with the larger cells and gates but one lead branch for each SRAM
(trial f4) met the latency alike (401.5 ps) but drew 3.879 mW of clock power,
0.19 mW over the first rebuild: its leaves are larger cells and its bank gates
larger gates. Sharing the lead branches took 20 repeaters out and 0.23 mW with
them. The SRAMs still lead their launching registers by 50 to 61 ps at FF, and
the weight SRAMs by 21 ps over their first register, as in release 1.2.

The power figures come from sign-off's power check alone on each trial's final
DEF, with the workload's activity. The rebuild's standard cells drew 0.3 mW
more than release 1.2's ECO build before any change here, from more SLVT cells
(2,583 against 1,167) and more hold cells (6,553 against 5,585). The scan
order below is what takes the hold cells down.

Scan order
~~~~~~~~~~

The chains stitched after global placement follow the Hilbert curve and know
nothing of the clock tree. Since release 1.1 a flop hangs below one of 124
bank gates, and two neighbours on the curve often sit in different bank
subtrees whose arrivals differ by up to the spread of a branch. Every such
link needs delay in shift mode at FF, where the hold check between two clk
flops allows only the 8 ps uncertainty and the 15 ps repair margin. Release
1.1 ended with 5,573 hold cells against 3,510 in release 1.0, and 3,738 of
them sat on scan inputs. Release 1.3 must bring the final layout back to at
most 3,510.

We therefore stitch the chains twice. The placement stitch stays as it is,
because the placed netlist and its equivalence check are built on it. Once
the clock tree and the SRAM lead branches stand, and before the repairs
after the tree, ``scan_restitch`` (flow/scan.tcl) takes the chains off and
stitches them again by clock:

- The SI pins, the scan_out ports, the scan_out inverters and the buffers
  and inverters that the placement repair put on the chains are removed.
  Buffers that also drive logic stay.
- Every SDFH flop is grouped by its clock leaf (the net on its CLK pin), by
  the nearest clock gate above that leaf and by its root branch (one of the
  three root gates, or the free clock). Chain 0 takes the pclk flops and
  chains 1 to 15 the clk flops, as before.
- A leaf is finished before the chain moves on, then its gate, then its
  branch. Within a leaf each step goes to the nearest flop left, and the
  next leaf, gate or branch is the one that holds the flop nearest to the
  end of the chain so far.
- The clk sequence is cut into 15 chains. Each cut may move by up to 2% of
  a chain's length to fall on the highest boundary within reach (branch,
  then gate, then leaf), which keeps the chains within 1.09 of each other
  against the floorplan check's 1.1.
- Synchronizer first stages never end a chain, odd chains end in an
  inverter, and ports and nets keep their names (scan_in[i], scan_out[i]),
  as in the placement stitch.
- Each scan port gets a BUFx4 beside its pin, as the other ports got one
  before placement. The chains' ends may lie anywhere in the core, and on
  the release placement scan_out[3] was 307 um of wire from its last flop,
  a load the SoC's tester path would see whole. The shift model also lumps
  such a net into its pin, which put it 10.8 ps off the netlist at
  scan_in[11] on a trial.
- The new links have lost the placement repair's buffers, and the repairs
  after the tree fix timing only, so the procedure ends with a slew repair.

Only SDFH flops are stitched. The spare flops (``spare_*_dff*``, DFFHQN)
stay off the chains, and the scan shift check fails if one of them joins a
chain or if an SDFH flop is on no chain.

Chains
^^^^^^

On the placement of build/r13_base, with the clock tree settings of commit
77cbc0e:

===================== ======================= =======================
figure                placement stitch        stitch after the tree
===================== ======================= =======================
chain 0 (pclk)        96 flops                96 flops
chains 1 to 15 (clk)  622 to 623 flops        612 to 631 flops
links in one leaf     5,524                   8,820
links between leaves  706                     468
of one gate
links between gates   2,940                   122
of one branch
links across branches 243                     3
chain wire, flop to   15.8 mm                 21.5 mm
flop, Manhattan
===================== ======================= =======================

Every cut between clk chains falls between two leaves, three of them between
two gates. Detailed routing grew from 295,979 um to 299,863 um.

Hold cells by class
^^^^^^^^^^^^^^^^^^^

``make hold-cells`` classes every hold cell of the final netlist by the
endpoint that it feeds, as the power breakdown does, and fails above 3,510
cells or on a cell that feeds no register, SRAM or port. Release 1.2's block
netlist is byte for byte release 1.1's, and its ECO adds 12 cells:

============= ===================== =======================
class         release 1.1 and 1.2   release 1.2 after the
              block (final views)   ECO (final views)
============= ===================== =======================
scan input    3,738                 3,749
other flop D  1,125                 1,126
crossing      480                   480
SRAM input    14                    14
output port   216                   216
total         5,573                 5,585
============= ===================== =======================

The run record of release 1.1's power recovery gives 1,126 other flop D
cells and 13 SRAM input cells for the same layout. One cell that feeds both
kinds of endpoint falls the other way here.

We built the tree, route and ECO stages of build/r13_base's placement twice,
once with each stitch, with the flow of commit 77cbc0e:

============= ========= ========= ========= =========
class         cts, old  cts, new  final,    final,
                                  old       new
============= ========= ========= ========= =========
scan input    1,948     826       3,632     1,000
other flop D  414       425       2,198     2,247
crossing      406       419       488       517
SRAM input    0         0         4         4
output port   228       215       231       230
total         2,996     1,885     6,553     3,998
============= ========= ========= ========= =========

On the clk chains the final layout holds 167 hold cells where the placement
stitch needed 2,901. Chain 0 keeps about 900, since each of its links must
cover the 300 ps hold uncertainty of pclk, whatever the order.

With the release 1.2 tree the total still misses 3,510 by 488 cells. The miss
lies in the other flop D class, which the routed stage's hold repair raises from
about 420 to 2,200 cells with either stitch. Of the cells added on the new
stitch, 683 are on the weight registers of the MAC lanes behind the weight
SRAMs and 162 on the layer 1 window. Release 1.1 ended with 1,125 in that
class. With the shorter tree above as well (trial c3, the same placement), the
final layout holds 3,279 hold cells: scan input 1,003, other flop D 1,201,
crossing 480, SRAM input 366 and output port 229.

The equivalence check reads the placed netlist, which holds the placement
stitch, so it never sees the second stitch. The scan shift check on the final
netlist covers it, and the floorplan check runs on the final DEF as well
(``make check-floorplan-final``).

Spare cells
~~~~~~~~~~~

From release 1.3 the block carries spare cells, so that a fault found after
tapeout can be repaired by a change of metal alone. The spares are ordinary
cells in the rows, grouped in islands over the standard-cell area and down
every pin channel. Their inputs hang on a tie cell and their outputs stay
open, so they draw leakage and nothing else until a repair uses them.
flow/spares.tcl holds the settings and the procedure ``place_spares``, which
the placement stage calls right after the scan chains are stitched on the
global placement.

Islands
^^^^^^^

Every logic cell must lie within 50 um in x and in y of an island centre,
the channel cells included. Two kinds of island meet this.

- Tile islands. The core is cut into the smallest grid whose tiles are no
  larger than the 50 um pitch, counted from its south-west corner. For the
  fixed outline (308.772 x 231.660 um) that is seven columns by five rows of
  44.11 x 46.33 um, numbered r0c0 to r4c6, row first. Every tile with room
  gets one island, which stays inside its tile and out of the channels.
- Channel islands. The pin channels are the gaps between two macros whose
  pin edges face each other: the four 12.96 um channels between facing strips
  (166.6 um deep) and the weight channel between W0 and W1 (27.79 x 46.8 um).
  Each is cut along its length into the fewest equal segments no longer than
  the pitch, which gives four segments of 41.65 um in a strip channel and one
  in the weight channel. Every segment gets one island inside it, between the
  macro halos, where the channel rows are 10.8 um wide.

An island stands at the free spot nearest the mean position of its tile's or
segment's logic after global placement, or nearest the centre where there is
none, because the placement repairs later put buffers into the empty south
band. Cells that global placement leaves on a macro or its halo are not
counted, since legalization moves them off. A free spot keeps the whole
island clear of every macro halo (1.08 um), of the channels for a tile
island, and by 13 um (the 10 um rule plus 3 um for legalization and the
repeater's own size) of the hot points:

- every SRAM clock pin and root clock gate, and the lead root beside each
  gate,
- the lead repeaters that the clock tree stage will insert. The tree stage
  gives the SRAMs of one root gate whose clock pins lie within
  ``lead_share_distance`` (30 um) of each other one shared branch, with its
  first repeater at the pins' centroid and the others every ``lead_spacing``
  (90 um) on the line toward the lead root. ``spare_hot_points`` builds the
  same groups in the same order. A repeater that falls on a macro is
  legalized to the nearest spot outside every halo, which for abutting
  strips lies beyond the neighbour, so the predicted point moves there too.

The clearance rule comes from the sign-off drop map of release 1.2 (full
load, SS, 0.63 V). Its worst points are 5.53 mV on VDD (0.88%) and 5.11 mV on
VSS (0.81%), both at the W0 lead repeater at (144.5, 233.6), which sits under
a VSS bump feed point. Of the 208 points above 3 mV, all but one clock tree
buffer in the rows channel (3.23 mV) lie within 10 um of a lead repeater.
Away from the repeaters the feed points are the coolest places of the block
(at most 1.72 mV on VDD within 8 um of a VDD bump), so they need no rule of
their own. Unused spares add nothing to the drop, but a repair that switches
them would add its current at the hot points, so the islands keep clear of
them.

Contents
^^^^^^^^

Every cell is RVT, the primary threshold, so that spares add little leakage
in idle. The flops are the kit's plain DFFHQN, never the SDFH scan flop.
Before legalization an island is stacked in the fewest rows no longer than
6 um, so that it fits the channel rows with room for the legalizer.

====== ===================== ====== ============= =============
kind   master                island timers repair sender repair
====== ===================== ====== ============= =============
dff    DFFHQNx1_ASAP7_75t_R  2      3             2
inv    INVx2_ASAP7_75t_R     2      6             3
buf    BUFx2_ASAP7_75t_R     2      2             2
nand2  NAND2x1_ASAP7_75t_R   2      8             4
nor2   NOR2x1_ASAP7_75t_R    2      2             3
and2   AND2x2_ASAP7_75t_R    2      9             8
or2    OR2x2_ASAP7_75t_R     2      5             4
xor2   XOR2x1_ASAP7_75t_R    1      1             1
aoi22  AOI22x1_ASAP7_75t_R   1      1             1
oai22  OAI22x1_ASAP7_75t_R   1      1             1
and2x4 AND2x4_ASAP7_75t_R           2             1
or2x4  OR2x4_ASAP7_75t_R            2             1
clkbuf BUFx4_ASAP7_75t_R            1             1
tielo  TIELOx1_ASAP7_75t_R   1      1             1
total                        18     44            33
====== ===================== ====== ============= =============

An island takes 2.06 um2 (7.6 um of row), the timers' repair island 4.61 um2
and the sender's 3.44 um2. All spares must stay within 2% of the cells
besides fill, decap and taps.

The cut-line repair (below) joins two groups of registers about 70 um apart,
so its kit is split in two. Each part goes to the island nearest the mean of
its group, and that island aims at the mean instead of its logic:

- timers: ``even_armed``, ``even_wait`` and ``odd_armed``, at the north end of
  the weight channel (island ch2s0),
- sender: ``send_active``, ``send_sram``, ``tick_wait``, ``vout_eol`` and the
  clock gates ``u_gate_send`` and ``u_gate_odd``, at the north end of the F2
  channel (island ch3s3). The tree stage places both gates with the sender
  registers they clock, so the odd gate counts with the sender although it
  stands beside the timers after global placement.

Each part holds about twice the cells of its share of the repair, plus the
ordinary kit. The x4 AND2 and OR2 are there for repair nets with many loads,
such as a raw due that returns to a timer's 15 registers. The BUFx4 is a leaf
clock buffer for the repair's new flops, so that they load the timers' leaf
through one pin and their own clock pins see a short, strong net, to keep
within the 54 ps clock pin slew goal at TT.

Ties, clocks and protection
^^^^^^^^^^^^^^^^^^^^^^^^^^^

- Every input of a spare, and the clock pin of every spare flop, is tied to
  the island's TIELO. The outputs get no net. A spare flop's clock therefore
  never meets the clock tree, and the tree builder does not see it.
- Spares are made after stitching, and the stitch and the restitch after the
  tree take SDFH flops only, so no spare flop joins a chain.
- Every spare and its tie net are marked dont_touch, so that repair_design
  neither buffers the tie net nor removes cells with open outputs. It reports
  (RSZ-9918) that the 37 tie cells hold too many pins and leaves them.
- detailed_placement legalizes the islands with the rest of the logic, and
  global_connect joins their rails to the grid like any other cell.

Naming and use in a repair
^^^^^^^^^^^^^^^^^^^^^^^^^^

A tile island's spares are named ``spare_r<row>c<column>_<kind><index>``
after their tile. A channel island's are named
``spare_ch<channel>s<segment>_<kind><index>``, with the channels counted from
0 in the west (rows, F1, weight, F2, output) and the segments from 0 in the
south. A kind that ends in a digit takes an underscore before the index. The
island's tie cell is ``spare_<island>_tielo`` and drives the net
``spare_<island>_tie``.

=========================== ================================
query                       finds
=========================== ================================
``spare_r3c3_*``            every cell of one tile island
``spare_ch2s0_*``           every cell of one channel island
``spare_ch*``               every cell in a channel island
``spare_*_dff*``            every spare flop, and nothing else
``spare_*_nand2_*``         every spare NAND2
``spare_*_and2x4_*``        every spare x4 AND2
``spare_*_tie``             the tie nets
=========================== ================================

A repair script takes the island nearest the logic it changes, clears the
dont_touch of the cells it uses, moves their inputs from the tie net to the
repair nets, and gives each output a new net. A spare flop's clock pin moves
from the tie net to the clock leaf net of the registers it joins. In a repair
island it moves to the output of the island's clock buffer instead, whose
input goes to that leaf net. No cell moves, so only the metal changes.

Trial
^^^^^

We placed the release 1.3 netlist from the current candidate's power-grid
database (frozen pins) with the placement stage, and took the result through
the clock tree, routing and the scripted ECO of the flow, with four threads. The
reference is the candidate's own build of the same netlist with the earlier
islands (20 tile islands, one repair island at r3c3, none in the channels).
Timing is from the ECO log's stage report.

======================================= ======================= =======================
figure                                  earlier islands         this plan
======================================= ======================= =======================
islands (tile, channel)                 20 (20, 0)              37 (20, 17)
spare cells, placed DEF                 416                     707 of 41,481, 1.70%
spare cells, final DEF                  416                     707 of 45,280, 1.56%
worst logic cell to an island (x or y)  98.7 um, in a channel   33.5 um outside the
                                                                channels, 32.2 um in
                                                                them
timers to their repair island           59.6 um (mean of all    9.4 um from the mean,
                                        the repair registers)   16.7 um to the farthest
sender to its repair island             103 to 130 um           2.3 um from the mean,
                                                                17.5 um to the farthest
lead repeaters to predicted points      up to 13.3 um           at most 1.7 um (22)
spares to a lead repeater, final DEF                            12.3 um or more
setup WNS after ECO, clk (SS)           +88.9 ps                +55.2 ps
hold WNS after ECO, clk (FF)            +14.7 ps                +14.0 ps
TNS after ECO, setup and hold           0, 0                    0, 0
hold cells (HB) in the final DEF        3,550                   3,215
router violations, route and ECO        0, 0                    0, 0
======================================= ======================= =======================

The repair distances are Manhattan from the island centre, measured on the
final DEF by the floorplan check. The earlier worst cell, sender distances
and repeater offsets were measured on the trial of the earlier plan, not on
the candidate. The floorplan check held all 27 rules on the placed DEF and
on the final DEF, and the damaged case broke every spare rule.

The setup slack at SS fell by 33.7 ps against the reference. The worst path
is a MAC lane's accumulator (``g_lane[19]``, launched from ``restart``
through three leaf buffers at 463 ps), on which no spare lies. We did not
find out why it got worse, and it stays 20 ps above the release's 35 ps bar.
The equivalence check, the early and full sign-off runs, the scan shift
check and the drop analysis were not run on this build.

Cut-line repair
^^^^^^^^^^^^^^^

Release 1.3 cut the odd output line when the next even line fell due before
its last pair (interface document, Video output, Late lines, which replaces the
input rule of release 1.3). Release 1.4 repairs this on release 1.3's routed
database with spare cells alone, in the two islands that release 1.3 sized for
it. The RTL change is eco/cut_line.patch, and eco/cut_line.tcl makes the same
change in metal.

Logic
"""""

An even timer whose wait reaches zero is due (``even_raw``). It fires only when
no odd line waits for its start or is leaving short of its last pair. Until then
the timer stays armed at zero and holds its start, so the held state lives in
``even_armed`` and ``even_wait``, which are on the scan chains. With both timers
holding a start, the timer that takes the next row (``even_select``) holds the
older one and fires first, which also mends S6.

Release 1.3's plan gated the due nets in front of ``line_go`` and missed setup
by up to 85 ps (S1). The repair decides a cycle ahead instead, as ``odd_load``
already did:

- ``odd_load`` now carries "an even timer fires" and a new register
  ``fire_one`` carries "timer 1 fires". The two fire nets drive every load of
  the due nets that starts a line, so ``line_go`` and the sender's muxes see a
  register and at most one gate where they saw a 14-bit compare.
- Their D logic takes each timer's next due from its state (armed, upper 13
  bits zero, bit 0 one, or bit 0 zero with the timer not firing now, and no
  new row for it now), the arbitration and the sender's state.
- The last-pair compare of the sender (``pair_count == send_width - 1``) is too
  deep to reach the timers in the same cycle, 1,035 ps into the cycle at SS.
  A second new register ``odd_ending`` says a cycle ahead that the sender's line
  presents its last pair now or next cycle, from ``tick_wait`` of 2 or 1 the
  cycle before. Between ticks the compare holds still, so the register gives
  the same answer as the compare would.

Both new registers are spare DFFHQN flops, off the chains and without reset.
Their D logic is 0 in reset and after an abort, so they are known from the
first reset edge. They cost capture coverage (S2): a fault on their D cones or
on their outputs is observed only through the output store's scan registers
that they feed, and the flops themselves are never loaded or observed by a
scan shift.

Spares used
"""""""""""

36 spares, 26 in island ch2s0 by the timers and 10 in ch3s3 by the sender.
Only ``odd_clear`` crosses between the islands, about 65 um.

========================= ======== =========================================
spare                     function output
========================= ======== =========================================
``spare_ch2s0_dff0``      DFFHQN   ``fire_one`` (QN), D from ``go_one``
``spare_ch2s0_clkbuf0``   BUFx4    its clock, from the timers' leaf
``spare_ch2s0_inv0``      INV      ``fire1``, timer 1 fires
``spare_ch2s0_inv1``      INV      ``odd_load`` from its flop's QN
``spare_ch2s0_and2_0``    AND2     ``fire0``, timer 0 fires
``spare_ch2s0_nand2_0``   NAND2    not ``fire0``
``spare_ch2s0_and2_1``    AND2     timer 0 due and not firing
``spare_ch2s0_or2_0``     OR2      timer 0 arming, to its D cell
``spare_ch2s0_and2_2``    AND2     timer 1 due and not firing
``spare_ch2s0_or2_1``     OR2      timer 1 arming, to its D cell
``spare_ch2s0_nand2_1``   NAND2    timer 0 bit 0 set or not firing
``spare_ch2s0_nand2_2``   NAND2    timer 0 not held
``spare_ch2s0_nor2_0``    NOR2     timer 0 due next cycle
``spare_ch2s0_or2_2``     OR2      timer 1 bit 0 set or not firing
``spare_ch2s0_nand2_3``   NAND2    timer 1 not held
``spare_ch2s0_nor2_1``    NOR2     timer 1 due next cycle
``spare_ch2s0_or2_3``     OR2      a timer due next cycle
``spare_ch2s0_or2_4``     OR2      a timer fires now
``spare_ch2s0_aoi22_0``   NOR2     no fire and no odd line waiting
``spare_ch2s0_and2_3``    AND2     ``start_free``
``spare_ch2s0_and2_4``    AND2     start next cycle, to ``odd_load`` D cell
``spare_ch2s0_and2_5``    AND2     start free outside reset and abort
``spare_ch2s0_nand2_4``   NAND2    timer 1 is the older or timer 0 not due
``spare_ch2s0_and2_6``    AND2     timer 1 chosen
``spare_ch2s0_and2_7``    AND2     ``go_one``, D of ``fire_one``
``spare_ch2s0_inv2``      INV      timer 1 not due, to its count cell
``spare_ch3s3_dff0``      DFFHQN   ``odd_ending`` (QN), D from the AND2 below
``spare_ch3s3_clkbuf0``   BUFx4    its clock, from the sender's leaf
``spare_ch3s3_and2_0``    AND2     last pair, from the compare's two halves
``spare_ch3s3_xor2_0``    XOR2     ``tick_wait`` bits 1 and 0 equal
``spare_ch3s3_nor2_0``    NOR2     ``tick_wait`` is 2 or 1
``spare_ch3s3_and2_1``    AND2     last pair and ``tick_wait`` 2 or 1
``spare_ch3s3_inv0``      INV      ``send_active``
``spare_ch3s3_and2_2``    AND2     D of ``odd_ending``
``spare_ch3s3_and2_3``    AND2     an odd line is leaving
``spare_ch3s3_nand2_0``   NAND2    ``odd_clear``, no odd line short of its end
========================= ======== =========================================

The AOI22 serves as a NOR2 with its inputs paired, because ch2s0 holds two
NOR2 cells. The BUFx4 of each island drives its flop's clock pin alone, from
the leaf of the registers it joins.

Points joined
"""""""""""""

eco/find_points.py finds every point in the netlist written from the start
database, by register name and by function: it evaluates every net over 512
random states with the Liberty functions, with the timers' waits and the pair
count biased so that their rare values are common, and takes the net whose
values equal the function wanted. Where several copies of a net exist, the
repair taps a gate's output with the fewest loads rather than a flop's QN,
because every tap loads a path of release 1.3 that the leakage recovery left
near +75 ps. On release 1.3's final netlist it finds:

=============================== ============================================
function                        net
=============================== ============================================
timer 0 and 1 due               ``_10903_``, ``_10910_`` (the due cells)
timer armed, upper 13 bits 0    ``_10902_``, ``_43798_``
new row for timer 0 and 1       ``_42995_``, ``_42999_``
timer arming and count term     ``_42997_``, ``_43000_``
outside reset and abort         ``_10972_``
``odd_load``, its QN            ``_11046_``, ``_09352_``
the compare's two halves        ``_43623_``, ``_43624_`` (inputs of the
                                ``vout_eol`` D cell)
``odd_armed``, ``send_sram``    ``_13524_``, ``net2903``
=============================== ============================================

and the QN outputs of ``even_select``, ``send_active``, ``tick_wait[1]`` and
bit 0 of each wait, with ``tick_wait[0]`` and ``tick_wait[2]`` from inverters.
Eleven load pins move:

================================ ==========================================
pin                              new net
================================ ==========================================
``_47045_/A``, ``_47045_/B``     ``fire0``, ``fire1`` (the even fire OR)
``_44467_/A``, ``_44499_/A``     ``fire0`` (odd wait load, send select)
``rebuffer3198/A``               ``fire1`` (width, base and gap selects)
``rebuffer1983/A``               ``fire1`` (its inverted copies)
``_71640_/A1``                   timer 1 not due, which the count keeps
``_71638_/B``, ``_71641_/B``     the arming nets of timers 0 and 1
``_72427_/A``                    start next cycle (D of ``odd_load``, and of
                                 ``send_load`` through ``_72428_``)
================================ ==========================================

The loads of the due nets are sorted by the registers they reach: those that
reach only their own timer's ``even_wait`` and ``even_armed`` keep the due,
and all others take the fire net of the same polarity. A buffer or inverter
whose loads mostly take the fire net moves as a whole, and its count loads
go back to the due through a spare inverter (``_71640_/A1``).

The repair changes 63 nets: the 36 new ones, 23 nets of release 1.3 that it
taps or takes a pin from, the two clock leaves and the two islands' tie nets.
Only they are routed again, on M2 to M7 below the grid. The timing of the repair's paths and of the block is in
runs/eco_cut_line.rst.

Floorplan check
^^^^^^^^^^^^^^^

At the placed stage scripts/check_floorplan.tcl adds six rules:

- every logic cell, the channel cells included, lies within 50 um in x and
  in y of an island centre, every tile island lies in the tile its name
  gives and every channel island in its segment,
- every island holds its kit, and the island nearest the mean of each repair
  group's registers holds that group's kit and stands within 20 um of the
  mean (Manhattan),
- spares are at most 2% of the cells besides fill, decap and taps,
- every spare input and spare flop clock is on a tie cell, and no spare
  output drives logic,
- no spare flop is a scan flop or sits on a chain net, while the scan rules
  count ``spare_*_dff*`` apart and still want every other flop on a chain,
- a spare stands in a pin channel only as part of that channel's own island,
  inside its rows, and every spare keeps 10 um clear of the SRAM clock pins
  and root gates. On a DEF that holds ``sram_lead*`` cells (after the clock
  tree, and so the final DEF) the 10 um are measured from each spare to the
  lead cells themselves, and before it to the predicted lead points.

tests/cases/floorplan_bad.tcl breaks each of them on a placed design: it
carries the largest island (the timers' repair kit) off to the core's
corner, adds spares beyond 2%, puts a spare input on logic and a spare flop
clock on the tree, feeds a spare flop from a scan chain, drops a spare gate
of a tile island into the output SRAM channel, removes the islands of that
channel and sets a lead repeater 5 um beside a tile island.

Leakage recovery
~~~~~~~~~~~~~~~~

Layout repair takes SLVT cells wherever a path is short at the moment it is
repaired, and keeps them when later stages give the path its margin back.
Release 1.3's first build ended with 2,522 SLVT and 4,405 LVT data cells and
+97 ps of setup in the flow's timer, and its idle window drew 1.028 mW of
standard cells at SS against the release's bar of 0.90 mW, most of the
excess in the logic's leakage. At SS an SLVT cell leaks about six times its
LVT twin and forty times its RVT twin (NAND2xp5: 51.7, 8.2 and 1.3 nW in the
kit's SS Liberty). Every flavour of a cell has the same outline and pins, so
a cell can change flavour on the routed database with no new placement or
routing, and the extraction stays valid.

The stage after the timing ECO (flow/vt_recovery.tcl) does this:

- Candidates are the LVT and SLVT data cells, flops included. The clock
  network is traced from clk and pclk through every cell up to the register
  and SRAM clock pins, and none of its 714 cells changes. Spare cells and
  cells under dont_touch stay, and so do fill, decap and taps.
- The candidates are tried in order of their setup slack, the most first,
  each in RVT and then in LVT. A swap stays only if every path through the
  cell keeps +75 ps of setup in all four scenes (mission and shift mode at
  SS and FF), every path through the cells that drive its inputs keeps
  +75 ps or loses at most 0.5 ps, and every path through it keeps +13 ps of
  hold. The timer updates after each swap, so cells in a row on one path see
  each other's delay.
- The whole block is then timed again. Swapped cells on any path under a
  floor, or driving a net over its slew, load or fanout limit, go back to
  their first flavour, and this repeats until no path and no net misses.
  A path under a floor with no swapped cell on it fails the stage, which
  then writes no database.

The setup floor sets the trade between margin and leakage. With a floor of
60 ps the flow's worst path read +60.0 ps and sign-off's +55.2 ps, on a
path (``u_output_store.read_data`` to ``u_regs.ack_rdata[1]``) that the flow
timed at +63.2 ps, because sign-off's extraction loads its nets a little
more. A floor of 75 ps keeps about release 1.2's setup margin (+66.2 ps at
sign-off) for the metal-only repairs that follow tapeout, and it costs
9 uW in idle against the 60 ps floor:

============================= ============ ============ ============
figure (power ratio, SS)      no recovery  floor 60 ps  floor 75 ps
============================= ============ ============ ============
cells swapped                              5,671        5,447
SLVT data cells left          2,522        769          845
idle after a lost source      1.028 mW     0.822 mW     0.831 mW
bicubic-only                  3.715 mW     3.472 mW     3.483 mW
full load                     16.038 mW    15.609 mW    15.632 mW
leakage in idle               0.396 mW     0.196 mW     0.205 mW
============================= ============ ============ ============

All three columns are release 1.3's first database and its power windows.
Flops change flavour too, though their clock pins load the tree. RVT's
SDFHx1 clock pin is 0.448 fF against SLVT's 0.476 fF, which moved no
branch's mean arrival by more than 0.1 ps, and the whole-block check above
covers hold after every swap.

tests/cases/vt_recovery_bad.tcl is the stage's bad input: it puts every cell
of the twenty worst setup paths in RVT before the recovery starts, outside
the cells the recovery may put back, and ``make vt-recovery-bad`` must see the
stage fail without writing a database.

Release 2.0 fast grade
----------------------

Release 2.0 is a new database in release 1.3's outline, macro places, pins
and M8/M9 grid, closed at the fast grade's 701.46 ps and signed off at both
grades (doc/specification.rst, Fast grade). The outline is the SoC's slot,
so every timing fix, hold cell and spare must fit it. The own utilization
check holds the floorplan to 52.5% of the frozen core, which is 7,345 um2 of
standard cells beside the SRAMs. Release 1.3's netlist used 6,589 um2 of it
(51.44%), and the folded RTL synthesized at the fast period uses 6,731 um2
(51.64%, runs/fast_grade.rst, trial f1).

Trial f1 placed that netlist in release 1.3's floorplan with no failing path.
The nearest paths lie inside single units, so none of them crosses a macro or
a channel:

- the MAC lanes' accumulator loops and the MAC output pairs into the
  requantization, in the band south of the weight SRAMs,
- the bicubic sums, beside the row store's strips,
- the video output flops at the east pins, whose ports keep the 380 ps budget,
- the tags that ``row_index`` feeds in the window generator and the row store.

The flow changes only where the period changes the trade. Layout repair keeps
its 40 ps setup margin and 15 ps hold margin, now counted at 701.46 ps. The
leakage recovery's setup floor is 40 ps at the fast period (75 ps at 841.75 ps
in release 1.3), which keeps the 20 ps bar, the 8 ps that sign-off's
extraction read under the flow's timer, and about 12 ps for a metal-only repair
after tapeout. The standard grade then has 140 ps more on every path. The spare
islands keep their grid, channels and share, and every island takes the
general kit (two flops, two each of inverter, buffer, NAND2, NOR2, AND2 and
OR2, one each of XOR2, AOI22 and OAI22), since the cut-line kit has served.

The release database
~~~~~~~~~~~~~~~~~~~~

The release 2.0 database is built by the flow above at eight threads, and two
builds from the same files wrote the same final DEF byte for byte. Its
figures come from the sign-off runs of both configurations and the own
checks on it (runs/fast_grade.rst, r20, and runs/release_2_0.rst):

- utilization by the own check: 51.64% at the floorplan, 52.60% on the final
  layout by the same count,
- 46,368 cells after layout, 3,441 of them hold cells, and 2.44% SLVT,
- 9,539 cells swapped by the leakage recovery, the flow's worst setup left at
  +40.0 ps,
- 37 spare islands with 666 cells (1.44%), every logic cell within 30.1 um of
  one,
- a mean clk arrival at SS of 0.413 ns, 52.4 ps of skew, the port registers
  within 28.1 ps of the mean and 33.6 ps of clock pin slew at TT.

================================= ==================== ====================
figure                            standard, 841.75 ps  fast, 701.46 ps
================================= ==================== ====================
clock power                       3.42 mW              4.07 mW
setup, func, SS                   +170.3 ps            +30.0 ps
hold, FF                          +13.8 ps             +13.8 ps
static drop, worse rail           0.89%                1.07%
================================= ==================== ====================

The tree is release 1.3's structure. By stage, the mean clk arrival of the
9,335 clk registers at SS in the flow's extraction is 92.6 ps of buffers
ahead of the root gates, 32.9 ps in the root gate, 134.1 ps of buffers
between the gates, 34.8 ps in the bank gate, 78.2 ps of buffers after it and
39.2 ps of wires, 411.6 ps in all (scripts/clock_report.tcl). The video,
network and weight branches arrive at 411.4, 413.1 and 410.0 ps on their
means, and the free registers at 402.4 ps.
