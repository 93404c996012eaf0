Release 2.1 run
===============

Release 2.1 repairs two faults of release 2.0 at the ports, in the RTL, on a
new database in release 2.0's outline, pins, pin order, macro places and M8/M9
grid.

Faults and fixes
----------------

- APB answer across a core reset. The reset cleared ``ack_rdata`` and
  ``ack_slverr`` while the bridge, which sees ``ack`` and ``rst_n`` through two
  ``pclk`` flops each, could still take the answer. A read whose access met the
  fall of ``rst_n`` then ended OKAY with 0. The answer bank has no reset now and
  loads only outside reset (commit 153f4d9). No other field that another clock
  takes under a synchronized qualifier is reset: the request fields are held in
  ``pclk`` without a reset, and ``busy`` and ``irq_level`` cross as synchronized
  levels.
- Output line schedule. Line ``2r+1`` followed line ``2r`` by ``floor(P/2)``,
  with ``P`` measured at row ``r+3``, whatever came next. Each odd line now has
  a deadline 242 cycles after the row start that arms the next row, and its
  start is decided a cycle ahead into ``odd_go`` (commits 153f4d9 and 6748897).

The testbench follows the new schedule and has two new runs (commit 93db24c,
tb/README.rst):

- ``reset_read`` failed on release 2.0's RTL with ``read of 000 with rst_n
  falling 19.5 ns after its setup phase: PSLVERR 0 data 00000000``. On the
  repaired RTL 39 reads of each register were refused and 22 returned the value.
- ``late_lines`` failed on release 2.0's RTL with ``line 1 pair 0: expected
  valid 1 sof 0 eol 0 data 7a5ba (442, 489), seen 0 0 0 00000 (0, 0)``, and
  passes on the repaired RTL.

All fourteen runs passed in the simulator at both periods, and sign-off's bench
check passed at both periods, with coverage and mutants at the standard period
(the same six survivors). The old testbench's vout trace of every run at
constant line periods (workload, bicubic, idle, weight loads, both resets,
stream errors, regs, shallow_shift, small_frames) was the same, line for line,
on release 2.0's RTL and on the repaired RTL. The lockstep with release 1.0
compares ``u_regs.ack_rdata`` only while ``ack`` is high now, because the bank
is unknown until its first load.

Layout
------

The flow at eight threads took the RTL from synthesis to the final database in
about five minutes (r21 in runs/runs.csv). The leakage recovery stopped at its
floor (worst setup +40.0 ps by the flow's timer, hold +13.8 ps), and 53% of the
core area holds cells after repair by the flow's count.

First release run
-----------------

A fresh clone of 61b9ac1 beside the project, build/ linked to an empty folder,
ran ``make signoff RELEASE=1`` with an empty HOME in 52 min 38 s. The block
took 382 s, sign-off with ``--release`` 1,426 s at the standard grade and
1,350 s at the fast grade::

    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS blondin_sr: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS blondin_sr_fast: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check and twin passed but ``views-check-bad`` and
``views-check-fast-bad``, so ``make signoff`` failed. Each twin's damaged views
did fail the read-back, with 380 failures in the gates case, but the twin
looked for ``scan_in[1]``, where release 2.0's chain order put the lost path,
and the new stitching puts it at ``scan_in[2]``. Commit 3a18134 takes any scan
input. Both twin steps were run again on the same build at 3a18134 and
passed (538 s and 531 s).

Release run of f1f4fff
----------------------

A fresh clone of f1f4fff (the last commit before the release was declared,
with 3a18134's twin and documents only beyond 61b9ac1) beside the project,
build/ linked to an empty folder under /var/cache, ran ``make signoff
RELEASE=1`` with an empty HOME in 61 min 48 s, and every step passed
(build/signoff-steps.txt)::

    step                 start    seconds   cpu s  verdict
    block                15:26:31     407    2515  pass
    signoff-run          15:33:19    1694   10269  pass
    fast-signoff-run     16:01:33    1606    9847  pass
    reference-abstract   15:33:19     584    1493  pass
    abstract-compare     15:43:03       0       0  pass
    abstract-compare-bad 15:43:03       0       0  pass
    views-check          15:43:03     387     940  pass
    views-check-bad      15:49:31     631    1691  pass
    views-check-fast     16:00:02     350     943  pass
    views-check-fast-bad 16:05:52     656    1757  pass
    scan-shift           15:33:19       3       4  pass
    fourstate            15:33:22       0       2  pass
    power-ratio          15:33:23     455    1260  pass
    sram-enables         15:40:58       1       0  pass
    slvt-share           15:40:59       0       0  pass
    utilization          15:40:59       0       0  pass
    clock-report         15:40:59      23      35  pass
    hold-cells           15:41:22       3       3  pass
    check-floorplan-final 15:41:25       2       1  pass
    gating-lockstep      15:41:27      10      75  pass
    commit-race          15:41:37       0       2  pass
    own-checks-bad       15:41:37     148     157  pass
    hold-cells-bad       15:44:05       8       7  pass
    check-floorplan-final-bad 15:44:13       3       4  pass
    gating-lockstep-bad  15:44:16       3      10  pass
    commit-race-bad      15:44:19       0       1  pass
    vt-recovery-bad      15:44:19     121     156  pass
    power-ratio-fast     15:46:20     446    1346  pass
    sram-enables-fast    15:53:46       1       0  pass
    drop-fast            15:53:47     100     105  pass
    power-ratio-fast-bad 15:55:27     121     127  pass
    sram-enables-fast-bad 15:57:28       1       0  pass
    drop-fast-bad        15:57:29      96     102  pass
    make signoff took 61 min 48 s

Sign-off's summaries::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS blondin_sr: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS blondin_sr_fast: 30 passed; not applicable: frozen, antenna, levels, faults

The layout is the same as in the run of 61b9ac1: every sign-off figure
(setup +0.174593 ns and +0.034303 ns, hold +0.013635 ns, standard cells
12.364 mW, 45,659 cells) and every own check's figure is the one of that run,
and the record step passed against runs/signoff.csv as recorded at 61b9ac1.
The run took nine minutes longer than the first, mostly in the two sign-off
runs, on another machine of the same kind. doc/layout.png was drawn from this
run's final DEF (``make picture``).

================= ============ ============
figure            release 2.0  release 2.1
================= ============ ============
setup, 701.46 ps  +30.0 ps     +34.3 ps
setup, 841.75 ps  +170.3 ps    +174.6 ps
hold, FF          +13.8 ps     +13.6 ps
clock latency     0.413 ns     0.393 ns
clock power       3.42 mW      3.23 mW
standard cells    12.71 mW     12.36 mW
hold cells        3,441        3,118
scan flops        9,431        9,460
================= ============ ============
