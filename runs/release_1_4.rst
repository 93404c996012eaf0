Release 1.4
===========

Release 1.4 is commit 17eb861: release 1.3's tree with the cut-line repair as
eco/cut_line.patch and the ECO script, both sign-off configurations, the own
checks of the ECO build and runs/signoff.csv with blondin_sr_eco's figures as
recorded by the whole sign-off run of the ECO build before it
(runs/eco_cut_line.rst).

Run
---

A fresh clone of 17eb861 in a folder beside the project, with build/ a link to
an empty folder, ran ``make signoff RELEASE=1`` with an empty HOME. It built
release 1.3 from synthesis to GDS with its views in 836 s. Its final DEF has
md5 0d48b380af4f9fad413eb03c25eff0ee, so ``eco-start-check`` passed, and the
ECO's final DEF equals byte for byte the one of the recorded run
(8f3b3e16e8972e7a89bd4d5924346809). The ECO with its GDS and views took 679
s, and release 1.2's abstract, built from commit cc3ecc2, 257 s. The sign-off
command then ran with ``--release`` on release 1.3's configuration and then on
release 1.4's, beside the own checks of both builds.

The last lines of the sign-off command's two reports:

::

    PASS  drc          3 of 3 items passed, 2245 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS blondin_sr: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  frozen       8 of 8 items passed, 298 s
    PASS  equiv        6 of 6 items passed, 852 s
    PASS  rtl          6 of 6 items passed, 977 s
    PASS  mutants      2 of 2 items passed, 1698 s
    PASS  drc          3 of 3 items passed, 2260 s
    PASS  goals        18 of 18 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS blondin_sr_eco: 31 passed; not applicable: antenna, levels, faults

Both reports give the verdict PASS with the release bars set and nothing not
run. blondin_sr keeps release 1.3's goals and its record, so release 1.3's
database passes unchanged. blondin_sr_eco's goals are the locked limits' four
and release 1.4's fourteen:

====================================== ============ ==================
goal                                   bar          release run
====================================== ============ ==================
setup at SS, func                      +35 ps       +66.4 ps
setup at SS, shift                     +35 ps       +523.9 ps
hold at FF, both modes                 +10 ps       +14.3 ps
cells added, removed, resized, moved   0            0, 0, 0, 0
nets routed again                      1,006        63
mean clock latency at SS               0.427 ns     0.418 ns
clock power                            3.50 mW      3.45 mW
clock pin slew at TT                   54 ps        34.0 ps
standard-cell power                    12.60 mW     12.52 mW
drop, worse rail                       2.2%         0.89%
====================================== ============ ==================

The mutant check of the ECO configuration caught 27 of 30 and 17 of 20. Its
six survivors are the known ones of tb/README.rst (queue count, output shift
gates, network hold, column gate, ``pixel1`` and the staging word gate), and
the one mutant drawn in the repair's logic (``|due_next`` stuck at 1) was
caught by ``shallow_shift``.

The table that ends ``make signoff``:

::

    step                 start    seconds   cpu s  verdict
    block                13:42:38     836    2347  pass
    eco-start-check      13:56:34       1       0  pass
    eco-block            13:56:35     679    1791  pass
    reference-abstract   14:07:54     257     884  pass
    signoff-run          14:12:11    2251   17457  pass
    eco-signoff-run      14:49:42    2267   17997  pass
    scan-shift           14:12:11       5       7  pass
    fourstate            14:12:16       1       3  pass
    power-ratio          14:12:17     864    2177  pass
    sram-enables         14:26:41       0       0  pass
    slvt-share           14:26:41       1       1  pass
    utilization          14:26:42       0       0  pass
    clock-report         14:26:43      34      57  pass
    hold-cells           14:27:17       7       7  pass
    check-floorplan-final 14:27:24       4       4  pass
    views-check          14:27:28     657    1479  pass
    abstract-compare     14:38:25       0       0  pass
    gating-lockstep      14:38:25      22     168  pass
    commit-race          14:38:47       1       3  pass
    own-checks-bad       14:38:48     228     242  pass
    hold-cells-bad       14:42:36      20      19  pass
    check-floorplan-final-bad 14:42:56       5       5  pass
    views-check-bad      14:43:01    1200    2718  pass
    abstract-compare-bad 15:03:01       1       0  pass
    gating-lockstep-bad  15:03:02       5      21  pass
    commit-race-bad      15:03:07       1       1  pass
    vt-recovery-bad      15:03:08     133     169  pass
    eco-own-checks       15:05:21    1423    3786  pass
    eco-own-checks-bad   15:29:04    1458    3164  pass
    make signoff took 130 min 44 s

Every own check of both builds passed, and every failing twin failed as it
must. The ECO build's own checks, inside ``eco-own-checks``:

::

    15:05:27 pass eco-scan-shift after 6 s
    15:05:28 pass eco-fourstate after 1 s
    15:17:25 pass eco-power-ratio after 717 s
    15:17:26 pass eco-sram-enables after 1 s
    15:17:26 pass eco-slvt-share after 0 s
    15:17:27 pass eco-utilization after 1 s
    15:17:58 pass eco-clock-report after 31 s
    15:18:05 pass eco-hold-cells after 7 s
    15:18:08 pass eco-check-floorplan-final after 3 s
    15:28:51 pass eco-views-check after 643 s
    15:28:51 pass eco-abstract-compare after 0 s
    15:29:03 pass eco-gating-lockstep after 12 s
    15:29:04 pass eco-commit-race after 1 s

and each of their twins under ``eco-own-checks-bad`` failed as it must. The
ECO build's power ratio against release 1.4's bounds:

::

    PASS full     standard cells 15.642 mW, limit 15.70 mW
    PASS bicubic  standard cells 3.493 mW (leakage 0.193 mW), 22.3 % of full load, limit 35 %, from bicubic.vcd
    PASS bicubic  standard cells 3.493 mW, limit 3.55 mW
    PASS idle     standard cells 0.831 mW (leakage 0.205 mW), 5.3 % of full load, limit 12 %, from idle_lost.vcd

The other own checks of the ECO build:

- scan shift: 9,429 of 9,429 scan flops on 16 chains, 0 of 73 unused spare
  flops on a chain, and the two spare flops in use, ``spare_ch2s0_dff0`` and
  ``spare_ch3s3_dff0``, off the chains;
- four-state run: ``fire_one`` and ``odd_ending`` never unknown after each of
  two core resets, in three seeds;
- clock report: the repair flops 43.9 and 44.7 ps after the mean of their
  leaves at SS (21.7 and 22.2 ps at FF), through the islands' clock buffers;
- hold cells 3,141 of at most 3,510, SLVT share 1.90%;
- floorplan check of the final DEF: all 28 rules, 36 spares in use with 2
  flops among them, 671 unused and still tied off;
- views read-back within 10 ps at every port in both modes, and the abstract
  equal to release 1.3's (outline, 162 pins in order, 311 shapes);
- the lockstep with release 1.0 on the eleven runs that keep release 1.3's
  line-period bound. ``lost_source`` and ``short_rows`` break that bound and
  are checked against the model by the bench instead.

Not run: scan capture, an LVS at a next level, and SoC-level timing with the
views.
