Release 1.0
===========

Release 1.0 is commit 0df0925: the RTL with the line-start fix (fea8fc6), the
power grid with centred bumps and M9 bundles, the hand-off views with their
read-back, the power runs on the passing testbench with the SRAM-enable
check, and runs/signoff.csv as recorded by the whole run before it.

Run
---

A fresh clone of 0df0925, with build/ a link to an empty folder, ran
``make signoff RELEASE=1``. It rebuilt the block from synthesis to GDS with
the ECO and the hand-off views in 321 s, then ran the sign-off command with
``--release`` beside the own checks. A clean clone of the same commit ran CI
(``.ci/run`` with an empty HOME) at the same time, and passed in 354 s.

The sign-off command's last lines:

::

    PASS  drc          3 of 3 items passed, 2496 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS blondin_sr: 30 passed; not applicable: frozen, antenna, levels, faults

The report gives the verdict PASS with the release bars set, and nothing not
run. The lock check compared the locked limits (2 of 2), the record check
held all 18 figures to runs/signoff.csv, every one equal to the recorded
value.

The table that ends ``make signoff``:

::

    step                 start    seconds   cpu s  verdict
    block                13:14:32     321     823  pass
    signoff-run          13:19:53    2502   19681  pass
    scan-shift           13:19:53       5       8  pass
    fourstate            13:19:58       2       2  pass
    power-ratio          13:20:00    1068    3213  pass
    sram-enables         13:37:48       1       0  pass
    slvt-share           13:37:49       0       1  pass
    utilization          13:37:50       0       0  pass
    clock-report         13:37:50      19      49  pass
    views-check          13:38:09     124     217  pass
    own-checks-bad       13:40:13     242     258  pass
    views-check-bad      13:44:15       1       1  pass
    make signoff took 47 min 3 s

Figures
-------

=========================================== ===================================
figure                                      release run
=========================================== ===================================
setup, SS, both modes                       +60.0 ps (a clk to pclk crossing
                                            held to one clk period)
output setup, func, SS                      +200.1 ps (vout_valid)
hold, FF, both modes                        +15.0 ps
clk port registers from the mean, func, SS  15.6 ps (limit 42 ps)
static drop at full load                    VDD 0.82%, VSS 0.79%
power at full load                          41.25 mW, of which SRAMs 20.38 mW
die area                                    73,883 um2 (goal 73,884)
cells after layout                          49,040 (42,085 synthesized)
SLVT share                                  4.24%
idle over full load                         8.8% after a lost source, 8.5%
                                            from reset (limit 12%)
bicubic-only over full load                 29.6% (limit 35%)
SRAMs enabled                               none in either idle window, none of
                                            the feature and weight SRAMs in
                                            bicubic-only
utilization at the floorplan                51.99%
=========================================== ===================================

The own checks gave the same figures as on the working build of the same
layout (runs/own_checks.rst), and the sign-off figures equal those of the
recording run. Each failing twin failed as it must: a broken and an
unenabled scan chain, an output store without its sender reset, bicubic
activity judged as idle (29.6%), full-load activity judged as idle (all ten
SRAMs enabled), every RVT cell made SLVT (90.87%), oversized inverters at the
floorplan (53.74%), an abstract without a pin and a cut-off timing model.

Not run
-------

The models cover mission mode only, the LVS netlist was linked but not run
through LVS at a next level, and no capture-mode constraints or test
patterns exist. The drop and power figures rest on the specification's SRAM
estimates.
