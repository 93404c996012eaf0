Release 1.3
===========

Release 1.3 is commit 3217746: the folded RTL of release 1.2, rebuilt from
synthesis with the shorter clock tree, the scan chains stitched again after
the tree, the spare islands and the frozen pins (runs/tapeout_rebuild.rst),
the hand-off views of both modes, and runs/signoff.csv as recorded by the
whole sign-off run of the candidate build before it.

Run
---

A fresh clone of 3217746 in a folder beside the project, with build/ a link
to an empty folder holding only release 1.2's abstract (built from tag v1.2
as doc/integration.rst shows), ran ``make signoff RELEASE=1``. It built the
block from synthesis to GDS with its timing ECO and views in 766 s, and its
final DEF equals byte for byte that of the candidate build that the record
run read. The sign-off command then ran with ``--release`` beside the own
checks. A clean clone of a later commit with the same flow passed CI
(runs/ci_time.rst).

The last lines of the sign-off command's report:

::

    PASS  mutants      2 of 2 items passed, 1846 s
    PASS  drc          3 of 3 items passed, 2306 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS blondin_sr: 30 passed; not applicable: frozen, antenna, levels, faults

The report gives the verdict PASS with the release bars set and nothing not
run. Its goals are the locked limits' four and release 1.3's nine: setup at
SS in both modes (+107.5 ps in func, +547.3 ps in shift), hold at FF in both
modes (+14.3 ps), mean clock latency (0.418 ns), clock power (3.44 mW),
clock pin slew at TT (34.0 ps), standard-cell power (12.83 mW) and drop
(0.89%).

The table that ends ``make signoff``:

::

    step                 start    seconds   cpu s  verdict
    block                05:38:13     766    2385  pass
    signoff-run          05:50:59    2314   17508  pass
    scan-shift           05:50:59       8       6  pass
    fourstate            05:51:07       1       2  pass
    power-ratio          05:51:08    1060    2587  FAIL
    sram-enables         06:08:48       0       0  pass
    slvt-share           06:08:48       1       1  pass
    utilization          06:08:49       0       0  pass
    clock-report         06:08:49      36      63  pass
    hold-cells           06:09:25       8       8  pass
    check-floorplan-final 06:09:33       3       3  pass
    views-check          06:09:36     627    1601  pass
    abstract-compare     06:20:03       0       0  pass
    gating-lockstep      06:20:03      17     137  pass
    commit-race          06:20:20       1       2  pass
    own-checks-bad       06:20:21     197     213  pass
    hold-cells-bad       06:23:38      19      18  pass
    check-floorplan-final-bad 06:23:57       6       7  pass
    views-check-bad      06:24:03    1140    3020  pass
    abstract-compare-bad 06:43:03       0       0  pass
    gating-lockstep-bad  06:43:03       6      26  pass
    commit-race-bad      06:43:09       0       1  pass
    make signoff took 64 min 56 s

The power-ratio check failed on its idle bar alone:

::

    PASS full     standard cells 16.038 mW, limit 16.04 mW
    PASS bicubic  standard cells 3.715 mW, limit 3.91 mW
    PASS idle     standard cells 1.028 mW (leakage 0.396 mW), 6.4 % of full load, limit 12 %, from idle_lost.vcd
    FAIL idle     standard cells 1.028 mW, limit 0.90 mW

Its cause and the two attempts at it are in runs/tapeout_rebuild.rst, Idle
power, and the row stands in signoff/pending. Every other own check passed,
and every failing twin failed as it must. The own checks' figures:

- hold cells 3,141 (scan input 981, other flop D 1,325, crossing 484, SRAM
  input 121, output port 230), against 3,510;
- floorplan check on the final DEF: 27 rules, 707 spare cells (1.57%) in 37
  islands, every logic cell within 32.8 um of one;
- views read-back: hand-off constraints within 0.01 ps of the block at every
  port in both modes and at both corners, models within 5.5 ps of the
  netlist, 128 of 128 scan port checks constrained in shift mode;
- abstract: outline, 162 pins in order and 311 shapes equal to release
  1.2's;
- SLVT share 5.59%, utilization 51.44% at the floorplan, bicubic-only
  3.715 mW (23.2%), full load 16.038 mW.

Not run: an LVS at a next level, SoC-level timing with the views, scan
capture, and the cut-line repair that the spare islands are sized for.
