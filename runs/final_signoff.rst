Sign-off of the frozen 56-lane layout
=====================================

With the RTL frozen at 56 lanes, we fixed the outline, rebuilt the block
from synthesis to GDS and the hand-off views in build/blondin_sr on 8
threads, and ran two whole sign-off runs on the result. Both runs passed
every check that judges the design. The first failed only on ``record``,
because runs/signoff.csv did not exist yet. The second ran with
``--record`` and wrote it.

Outline
-------

Synthesis gave 41,886 cells with 9,340 registers. Counted with every flop at
the size of its scan twin, the cells take 6,967.8 um2 and the macros
30,208.0 um2. At 52% and 4:3 that rounds to a core of 308.772 x 231.660 um
(5,718 sites by 858 rows) and a die of 313.092 x 235.980 um, 51.97% at the
floorplan. These numbers now stand in the settings as ``core_size``, and
doc/floorplan.rst gives the derivation. The grid stage writes the bump
feed points as a whole TOML file. Its output for this outline is the
committed signoff/blondin_sr.power.toml, byte for byte (150 VDD and 120 VSS
points).

Layout stages
-------------

The flow ran from the floorplan to the ECO in four minutes. Placement and
the clock tree converged on their first pass, global routing left one gcell
edge one track over the adjusted capacity with free tracks beside it, and
detailed routing reached zero violations in its sixth iteration (3,453,
700, 246, 52, 24, 0).

============================== ======== ======== ======== ======== ========
slack (ps), flow's timer       placed   tree     global   routed   ECO
                                                 routes
============================== ======== ======== ======== ======== ========
setup, clk, func, SS           +52.4    +26.5    +21.7    +25.8    +25.8
setup, clk, func, FF                    +234.4   +252.1   +270.5   +270.5
setup, clk, shift, SS                   +6,164   +6,271   +6,384   +6,384
hold, clk, SS                           +18.1    +34.4    +32.7    +35.6
hold, clk, FF, both modes               +15.0    +15.1    +13.6    +15.4
hold, pclk, FF, both modes              +15.1    +35.9    +27.4    +31.8
TNS, setup and hold            0        0        0        0        0
hold cells added                        2,240             1,044    261
design area (um2)              37,645   37,938            37,996   38,011
============================== ======== ======== ======== ======== ========

Placement is timed with ideal clocks and estimated wires. The worst setup
path after the tree and to the end is the lane accumulator loop, the one
single-cycle loop of the design:

::

    u_mac_array.g_lane[17].u_lane.restart$_DFF_P_/QN
      -> FAx1 -> ... -> MAJx2 -> XNOR2x2 -> AO32x1
    u_mac_array.g_lane[17].u_lane.accumulator[15]$_DFFE_PP_/D    25.84 slack (MET)

After the ECO the block holds 48,761 cells without fill and taps, 3,531 of
them hold cells, with 2.29% SLVT (1,117 cells) and 8.15% LVT. Routing took
306,114 um of wire and 426,695 vias on M2 to M7.

The tree clocks 9,244 clk sinks with 442 buffers and 96 pclk sinks with 11.
The clock report on the extraction of the final database:

======== ====== ================ ===================== ================
branch   sinks  mean SS / FF     spread SS / FF        SRAM lead at FF
======== ====== ================ ===================== ================
free     852    400.5 / 211.6    14.8 / 10.4
video    2,274  402.6 / 219.5    24.1 / 15.9           45 to 58 ps
network  5,860  410.1 / 221.3    9.1 / 7.5             37 to 39 ps
weight   258    419.9 / 228.1    4.3 / 3.7             25 to 33 ps
pclk     96     149.3 / 77.9     2.1 / 3.1
======== ====== ================ ===================== ================

The SRAM lead is taken over the registers that launch the SRAM's inputs.

Sign-off
--------

Run 1 (``make signoff``, 41 minutes) ended as follows:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for blondin_sr: run once with --record, and commit it
    SIGNOFF FAIL blondin_sr (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The layout checks all passed. Lines from the report:

::

    setup/func/SS   0.034978 ns, u_mac_array.g_lane[17].u_lane.restart$_DFF_P_/QN to u_mac_array.g_lane[17].u_lane.accumulator[15]$_DFFE_PP_/D
    hold/func/FF    0.014912 ns, u_regs.act_width[10]$_SDFFE_PP1P_/QN to u_raster_ctrl.flush_count[1]$_SDFFE_PP0P_/SI
    port_skew/func/SS/clk  0.021004 ns (at most 0.042087), u_raster_ctrl.cap_data[0]$_DFF_P_/CLK at 0.3918, mean 0.4128
    drop/VDD        1.9848 % (at most 2.4), 12.5 mV at clkbuf_6_0__f_clk (111.024, 185.49)
    drop/VSS        2.3922 % (at most 2.4), 15.1 mV at sram_lead4519 (144.45, 232.74)

======================================= ========== ==============
figure                                  flow       sign-off
======================================= ========== ==============
setup WNS, func, SS (ps)                +25.8      +35.0
setup WNS, func, FF (ps)                +270.5     +296.9
setup WNS, shift, SS (ps)                          +85.7
hold WNS, func and shift, SS (ps)       +35.6      +35.4
hold WNS, func and shift, TT (ps)                  +23.8
hold WNS, func and shift, FF (ps)       +15.4      +14.9
clk port registers off the mean, SS     18.7 ps    21.0 ps
clock slew at TT                                   26.0 ps
utilization, cells, taps and macros                53.14%
router violations                       0          0
DRC markers outside the stock rules                0
power, full-load workload at SS                    40.79 mW
static drop, VDD and VSS                           1.98%, 2.39%
======================================= ========== ==============

The sign-off power of 40.79 mW holds 20.33 mW of SRAMs at the
specification's figures, 13.98 mW internal, 6.62 mW switching, 0.18 mW
leakage and 5.21 mW of clock. The bench measured 8 cycles per input pixel,
2 per output pixel and an output line lag of 3.45 input line times.

Run 2 (``signoff run signoff/blondin_sr.toml --out build/signoff-record
--record -j 8``, 39 minutes) gave the same figures to the last digit and
wrote runs/signoff.csv:

::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS blondin_sr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant run kept its four known survivors (output_store.v:65,
mac_array.v:184, raster_ctrl.v:256 and row_store.v:86) at 90% of all
mutants and 95% of control mutants, and the check passed.

A third run (``make signoff``), meant to see the record check compare
against runs/signoff.csv, was stopped after 54 minutes while the DRC deck
ran, because it shared the machine with another whole run. Every check that
had finished by then passed (26 of them, mutants and drop included). The
record comparison itself has not run yet.

Risks and what was not checked
------------------------------

- The VSS drop passes by 0.008 points. With bumps on a 50 um pitch from the
  assumed offset, the VSS bumps form four rows against five for VDD, and
  the top edge of the core lies 44 um from the last VSS row (19 um from the
  last VDD row). The worst VSS point is there, on an SRAM lead repeater
  beside the weight SRAMs. If the SoC's bump grid lands differently on the
  block, the figure moves with it. An offset that gives both nets five rows
  would need a new grid, a rebuild and a new run, which we did not try.
- The DRC deck ran on 154 of the die's 768 windows, as sign-off draws them.
  It found 77,448 markers in the 14 rules that stock blocks also break and
  none elsewhere. The other windows were not checked.
- The SRAM timing views are typical only, so sign-off marks paths through
  the SRAMs as estimates. The drop rests on the specification's SRAM power
  figures and is an estimate too.
- Of the project's own checks we ran the SLVT share on final.def (2.29%,
  pass) and the floorplan check on the placement (pass, chains of 96 and
  616 or 617 flops). The scan shift, four-state, power ratio and
  utilization checks were not run on these final views in this record.

Clean checkout
--------------

A fresh clone of commit 19e2945 rebuilt every result with ``make signoff``
(synthesis to GDS, then the whole sign-off run) in 64 minutes, beside two
other runs on the same machine. The run compared its figures with
runs/signoff.csv for the first time:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS blondin_sr: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check was not applicable there, because the clone had no locked
limits beside it to compare with. The runs in the working tree compared them
and passed.
