Release 1.2
===========

Release 1.2 is commit cc3ecc2: release 1.1's unchanged tree, with the output
frame CRC added by the functional ECO of runs/eco_output_crc.rst (the patch
in eco/, its full synthesis, the ECO script on release 1.1's final database,
its own GDS and views), the twelve-run testbench, every own check on both
builds and runs/signoff.csv as recorded by the whole runs before it.

Run
---

A fresh clone of cc3ecc2 in a folder beside the project, with build/ a link
to an empty folder, ran ``make signoff RELEASE=1``. It built release 1.1's
block from synthesis to GDS with its timing ECO and views in 221 s, and
the ECO refused nothing:

::

    eco: build/blondin_sr/final.def is release 1.1's final DEF

so the unchanged tree still builds release 1.1's final DEF byte for byte.
The release 1.2 ECO, its GDS and views followed in 123 s. The sign-off
command then ran with ``--release`` on release 1.1's configuration and then
on release 1.2's, beside the own checks of both builds. A clean clone of the
same commit had passed CI just before (``.ci/run`` with an empty HOME, 290
s, runs/ci_time.rst).

The last lines of release 1.1's configuration:

::

    PASS  mutants      2 of 2 items passed, 1722 s
    PASS  drc          3 of 3 items passed, 2240 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS blondin_sr: 30 passed; not applicable: frozen, antenna, levels, faults

and of release 1.2's:

::

    PASS  frozen       5 of 5 items passed, 314 s
    PASS  mutants      2 of 2 items passed, 1642 s
    PASS  drc          3 of 3 items passed, 2049 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS blondin_sr_eco: 31 passed; not applicable: antenna, levels, faults

Both reports give the verdict PASS with the release bars set, and nothing
not run. The goals of release 1.2 are the locked limits' four and its own
eight: setup at SS in both modes, hold at FF in both modes, no start cell
moved, nets routed again, standard-cell power and drop.

The table that ends ``make signoff``:

::

    step                 start    seconds   cpu s  verdict
    block                21:41:40     221     740  pass
    eco-block            21:45:21     123     350  pass
    signoff-run          21:47:24    2246   17465  pass
    eco-signoff-run      22:24:50    2056   16410  pass
    scan-shift           21:47:24       7      10  pass
    fourstate            21:47:31       1       4  pass
    power-ratio          21:47:32     783    2043  pass
    sram-enables         22:00:35       1       0  pass
    slvt-share           22:00:36       0       1  pass
    utilization          22:00:36       1       0  pass
    clock-report         22:00:37      24      50  pass
    views-check          22:01:01     283     450  pass
    gating-lockstep      22:05:44      18     144  pass
    commit-race          22:06:02       0       2  pass
    own-checks-bad       22:06:03     204     221  pass
    views-check-bad      22:09:27       1       0  pass
    gating-lockstep-bad  22:09:28       5      21  pass
    commit-race-bad      22:09:33       1       1  pass
    eco-scan-shift       22:09:34       6       9  pass
    eco-fourstate        22:09:40       1       3  pass
    eco-power-ratio      22:09:41     721    2065  pass
    eco-sram-enables     22:21:42       0       0  pass
    eco-slvt-share       22:21:42       1       1  pass
    eco-utilization      22:21:43       1       1  pass
    eco-clock-report     22:21:44      17      44  pass
    eco-views-check      22:22:01     251     428  pass
    eco-scan-shift-bad   22:26:12      11      13  pass
    eco-fourstate-bad    22:26:23       1       4  pass
    eco-power-ratio-bad  22:26:24     430     446  pass
    eco-sram-enables-bad 22:33:34       1       0  pass
    eco-slvt-share-bad   22:33:35       4       3  pass
    eco-utilization-bad  22:33:39       3       3  pass
    eco-clock-report-bad 22:33:42      18      44  pass
    eco-views-check-bad  22:34:00       1       1  pass
    make signoff took 77 min 26 s

Figures
-------

Every figure equals that of the recorded runs of the same tree: the flow
and the ECO, with pinned threads, rebuilt the same layouts.

=========================================== ================================== ===============================
figure                                      release 1.2                        release 1.1 (same run)
=========================================== ================================== ===============================
setup, SS                                   +66.2 ps (func), +425.5 ps (shift) +58.8 ps, +422.6 ps
hold, FF, both modes                        +14.6 ps                           +14.6 ps
cells after layout                          47,204                             46,429
start cells moved, resized; nets rerouted   0, 0; 890 of 52,267                
power at full load, sign-off                33.40 mW, standard cells 12.86 mW  33.31 mW, 12.78 mW
static drop at full load                    VDD 0.88%, VSS 0.81%               VDD 0.88%, VSS 0.81%
full load, power ratio                      16.04 mW                           15.87 mW
bicubic-only, own windows                   3.75 mW (23.3%)                    3.61 mW (22.7%)
idle, own windows                           0.86 mW (5.3%)                     0.84 mW (5.3%)
SLVT share                                  2.47%                              2.14%
utilization                                 52.46% of the frozen core (final)  51.31% (floorplan)
scan                                        9,429 flops on 16 chains           9,334 flops
four-state run                              128 gate enables known             127
mutants caught, coverage                    27/30, 16/20; 100%, 99.5%          27/30, 16/20; 100%, 99.5%
=========================================== ================================== ===============================

Not checked by the run: capture-mode patterns of either build, and LVS of
the hand-off netlists at a next level, as in release 1.1.
