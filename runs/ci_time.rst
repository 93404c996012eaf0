Time of a CI run
================

CI runs ``make ci`` on every landing, and should take about 20 minutes. To
see where the time goes, every step of ``make ci`` now prints when it starts
and how long it took, and the run ends with a table of its steps (commits
af0ad13 and f41ea5f). We measured in a fresh clone of the repository with an
empty HOME, as CI does (``git clone``, then ``.ci/run``), with THREADS=4
because other jobs shared the 15-core machine. The load figures are the
one-minute load average, sampled every 15 s during the run, and include the
run itself.

Where the time went
-------------------

Before the change, ``make ci`` ran its steps one after another. At commit
af0ad13 it took 740 s at a mean load of 11.5:

::

    step                 start    duration  verdict
    function-checks      11:36:09    370 s  pass
    model-test           11:42:19      1 s  pass
    synth                11:42:20     26 s  pass
    place                11:42:46     41 s  pass
    equivalence          11:43:27     28 s  pass
    early                11:43:55    269 s  pass
    check-floorplan      11:48:24      2 s  pass
    check-floorplan-bad  11:48:26      3 s  pass
    make ci took 740 s

Two steps took 86% of the run, and both are runs of the sign-off command:

- The function checks (lock, design, bench, coverage and mutants) took
  370 s. Building the testbench took about a minute, and the bench and
  coverage groups ended after 90 s. The mutant group then took each of its
  51 mutants through the testbench runs until one failed, four at a time,
  for 209 s, and ran its proofs for another 10 s. It ended at 367 s with
  46 caught, one proved equal and the four known survivors.
- The early checks took 269 s. The sign-off command exported the placed DEF
  (8 s), then timed both modes at three corners in six single-threaded
  sessions. With four jobs they ran in two waves of about a minute each.
  Two audit sessions (func and shift, SS) then took 136 s on one thread
  each.

Synthesis, placement and the equivalence check took 95 s together. Nothing
in the run was computed twice. The placed netlist is written once, for the
equivalence check. The DEF export inside the early checks belongs to the
sign-off command.

The function checks need only the sources, and the flow needs neither their
results nor the model test. After placement, the equivalence check, the
early checks and the floorplan check each read the placement and nothing
else.

Change
------

``make ci`` now runs its steps in a make of its own with four jobs and
``-k`` (commit 1628186):

- The function checks and the model test start at once, beside synthesis.
- Placement follows synthesis. Then the equivalence check, the early checks
  and the floorplan check run side by side.
- The failing twin of the floorplan check follows the floorplan check,
  because both write the same log.
- A failed step stops only the steps that need its result. The table lists
  every step, and one that did not run counts as failed.
- The output of each command is printed whole when it ends
  (``--output-sync=line``), so the logs of steps running together do not
  mix. The start and end lines of each step are printed at once.

At most three steps use their full thread count at the same time (the
function checks, the equivalence check and the early checks, for the half
minute of the equivalence check). ``.ci/run`` therefore sets THREADS=5
unless the environment gives another value, so that CI stays within 15
cores. No check was dropped or changed. The sign-off command runs the same
groups with the same mutant draw and coverage, the flow builds the same
placement, and the equivalence check reads the same netlist.

Results
-------

After the change, at commit f41ea5f, the run took 337 s at a mean load of
10.5. The machine's busy cores averaged 9.3, of which the run itself used
5.9 (1,995 s of processor time):

::

    step                 start    seconds   cpu s  verdict
    function-checks      12:03:24     337    1227  pass
    model-test           12:03:24       1       1  pass
    synth                12:03:24      18      28  pass
    place                12:03:42      30      85  pass
    equivalence          12:04:12      28      53  pass
    early                12:04:12     244     597  pass
    check-floorplan      12:04:12       3       2  pass
    check-floorplan-bad  12:04:15       2       2  pass
    make ci took 337 s

The load changed a lot while we measured, so we ran each version twice:

====================== ========= ========== ========== ===============
run                    commit    mean load  make ci    longest step
====================== ========= ========== ========== ===============
one step at a time     af0ad13   11.5       740 s      function, 370 s
one step at a time     af0ad13   22.0       851 s      function, 469 s
side by side           1628186   25.2       490 s      function, 490 s
side by side           f41ea5f   10.5       337 s      function, 337 s
====================== ========= ========== ========== ===============

At about the same load, the run went from 740 s to 337 s. On the busier
machine it went from 851 s to 490 s. Commit f41ea5f only fixed the processor
time column, which read zero at 1628186.

Step times per run:

==================== ======== ======== ======== ========
step (s)             af0ad13  af0ad13  1628186  f41ea5f
==================== ======== ======== ======== ========
function-checks      370      469      490      337
model-test           1        1        2        1
synth                26       20       28       18
place                41       39       69       30
equivalence          28       31       64       28
early                269      285      361      244
check-floorplan      2        3        5        3
check-floorplan-bad  3        2        4        2
whole run            740      851      490      337
==================== ======== ======== ======== ========

The function checks now set the length of a run. The flow beside them
(synthesis, placement, then the early checks) took 292 s in the last run.

At five threads
---------------

A clean clone of commit 0df0925 then ran ``.ci/run`` as CI does, with an
empty HOME and its default of THREADS=5, beside a whole ``make signoff`` on
the same machine. It passed in 354 s:

::

    step                 start    seconds   cpu s  verdict
    function-checks      13:14:36     327    1267  pass
    model-test           13:14:36       1       1  pass
    synth                13:14:36      22      30  pass
    place                13:14:58      74      99  pass
    equivalence          13:16:12      37      55  pass
    early                13:16:12     257     596  pass
    check-floorplan      13:16:12       3       2  pass
    check-floorplan-bad  13:16:15       4       2  pass
    make ci took 353 s

Release 1.1
-----------

Release 1.1 added the lockstep with release 1.0 and the COMMIT race, each
with its failing twin, beside the function checks. A clean clone of commit
6dfca22 ran ``.ci/run`` with an empty HOME and THREADS=3, beside the whole
``make signoff RELEASE=1`` of the release. It passed in 408 s:

::

    step                 start    seconds   cpu s  verdict
    function-checks      17:31:46     295     603  pass
    model-test           17:31:46       2       1  pass
    gating-lockstep      17:31:46      20     105  pass
    gating-lockstep-bad  17:31:46      10      15  pass
    commit-race          17:31:48       2       1  pass
    commit-race-bad      17:31:50       1       1  pass
    synth                17:31:51      30      26  pass
    place                17:32:21      45      76  pass
    equivalence          17:33:06      36      45  pass
    early                17:33:06     328     470  pass
    check-floorplan      17:33:06       3       1  pass
    check-floorplan-bad  17:33:09       3       1  pass
    make ci took 408 s

The four new steps take 33 s of the 408 and end before synthesis does.

Release 1.2 testbench in CI
---------------------------

From release 1.2 CI also applies eco/output_crc.patch to a copy of rtl/ and
tb/ and runs the sign-off bench check of the patched design (``eco-bench``,
all twelve runs of the patched testbench). A clean clone of commit cc3ecc2,
run by .ci/run with an empty HOME and CI's five threads, beside no other
job:

::

    step                 start    seconds   cpu s  verdict
    function-checks      21:36:05     177     692  pass
    model-test           21:36:05       2       1  pass
    gating-lockstep      21:36:05      20     157  pass
    gating-lockstep-bad  21:36:05       9      20  pass
    commit-race          21:36:07       1       2  pass
    commit-race-bad      21:36:08       2       1  pass
    eco-bench            21:36:10      65     143  pass
    synth                21:36:14      26      29  pass
    place                21:36:40      49      89  pass
    equivalence          21:37:29      27      51  pass
    early                21:37:29     206     503  pass
    check-floorplan      21:37:29       1       1  pass
    check-floorplan-bad  21:37:30       2       1  pass
    make ci took 290 s

The new step takes 65 s and ends before placement does. The lockstep now
covers twelve runs.

Release 1.3
-----------

The patched-bench step left CI with release 1.2's ECO, since the bench runs on
rtl/ itself. A clean clone of commit fc49e33 ran ``.ci/run`` with no HOME and
THREADS=3, beside the release run of release 1.3 on the same machine:

::

    function-checks      05:50:51     349     706  pass
    gating-lockstep      05:50:51      17     139  pass
    place                05:51:18      37      80  pass
    equivalence          05:51:56      43      48  pass
    early                05:51:56     404     504  pass
    make ci took 469 s

The early checks and the function checks, each on three threads, set the
time. An earlier clone (commit 95e079f) failed the lockstep, whose runs now
read the output CRC registers that release 1.0 answers with PSLVERR; the
lockstep leaves those reads out since commit bab6aab.

A clean clone of release 1.3's commit with the leakage recovery (6d8e490)
ran ``.ci/run`` at three threads beside that commit's release run and
passed in 333 s. The recovery comes after routing, so CI runs none of it:

::

    function-checks      09:23:53     246     653  pass
    synth                09:23:58      25      29  pass
    place                09:24:23      27      81  pass
    equivalence          09:24:50      24      48  pass
    early                09:24:50     276     457  pass
    make ci took 333 s

Release 1.4 adds the patched testbench (``eco-bench``), which applies
eco/cut_line.patch to a copy and runs all twelve bench runs on it beside the
other steps. A clean clone of commit 9195d63 ran ``.ci/run`` with an empty
HOME in 270 s at CI's own five threads, while a sign-off run of eight threads
shared the machine:

::

    function-checks      13:29:21     174     631  pass
    eco-bench            13:29:25      76     141  pass
    synth                13:29:30      25      25  pass
    place                13:29:55      41      71  pass
    early                13:30:36     195     473  pass
    make ci took 270 s

Release 2.0 replaces ``eco-bench`` with ``fast-bench``, the testbench at
the fast grade's period, and adds ``design-files`` with its twin. A clean
clone of commit c20b0aa ran ``.ci/run`` with an empty HOME in 461 s at four
threads, while two sign-off runs and the views of the release database
shared the machine:

::

    function-checks      19:24:38     442     841  pass
    fast-bench           19:24:38     112     156  pass
    design-files         19:24:38       0       0  pass
    gating-lockstep      19:24:39      24     127  pass
    synth                19:24:57      37      30  pass
    place                19:25:34      53      77  pass
    early                19:26:27     351     493  pass
    make ci took 460 s

Not measured
------------

- The runs of the tables above used THREADS=4. Only the run at five threads
  took CI's own setting.
- The early checks still time their six mode and corner sessions in two
  waves at four or five jobs.
- All four runs passed, so a failing step in the parallel run was seen only
  in a dry run (``make -n ci``, in which the floorplan check's failing twin
  fails because the dry check passes).
