Release 1.1
===========

Release 1.1 is commit 9ed1836: release 1.0's function with the bank clock
gates of doc/clock_gating.rst and the COMMIT fix, a new synthesis in the
fixed outline with a setup repair margin of 40 ps, the views read-back
timing the block as sign-off does, the lockstep and COMMIT race own checks,
and runs/signoff.csv as recorded by the whole run before it
(runs/power_recovery.rst).

Run
---

A fresh clone of 9ed1836 in a folder beside the project, with build/ a link
to an empty folder and an empty environment but for the tool paths, ran
``make signoff RELEASE=1``. It rebuilt the block from synthesis to GDS with
the ECO and the hand-off views in 167 s, then ran the sign-off command with
``--release`` beside the own checks. A clean clone of commit 6dfca22, which
changes only documents against 9ed1836, ran CI (``.ci/run`` with an empty
HOME and THREADS=3) at the same time, and passed in 408 s (runs/ci_time.rst).

The sign-off command's last lines:

::

    PASS  drc          3 of 3 items passed, 2016 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS blondin_sr: 30 passed; not applicable: frozen, antenna, levels, faults

The report gives the verdict PASS with the release bars set, and nothing not
run. The lock check compared the three locked files, the limits and the two
testbench files (3 of 3). The record check held all 16 recorded figures to
runs/signoff.csv, each equal to its recorded value but the die area, which
reads 73,883 against a recorded 73,884 (73,883.5 rounded), and found none
missing (18 items).

The table that ends ``make signoff``:

::

    step                 start    seconds   cpu s  verdict
    block                17:27:00     167     606  pass
    signoff-run          17:29:47    2021   15559  pass
    scan-shift           17:29:47       5       8  pass
    fourstate            17:29:52       1       2  pass
    power-ratio          17:29:53     843    2175  pass
    sram-enables         17:43:56       1       0  pass
    slvt-share           17:43:57       0       0  pass
    utilization          17:43:57       0       0  pass
    clock-report         17:43:57      14      37  pass
    views-check          17:44:11     219     373  pass
    gating-lockstep      17:47:50      13     102  pass
    commit-race          17:48:03       0       1  pass
    own-checks-bad       17:48:03     197     212  pass
    views-check-bad      17:51:20       1       0  pass
    gating-lockstep-bad  17:51:21       5      21  pass
    commit-race-bad      17:51:26       0       1  pass
    make signoff took 36 min 28 s

Figures
-------

Every figure equals that of the build of the same tree before the release
(runs/power_recovery.rst): the flow with pinned threads rebuilt the same
layout.

=========================================== ===================================
figure                                      release run
=========================================== ===================================
setup, SS                                   +58.8 ps (func), +422.6 ps (shift)
hold, FF, both modes                        +14.6 ps
power at full load                          33.31 mW, standard cells 12.78 mW
idle, bicubic-only (own windows)            0.84 mW (5.3%), 3.61 mW (22.7%)
SLVT share                                  2.14%
utilization at the floorplan                51.31% of the frozen core
=========================================== ===================================

The own checks' last lines:

::

    PASS bicubic  standard cells 3.610 mW (leakage 0.229 mW), 22.7 % of full load, limit 35 %, from bicubic.vcd
    PASS idle     standard cells 0.836 mW (leakage 0.242 mW), 5.3 % of full load, limit 12 %, from idle_lost.vcd
    PASS sram enables
    PASS slvt share: 2.14 % of cells, limit 28 %
    PASS utilization: 51.31 % of the frozen core, 52 % at RTL freeze

Not run here: the power breakdown (``make power-breakdown``), which is a
report and not a check, and the mutant analysis of tb/README.rst, which
used the mutant check of the RTL before the release.
