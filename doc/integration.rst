Blondin-SR integration notes
============================

Blondin-SR is one flat hard block, ``blondin_sr``, in ASAP7 with ten of the
kit's SRAMs (eight fakeram7_2048x39 and two fakeram7_64x256). It takes luma
on the west edge, sends it on the east edge, and is programmed over APB on
the south edge. Its ports, registers and behaviour are given in
*Blondin-SR interface*.

Release 2.0 is the release to integrate. It is one new database in release
1.3's outline, pins, ports and M8/M9 grid, laid out once and closed at the
fast grade's period. The same silicon serves two parts, which are signed off
on that database with constraints of their own:

======== ====================== ================================
grade    core clock             sign-off configuration
======== ====================== ================================
standard 1.188 GHz (841.75 ps)  signoff/blondin_sr.toml
fast     1.4256 GHz (701.46 ps) signoff/blondin_sr_fast.toml
======== ====================== ================================

The fast grade feeds 1080p at 72 Hz and keeps eight core cycles a pixel
(*Blondin-SR specification*, Fast grade). Release 1.4 was a metal-only ECO
on release 1.3's database, and release 2.0 replaces both. What changes for
the SoC against release 1.4:

- The core clock is given per grade, and so is everything that follows from
  it. There are hand-off constraints for each grade (Constraints and port
  budgets) and a mission-mode timing model for each grade, while one shift
  model per corner serves both (Timing models).
- Power and drop are given per grade. The fast grade's drop comes from an
  own check that scales the specification's SRAM estimates by 1.2, the ratio
  of the two clocks (Supply current and drop, Power by mode).
- Sign-off gives the block a worst setup slack at SS in func mode of
  +170.3 ps at the standard grade and
  +30.0 ps at the fast grade, against goals of
  +160 ps and +20 ps. The worst hold slack at FF is
  +13.8 ps against a goal of +10 ps. Release
  1.4 had +66.4 ps of setup at 841.75 ps (runs/release_1_4.rst).
- Every functional flop is on the 16 scan chains again. Release 1.4's two
  spare flops in use are gone with its ECO, since the new database has the
  repair in its RTL, and ``fire_one`` and ``odd_ending`` are scan flops like
  the rest (Scan).
- Every spare island holds the general kit only, and no spare is in use
  (Spare cells).

Ports, pins, outline, bumps, registers, port budgets and every cycle count
at the ports are those of release 1.4. Cycle counts do not change with the
grade, so the output schedule counts core cycles at either clock. The
abstract is held equal to release 1.4's, which is release 1.3's (Abstract
against release 1.4). The APB clock and the shift clock stay at 100 MHz.

Software that must also run on release 1.1 reads OUTPUT_FRAMES once after
reset and takes PSLVERR for a part without the CRC (*Blondin-SR interface*,
Output frame CRC).

Outline and pins
----------------

=================== ============================ ===============================
item                size (um)                    note
=================== ============================ ===============================
die                 313.092 x 235.980            the abstract's SIZE and the GDS
core                308.772 x 231.660            2.16 um (eight rows) inside the
                                                 die on every side
=================== ============================ ===============================

Every signal pin lies on the die edge:

====== ===== ===== ==========================================================
edge   layer pins  ports
====== ===== ===== ==========================================================
west   M4    13    vin_valid, vin_sof, vin_eol, vin_data
east   M4    23    vout_valid, vout_sof, vout_eol, vout_data
south  M5    124   clk (middle of the edge), rst_n, pclk, presetn, apb_*, irq,
                   test_mode, scan_en, scan_in, scan_out
====== ===== ===== ==========================================================

The video pins sit in the band below the SRAM strips, near the south end of
their edges. Exact positions are in the abstract.

Signals inside the block use M1 to M7, so the abstract obstructs M1 to M7
over the whole die and the SoC routes nothing there. M8 and M9 hold the
block's supply mesh, whose straps are the VDD and VSS pins of the abstract.
The rest of M8 and M9 is free in the abstract. A route over the block on
those layers must keep clear of the straps, because the block's drop
figures count them at the width drawn.

Power grid and bumps
--------------------

The block has one supply, VDD, with VSS as its ground. Its grid runs from the
M1 rails to M9, and the SoC joins it only through bumps on the M9 straps.
*Blondin-SR floorplan and power grid*, Power grid, gives the layers and the
derivation of the widths.

Bump alignment
~~~~~~~~~~~~~~

The block needs each rail's bumps on a 50 um pitch, with the VSS lattice
offset from the VDD lattice by 25 um in both directions, and the lattice
placed on the block as follows (origin at the die's lower left corner):

================= ===================== ======================================
bump              die coordinates (um)  lands on
================= ===================== ======================================
first VDD bump    (19.046, 5.49)        the VDD M9 bundle of column x = 19.046
first VSS bump    (44.046, 30.49)       the VSS M9 bundle of column x = 44.046
further bumps     + 50 um in x and y    30 VDD and 30 VSS over the block
================= ===================== ======================================

Each M9 bundle is six 1.8 um straps at a 4.0 um pitch, centred on its bump
column, so a 16 um pad covers four of them. The pads of the lowest VDD row
and the highest VSS row overhang the die edge by about 2.5 um. A bump map
that is shifted against this lattice lands pads on the wrong net's straps,
and a map with fewer bumps voids the drop figures below.


Supply current and drop
~~~~~~~~~~~~~~~~~~~~~~~

The specification limits the static drop to 3% of the supply on each rail
at 1.25 times full-load power. The drops of the SoC grid and of the block
add, so the SoC may take what the block leaves of that 3% for its own grid
and bumps. The fast grade draws the larger current, so its row at 1.25 times
full load sets what is left for an SoC grid that serves both parts.

=================================== =============== =============== ===============
figure                              standard        fast, sign-off  fast, SRAMs
                                                                    at 1.2 times
=================================== =============== =============== ===============
full-load power, SS, 0.63 V         33.25 mW        35.72 mW        43.1 mW
supply current, each rail           52.8 mA         56.7 mA         68.4 mA
static drop at full load, VDD       0.89%           1.07%           1.18%
static drop at full load, VSS       0.68%           0.81%           0.92%
VDD at 1.25 times full load         1.12%           1.34%           1.48%
=================================== =============== =============== ===============

The rows at 1.25 times full load are the full-load drops scaled by 1.25,
against the specification's 3%. The fast grade's own figure (last column,
``make drop-fast``) is the one that an SoC grid serving both parts must
leave room for.

The standard grade's figures come from the sign-off run of the standard
configuration in ``make signoff``. Sign-off prices the SRAMs at the
specification's figures, which hold at 1.188 GHz, so the fast grade's drop
is judged by an own check instead. ``make drop-fast`` solves the static drop
of the final layout on both rails, fed at the same bumps as sign-off, with
the standard cells' power from the fast grade's full-load windows and the
SRAMs at 1.2 times the specification's figures. It fails above sign-off's
goal of 2.2% at full load, which stays 0.2 points under the 2.4% that the
specification's limit allows at full load, and writes its result to
build/owncheck/drop_fast/drop.txt. ``make drop-fast-bad`` feeds each rail
from one bump and must see both rails fail.

The current rests on the specification's SRAM figures, not on a model of the
SRAMs: 1.5 mW for each 2048x39 and 4 mW for each 64x256 at full load, and
0.05 mW for an SRAM that is disabled. At full load the ten SRAMs count about
20 mW at the standard grade and 24 mW at the fast one. In idle none is
enabled, and the ten count 0.5 mW. The drop moves with those figures.

Earlier releases, all at 841.75 ps:

================================= =========== =========== =========== =========== =============================
figure                            release 1.3 release 1.2 release 1.1 release 1.0 source
================================= =========== =========== =========== =========== =============================
full-load power, SS, 0.63 V       33.19 mW    33.40 mW    33.31 mW    41.25 mW    sign-off power check
supply current, each rail         52.7 mA     53.0 mA     52.9 mA     65.5 mA     power / 0.63 V
current a bump (30 a rail)        1.76 mA     1.77 mA     1.76 mA     2.18 mA     average
static drop at full load          VDD 0.84%,  VDD 0.88%,  VDD 0.88%,  VDD 0.82%,  sign-off ir check
                                  VSS 0.89%   VSS 0.81%   VSS 0.81%   VSS 0.79%
static drop at 1.25x full load    VDD 1.05%,  VDD 1.10%,  VDD 1.10%,  VDD 1.03%,  scaled, against 3%
                                  VSS 1.11%   VSS 1.01%   VSS 1.01%   VSS 0.99%
================================= =========== =========== =========== =========== =============================

The release 1.3 figures come from the recorded sign-off run of the release
build (runs/signoff.csv), its worst point on both rails a clock buffer at
(226.0, 157.4) um. The release 1.2 figures come from the recorded sign-off
run of its ECO build (runs/eco_output_crc.rst), the release 1.1 figures from
the whole sign-off run of its build (runs/power_recovery.rst), the release
1.0 figures from the release 1.0 run (commit 0df0925). In release 1.1 the
worst point of both rails lies at the top edge between the two weight SRAMs.

Clocks
------

============ ============ ================== ================== ============ ========================
clock        port         func, standard     func, fast         shift mode   uncertainty
============ ============ ================== ================== ============ ========================
clk          clk          841.75 ps          701.46 ps          10 ns        25 ps setup, 8 ps hold
                          (1.188 GHz)        (1.4256 GHz)       (100 MHz)
pclk         pclk         10 ns (100 MHz)    10 ns (100 MHz)    10 ns        300 ps
============ ============ ================== ================== ============ ========================

clk and pclk are asynchronous. Every crossing passes a two-flop
synchronizer, and the constraints bound each direction to one core period
of the grade (841.75 ps or 701.46 ps) without clock latency and with no hold
check. The bound keeps the grade's period in shift mode too, because it
limits the skew between the bits of a crossing, which the shift clock does
not change. The SoC must not time them as related clocks. On-chip variation
is a derate of 5% early and late.

Inside the block the port registers must lie within 5% of the core period
of the mean clock arrival, which is 42.1 ps at the standard grade and
35.1 ps at the fast grade. One database serves both, so the fast grade's
window binds. On release 2.0 the port registers lie within
28.1 ps of the mean (sign-off's clocks check), and the
port budgets count from that mean. The models give the insertion at each
corner as clock tree path arcs on clk and pclk, and the SoC balances the
registers that face the block to it. The mean clk arrival at SS is
0.413 ns in sign-off, against the release's bar of 0.427 ns. The
clock tree is described in *Blondin-SR floorplan and power grid*, Clock
tree.

Constraints and port budgets
----------------------------

There is one SDC for each grade, mode and corner, in ps and fF, under the
names that ``make views`` writes:

======== ==================== ================================ ================================
grade    mode                 SS                               FF
======== ==================== ================================ ================================
standard func (mission)       blondin_sr_func_slow.sdc         blondin_sr_func_fast.sdc
standard shift (scan shift)   blondin_sr_shift_slow.sdc        blondin_sr_shift_fast.sdc
fast     func (mission)       blondin_sr_func_fast_slow.sdc    blondin_sr_func_fast_fast.sdc
fast     shift (scan shift)   blondin_sr_shift_fast_slow.sdc   blondin_sr_shift_fast_fast.sdc
======== ==================== ================================ ================================

The grade's suffix stands before the corner. Note that
blondin_sr_func_fast.sdc is therefore the standard part at FF, and a file
list made by the pattern ``*_fast*`` picks up both grades.

The func files hold test_mode and scan_en at 0 and make the scan ports
false. The shift files hold both at 1 with both clocks at 100 MHz. The two
grades' files differ in the clk period in func mode and in the bound on the
crossings and reset pins, which is the grade's core period in both modes.
Every port budget, environment and derate is the same.

The block was closed with every port delay counted from the clock arrival
at a register near the mean of its port registers. Sign-off's timer counts
a ``-max`` delay from that register's late arrival and a ``-min`` delay from
its early one. The hand-off SDC gives each delay as a number against the
clock edge at the block's clock port, so the SoC needs neither the sign-off
installation nor a pin inside the block.

Each number is written so that the port's worst setup and hold slack under
the hand-off SDC equals the slack that sign-off gives the block at that
grade, corner and mode. The writer times the final DEF in sign-off's own
timer twice in one session, first with every budget counted from the clock
port and then with the constraints as sign-off reads them, and moves each
port's delay by the difference in its slack. Slack moves one for one with a
port delay, so one pass is exact. A port without a constrained path is
moved by the reference register's arrival in the same way. These are the
scan ports in func mode, and in shift mode test_mode, scan_en,
scan_in[1:15], scan_out[1:14] and the video outputs.

Where the port's worst path has no clock reconvergence credit, an input adds
the arrival of its clock's reference register to its budget and an output
subtracts it. At SS in func mode the video outputs then get a ``-max``
delay of 380 ps less the late clk arrival at the reference register, which
is 448.6 ps on release 2.0, so vout_valid's ``-max`` delay is -68.6 ps at
both grades. The result can be
negative, and the SoC must take it as it stands, since it is the budget the
block was closed to.

``make views-check`` reads the standard grade's views back and ``make
views-check-fast`` the fast grade's, each against the block timed under
that grade's constraints. Each fails when any port differs from the block
by more than 10 ps, or reads more than 1 ps above it, in either mode at
either corner, or when a scan port has no constrained path in shift mode.
They write the whole comparison to build/views-check/arcs.rst and
build/views-check-fast/arcs.rst. Each has a failing twin (``make
views-check-bad``, ``make views-check-fast-bad``) on damaged copies of the
views. The largest difference, hand-off minus block, on the release 2.0
database:

===== ====== ======================================= =======================================
mode  corner standard grade                          fast grade
===== ====== ======================================= =======================================
func  SS     +0.00 ps (apb_paddr[0] setup)           +0.00 ps (apb_paddr[0] setup)
func  FF     -0.01 ps (vin_valid hold)               -0.01 ps (vin_valid hold)
shift SS     +0.01 ps (apb_paddr[5] setup)           +0.01 ps (apb_paddr[5] setup)
shift FF     +0.01 ps (apb_pwdata[31] setup)         +0.01 ps (apb_pwdata[31] setup)
===== ====== ======================================= =======================================

Each entry gives the difference in ps with its port and check. The block is
timed there on the flow's extraction, which is the one handed
off. Why the delays are counted this way, and what the earlier scripts gave,
is recorded in runs/handoff_views.rst.

The budgets themselves are these, at both grades:

====== ========== ========== ============ ==============================================
clock  max delay  min delay  environment  ports
====== ========== ========== ============ ==============================================
clk    340 ps in  0          BUFx4 driver vin_valid, vin_sof, vin_eol, vin_data
clk    380 ps out 0          15 fF load   vout_valid, vout_sof, vout_eol, vout_data
pclk   5 ns in    0          BUFx4 driver apb_psel, apb_penable, apb_pwrite, apb_paddr,
                                          apb_pwdata, apb_pstrb
pclk   5 ns out   0          5 fF load    apb_prdata, apb_pready, apb_pslverr, irq
none   one core   no hold    BUFx4 driver rst_n, presetn
       period
clk    3 ns       0                       scan_in[1:15], scan_out[1:15], shift mode
pclk   3 ns       0                       scan_in[0], scan_out[0], shift mode
====== ========== ========== ============ ==============================================

The video ports keep their 340 ps and 380 ps at the fast grade, so the time
left inside the block shrinks by the 140.29 ps between the periods. In
shift mode every video port, test_mode and scan_en take 3 ns on clk and
every APB port 3 ns on pclk. The driver is the kit's BUFx4_ASAP7_75t_R on
every input, clocks included. The SoC's own drivers replace it, and then
the set_driving_cell lines are left out.

Timing models
-------------

The mission-mode models are written per grade, because a model's
minimum_period arc on clk follows the grade's period. Shift runs at 10 ns at
both grades, so one shift model per corner serves both. ``make views``
writes the fast grade's shift models as well, fails unless each equals the
standard one but for the library name, and then removes the copies.

======================================= ======== ======= =======
file                                    grade    mode    corner
======================================= ======== ======= =======
blondin_sr_func_slow.lib                standard func    SS
blondin_sr_func_fast.lib                standard func    FF
blondin_sr_func_fast_slow.lib           fast     func    SS
blondin_sr_func_fast_fast.lib           fast     func    FF
blondin_sr_shift_slow.lib               both     shift   SS
blondin_sr_shift_fast.lib               both     shift   FF
======================================= ======== ======= =======

Each was written in a session with its own grade, mode and corner alone,
because with several corners loaded the fast view takes the slow
clock-to-output delays and hides hold misses at the next level. They are
written from the extracted parasitics and from the constraints without
set_driving_cell, since the hand-off SDC adds the port driver. Their delay
arcs carry no on-chip variation, so the SoC derates them once as it does its
own cells. A func model is read with the hand-off SDC of its own grade and
corner, and a shift model with the shift SDC of either grade at its corner.

The views read-back of each grade reads the models in a wrapper of the
block's ports with that grade's hand-off SDC and compares every constrained
port's slack with the hand-off netlist's. It fails above 10 ps. On the
release 2.0 database the largest difference, with its port and check, is
+4.06 ps (vin_eol hold at SS) at both grades, and -3.75 ps (vin_sof setup at
FF). Two differences are
known and are left out of that comparison:

- rst_n and presetn are bounded by ``set_max_delay -ignore_clock_latency``.
  The model turns that path into a setup arc that subtracts the
  synchronizer's clock latency, so the model reads more slack than the
  netlist there, by up to 81.5 ps at SS and 46.9 ps at FF. The SoC
  should time the reset pins from the netlist, or hold them to the bound
  without the model.
- The func models keep the clock-to-output arcs of scan_out, which carries
  no meaning in mission mode and should be false at the SoC too.

Shift mode holds the scan flops' SE pins while the models are written, so
the shift models carry the scan paths behind the clock gates (Scan, below).

Abstract against release 1.4
----------------------------

The outline, the pins, their order and the ports stay as release 1.4 gave
them. Release 1.4 was a metal-only ECO that kept release 1.3's abstract, and
release 1.3 placed every signal pin where release 1.2's final DEF has it
(flow/pin_placement.tcl, written from that DEF by scripts/frozen_pins.py).
Release 2.0 places the pins from the same script. ``make abstract-compare``
reads the new abstract and release 1.4's and compares the macro name, class,
origin and SIZE, and for every pin in order its name, direction, use and
shapes (layer and rectangle, to 0.1 nm). Obstructions are not compared. Any
difference fails. ``make abstract-compare-bad`` runs the comparison on four
copies of the new abstract, with one pin shape moved by 24 nm, vin_eol and
vin_sof swapped, the width grown by one site and vout_valid turned into an
input, and fails unless each copy fails.

No LEF is kept in the repository. Release 1.4's abstract is built from its
release commit 17eb861 in a worktree of its own (Hand-off files, below). On
the release 2.0 database the comparison gave
a pass: the outline, 162 pins in the same order, their directions, uses and
311 shapes equal (release run of commit ef2a0e8).

Resets
------

Both reset pins are asynchronous and active low. Each is synchronized inside
in its own domain, and rst_n also into pclk. What each reset does alone is
stated in *Blondin-SR interface*, Resets, and its timing in *Blondin-SR
specification*, Control unit interfaces, Resets. In short:

========= ========== ============================================ =================================================
reset     least low  alone                                        first access after it
========= ========== ============================================ =================================================
rst_n     40 ns      clk side to its reset values, STATUS reads   the video input takes a pixel from the fourth clk
                     0x01 and irq rises, bicubic-only mode, bank  edge after rst_n rises. APB accesses during the
                     0, weights kept, frame in flight dropped,    reset end with PSLVERR, and one whose setup phase
                     output line cut without vout_eol             begins within three pclk cycles of the rise may
                                                                  end either way
presetn   40 ns      APB side idle with apb_pready, apb_pslverr   an access whose setup phase begins in the first
                     and irq low, core running on, a write        pclk cycle after presetn rises is served normally,
                     already passed to clk completed once         after wait states until any such write is done
========= ========== ============================================ =================================================

rst_n must stay low for the 40 ns so that the APB side sees it.

Scan
----

The block has 16 scan chains. Chain 0 holds the pclk flops and shifts on
pclk, and chains 1 to 15 hold the clk flops and shift on clk. Chain ``n``
runs from ``scan_in[n]`` to ``scan_out[n]``. Shift mode holds test_mode and
scan_en at 1, which opens every root clock gate and every bank clock gate and
selects the scan input of every flop, with both clocks at 100 MHz. In
mission mode both are 0. Since release 1.1, scan_en alone holds the bank
gates open, so with test_mode at 1 and scan_en at 0 (capture) the root gates
stay open while each bank gate follows its enable.

=========== ====== ============================== ==========
chains      clock  length (flops), release 2.0    inversion
=========== ====== ============================== ==========
0           pclk   96                             none
1 to 15     clk    613 to 635                     none
=========== ====== ============================== ==========

Every functional flop is on a chain. Release 1.4 used two spare flops as
functional flops off the chains. Release 2.0 has the cut-line repair in its
RTL, so its registers, ``fire_one`` and ``odd_ending`` among them, are scan
flops like every other, and a capture test can observe them and their D
logic. The scan shift check and the floorplan check of the final layout fail
when any functional flop is off every chain. The chains hold
9,431 scan flops in all, as the floorplan check of the release build
counts them. A chain gives at scan_out the bit
that entered its scan_in a chain length earlier, so loading every chain
takes as many shift cycles as the longest chain holds. The spare flops are
on no chain.

The chains are stitched after the clock tree, in the order of the tree's
leaves, gates and branches, so that neighbours share their clock
(*Blondin-SR floorplan and power grid*, Scan order). Their lengths therefore
change with every layout. The hand-off holds shift-mode constraints only.
Scan capture was not simulated and no test patterns are delivered.

In shift mode the constraints hold test_mode and scan_en at 1 on the ports.
In OpenSTA, and in a timer that reads the kit's ICG cell the same way, a gate
whose SE is held at 1 passes only the falling clock edge, which leaves every
register behind a gate unclocked. The block's own sessions therefore hold the
loads of the two ports (the scan flops' SE pins) instead of the ports when
they time shift mode, and leave the gates' SE free, so that the gates pass the
clock. An SoC timed that way at its level must do the same.

Spare cells
-----------

The block carries spare cells for metal-only fixes, in islands placed as
release 1.3 placed them: one island in every tile of a grid of at most 50 um
over the core where a spot is free, and one every 50 um along each SRAM pin
channel (*Blondin-SR floorplan and power grid*, Spare cells). Every island
holds the general kit, since release 1.4's cut-line kit has served. It has
two flops, two each of inverter, buffer, NAND2, NOR2, AND2 and OR2, and one
each of XOR2, AOI22 and OAI22, all RVT, with a TIELO cell. The release 2.0
database holds 37 islands with 666 spare cells (74 of them flops), 1.44% of
its cells.

Their inputs and flop clocks hang on the island's TIELO cell, their outputs
are open, and they draw leakage only. None is in use. They are named
``spare_<island>_<kind><index>``, so a later ECO finds them by query
(``spare_*_dff*`` for the flops). They are ordinary cells in the rows, in the
LVS netlist and the GDS, and the timing models do not see them.

Power by mode
-------------

The figures are power at SS, 0.63 V, 100 C, from gate-level simulations of
the testbench on the final netlist with extracted parasitics, without
glitches, each run ending with the testbench passing. All but the last row
are standard cells alone. The fast grade's windows are simulated again at
701.46 ps and priced with the fast grade's constraints. APB keeps its
100 MHz, so the window with the weight load takes 8,400 clk edges at the
fast grade, the same 5.9 us as at the standard one.

========================= ================================= ============================== ============================== ========= =====
mode                      activity                          standard (mW, of full)         fast (mW, of full)             bar at    limit
                                                                                                                          1.188 GHz
========================= ================================= ============================== ============================== ========= =====
full load                 workload run, an active and a     15.92                          19.06                          17.2 mW
                          blanking window weighted 0.873
                          and 0.127 by their share of the
                          line
bicubic-only              bicubic run, 600 cycles in a line 3.70, 23.2%                    4.39, 23.0%                    3.85 mW   35%
                          of the fifth frame
idle after traffic        lost_source run, 700 cycles from  0.88, 5.5%                     1.00, 5.3%                     1.10 mW   12%
                          1,300 edges after the last pixel
                          of a full-load frame
idle from reset           idle run, 4,000 cycles after the  0.84, 5.3%                     0.96, 5.0%                     1.10 mW   12%
                          start-up reads
standard cells in the     workload run                      12.71                          15.08                          13.8 mW
sign-off power check
full load with SRAMs in   workload run                      33.25                          35.72
the sign-off power check
========================= ================================= ============================== ============================== ========= =====

The specification's ratios hold at each grade. Leakage does not scale with
the clock, so idle and bicubic-only take a larger share of full load at the
standard grade, which binds both ratios. The mW bars are release 2.0's and
hold at 1.188 GHz only, so the fast grade has none. The bars for full load
and bicubic-only are release 1.4's 15.642 mW and 3.493 mW plus 10%, and the
sign-off bar is release 1.4's 12.52 mW plus 10%. Closing at the fast period
raises leakage and free clock tree more than full load, so the idle bar sits
a little over the 1.028 mW of release 1.3 before its leakage recovery.

Idle is judged on the higher of its two windows. ``make power-ratio`` and
``make power-ratio-fast`` measure the first four rows again from the
hand-off netlist and the slow SPEF at each grade. ``make sram-enables`` and
``make sram-enables-fast`` count the SRAM enables in the same windows (no
SRAM enabled in either idle window, no feature or weight SRAM in
bicubic-only). The sign-off power check of each configuration gives the last
two rows. It counts the SRAMs at the specification's figures at both grades.
Those figures hold at 1.188 GHz, so the fast grade's last row counts the
SRAMs low, and the fast grade's drop counts them at 1.2 times instead
(Supply current and drop). The windows are described in *Own checks*, Power
runs on the passing testbench. In the idle window from reset
52.2% of the net bits are unknown, so that
row is a low estimate at both grades.

Earlier releases, all at 841.75 ps:

==================== ================================= ============== ============== ============== ============== =====
mode                 activity                          release 1.3    release 1.2    release 1.1    release 1.0    limit
                                                       (mW, of full)  (mW, of full)  (mW, of full)  (mW, of full)
==================== ================================= ============== ============== ============== ============== =====
full load            workload run, an active and a     15.63          16.04          15.87          24.68
                     blanking window weighted 0.873
                     and 0.127 by their share of the
                     line
bicubic-only         bicubic run, 600 cycles in a line 3.48, 22.3%    3.75, 23.3%    3.61, 22.7%    7.32, 29.6%    35%
                     of the fifth frame
idle after traffic   lost_source run, 700 cycles from  0.83, 5.3%     0.86, 5.3%     0.84, 5.3%     2.18, 8.8%     12%
                     1,300 edges after the last pixel
                     of a full-load frame
idle from reset      idle run, 4,000 cycles after the  0.79, 5.0%     0.81, 5.1%     0.80, 5.0%     2.10, 8.5%     12%
                     start-up reads
full load with SRAMs workload run, in the sign-off     32.88          33.40          33.31          41.25
                     power check
==================== ================================= ============== ============== ============== ============== =====

The release 1.3 figures come from the own checks on the views of the release
build (runs/release_1_3.rst), release 1.2's from the own checks of its
release run on the ECO build's views, release 1.1's from the own checks on
the views of its build (runs/power_recovery.rst) and release 1.0's from the
release 1.0 run (commit 0df0925). Release 1.3 bounded idle at 0.90 mW,
bicubic-only at 3.91 mW and its standard cells at full load at 16.04 mW here
and 12.86 mW in the sign-off power check (12.52 mW), and it met all four. In
its idle window from reset 52.5% of the nets were unknown. In its last row
the SRAMs count 20.36 mW (20.53 mW in release 1.2) at the specification's
figures and their pins. Release 1.4's figures are given in *Blondin-SR
releases*, Release 1.4, Targets.

What rests on an estimate
-------------------------

- SRAM timing. The kit gives the SRAMs a typical Liberty view only, which
  serves both corners. The constraints derate its cell delays by 10% early
  and late, twice the 5% of the characterized cells, and the models and
  hand-off SDC carry that derate at both grades.
- SRAM power and with it the drop. Every power and drop figure counts the
  SRAMs at the specification's figures above, scaled by 1.2 for the fast
  grade's drop alone. Sign-off reads copies of the
  SRAM views without the kit's internal and leakage power (``make
  sram-power``), so that those figures carry the whole SRAM power.
- The fast grade's drop. The specification's SRAM figures are for
  1.188 GHz. ``make drop-fast`` scales them by 1.2, the ratio of the clocks,
  on the grounds that full load makes the same SRAM accesses per clk edge at
  either grade. Its figure therefore rests on the estimates scaled by
  frequency. Leakage does not scale, so the scaled figure errs high.
- SRAM layout. The kit has no layout for its SRAMs, so their cells in the
  GDS are empty, as the kit gives them. Their abstracts are the kit's
  fakeram7 LEF files.

Hand-off files
--------------

Release 2.0's files lie under build/blondin_sr, written by ``make gds
views`` from the final database. The standard grade's views are read back by
``make views-check`` and the fast grade's by ``make views-check-fast``.
``make abstract-compare`` holds the abstract to release 1.4's, which a
worktree of commit 17eb861 builds. These are the steps of ``make
reference-abstract``, which ``make signoff`` runs before the comparison:

.. code-block:: sh

   git worktree add --detach build/release_1_4/src 17eb861
   make -C build/release_1_4/src final eco-start-check views THREADS=8
   mkdir -p build/release_1_4/views
   cp build/release_1_4/src/build/blondin_sr/views/blondin_sr.lef build/release_1_4/views/

The worktree is named by hash because a clone has no tags, and a clone too
shallow to hold the commit fails there. ``eco-start-check`` holds the
rebuilt final DEF to release 1.3's md5, which holds only at the release
build's eight threads. The recipe reuses an existing worktree after checking
that it stands at 17eb861, and gives the inner make none of its own
variables, so that a BUILD_DIR given to it cannot move the worktree's build.

=================================================== ======================================= ===================
file under build/                                   content                                 make target
=================================================== ======================================= ===================
blondin_sr/final.gds                                layout, SRAM cells empty                gds
blondin_sr/views/blondin_sr.lef                     abstract with the M8 and M9 pins        views
blondin_sr/views/blondin_sr.v                       netlist without fill, decap, taps       views
blondin_sr/views/blondin_sr_lvs.v                   netlist with them and supplies          views
blondin_sr/views/blondin_sr_slow.spef               parasitics                              views
blondin_sr/views/blondin_sr_fast.spef               the same extraction                     views
blondin_sr/views/blondin_sr_func_slow.lib           timing model, standard, mission, SS     views
blondin_sr/views/blondin_sr_func_fast.lib           timing model, standard, mission, FF     views
blondin_sr/views/blondin_sr_func_fast_slow.lib      timing model, fast, mission, SS         views
blondin_sr/views/blondin_sr_func_fast_fast.lib      timing model, fast, mission, FF         views
blondin_sr/views/blondin_sr_shift_slow.lib          timing model, both grades, shift, SS    views
blondin_sr/views/blondin_sr_shift_fast.lib          timing model, both grades, shift, FF    views
blondin_sr/views/blondin_sr_func_slow.sdc           constraints, standard, mission, SS      views
blondin_sr/views/blondin_sr_func_fast.sdc           constraints, standard, mission, FF      views
blondin_sr/views/blondin_sr_shift_slow.sdc          constraints, standard, shift, SS        views
blondin_sr/views/blondin_sr_shift_fast.sdc          constraints, standard, shift, FF        views
blondin_sr/views/blondin_sr_func_fast_slow.sdc      constraints, fast, mission, SS          views
blondin_sr/views/blondin_sr_func_fast_fast.sdc      constraints, fast, mission, FF          views
blondin_sr/views/blondin_sr_shift_fast_slow.sdc     constraints, fast, shift, SS            views
blondin_sr/views/blondin_sr_shift_fast_fast.sdc     constraints, fast, shift, FF            views
views-check/arcs.rst                                worst slack at every port, block        views-check
                                                    against hand-off views, standard grade
views-check-fast/arcs.rst                           the same at the fast grade              views-check-fast
release_1_4/views/blondin_sr.lef                    release 1.4's abstract, the reference   reference-abstract
abstract-compare/compare.log                        abstract against release 1.4's          abstract-compare
=================================================== ======================================= ===================

The netlists use the kit's standard cells in three thresholds and the two
fakeram7 SRAMs.
