Release 2.0
===========

Release 2.0 is commit ef2a0e8: release 1.4's RTL and testbench in rtl/ and
tb/, the fast grade's constraints, the flow closed at 701.46 ps, both sign-off
configurations, the own checks at both grades and runs/signoff.csv with the
figures that sign-off recorded on the same database before it
(runs/fast_grade.rst, r20).

Run
---

A fresh clone of ef2a0e8 beside the project, with build/ a link to an empty
folder, ran ``make signoff RELEASE=1`` with an empty HOME.

It built the block from synthesis to GDS with the views of both grades in
716 s. Its final DEF equals byte for byte the one that sign-off recorded
(sha256 739a6da2...). The three lanes then ran side by side: the sign-off
command with ``--release`` on the standard configuration (3,181 s) and then on
the fast grade's (2,798 s), release 1.4's reference abstract from commit
17eb861 (987 s) with the abstract and views read-back at both grades, and the
other own checks with their twins. ``make signoff`` took 111 min 35 s and
every step passed.

The last lines of the sign-off command's two reports:

::

    PASS  drc          3 of 3 items passed, 3175 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS blondin_sr: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  drc          3 of 3 items passed, 2792 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS blondin_sr_fast: 30 passed; not applicable: frozen, antenna, levels, faults

Both reports give the verdict PASS with the release bars set, the lock
compared (3 of 3 and 2 of 2 locked files) and nothing not run. The fast
configuration reads the same locked limits with the fast grade's
constraints and design file. Its goals:

====================================== ============ ============ ============
goal                                   bar          standard     fast
====================================== ============ ============ ============
period                                 0.70146 ns                0.70146 ns
setup at SS, func                      +160, +20 ps +170.3 ps    +30.0 ps
setup at SS, shift                     +35 ps       +361.3 ps    +221.0 ps
hold at FF, both modes                 +10 ps       +13.8 ps     +13.8 ps
mean clock latency at SS               0.427 ns     0.413 ns     0.413 ns
clock power                            3.69 mW      3.42 mW
clock pin slew at TT                   54 ps        33.6 ps
standard-cell power                    13.8 mW      12.71 mW
static drop, worse rail                2.2%         0.89%        1.07%
====================================== ============ ============ ============

The mutant check caught 27 of 30 and 17 of 20 in both configurations. Its six
survivors are the known ones of tb/README.rst (queue count, output shift
gates, network hold, column gate, ``pixel1`` and the staging word gate), and
none is new in the output store.

The table that ends ``make signoff``:

::

    step                 start    seconds   cpu s  verdict
    block                21:19:05     716    4481  pass
    signoff-run          21:31:01    3181   18721  pass
    fast-signoff-run     22:24:02    2798   16904  pass
    reference-abstract   21:31:01     987    2437  pass
    abstract-compare     21:47:28       0       0  pass
    abstract-compare-bad 21:47:28       1       0  pass
    views-check          21:47:29     697    1644  pass
    views-check-bad      21:59:06    1336    3033  pass
    views-check-fast     22:21:22     663    1567  pass
    views-check-fast-bad 22:32:25    1081    2797  pass
    scan-shift           21:31:01       7       9  pass
    fourstate            21:31:08       1       3  pass
    power-ratio          21:31:09     765    2238  pass
    sram-enables         21:43:54       1       0  pass
    slvt-share           21:43:55       0       1  pass
    utilization          21:43:55       1       0  pass
    clock-report         21:43:56      40      57  pass
    hold-cells           21:44:36      10       9  pass
    check-floorplan-final 21:44:46       3       3  pass
    gating-lockstep      21:44:49      14     123  pass
    commit-race          21:45:03       1       2  pass
    own-checks-bad       21:45:04     218     237  pass
    hold-cells-bad       21:48:42      22      21  pass
    check-floorplan-final-bad 21:49:04      11      11  pass
    gating-lockstep-bad  21:49:15       6      20  pass
    commit-race-bad      21:49:21       1       1  pass
    vt-recovery-bad      21:49:22     269     328  pass
    power-ratio-fast     21:53:51     849    2576  pass
    sram-enables-fast    22:08:00       1       0  pass
    drop-fast            22:08:01     194     194  pass
    power-ratio-fast-bad 22:11:15     230     232  pass
    sram-enables-fast-bad 22:15:05       1       0  pass
    drop-fast-bad        22:15:06     209     206  pass
    make signoff took 111 min 35 s


A first clone, made under the build cache rather than beside the project,
ran the same command from 20:19 and was stopped at 21:19. Sign-off's lock
check found no lock to compare from that folder, so the
standard configuration passed with the lock not applicable (29 passed, goals
13 of 13, record 19 of 19), which falls short of a release. Its build wrote
the recorded final DEF byte for byte (sha256 739a6da2...), and every own
check and twin that ran in it passed. The fast configuration's run and the
fast grade's views read-back were stopped with it, and the whole run was
repeated from the clone above.
