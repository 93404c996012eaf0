Blondin-SR integration notes
============================

Blondin-SR is one flat hard block, ``blondin_sr``, in ASAP7 with ten of the
kit's SRAMs (eight fakeram7_2048x39 and two fakeram7_64x256). It takes luma
on the west edge, sends it on the east edge, and is programmed over APB on
the south edge. Its ports, registers and behaviour are given in
*Blondin-SR interface*.

Release 1.4 is the release to integrate. It is release 1.3's tapeout
database with the output store's cut-line fault repaired by a change of metal
alone (*Blondin-SR interface*, Video output, Late lines). Its hand-off files
lie under build/eco, and release 1.3's under build/blondin_sr (Hand-off files,
below). What changes for the SoC against release 1.3:

- No line-period rule binds the source any more. An even output line that
  falls due while the odd line before it is still waiting or leaving starts at
  the edge that presents that line's last pair, so every line goes out whole
  with ``vout_eol`` and the frame loads OUTPUT_CRC. A source that kept release
  1.3's rule sees the same output, cycle for cycle.
- A start is held for at most two input rows. A source so fast that a line
  would start later than that loses that row's two lines, and the frame loads
  no OUTPUT_CRC (interface, Late lines). Within the input rules of release 1.1
  at 1080p this cannot happen.
- Ports, pins, outline, bumps, clocks, registers and port budgets are those of
  release 1.3, and the abstract equals release 1.3's. The timing models and
  hand-off constraints are written again from the ECO's database, and the
  block's worst setup at SS is +66.4 ps against release 1.3's +70.8 ps in
  sign-off (runs/release_1_4.rst).
- Two of the spare flops now hold state and are not on the scan chains (Scan,
  Spare cells).

Release 1.3's own changes against release 1.2 stand:

- The clock insertion is shorter, 418 ps at SS against 462 ps, and the
  models give it at each corner (Clocks).
- The hand-off constraints give every port the slack that sign-off gave the
  block, and there are timing models of shift mode as well as of mission mode
  (Constraints and port budgets, Timing models).
- The scan chains are ordered by the clock tree, so their lengths change
  (Scan).
- Islands of spare cells stand in the rows for metal-only fixes. They are
  tied off and draw leakage only (Spare cells).

Registers, fields, reset values, ports and interrupts are those of release
1.2. Software that must also run on release 1.1 reads OUTPUT_FRAMES once
after reset and takes PSLVERR for a part without the CRC (*Blondin-SR
interface*, Output frame CRC).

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

The specification limits the static drop to 3% of the supply on each rail
at 1.25 times full-load power. The drops of the SoC grid and of the block
add, so the SoC may take the rest of that 3% (about 1.9% at 1.25 times full
load) for its own grid and bumps. The release 1.3 figures come from the
recorded sign-off run of the release build (runs/signoff.csv), its worst
point on both rails a clock buffer at (226.0, 157.4) um. The release 1.2
figures come from the recorded sign-off run of its ECO build (runs/eco_output_crc.rst), the
release 1.1 figures from the whole sign-off run of its build
(runs/power_recovery.rst), the release 1.0 figures from the release 1.0 run
(commit 0df0925). In release 1.1 the worst
point of both rails lies at the top edge between the two weight SRAMs.

The current rests on the specification's SRAM figures, not on a model of the
SRAMs: 1.5 mW for each 2048x39 and 4 mW for each 64x256 at full load, and
0.05 mW for an SRAM that is disabled. At full load the ten SRAMs count about
20 mW of the total. In idle none is enabled, and the ten count 0.5 mW. The
drop moves with those figures.

Clocks
------

============ ============ ================== ============ ========================
clock        port         func mode          shift mode   uncertainty
============ ============ ================== ============ ========================
clk          clk          841.75 ps          10 ns        25 ps setup, 8 ps hold
                          (1.188 GHz)        (100 MHz)
pclk         pclk         10 ns (100 MHz)    10 ns        300 ps
============ ============ ================== ============ ========================

clk and pclk are asynchronous. Every crossing passes a two-flop
synchronizer, and the constraints bound each direction to one clk period
(841.75 ps) without clock latency and with no hold check, in both modes.
The SoC must not time them as related clocks. On-chip variation is a derate
of 5% early and late.

Inside the block the port registers lie within 30 ps of the mean clock
arrival, and the port budgets count from that mean. The models give the
insertion at each corner as clock tree path arcs on clk and pclk, and the
SoC balances the registers that face the block to it. The measured
arrivals are in *Blondin-SR floorplan and power grid*, Clock tree.

Constraints and port budgets
----------------------------

There is one SDC for each mode at each corner, in ps and fF:

==================== ============================ ===================================
mode                 files                        what it holds
==================== ============================ ===================================
func (mission)       blondin_sr_func_slow.sdc,    test_mode and scan_en at 0, scan
                     blondin_sr_func_fast.sdc     ports false
shift (scan shift)   blondin_sr_shift_slow.sdc,   test_mode and scan_en at 1, both
                     blondin_sr_shift_fast.sdc    clocks at 100 MHz
==================== ============================ ===================================

The block was closed with every port delay counted from the clock arrival
at a register near the mean of its port registers. Sign-off's timer counts
a ``-max`` delay from that register's late arrival and a ``-min`` delay from
its early one. The hand-off SDC gives each delay as a number against the
clock edge at the block's clock port, so the SoC needs neither the sign-off
installation nor a pin inside the block.

Each number is written so that the port's worst setup and hold slack under
the hand-off SDC equals the slack that sign-off gives the block at that
corner and in that mode. The writer times the final DEF in sign-off's own
timer twice in one session, first with every budget counted from the clock
port and then with the constraints as sign-off reads them, and moves each
port's delay by the difference in its slack. Slack moves one for one with a
port delay, so one pass is exact. A port without a constrained path is
moved by the reference register's arrival in the same way. These are the
scan ports in func mode, and in shift mode test_mode, scan_en,
scan_in[1:15], scan_out[1:14] and the video outputs.

On release 1.1's database every delay came out as its budget moved by the
arrival of its clock's reference register, so no port path had a clock
reconvergence credit:

====== ======= ========== ========== ========== ==========
clock  arrival func, SS   func, FF   shift, SS  shift, FF
====== ======= ========== ========== ========== ==========
clk    early   381.3 ps   214.6 ps   381.3 ps   214.6 ps
clk    late    452.2 ps   251.8 ps   452.2 ps   251.8 ps
pclk   early   87.4 ps    48.4 ps    87.4 ps    48.4 ps
pclk   late    103.1 ps   57.0 ps    103.1 ps   57.0 ps
====== ======= ========== ========== ========== ==========

An input adds the arrival to its budget and an output subtracts it. At SS
in func mode the video outputs get a ``-max`` delay of -72.2 ps, which is
the 380 ps budget counted from the 452.2 ps late arrival. The SoC must take
it as it stands, since it is the budget the block was closed to.

====== ============== ========== ========== ========== ==========
clock  ports          func, SS   func, FF   shift, SS  shift, FF
====== ============== ========== ========== ========== ==========
clk    vin_* max      792.2      591.8      3452.2     3251.8
clk    vin_* min      381.3      214.6      381.3      214.6
clk    vout_* max     -72.2      128.2      2547.8     2748.2
clk    vout_* min     -381.3     -214.6     -381.3     -214.6
pclk   APB in max     5103.1     5057.0     3103.1     3057.0
pclk   APB in min     87.4       48.4       87.4       48.4
pclk   APB out max    4896.9     4943.0     2896.9     2943.0
pclk   APB out min    -87.4      -48.4      -87.4      -48.4
====== ============== ========== ========== ========== ==========

The figures are in ps. In shift mode test_mode, scan_en and scan_in[1:15]
take the vin_* figures, scan_out[1:15] the vout_* figures, and scan_in[0]
and scan_out[0] those of the APB ports. In func mode the scan ports hold
the same kind of figure but are false.

Read back in the timer from the hand-off netlist, its SPEF and the hand-off
SDC, every port of the release build gave the block's slack to 0.01 ps, in
both modes and at both corners (246 checks in func mode and 310 in shift
mode at each corner, all 128 scan port checks among them). The block is
timed there on the flow's extraction, which is the one handed off. On a copy
of release 1.1's final database, the SDC of the release 1.2 scripts, which
counted an output's setup budget from the early arrival and its hold budget
from the late one, gave up to 76 ps less, and in shift mode up to 3.6 ps
more at the video inputs. The largest difference, hand-off minus block, in
each mode and at each corner of that database:

===== ====== =================================== ==============================
mode  corner release 1.2 scripts                 release 1.3 scripts
===== ====== =================================== ==============================
func  SS     -74.48 ps (vout_data[15] setup)     0.00 ps
func  FF     -35.91 ps (vout_data[11] setup)     0.00 ps
shift SS     -75.98 ps (scan_out[15] hold),      +0.01 ps (scan_in[0] setup)
             +1.73 ps (vin_* hold)
shift FF     -39.50 ps (scan_out[15] hold),      -0.01 ps (apb_pwdata[10] setup)
             +3.60 ps (vin_* hold)
===== ====== =================================== ==============================

``make views-check`` fails when any port differs from the block by more
than 10 ps, or reads more than 1 ps above it, in either mode at either
corner, or when a scan port has no constrained path in shift mode, and
writes the whole comparison to views-check/arcs.rst.

The budgets themselves are these:

====== ========== ========== ============ ==============================================
clock  max delay  min delay  environment  ports
====== ========== ========== ============ ==============================================
clk    340 ps in  0          BUFx4 driver vin_valid, vin_sof, vin_eol, vin_data
clk    380 ps out 0          15 fF load   vout_valid, vout_sof, vout_eol, vout_data
pclk   5 ns in    0          BUFx4 driver apb_psel, apb_penable, apb_pwrite, apb_paddr,
                                          apb_pwdata, apb_pstrb
pclk   5 ns out   0          5 fF load    apb_prdata, apb_pready, apb_pslverr, irq
none   841.75 ps  no hold    BUFx4 driver rst_n, presetn
clk    3 ns       0                       scan_in[1:15], scan_out[1:15], shift mode
pclk   3 ns       0                       scan_in[0], scan_out[0], shift mode
====== ========== ========== ============ ==============================================

In shift mode every video port, test_mode and scan_en take 3 ns on clk and
every APB port 3 ns on pclk. The driver is the kit's BUFx4_ASAP7_75t_R on
every input, clocks included. The SoC's own drivers replace it, and then
the set_driving_cell lines are left out.

Timing models
-------------

There is a model for each mode at each corner:

=========================== ======= =======
file                        mode    corner
=========================== ======= =======
blondin_sr_func_slow.lib    func    SS
blondin_sr_func_fast.lib    func    FF
blondin_sr_shift_slow.lib   shift   SS
blondin_sr_shift_fast.lib   shift   FF
=========================== ======= =======

Each was written in a session with its own mode and corner alone, because
with several corners loaded the fast view takes the slow clock-to-output
delays and hides hold misses at the next level. They are written from the
extracted parasitics and from the constraints without set_driving_cell,
since the hand-off SDC adds the port driver. Their delay arcs carry no
on-chip variation, so the SoC derates them once as it does its own cells.
A model is read with the hand-off SDC of its own mode and corner.

Read in a wrapper of the block's ports with the hand-off SDC, the models of
the release build gave every constrained port's slack to within 5.5 ps of
the hand-off netlist (vin_eol hold at SS, both modes). Two differences
remain:

- rst_n and presetn are bounded by ``set_max_delay -ignore_clock_latency``.
  The model turns that path into a setup arc that subtracts the
  synchronizer's clock latency, so the model reads up to 203 ps (SS) and
  112 ps (FF) more slack than the netlist there. The SoC should time the
  reset pins from the netlist, or hold them to the bound without the model.
- The func models keep the clock-to-output arcs of scan_out, which carries
  no meaning in mission mode and should be false at the SoC too.

Shift mode holds the scan flops' SE pins while the models are written, so
the shift models carry the scan paths behind the clock gates (Scan, below).

Abstract against release 1.2
----------------------------

The outline, the pins, their order and the ports stay as release 1.2 gave
them. The rebuild places every signal pin where release 1.2's final DEF has
it (flow/pin_placement.tcl, written from that DEF by scripts/frozen_pins.py).
``make abstract-compare`` reads the new abstract and release 1.2's and
compares the macro name, class, origin and SIZE, and for every pin in order
its name, direction, use and shapes (layer and rectangle, to 0.1 nm).
Obstructions are not compared. Any difference fails. Release 1.2's abstract
is built from its commit (Hand-off files, below). ``make abstract-compare-bad``
runs the comparison on four copies of the new abstract, with one pin shape
moved by 24 nm, vin_eol and vin_sof swapped, the width grown by one site and
vout_valid turned into an input, and fails unless each copy fails.

On the release build the comparison passed against the abstract that a
worktree of commit cc3ecc2 wrote with ``make eco-views``, which equals byte for
byte the one of release 1.2's release run: the outline, 162 pins in the same
order and 311 shapes equal. Before the pins were frozen, 118 of them
differed by the pin placer's choice on the rebuilt netlist.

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

=========== ====== =========================== ==============
chains      clock  length (flops), release 1.3 inversion
=========== ====== =========================== ==============
0           pclk   96                          none
1 to 15     clk    605 to 638                  none
=========== ====== =========================== ==============

Since release 1.3 the chains are stitched after the clock tree, in the order
of the tree's leaves, gates and branches, so that neighbours share their clock
(*Blondin-SR floorplan and power grid*, Scan order). The clk chains hold 619,
623, 624, 623, 614, 636, 624, 605, 631, 623, 614, 619, 638, 612 and 628 flops
(chains 1 to 15), 9,429 scan flops in all with chain 0, as the flow's chain
report of the release build gives them. A chain gives at scan_out the bit that
entered its scan_in a chain length earlier, so loading every chain takes 638
shift cycles (663 in release 1.2). The spare flops are on no chain. Release
1.4 keeps the chains as they are and puts two spare flops to use as functional
flops off the chains, so a capture test sees them as unknown: they hide the
entry selects of the odd line and the sender, the arming of timer 1 on a due,
and the sender's line-end term in the output store's start decision, and
their own D logic is not observed. The hand-off holds shift-mode constraints
only. Scan capture was not simulated and no test patterns are delivered.

In shift mode the constraints hold test_mode and scan_en at 1 on the ports.
In OpenSTA, and in a timer that reads the kit's ICG cell the same way, a gate
whose SE is held at 1 passes only the falling clock edge, which leaves every
register behind a gate unclocked. The block's own sessions therefore hold the
loads of the two ports (the scan flops' SE pins) instead of the ports when
they time shift mode, and leave the gates' SE free, so that the gates pass the
clock. An SoC timed that way at its level must do the same.

Spare cells
-----------

The block carries 707 spare cells in 37 islands for metal-only fixes: one
island in every tile of a grid of at most 50 um over the core where a spot is
free, and one every 50 um along each SRAM pin channel (*Blondin-SR floorplan
and power grid*, Spare cells). Their inputs and flop clocks hang on a TIELO
cell, their outputs are open, and they draw leakage only. They are named
``spare_<island>_<kind><index>``, so a later ECO finds them by query
(``spare_*_dff*`` for the flops). They are ordinary cells in the rows, in the
LVS netlist and the GDS, and the timing models do not see them.

Release 1.4's cut-line repair uses 36 of them, in islands ch2s0 and ch3s3 by
the output store's timers and sender (*Blondin-SR floorplan and power grid*,
Cut-line repair). Two are flops, ``spare_ch2s0_dff0`` and
``spare_ch3s3_dff0``, which hold the repair's state, are clocked from the
output store's leaves through the islands' clock buffers, and are on no scan
chain. They have no reset pin, and their D logic is 0 in reset. The other
671 spares stay tied off for later fixes.

Power by mode
-------------

The figures are power at SS, 0.63 V, 100 C, from gate-level simulations of
the testbench on the final netlist with extracted parasitics, without
glitches, each run ending with the testbench passing. All but the last row
are standard cells alone. The release 1.3 figures come from the own checks
on the views of the release build (runs/release_1_3.rst), release 1.2's
from the own checks of its release run on the ECO build's views, release
1.1's from the own checks on the views of its build (runs/power_recovery.rst)
and release 1.0's from the release 1.0 run (commit 0df0925).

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

Release 1.3 also bounds idle at 0.90 mW, bicubic-only at 3.91 mW and its
standard cells at full load at 16.04 mW here and 12.86 mW in the sign-off
power check (12.52 mW), and it meets all four. The leakage recovery after
the timing ECO (doc/floorplan.rst, Leakage recovery) brought idle under its
bar. In the idle window from reset 52.5% of the nets are unknown, so that
row is a low estimate.

Idle is judged on the higher of its two windows. ``make power-ratio``
measures the first four rows again from the hand-off netlist and the slow
SPEF, ``make sram-enables`` counts the SRAM enables in the same windows (no
SRAM enabled in either idle window, no feature or weight SRAM in
bicubic-only), and the sign-off power check (``make signoff``) gives the
last row. The windows are described in *Own checks*, Power runs on the
passing testbench. In the last row the SRAMs count 20.36 mW (20.53 mW in
release 1.2) at the specification's figures and their pins.

What rests on an estimate
-------------------------

- SRAM timing. The kit gives the SRAMs a typical Liberty view only, which
  serves both corners. The constraints derate its cell delays by 10% early
  and late, twice the 5% of the characterized cells, and the models and
  hand-off SDC carry that derate.
- SRAM power and with it the drop. Every power and drop figure counts the
  SRAMs at the specification's figures above. Sign-off reads copies of the
  SRAM views without the kit's internal and leakage power (``make
  sram-power``), so that those figures carry the whole SRAM power.
- SRAM layout. The kit has no layout for its SRAMs, so their cells in the
  GDS are empty, as the kit gives them. Their abstracts are the kit's
  fakeram7 LEF files.

Hand-off files
--------------

Release 1.4's files lie under build/eco, written by ``make eco-gds eco-views``
from the ECO's final database under the same names as release 1.3's below
(eco/final.gds, eco/views/blondin_sr.lef and so on), and read back by ``make
eco-views-check``. ``make eco-abstract-compare`` holds its abstract to release
1.3's. Release 1.3's files lie under build/blondin_sr, written by ``make gds
views`` from its final database and read back by ``make views-check``. Release 1.2's files are built
from commit cc3ecc2 in a worktree of its own, which also gives the abstract
that ``make abstract-compare`` holds release 1.3's to. These are the steps
of ``make reference-abstract``, which ``make signoff`` runs:

.. code-block:: sh

   git worktree add --detach build/release_1_2/src cc3ecc2
   make -C build/release_1_2/src eco-views THREADS=4
   mkdir -p build/release_1_2/views
   cp build/release_1_2/src/build/eco/views/blondin_sr.lef build/release_1_2/views/

=============================================== =================================== ===========
file                                            content                             make target
=============================================== =================================== ===========
blondin_sr/final.gds                            layout, SRAM cells empty            gds
blondin_sr/views/blondin_sr.lef                 abstract with the M8 and M9 pins    views
blondin_sr/views/blondin_sr.v                   netlist without fill, decap, taps   views
blondin_sr/views/blondin_sr_lvs.v               netlist with them and supplies      views
blondin_sr/views/blondin_sr_func_slow.lib       timing model, mission mode, SS      views
blondin_sr/views/blondin_sr_func_fast.lib       timing model, mission mode, FF      views
blondin_sr/views/blondin_sr_shift_slow.lib      timing model, scan shift, SS        views
blondin_sr/views/blondin_sr_shift_fast.lib      timing model, scan shift, FF        views
blondin_sr/views/blondin_sr_slow.spef           parasitics                          views
blondin_sr/views/blondin_sr_fast.spef           the same extraction                 views
blondin_sr/views/blondin_sr_func_slow.sdc       constraints, mission mode, SS       views
blondin_sr/views/blondin_sr_func_fast.sdc       constraints, mission mode, FF       views
blondin_sr/views/blondin_sr_shift_slow.sdc      constraints, scan shift, SS         views
blondin_sr/views/blondin_sr_shift_fast.sdc      constraints, scan shift, FF         views
views-check/arcs.rst                            worst slack at every port, block    views-check
                                                against hand-off views
abstract-compare/compare.log                    abstract against release 1.2's      abstract-compare
=============================================== =================================== ===========

The netlists use the kit's standard cells in three thresholds and the two
fakeram7 SRAMs.
