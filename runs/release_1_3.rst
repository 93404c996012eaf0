Release 1.3
===========

Release 1.3 is commit 6d8e490: the folded RTL of release 1.2, rebuilt from
synthesis with the shorter clock tree, the scan chains stitched again after
the tree, the spare islands, the frozen pins and the leakage recovery after
the timing ECO (runs/tapeout_rebuild.rst), the hand-off views of both modes,
and runs/signoff.csv as recorded by the whole sign-off run of the candidate
build cand9 before it.

Run
---

A fresh clone of 6d8e490 in a folder beside the project, with build/ a link
to an empty folder holding only release 1.2's abstract (built from tag v1.2
as doc/integration.rst shows), ran ``make signoff RELEASE=1`` with an empty
HOME. It built the block from synthesis to GDS with its timing ECO, leakage
recovery and views in 859 s. Its ECO database's DEF equals byte for byte the
final DEF of the first release 1.3 run (commit 3217746), and its final DEF
equals byte for byte that of cand9, which the record run read. The sign-off
command then ran with ``--release`` beside the own checks. A clean clone of
the same commit passed ``.ci/run`` beside it in 333 s at three threads.

The last lines of the sign-off command's report:

::

    PASS  mutants      2 of 2 items passed, 1793 s
    PASS  drc          3 of 3 items passed, 2240 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS blondin_sr: 30 passed; not applicable: frozen, antenna, levels, faults

The report gives the verdict PASS with the release bars set and nothing not
run. Its goals are the locked limits' four and release 1.3's nine:

====================================== ============ ==================
goal                                   bar          release run
====================================== ============ ==================
setup at SS, func                      +35 ps       +70.8 ps
setup at SS, shift                     +35 ps       +523.9 ps
hold at FF, both modes                 +10 ps       +14.3 ps
mean clock latency at SS               0.427 ns     0.418 ns
clock power                            3.69 mW      3.44 mW
clock pin slew at TT                   54 ps        34.0 ps
standard-cell power                    12.86 mW     12.52 mW
drop, worse rail                       2.2%         0.89%
====================================== ============ ==================

The table that ends ``make signoff``:

::

    step                 start    seconds   cpu s  verdict
    block                09:23:45     859    2399  pass
    signoff-run          09:38:04    2246   17678  pass
    scan-shift           09:38:04       4       7  pass
    fourstate            09:38:08       1       2  pass
    power-ratio          09:38:09     836    2348  pass
    sram-enables         09:52:05       0       0  pass
    slvt-share           09:52:06       0       1  pass
    utilization          09:52:06       1       0  pass
    clock-report         09:52:07      33      58  pass
    hold-cells           09:52:40       8       7  pass
    check-floorplan-final 09:52:48       4       4  pass
    views-check          09:52:52     633    1547  pass
    abstract-compare     10:03:25       0       0  pass
    gating-lockstep      10:03:25      19     158  pass
    commit-race          10:03:44       1       4  pass
    own-checks-bad       10:03:45     222     239  pass
    hold-cells-bad       10:07:27      19      19  pass
    check-floorplan-final-bad 10:07:46       6       6  pass
    views-check-bad      10:07:52    1117    2762  pass
    abstract-compare-bad 10:26:29       1       0  pass
    gating-lockstep-bad  10:26:30       4      17  pass
    commit-race-bad      10:26:34       0       1  pass
    vt-recovery-bad      10:26:34     144     181  pass
    make signoff took 65 min 13 s

Every own check passed, and every failing twin failed as it must. The power
ratio:

::

    PASS full     standard cells 15.632 mW, limit 16.04 mW
    PASS bicubic  standard cells 3.483 mW (leakage 0.194 mW), 22.3 % of full load, limit 35 %, from bicubic.vcd
    PASS bicubic  standard cells 3.483 mW, limit 3.91 mW
    PASS idle     standard cells 0.831 mW (leakage 0.205 mW), 5.3 % of full load, limit 12 %, from idle_lost.vcd
    PASS idle     standard cells 0.831 mW, limit 0.90 mW

The other own checks' figures:

- hold cells 3,141 (scan input 981, other flop D 1,325, crossing 484, SRAM
  input 121, output port 230), against 3,510;
- floorplan check on the final DEF: 27 rules, 707 spare cells (1.57%) in 37
  islands, every logic cell within 32.8 um of one;
- views read-back: hand-off constraints within 0.01 ps of the block at every
  port in both modes and at both corners, models within 8.5 ps of the
  netlist (vin_eol setup at SS), 128 of 128 scan port checks constrained in
  shift mode;
- abstract: outline, 162 pins in order and 311 shapes equal to release
  1.2's;
- SLVT share 1.90%, utilization 51.44% at the floorplan, idle from reset
  0.786 mW.

Not run: an LVS at a next level, SoC-level timing with the views, scan
capture, and the cut-line repair that the spare islands are sized for.

First declaration
-----------------

Release 1.3 was first declared at commit 3217746. A clean clone of it ran
``make signoff RELEASE=1`` in 64 min 56 s. The sign-off command passed with
the release bars (30 passed, goals 13 of 13, record 19 of 19: setup +107.5 ps
in func and +547.3 ps in shift, hold +14.3 ps, latency 0.418 ns, clock power
3.44 mW, slew 34.0 ps, standard cells 12.83 mW, drop 0.89%). Every own check
and twin passed but the power ratio, which failed on its idle bar alone:

::

    PASS idle     standard cells 1.028 mW (leakage 0.396 mW), 6.4 % of full load, limit 12 %, from idle_lost.vcd
    FAIL idle     standard cells 1.028 mW, limit 0.90 mW

The leakage recovery closed it (runs/tapeout_rebuild.rst, Idle power).
