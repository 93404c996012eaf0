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

Release run
-----------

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
input. Both twin steps were run again on the same build at 3a18134; their
result is in the README. A whole release run of 3a18134 was not made.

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
