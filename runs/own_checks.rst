Own checks on the 48-lane final design and the 56-lane placement
=================================================================

These are the checks that sign-off does not make: a scan shift through every
chain, a four-state run of the RTL after reset, the idle and bicubic-only
power ratios, the SLVT share and the utilization at the floorplan. ``make
own-checks`` runs them and ``make own-checks-bad`` runs each against a damaged
input, where it must fail.

We ran them on two states of build/blondin_sr:

- the final views (views/blondin_sr.v, final.def and the slow SPEF) of the
  48-lane netlist that synthesis wrote from the tree of commit 8e623eb
  (41,030 cells, 9,000 registers), with the scripts of commit e94b1cf,
- the placement of the 56-lane netlist (41,886 cells, 9,340 registers)
  synthesized from the working tree after commit 5fa13c1, with the scripts of
  commit bf1878f.

The 48-lane netlist is older than the testbench. Commit 3211bc7 moved every
output pair one cycle later, so the testbench's checks fail on it from the
first pair. The 56-lane netlist passed them in all four power runs.

==================== ========================== ============= ==============
check                limit                      48 lanes,     56 lanes,
                                                final         placed
==================== ========================== ============= ==============
scan shift           every bit, every chain     pass          pass
four-state           no unknown control output  pass          pass
idle power           12% of full load           8.2%          6.3%
bicubic-only power   35% of full load           30.2%         26.2%
SLVT share           28% of cells               4.67%         2.60%
utilization          52% at the floorplan       51.99%        51.97%
==================== ========================== ============= ==============

The four-state run reads the RTL of the working tree, so its two columns are
the RTL at those two commits.

Scan shift
----------

scripts/scan_shift.py walks each chain back from scan_out through the scan
input of every SDFH flop and through any buffer, hold cell or inverter. It
fails on a chain that does not reach its scan_in, a flop on no chain or on
two, a flop without a scan input, or a chain clocked from the wrong port. Its
table of lengths and inversions drives tests/scan/scan_shift_tb.sv, which
holds test_mode and scan_en high, runs both clocks at 100 MHz, shifts 64 bits
more than the longest chain into every chain at once and compares scan_out
with the bit that entered a chain length earlier. The simulator starts from
unknown, so scan_out must also stay unknown until exactly that length.

::

    chain clock length inverted  first and last flop
        0  pclk     96       no  u_apb_bridge.apb_pslverr$_DFF_P_ ... u_apb_bridge.u_reset_sync.stage2$_DFF_P_
        1   clk    616       no  u_row_store.read_word[3]$_DFFE_PP_ ... u_feature_store.l2_columns[251]$_DFFE_PP_
    9340 of 9340 scan flops on 16 chains
    chain  1  length  616  inverted 0  first known after  616 bits    66 bits compared  0 wrong

Chain 0 holds the 96 pclk flops in both netlists. Chains 1 to 15 hold 593 or
594 clk flops at 48 lanes and 616 or 617 at 56. No chain inverts from end to
end. The 48-lane final netlist, with its clock tree and hold cells, gave the
same lengths as its placement.

Four-state run
--------------

tests/fourstate/fourstate_tb.sv runs the RTL with its own SRAM and clock gate
models. Every register, SRAM word, input and both reset pins start unknown.
The resets fall at random times within 20 ns and rise at others, and the
pclk phase is drawn from the seed too. The run then sends two 24 x 4
bicubic-only frames, writes a weight row during the first, resets the core
alone in mid-frame, resets the APB side alone during a weight write and reads
registers throughout. Outputs are checked from the eighth edge of their clock
after their reset pin first falls:

================================== ====================================
output                             checked
================================== ====================================
vout_valid, vout_sof, vout_eol     every clk edge
vout_data                          every clk edge with vout_valid low
apb_pready, apb_pslverr, irq       every pclk edge
apb_prdata                         at the end of every read
================================== ====================================

scan_out carries no meaning in mission mode and is left out. Seeds 1 to 3
passed at both commits, each with 384 output pairs in 16 lines and 45 APB
accesses, two of which ended with PSLVERR or were cut by a reset.

Power ratios
------------

Activity comes from testbench runs on the netlist in the simulator, from a
window that scripts/power_window.sv opens and closes from outside the
testbench. It dumps the cell pins, and every pin of the netlist was
annotated. Power is read at SS, 0.63 V, 100 C, and standard-cell power is the
total less the SRAMs.

============ ======== ============================================ ========
mode         run      window (clk cycles)                          weight
============ ======== ============================================ ========
full load    workload 2,000 to 6,000 after the first pixel of      0.8727
                      row 4 (active part of a 1,920-pixel line)
full load    workload 15,400 to 17,400 after it (blanking)         0.1273
bicubic-only bicubic  100 to 700 after the first pixel of row 4    1
                      of the fifth frame (96 pixels a line), which
                      follows a full-load frame
idle         idle     4,000 cycles from 1,200 after the seventh    1
                      APB access, in the idle wait
============ ======== ============================================ ========

The two full-load windows are weighted by the active and blanking shares of
the 17,600-cycle line. The bicubic-only window lies in the active part alone,
so its ratio against a line average errs high. In the bicubic-only window the
network and weight gates' outputs stay still and the video gate's toggles
every cycle. In the idle window all three stay still.

================================= ============= ============= =============
standard-cell power (mW)          48 lanes,     48 lanes,     56 lanes,
                                  placed        final         placed
================================= ============= ============= =============
full load, active part            22.09         25.53         22.13
full load, blanking               12.89         16.36         13.29
full load, line average           20.92         24.36         21.01
bicubic-only                      5.65          7.35          5.51
idle                              1.35          2.00          1.33
bicubic-only over full load       27.0%         30.2%         26.2%
idle over full load               6.4%          8.2%          6.3%
================================= ============= ============= =============

Placed figures use wires estimated from the placement and ideal clocks, and
final figures the extracted parasitics with the clock tree. The tree draws
5.6 mW at full load and 0.65 mW in idle, a third of the final idle figure,
so the placed ratios run low by about two points for idle and three for
bicubic-only. The rest of idle is the free-clock flops (1.10 mW, nearly all
internal power) and the leakage of the other cells. In the blanking of a
full-load line all three root gates toggle every cycle, so the clock tree
draws as much as in the active part and the flops 10.3 mW against 12.9.
Closing the gates in horizontal blanking would save power at full load but
raise both ratios, whose denominator it is.

::

    PASS bicubic  standard cells 7.352 mW (leakage 0.347 mW), 30.2 % of full load, limit 35 %
    PASS idle     standard cells 1.997 mW (leakage 0.296 mW), 8.2 % of full load, limit 12 %

SLVT share and utilization
--------------------------

scripts/slvt_share.tcl counts cells by threshold without fill, decap and tap
cells. The 48-lane final design holds 47,930 cells: 40,763 RVT, 4,931 LVT and
2,236 SLVT (4.67%). The 56-lane placement holds 44,842: 39,059 RVT, 4,616 LVT
and 1,167 SLVT (2.60%).

scripts/utilization.tcl counts cells and SRAMs over the core of the floorplan
(pdn.def). The 48-lane floorplan gave 51.99% (6,733.8 um2 of cells and
30,208.0 um2 of SRAMs on 307.80 x 230.85 um) and the 56-lane one 51.97%
(6,967.8 um2 on 308.77 x 231.66 um). With the tap cells both are 52.3%.

Failing inputs
--------------

============== ============================================ =====================================
check          damaged input                                outcome
============== ============================================ =====================================
scan shift     SI of the middle flop of chain 5 tied low    trace fails: chain 5 stops at the
               (298 of 594 at 48 lanes, 309 of 616 at 56)   cut, the rest is on no chain
scan shift     SE of the same flop tied low                 simulation fails: every bit of
                                                            chain 5 wrong
four-state     output_store.v without the reset of          vout_valid, vout_sof and vout_eol
               send_active                                  unknown from 74 ns
power ratio    bicubic-only window given as idle            idle at 26.2%, over 12%
SLVT share     every RVT cell of the placement made SLVT    89.71%, over 28%
utilization    INVx1 and BUFx2 of the floorplan made        53.72%, off the 52% target
               INVx13
============== ============================================ =====================================

The table gives the 56-lane run of ``make own-checks-bad``, which failed on
every damaged input as it must. On the 48-lane design the scan and four-state
twins failed in the same way, the SLVT and utilization twins, run by hand on
its placement, gave 90.36% and 53.80%, and the power twin was stopped for the
reason below.

A rebuild by mistake
--------------------

The first run of the failing twins rebuilt part of the layout. The power
target then depended on the final DEF and the SLVT and utilization targets on
the floorplan database, and a twin's sub-make, which does not inherit make's
``-o``, traced the final DEF back to the changed RTL. It synthesized the
working tree again (the 56-lane netlist above) and rewrote the floorplan and
the placement in build/blondin_sr before we stopped it during the clock tree.
That build directory then held a 56-lane placement beside the 48-lane clock
tree, routing and final views. Since commit bf1878f no own check depends on a
layout target. They read what the build holds, and a missing input fails the
check.

Frozen 56-lane layout
---------------------

``make own-checks`` ran once more on the final views of the frozen 56-lane
layout (final.def, views/blondin_sr.v and the slow SPEF, built from commit
d744565), the database that the sign-off run with ``--record`` passed. Every
check passed:

==================== ========================== ===========================
check                limit                      56 lanes, final
==================== ========================== ===========================
scan shift           every bit, every chain     pass (96 and 616 to 617)
four-state           no unknown control output  pass, seeds 1 to 3
idle power           12% of full load           7.6% (1.837 of 24.157 mW)
bicubic-only power   35% of full load           28.9% (6.980 mW)
SLVT share           28% of cells               2.29%
utilization          52% at the floorplan       51.97%
==================== ========================== ===========================

::

    full     standard cells 24.157 mW (leakage 0.188 mW)
    PASS bicubic  standard cells 6.980 mW (leakage 0.232 mW), 28.9 % of full load, limit 35 %
    PASS idle     standard cells 1.837 mW (leakage 0.207 mW), 7.6 % of full load, limit 12 %

As the placed figures foretold, the clock tree raised both ratios, idle from
6.3% to 7.6% and bicubic-only from 26.2% to 28.9%. The failing twins were not
run again on this layout.

Not covered
-----------

- On the 48-lane netlist the power runs used a copy of the testbench that
  goes on past its first 20 failed checks, since the bench's checks fail there
  while its stimulus is unchanged. Gate-level function is sign-off's check.
- The power sessions run from unknown. In the idle window about half the nets
  are still unknown, because no reset or load reaches them, and they count as
  still, as random start values would.
- The bicubic-only window is 600 cycles, since a line of the testbench's
  bicubic-only frames has only 768 active cycles.
- The simulator's own activity file annotated only three quarters of the pins,
  so the windows are dumped as waveforms (1.5 GB for the full-load window).
- Glitches are not counted, since the simulation has no delays.
- The 56-lane design has no clock tree, routing or extraction yet, so its
  figures are placed ones.
- The four-state run has no full-load frame, whose output data would be
  unknown on unloaded weights, and does not judge vout_data while vout_valid
  is high.
- Scan capture was not simulated, only shift.
