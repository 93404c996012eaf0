Blondin-SR integration notes
============================

Blondin-SR is one flat hard block, ``blondin_sr``, in ASAP7 with ten of the
kit's SRAMs (eight fakeram7_2048x39 and two fakeram7_64x256). It takes luma
on the west edge, sends it on the east edge, and is programmed over APB on
the south edge. Its ports, registers and behaviour are given in
*Blondin-SR interface*.

Release 1.2 is the release to integrate. It is release 1.1 with the output
frame CRC added by an ECO, so its outline, pins, ports, bumps, clocks and
port budgets are release 1.1's, and its hand-off files lie under build/eco
(Hand-off files, below). What changes for the SoC:

- Two read-only registers, OUTPUT_CRC at 0x018 and OUTPUT_FRAMES at 0x01C,
  in space that read as an error before. No other register, field, reset
  value, port or interrupt changes. Software that must run on release 1.1
  as well reads OUTPUT_FRAMES once after reset and takes PSLVERR for a part
  without the CRC (*Blondin-SR interface*, Output frame CRC).
- A source must keep every line period at least ``floor(P/2) + 4*WIDTH + 4``
  cycles after a line of period ``P``, or the frame's CRC does not load.
  Sources within the input rules of release 1.1 at 1080p meet it by far.
- Power and drop rise a little (Supply current and drop, Power by mode), and
  three scan chains are longer (Scan).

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

================================= =========== =========== =========== =============================
figure                            release 1.2 release 1.1 release 1.0 source
================================= =========== =========== =========== =============================
full-load power, SS, 0.63 V       33.40 mW    33.31 mW    41.25 mW    sign-off power check
supply current, each rail         53.0 mA     52.9 mA     65.5 mA     power / 0.63 V
current a bump (30 a rail)        1.77 mA     1.76 mA     2.18 mA     average
static drop at full load          VDD 0.88%,  VDD 0.88%,  VDD 0.82%,  sign-off ir check
                                  VSS 0.81%   VSS 0.81%   VSS 0.79%
static drop at 1.25x full load    VDD 1.10%,  VDD 1.10%,  VDD 1.03%,  scaled, against 3%
                                  VSS 1.01%   VSS 1.01%   VSS 0.99%
================================= =========== =========== =========== =============================

The specification limits the static drop to 3% of the supply on each rail
at 1.25 times full-load power. The drops of the SoC grid and of the block
add, so the SoC may take the rest of that 3% (about 1.9% at 1.25 times full
load) for its own grid and bumps. The release 1.2 figures come from the
recorded sign-off run of its ECO build (runs/eco_output_crc.rst), the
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

The block was closed with its port delays counted from the mean clock
arrival at its port registers. The hand-off files give each delay as a
number against the clock edge at the block's clock port, which is why they
differ by corner. Each number is the budget moved by the clock arrival at a
register near the mean at that corner, the late arrival for input setup and
output hold and the early one otherwise. Against the block as sign-off
times it, this is pessimistic at the video outputs by 70 to 75 ps, since
sign-off's timer takes the reference register's late arrival for an output
budget in setup, and by up to 17 ps at the APB outputs (*Hand-off views and
their read-back*, Release 1.1 candidate).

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

blondin_sr_slow.lib and blondin_sr_fast.lib describe func mode at SS and FF.
Each was written in a session with its corner alone, from the extracted
parasitics, and without the port driver, which the hand-off SDC adds. Their
delay arcs carry no on-chip variation, so the SoC derates them once as it
does its own cells. They keep the clock-to-output arcs of scan_out, which
carries no meaning in mission mode and should be false at the SoC too.

Read with the hand-off SDC, the models gave the port slack of the hand-off
netlist to within 3.6 ps (*Hand-off views and their read-back*).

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
chains      clock  length (flops), release 1.2 inversion
=========== ====== =========================== ==============
0           pclk   96                          none
1 to 15     clk    616, but 615 in chains 1    none
                   and 8, 618 in chain 13,
                   662 in chain 11 and 663 in
                   chain 15
=========== ====== =========================== ==============

The lengths were traced from scan_out back to scan_in on the hand-off
netlist of release 1.2's ECO build by the scan shift own check, 9,429 scan
flops in all. Release 1.1 had 616 flops in every clk chain but chains 1 and
8 (615), and 9,334 in all: the ECO put the CRC unit's flops into chains 11
and 15 and two register-file flops into chain 13. A chain gives at scan_out
the bit that entered its scan_in a chain length earlier, so loading every
chain takes 663 shift cycles (616 in release 1.1). The hand-off holds shift-mode
constraints only. Scan capture was not simulated and no test patterns are
delivered.

Power by mode
-------------

The figures are power at SS, 0.63 V, 100 C, from gate-level simulations of
the testbench on the final netlist with extracted parasitics, without
glitches, each run ending with the testbench passing. All but the last row
are standard cells alone. The release 1.2 figures come from the own checks
of its release run on the ECO build's views, the release 1.1 figures from
the own checks on the views of its build (runs/power_recovery.rst), the
release 1.0 figures from the release 1.0 run (commit 0df0925).

==================== ================================= ============== ============== ============== ===== ========
mode                 activity                          release 1.2    release 1.1    release 1.0    limit unknown
                                                       (mW, of full)  (mW, of full)  (mW, of full)        nets, 1.2
==================== ================================= ============== ============== ============== ===== ========
full load            workload run, an active and a     16.04          15.87          24.68                1.3% and
                     blanking window weighted 0.873                                                       2.5%
                     and 0.127 by their share of the
                     line
bicubic-only         bicubic run, 600 cycles in a line 3.75, 23.3%    3.61, 22.7%    7.32, 29.6%    35%   2.5%
                     of the fifth frame
idle after traffic   lost_source run, 700 cycles from  0.86, 5.3%     0.84, 5.3%     2.18, 8.8%     12%   2.5%
                     1,300 edges after the last pixel
                     of a full-load frame
idle from reset      idle run, 4,000 cycles after the  0.81, 5.1%     0.80, 5.0%     2.10, 8.5%     12%   53.2%
                     start-up reads
full load with SRAMs workload run, in the sign-off     33.40          33.31          41.25
                     power check
==================== ================================= ============== ============== ============== ===== ========

Release 1.2 also bounds idle at 0.90 mW and bicubic-only at 3.91 mW, and
its standard cells at full load at 16.37 mW here and 13.28 mW in the
sign-off power check (12.86 mW). Idle is judged on the higher of its two
windows. ``make power-ratio`` (``make eco-power-ratio`` for release 1.2)
measures the first four rows again from the hand-off netlist and the slow
SPEF, ``make sram-enables`` counts the SRAM enables in the same windows (no
SRAM enabled in either idle window, no feature or weight SRAM in
bicubic-only), and the sign-off power check (``make signoff``) gives the
last row. The windows are described in *Own checks*, Power runs on the
passing testbench. In the last row the SRAMs count 20.53 mW (20.38 mW in
release 1.0) at the specification's figures and their pins. The ECO adds
0.17 mW at full load, and in idle, where the new unit takes no clock, 0.02 mW
of leakage.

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

All lie under build/. Release 1.2's lie under build/eco with the names
below (final.gds and views/), written by ``make eco-gds eco-views`` from
the ECO's final database and read back by ``make eco-views-check``. Release
1.1's lie under build/blondin_sr, and ``make views`` writes them from its
final database. ``make views-check`` reads each back.

=============================================== =================================== ===========
file                                            content                             make target
=============================================== =================================== ===========
blondin_sr/final.gds                            layout, SRAM cells empty            gds
blondin_sr/views/blondin_sr.lef                 abstract with the M8 and M9 pins    views
blondin_sr/views/blondin_sr.v                   netlist without fill, decap, taps   views
blondin_sr/views/blondin_sr_lvs.v               netlist with them and supplies      views
blondin_sr/views/blondin_sr_slow.lib            timing model, func mode, SS         views
blondin_sr/views/blondin_sr_fast.lib            timing model, func mode, FF         views
blondin_sr/views/blondin_sr_slow.spef           parasitics                          views
blondin_sr/views/blondin_sr_fast.spef           the same extraction                 views
blondin_sr/views/blondin_sr_func_slow.sdc       constraints, mission mode, SS       views
blondin_sr/views/blondin_sr_func_fast.sdc       constraints, mission mode, FF       views
blondin_sr/views/blondin_sr_shift_slow.sdc      constraints, scan shift, SS         views
blondin_sr/views/blondin_sr_shift_fast.sdc      constraints, scan shift, FF         views
views-check/arcs.rst                            port timing of the block and views  views-check
=============================================== =================================== ===========

The netlists use the kit's standard cells in three thresholds and the two
fakeram7 SRAMs.
