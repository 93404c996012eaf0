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
eco/output_crc_settings.tcl holds their figures.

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
