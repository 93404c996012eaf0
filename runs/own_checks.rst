Own checks
==========

These are the checks that sign-off does not make: a scan shift through every
chain, a four-state run of the RTL after reset, the idle and bicubic-only
power ratios, the SLVT share and the utilization at the floorplan. ``make
own-checks`` runs them and ``make own-checks-bad`` runs each against a damaged
input, where it must fail.

The first runs took two states of build/blondin_sr:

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

Power runs on the passing testbench
-----------------------------------

The power windows now come from the testbench itself, which must pass in
the same run, and a second idle window follows traffic. ``make power-ratio
sram-enables`` ran on two states of build/blondin_sr, both built from the
RTL of commit fea8fc6 (the line-start fix) with the testbench of commit
3b9cbdd:

- the placement (placed.def, with wires estimated from it and ideal clocks),
- the final views (views/blondin_sr.v, final.def and the slow SPEF) of the
  same build, which is not the frozen database that the sign-off record above
  passed.

Why the copy was there
~~~~~~~~~~~~~~~~~~~~~~

The power rule ran a copy of the testbench that went on past its failed
checks. We ran the testbench as it is in the simulator, in four states from
unknown, with the cell models from the slow Liberty files. The four runs that
the windows use (workload, bicubic, idle and lost_source) passed on the placed
and final netlists of the build before commit fea8fc6 with no window bound,
and again on both netlists of this build as the power runs below, each log
ending in ``BENCH PASS``.

So no unknown state outlives reset, no check reads an unknown value and no
race at zero delay shows. The failures that the copy hid were those of the
48-lane netlist, which was older than the testbench (see the first section).
The copy also hid a fault of the window module. It ended the run with
``$finish`` when the window closed, so no power run ever reached the
testbench's verdict, and the rule looked only for the window's closing line.

We changed the set-up, not the testbench:

- the window module switches the dump off with ``$dumpoff`` and lets the run
  go on to its verdict. The rule cuts the file at the ``$dumpoff`` line, since
  the simulator writes every net as unknown there and adds a time stamp at the
  end of the run,
- the rule fails unless the simulator exits 0 and the log holds
  ``BENCH PASS``,
- the copy is gone, and the real tb/blondin_sr_tb.sv is compiled.

A window run given a run name that the testbench does not know showed the
rule failing after the window had closed::

    power window: closed at 161.195 ns
    BENCH FAIL
    make: *** [mk/checks.mk:113: build/owncheck/power_failing/idle.vcd] Error 1
    make: *** Deleting file 'build/owncheck/power_failing/idle.vcd'

Windows
~~~~~~~

The second idle window comes from the lost_source run. Its third frame
(48 x 8, full load, 600-cycle rows) stops after row 4, the block abandons it
1,200 edges after the last pixel, and the window opens 100 edges after that.
It closes 83 edges before the next frame. The window module gained
``+window_stop=``, which opens a window once the input has been quiet for a
number of edges in a given frame, and ``+window_idle``, which fails the run on
any pixel in or pair out during the window.

Unknown share is the share of the netlist's net bits at X or Z, averaged over
the window:

============== =========== ============================= ====== ======= =======
window         run         window (clk cycles)           weight unknown unknown
                                                                placed  final
============== =========== ============================= ====== ======= =======
full_active    workload    2,000 to 6,000 after row 4    0.8727 1.3%    1.2%
full_blank     workload    15,400 to 17,400 after row 4  0.1273 4.0%    3.8%
bicubic        bicubic     100 to 700 after row 4 of     alone  4.0%    3.8%
                           the fifth frame
idle           idle        4,000 from 1,200 after the    higher 51.0%   48.8%
                           seventh APB access
idle_lost      lost_source 700 from 1,300 after the last higher 4.1%    3.9%
                           pixel of the third frame
============== =========== ============================= ====== ======= =======

Nearly all of the first idle window's unknown bits stay unknown for the whole
window. After traffic the unknown share falls to that of the busy windows.
At the end of the final idle_lost window 824 of the 2,132 unknown nets are SRAM
read data, which the model makes unknown in every cycle without a read. The
rest was not traced.

Power ratios
~~~~~~~~~~~~

Idle is judged on the higher of the two idle windows:

================================= ============= =============
standard-cell power (mW)          placed        final
================================= ============= =============
full load, active part            22.187        25.795
full load, blanking               13.316        17.009
full load, line average           21.058        24.677
bicubic-only                      5.537         7.315
idle from reset                   1.316         2.102
idle after a lost source          1.389         2.182
bicubic-only over full load       26.3%         29.6%
idle from reset over full load    6.2%          8.5%
idle after loss over full load    6.6%          8.8%
================================= ============= =============

::

    power at SS, 0.63 V, 100 C on build/blondin_sr/final.def, parasitics extracted (blondin_sr_slow.spef)
    PASS bicubic  standard cells 7.315 mW (leakage 0.337 mW), 29.6 % of full load, limit 35 %, from bicubic.vcd
    PASS idle     standard cells 2.182 mW (leakage 0.358 mW), 8.8 % of full load, limit 12 %, from idle_lost.vcd

The window after traffic draws 0.08 mW more than the one from reset, and
nearly all of it is leakage (0.358 against 0.280 mW). We take this to come
from state-dependent leakage, which the power analysis weighs by the states
in the window, while half the nets of the first window have no known state.
The clock tree draws the same 0.79 mW in both. The final idle figure of 8.5% from reset is higher than the 7.6% of the
frozen layout, mainly because this build's idle clock power is 0.79 mW against
0.65 mW there.

SRAM enables
~~~~~~~~~~~~

scripts/sram_enables.py takes each SRAM's ``ce_in`` as it stood before every
rising edge of ``clk`` and counts the edges with it high or unknown, and among
them the writes (``we_in`` high). Each 2048x39 and 64x256 macro has the one
enable for reads and writes. The check passes only if no SRAM is enabled in
either idle window, the feature SRAMs are never enabled in the bicubic-only
window and the weight SRAMs there only to write, and every SRAM is enabled in
the active part of a full-load line. The blanking window is listed without a
bound. Both netlists gave the same counts, enabled edges with writes in
parentheses:

======================== ============ ========== ========= ===== =========
SRAM                     full_active  full_blank bicubic   idle  idle_lost
======================== ============ ========== ========= ===== =========
u_row_store.u_rows0      665 (167)    0          100 (25)  0     0
u_row_store.u_rows1      499          0          74        0     0
u_feature_store.u_f1a    500          0          0         0     0
u_feature_store.u_f1b    1000 (500)   0          0         0     0
u_feature_store.u_f2a    1000 (500)   7 (4)      0         0     0
u_feature_store.u_f2b    500          3          0         0     0
u_output_store.u_even    334 (334)    37 (5)     64 (50)   0     0
u_output_store.u_odd     1001 (334)   119 (5)    114 (50)  0     0
u_weight_store.u_w0      3000         30         0         0     0
u_weight_store.u_w1      3000         30         0         0     0
clk edges                3999         1999       599       3999  699
======================== ============ ========== ========= ===== =========

No enable was unknown at an edge in any window. The weight SRAMs are read in
six of every eight cycles at full load, as the 56-lane schedule says.

Failing inputs and durations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ====================================== =================================
check           damaged input                          outcome, placed and final
=============== ====================================== =================================
power ratio     bicubic-only window given as the       idle 26.3% (placed) and 29.6%
                second idle window                     (final), over 12%
SRAM enables    full-load active window given as the   all ten SRAMs enabled in idle,
                idle window                            fail
=============== ====================================== =================================

On the final views the whole of ``make -j1 power-ratio sram-enables`` took
23.6 minutes on a machine shared with a sign-off run (load about 15 on 15
cores): 6.4 minutes for the full-load active run, which writes 1.5 GB, 5.2 for
its scan, under 3 for each other run, and 4.5 for the power analysis. The
failing twins took 4.8 minutes and under a second. The first attempt ran both
twins at once with ``-j2``: their two sub-makes rewrote the placed netlist's
stamp together, and one failed on that rather than on its check, so the twins
are run one after the other.

Not checked
~~~~~~~~~~~

- The bicubic-only window holds no weight write, since the bicubic run loads
  its weights during its first frame. The weight-write exception is counted
  but not exercised.
- The second idle window is 700 cycles, because the lost_source run starts its
  next frame 2,083 edges after the cut frame's last pixel. Four APB accesses
  complete in it.
- Enables are sampled at zero delay at the clk port's edges, so a glitch on
  an enable between edges is not seen.

Bicubic-only window with weight writes
--------------------------------------

The bicubic-only window above holds no weight write, so the SRAM-enable
check's allowance for weight writes in that mode was counted but never
exercised. We added a second bicubic-only window in which software loads
weights while video flows. ``make power-ratio sram-enables`` and both failing
twins ran on the final views of the same build as the section above
(views/blondin_sr.v, final.def and the slow SPEF), with the testbench of
commit 27d1e3c and the scripts of commit 2211be0.

Window
~~~~~~

The window is the first frame of the bicubic run (96 x 6, line period 928
cycles). Before it the testbench writes MODE to 0 and sets COMMIT, checks at
the frame's start that the frame runs with FULL at 0, and compares every
output pair with the bicubic base. Right after the frame starts it loads the
full-load weights for the next frame into the inactive bank: 96 APB writes,
eight words for each of six rows of each weight SRAM, where every eighth word
writes its row. The window opens on the frame's first pixel and lasts 7,000
cycles (``+window_frame=1 +window_row=0 +window_offset=0
+window_cycles=7000``), so the window module needed no new plusarg.

The interface document keeps the frame in flight until four line periods after
the first pixel of its last row, 8,352 edges after its first pixel, so the
whole window runs bicubic-only inside the frame. Counted from the frame's
first pixel:

============================== =======================
event                          edges
============================== =======================
input pixels (rows 0 to 5)     0 to 5,400
output pairs                   3,425 on
APB weight writes completed    67 to 6,839
weight SRAM row writes         526 to 6,799
MODE and FRAME_SIZE shadow     6,910 and 6,981
writes for the next frame
============================== =======================

These edges come from a probe bound into an RTL run of the same stimulus with
the same testbench, which was not kept. The netlist run opened the window at 1,186.447 ns, the
probe's edge of the frame's first pixel.

SRAM enables
~~~~~~~~~~~~

Enabled edges, with writes in parentheses, over the 6,999 edges of the window:

======================== ===============
SRAM                     bicubic_load
======================== ===============
u_row_store.u_rows0      614 (96)
u_row_store.u_rows1      571 (96)
u_feature_store (all 4)  0
u_output_store.u_even    546 (290)
u_output_store.u_odd     540 (290)
u_weight_store.u_w0      6 (6)
u_weight_store.u_w1      6 (6)
======================== ===============

::

    bicubic  bicubic            weight writes 0 (u_w0 0, u_w1 0), other weight enables 0
    load     bicubic_load       weight writes 12 (u_w0 6, u_w1 6), other weight enables 0
    PASS sram enables

The check judges the new window (mode ``load``) by the bicubic-only rules and
also requires at least one weight write in it. Every weight SRAM enable was a
write, none was unknown, and no feature SRAM was enabled, also during the
64-cycle network drain at the frame start. In the waveform the weight clock
gate's output rose on 362 edges of the window (the drain and the APB weight
requests) and the network gate's on 65, all in the drain after the frame
start. Those two counts were taken by hand and are not part of the check.

Power
~~~~~

::

    mode     window               weight  cells_mW   leak_mW   sram_mW  pins_% unknown_%  full_%
    bicubic  bicubic.vcd             max     7.315     0.337    14.095   100.0       3.8    29.6
    bicubic  bicubic_load.vcd        max     6.785     0.268    14.536   100.0      38.4    27.5
    PASS bicubic  standard cells 7.315 mW (leakage 0.337 mW), 29.6 % of full load, limit 35 %, from bicubic.vcd

The new window draws less than the frame-5 window, so bicubic-only is still
judged on bicubic.vcd. The new window averages over line blanking and over the
first 3,425 edges, which have no output, and 38.4% of its net bits are
unknown, because it starts 1.2 us after reset. At its end the unknown bits
that a named unit drives lie in the MAC array (2,151 of 4,804), the feature
store (1,147 of 1,183), the weight store's read data (512 of 770), the output
store (238), the requantizer (197) and the row store (78). Those units sit
behind the network and weight clock gates, which stay closed in bicubic-only
mode apart from the drain and the weight writes, so the unknown bits mainly
lower the leakage (0.268 against 0.337 mW). With that difference added the
window would still be under the frame-5 window.

Failing inputs and durations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ====================================== =================================
check           damaged input                          outcome
=============== ====================================== =================================
power ratio     bicubic-only window given as the       idle 29.6%, over 12%
                second idle window
SRAM enables    full-load active window as idle        all ten SRAMs enabled, fail
SRAM enables    full-load active window as the load    feature SRAMs enabled, 6,000
                window                                 weight enables without a write,
                                                       no weight write, fail
SRAM enables    frame-5 bicubic-only window as the     no weight write, fail
                load window
=============== ====================================== =================================

``make -j1 power-ratio sram-enables`` took 16.3 minutes with all six windows
simulated again, because the testbench had changed, on a machine with a load
of about 7 from other work. The new window's simulation took 1.7 minutes and
wrote 188 MB, its scan 0.7 minutes, and the power analysis of the six windows
4.2 minutes. ``power-ratio-bad`` took 4.1 minutes and ``sram-enables-bad``
under a second. A first run straddled a testbench commit (its full-load active
window was compiled with the testbench of commit e769f91), so it was run
again whole. Both gave the same figures.

Not checked
~~~~~~~~~~~

- The window's power rests on 38.4% unknown net bits, so it is a low estimate.
- Only the weight load of the bicubic run is windowed. The bicubic-only load
  of ``weights_idle``, which leaves some staging words from the row before, is
  not.
- Enables are still sampled at zero delay at the clk port's edges.

Release 1.1
-----------

The release run of release 1.1 (runs/release_1_1.rst) ran every own check on
the views of its build, one after another beside the sign-off command, with
the new ones of the release: the lockstep with release 1.0, the COMMIT race
and the gate enables of the four-state run.

==================== ========================================= ===============
check                limit                                     release 1.1
==================== ========================================= ===============
scan shift           every bit, every chain                    pass, 9,334
                                                               flops on 16
                                                               chains
four-state           no unknown control output, no unknown     pass, 127 gates
                     gate enable                               sampled
power ratio, idle    12% of full load                          5.3% (0.84 mW)
power ratio,         35% of full load                          22.7% (3.61 mW)
bicubic-only
SRAM enables         none in idle, none of the six in          pass
                     bicubic-only but weight writes
SLVT share           28% of cells                              2.14%
utilization          at most 52% of the frozen core            51.31%
views read-back      hand-off within 1 ps of the block or      pass
                     below, model within 10 ps
lockstep             every port and listed bank equal to       pass, 11 runs
                     release 1.0 at every edge
COMMIT race          COMMIT set again after a write at the     pass, 123
                     take                                      trials
==================== ========================================= ===============

Every failing twin failed as it should. The power windows are those of
release 1.0. The unknown shares of release 1.1's windows are 1.3% and 2.6%
at full load, 2.5% in the bicubic window, 43.7% in the bicubic load window,
53.3% in the idle window from reset and 2.6% after a lost source.

Release 1.2 ECO, development build
----------------------------------

We ran every own check and its failing twin on a development build of the
output CRC ECO in build/eco, not on a release run. The build was release
1.1's final database with the ECO of that time (final.def with MD5
e0b3076b3af8ad0f20cd2a644674fbbf, views written at 19:43), and the patched
RTL and testbench in build/eco/src. The checks ran one after another at
four threads:

::

    make THREADS=4 eco-own-checks
    make THREADS=4 eco-own-checks-bad

The Makefile did not include mk/eco_checks.mk then, so both read a copy of
it with that one line added (it is included now). Every check passed and
every twin failed:

==================== ======================================= =================== ===============
check                limit                                   ECO build           release 1.1
==================== ======================================= =================== ===============
scan shift           every bit, every chain                  pass, 9,429 flops   9,334 flops
                                                             on 16 chains
four-state           no unknown control output, no unknown   pass, 128 gates     127 gates
                     gate enable, CRC gate sampled           sampled
power ratio, idle    12% of full load and 0.90 mW            5.3% (0.858 mW)     5.3% (0.836 mW)
power ratio,         35% of full load and 3.91 mW            23.3% (3.744 mW)    22.7% (3.610 mW)
bicubic-only
full load            16.37 mW                                16.037 mW           15.870 mW
SRAM enables         none in idle, none of the six in        pass                pass
                     bicubic-only but weight writes
SLVT share           28% of cells                            2.47%               2.14%
utilization          52% of the frozen core, final DEF       52.46%              52.31%
views read-back      hand-off within 1 ps of the block or    pass                pass
                     below, model within 10 ps
==================== ======================================= =================== ===============

The release 1.1 column comes from its release run and from the power ratio
run again on its windows with the new bounds, which gave the same figures.
Its utilization is read from its final DEF here, as the ECO's is, so it
differs from the 51.31% of its floorplan.

Scan shift
~~~~~~~~~~

The CRC unit's segments of 46 and 47 flops joined chains 11 and 15, and the
two new select flops of ``regs`` joined chain 13. Chain 0 holds the 96 pclk
flops, and every chain shifted with no wrong bit:

=========== ==========================
chains      length
=========== ==========================
1, 8        615
2 to 7, 9,  616
10, 12, 14
13          618
11          662
15          663
=========== ==========================

The longest chain is 1.08 times the shortest.

Four-state run
~~~~~~~~~~~~~~

The run read the patched RTL with ``+min_gates=128
+expect_gate=u_output_crc.u_gate_crc +read_crc``. The bench then needs all
128 gates sampled, counts the samples of the CRC gate's enable, and reads
OUTPUT_CRC and OUTPUT_FRAMES before each group of random reads, so that 24
reads are judged at their end instead of 18. Seeds 1 to 3 passed::

    clock gate enables: 128 gates sampled, 455540 samples, 0 unknown
    clock gate u_output_crc.u_gate_crc: 5730 samples, 0 unknown
    OUTPUT_CRC and OUTPUT_FRAMES read 6 times

Seeds 2 and 3 sampled the CRC gate 5,878 and 6,325 times, none unknown.

Power ratios
~~~~~~~~~~~~

The windows are those of release 1.1, on the ECO netlist with the patched
testbench, and every run ended with ``BENCH PASS``::

    full     standard cells 16.037 mW (leakage 0.206 mW), weighted mean
    PASS full     standard cells 16.037 mW, limit 16.37 mW
    PASS bicubic  standard cells 3.744 mW (leakage 0.245 mW), 23.3 % of full load, limit 35 %, from bicubic.vcd
    PASS bicubic  standard cells 3.744 mW, limit 3.91 mW
    PASS idle     standard cells 0.858 mW (leakage 0.264 mW), 5.3 % of full load, limit 12 %, from idle_lost.vcd
    PASS idle     standard cells 0.858 mW, limit 0.90 mW

Full load rose by 0.167 mW, bicubic-only by 0.134 mW and idle after a lost
source by 0.022 mW, mostly leakage (0.264 against 0.242 mW). The idle window
from reset gave 0.813 mW (5.1%). Every SRAM enable count equals that of
release 1.1, and the unknown shares of the windows are the same or 0.1 points
lower.

Clock report
~~~~~~~~~~~~

The report ran on build/eco/final.odb with ``CLOCK_BANKS=u_output_crc.u_gate_crc``.
The CRC gate's registers arrive about 9 ps before the output registers that
they sample:

=============== ====== ===== ======== ===== ====== ======
registers (ps)  corner sinks earliest mean  latest spread
=============== ====== ===== ======== ===== ====== ======
vout_*          SS     23    454.3    458.5 460.6  6.3
u_gate_crc      SS     93    447.6    449.9 453.5  5.9
vout_*          FF     23    247.2    254.5 256.5  9.3
u_gate_crc      FF     93    242.9    244.6 246.3  3.4
=============== ====== ===== ======== ===== ====== ======

The video bank grew from 1,929 to 2,022 sinks and the free bank from 684 to
686. The clk port registers stay 24.5 ps (SS) and 12.2 ps (FF) from the mean
arrival, against 24.4 and 12.1 ps before.

Failing inputs
~~~~~~~~~~~~~~

================ ============================================= ============================================
check            damaged input                                 failing line
================ ============================================= ============================================
scan shift       SI of the middle flop of chain 5 tied low     ``FAIL chain 5 stops at net 1'b0 after 308
                                                               flops, which no cell drives``
scan shift       SE of the same flop tied low                  ``chain 5 ... 62 wrong``, ``SCAN FAIL``
scan shift       SI of ``u_output_crc.output_crc[2]`` tied     ``FAIL chain 11 stops at net 1'b0 after 382
                 low (281 of 662 on chain 11)                  flops, which no cell drives``
four-state       output store without the reset of             vout_valid, vout_sof and vout_eol unknown
                 send_active                                   from 74.096 ns, ``FOURSTATE FAIL``
four-state       ``crc[31]`` ORed into the CRC gate's enable   ``GATE ENABLE UNKNOWN ...u_gate_crc...``,
                                                               1,375 of 5,730 samples unknown
four-state       output_crc without its reset                  ``apb_prdata (read done): 24 samples, 1
                                                               unknown``
power ratio      bicubic-only window as the second idle        ``FAIL idle ... 23.3 % of full load, limit
                 window                                        12 %`` and ``FAIL idle ... 3.744 mW, limit
                                                               0.90 mW``
power ratio      full load from its active part alone, and     ``FAIL full ... 17.799 mW, limit 16.37 mW``
                 the blanking window as bicubic-only           and ``FAIL bicubic ... 3.976 mW, limit 3.91
                                                               mW``, both ratios passing
SRAM enables     full-load window as idle, as the load         ``FAIL sram enables: 10 SRAM windows out of
                 window, and the frame-5 window as the load    bounds``, then 6 and 1, then 0 and 1
                 window
SLVT share       every RVT cell of the ECO's DEF made SLVT     ``FAIL slvt share: 89.67 % of cells``
utilization      INVx1 and BUFx2 made INVx13                   ``FAIL utilization: 53.97 % of the frozen
                                                               core``
utilization      first row of the ECO's DEF removed            ``FAIL utilization: core 308.772 x 231.390
                                                               um, frozen outline 308.772 x 231.660 um``
clock report     release 1.1's final database in place of      ``no register is clocked through
                 the ECO's                                     u_output_crc.u_gate_crc``
views read-back  vin_sof pin taken out of the LEF              ``abstract: FAIL port vin_sof has no pin``
views read-back  fast Liberty file cut at 100,000 bytes        ``blondin_sr_fast.lib line 2724, syntax
                                                               error``
================ ============================================= ============================================

Durations
~~~~~~~~~

``eco-own-checks`` took 25.4 minutes: 4 s for the scan shift, 1 s for the
four-state run, 13.2 minutes for the power ratio with all six windows
simulated, 7.9 minutes for the SRAM enables, 1 s each for the SLVT share and
utilization, 16 s for the clock report and 3.9 minutes for the views
read-back. The SRAM enable check simulated the windows again, because the
ECO patch gained its testbench part during the run and make copied the
sources again. We then ran ``eco-power-ratio`` once more on those windows
(3.3 minutes), and it gave the same figures to the last digit.
``eco-own-checks-bad`` took 4.3 minutes, 3.6 of them for the power ratio
twin. The twin of the bounds in mW was added after that run, and
``eco-power-ratio-bad`` with both twins then took 14.5 minutes, because the
ECO was built again while it ran (see below) and its second twin simulated
every window again.

Rebuilt ECO
~~~~~~~~~~~

The ECO was built again at 20:21, while the twins ran (final.def with MD5
49fcc1ca05fefc43fe345abd9d8a4858, 11 more cells). The twin of the bounds in mW
ran on that build, and we ran ``make THREADS=4 eco-own-checks`` once more on
it. Every check passed again in 8.5 minutes, since the twin had already
simulated the power windows:

==================== ==========================================
check                rebuilt ECO
==================== ==========================================
scan shift           pass, the same chains
four-state           pass, the same counts
power ratio, idle    5.3% (0.858 mW)
power ratio,         23.3% (3.745 mW)
bicubic-only
full load            16.039 mW
SRAM enables         pass, the same counts
SLVT share           2.47% (1,167 of 47,204)
utilization          52.46%
clock report         CRC registers 8.5 ps (SS) and 9.9 ps (FF)
                     before the output registers
views read-back      pass
==================== ==========================================

The other twins were not run again on this build.

Not checked
~~~~~~~~~~~

- This is a development build, so the figures are to be taken again on the
  ECO of the release run.
- The utilization of a final DEF includes the clock tree, hold and ECO
  cells, which the floorplan figure does not. The ECO's 52.46% is 0.04
  points under the check's bound of 52.5%. The outline itself is proved by
  the core size, which equals the frozen one.
- The clock report shows the CRC registers' arrival but judges no bound of
  its own. The port register bound is sign-off's.

Release 1.3
-----------

Release 1.3 adds three own checks, each with a failing twin, and changes two:

- ``hold-cells`` classes every hold cell of the final netlist by the endpoint
  it feeds (scan input, other flop D, crossing, SRAM input, output port) and
  fails above 3,510 cells or on a cell it cannot class. Its twin adds hold
  cells on scan inputs until the count is one over, and hangs one hold cell
  on nothing; both must fail.
- ``check-floorplan-final`` runs the floorplan check on the final DEF, whose
  chains were stitched again after the clock tree and whose lead repeaters
  stand. With the spare rules it holds the islands to the 50 um pitch over
  every logic cell, their kits, the 2% share, their ties, their keep-outs
  and the chains. Its twin is the floorplan check's damaged case on the
  final DEF.
- ``abstract-compare`` holds the abstract to release 1.2's (doc/integration.rst,
  Abstract against release 1.2), with four damaged copies as its twin.
- ``scan-shift`` counts spare flops apart, and its twin adds a spare flop on
  a chain and a scan flop taken off one.
- ``power-ratio`` holds full load to 16.04 mW, idle to 0.90 mW and
  bicubic-only to 3.91 mW beside the specification's ratios.
- ``views-check`` compares all four models and fails on a port more than
  10 ps off the block or a scan port without a path in shift mode.

On the candidate build cand6, whose final DEF the release run rebuilt byte
for byte, ``make own-check-steps`` with the final views gave:

===================== ========== =====================================================
check                 verdict    figure
===================== ========== =====================================================
scan-shift            pass       16 chains, 96 and 605 to 638 flops, 75 spare flops off
fourstate             pass
power-ratio           FAIL       full 16.038 mW, bicubic 3.715 mW (23.2%), idle
                                 1.028 mW (6.4%) against 0.90 mW
sram-enables          pass
slvt-share            pass       5.59%
utilization           pass       51.44% at the floorplan, 52.39% on the final DEF
clock-report          pass
hold-cells            pass       3,141
check-floorplan-final pass       27 rules, 707 spares (1.57%) in 37 islands
views-check           pass       0.01 ps hand-off to block, 5.5 ps model to netlist
abstract-compare      pass       162 pins, 311 shapes
gating-lockstep       pass       12 runs
commit-race           pass
===================== ========== =====================================================

The twins ran in the release run (runs/release_1_3.rst).

Release 1.3 with leakage recovery
---------------------------------

The leakage recovery stage adds one failing twin, ``vt-recovery-bad``, which
runs the stage on the ECO database with every cell of the twenty worst setup
paths put in RVT beforehand and must see it fail without writing a database.
On the candidate build cand9 (setup floor 75 ps), ``make own-check-steps``
with the final views gave:

===================== ========== =====================================================
check                 verdict    figure
===================== ========== =====================================================
scan-shift            pass       16 chains, 96 and 613 to 640 flops, 75 spare flops off
fourstate             pass
power-ratio           pass       full 15.632 mW, bicubic 3.483 mW (22.3%), idle
                                 0.831 mW (5.3%) after a lost source
sram-enables          pass
slvt-share            pass       1.90%
utilization           pass       51.44% at the floorplan
clock-report          pass
hold-cells            pass       3,141
check-floorplan-final pass       707 spares (1.57%) in 37 islands
views-check           pass       0.01 ps hand-off to block, 8.5 ps model to netlist
abstract-compare      pass       162 pins, 311 shapes
gating-lockstep       pass       12 runs
commit-race           pass
===================== ========== =====================================================

Every twin failed as it must. The recovery's twin put 130 cells in RVT and
ended with the worst setup path at -190 ps:

::

    vt recovery: 5079 cells swapped, worst setup -190.00 ps, worst hold 14.57 ps
    vt recovery: FAIL the block misses a floor in round 1 of putting swapped cells back

The models now sit up to 8.5 ps under the netlist at vin_eol setup, against
5.5 ps before the recovery, within the check's 10 ps.
