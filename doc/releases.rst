Blondin-SR releases
===================

Every release of Blondin-SR is a commit whose clean checkout passed
``make signoff RELEASE=1``. Release 1.0 was the first signed-off database,
release 1.1 added the bank clock gates, release 1.2 the output frame CRC as a
functional ECO, release 1.3 was the tapeout database, release 1.4 repaired
the output store's cut line by a metal-only ECO on it, and release 2.0 added
the fast grade on a new database. The README gives the current release's
targets. Each section below names files and make targets as
they stand at the release's commit, and some of them have since left the tree.
Release 2.1 repairs two faults at the ports on a new database of the same
outline.

Release 2.1
-----------

Release 2.1 is commit f1f4fff, whose clean checkout passed ``make signoff
RELEASE=1`` with every step. It repairs two faults of release 2.0 in the RTL
and lays the block out again in release 2.0's outline, pins, pin order, macro
places and M8/M9 grid, signed off at both grades:

- A register read whose access met the fall of ``rst_n`` could end OKAY with
  PRDATA 0, because the core reset cleared the answer that the bridge still
  took. The answer bank now has no reset and loads only outside reset, so a
  read ends with PSLVERR or with the register's value (interface document,
  Registers and Resets).
- After a long line period the odd line followed its even line by half that
  period whatever came next, so later even lines were held, rows could be
  dropped and the line store's next row rewrote words before they were read.
  Each odd line now has a deadline at the row start that arms the next row,
  and under the input rules every line is on time with the pixels that the
  Arithmetic gives (interface document, Video output, Late lines). At constant
  line periods the output is that of release 2.0, edge for edge.

The testbench has two new runs, ``reset_read`` and ``late_lines``, which fail
on release 2.0's RTL (tb/README.rst). The ECO scripts and patches of releases
1.2 and 1.4 are back in the tree under eco/, outside the build and CI, with the
commits at which they run (eco/README.rst). The release run is in
runs/release_2_1.rst.

Release run
~~~~~~~~~~~

A clean checkout of f1f4fff ran ``make signoff RELEASE=1`` with an empty HOME
in 61 min 48 s, and every step of its table passed::

    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS blondin_sr: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS blondin_sr_fast: 30 passed; not applicable: frozen, antenna, levels, faults

Setup is +174.6 ps at 841.75 ps and +34.3 ps at 701.46 ps, hold +13.6 ps,
and the standard cells draw 12.36 mW at full load and 1.188 GHz. The README
gives every target against its figure.

Release 2.0
-----------

Release 2.0 is commit ef2a0e8. It adds the fast grade at 1.4256 GHz
(701.46 ps) for 1080p at 72 Hz. The block is laid out once in release 1.3's
outline, pins and grid, closed at the fast period and signed off at both
periods by two configurations, signoff/blondin_sr.toml at 841.75 ps and
signoff/blondin_sr_fast.toml at 701.46 ps (doc/specification.rst, Fast grade).
Release 1.4's cut-line repair is part of rtl/ and the testbench, so its two
registers are synthesized and on the scan chains like the others. A trial
placement of that RTL at the fast period missed no path, so the RTL is
release 1.4's and the fixes of each path group stay in reserve
(runs/fast_grade.rst). The review of the plan is in doc/design_review.rst,
Fast grade review. The targets and their figures are in the README, and the
release run in runs/release_2_0.rst.

Release 1.4's ECO scripts, patch, configuration and make steps left the tree
with this release. Commit 17eb861 still builds release 1.4: a worktree of it
ran ``make eco-layout`` at eight threads in 470 s and wrote the final DEF with
the md5 of its release run (8f3b3e16e8972e7a89bd4d5924346809). Its sign-off
lock check now fails, since the lock holds the testbench as the patch leaves
it (``signoff lock`` on a worktree of 17eb861: "2 of 3 locked files are
missing or changed: tb/blondin_sr_tb.sv, tb/sr_model.sv").

Release 1.4
-----------

Release 1.4 is commit 17eb861. It repairs the output store's cut line after
tapeout by a change of metal alone. An even output line that falls due while
the odd line before it is still waiting or leaving now waits, and starts at
the edge that presents that line's last pair, so every line goes out whole
with ``vout_eol`` and the frame loads OUTPUT_CRC (interface document, Video
output, Late lines). The interface replaces release 1.3's line-period rule
with that schedule and states the one case a source can still break: a start
held past the second row start after its own loses that row's lines.

.. image:: layout_eco.png
   :width: 360
   :alt: layout of release 1.4, the spares that the repair uses in red and their nets in black

The change is made on release 1.3's routed database, in the manner of an ECO
after tapeout (doc/specification.rst, Metal-only repair; doc/floorplan.rst,
Cut-line repair; runs/eco_cut_line.rst):

- rtl/, the testbench and the flow stay at release 1.3, and make rebuilds
  release 1.3's final DEF byte for byte (``make eco-start-check`` holds it to
  its md5). Release 1.3's release run kept no md5 of its DEF. What ties the
  sum to release 1.3 is the layout picture of the rebuild, which equals
  doc/layout.png byte for byte, and release 1.3's sign-off record, which the
  rebuild passes (runs/eco_cut_line.rst, The start).
- The RTL and testbench change is eco/cut_line.patch, which make applies to a
  copy in build/eco/src and synthesizes in full as the reference netlist. The
  model in model/ gives the late-line schedule.
- The fire of each even timer is decided a cycle ahead, into ``odd_load`` and
  a new register ``fire_one``, and the sender's line end a cycle ahead into
  ``odd_ending``, so the line start sees registers where release 1.3's plan
  added three gate levels (S1). A held start stays in the timers, which are
  on the scan chains, and the older of two held starts goes first (S6).
- eco/find_points.py finds every point of the repair in the start netlist by
  function. eco/cut_line.tcl rewires 36 spares of the islands by the timers
  and the sender, two of them flops off the chains (S2), and routes the 63
  changed nets again below the M8 and M9 grid. No cell is added, removed,
  moved, resized or given another threshold flavour.
- signoff/blondin_sr_eco.toml signs it off with the same locked limits, a
  ``[frozen]`` table against release 1.3's final DEF (base layers, ports,
  pins, pin order, outline, and the wires of M8, V8 and M9) and release 1.4's
  goals.

The plan was reviewed before the patch was final (R1 to R5 in
doc/design_review.rst). The review and the testbench each found that the
interface's first hold limit was one edge too late, and the document was
corrected.

Release run
~~~~~~~~~~~

A clean checkout of 17eb861 ran ``make signoff RELEASE=1``, which rebuilt
release 1.3 from synthesis to GDS and checked its final DEF against release
1.3's, built the ECO with its GDS and views, ran the sign-off command with the
release bars on both configurations and every own check of both builds with
its failing twin, and passed (runs/release_1_4.rst):

::

    SIGNOFF PASS blondin_sr: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS blondin_sr_eco: 31 passed; not applicable: antenna, levels, faults
    eco-own-checks       15:05:21    1423    3786  pass
    eco-own-checks-bad   15:29:04    1458    3164  pass
    make signoff took 130 min 44 s

Release 1.4 is signed off, and every target of the release is met. Release
1.3's database passes unchanged with its own goals and record. Nothing is
pending, so signoff/pending does not exist.

Targets
~~~~~~~

Figures come from release 1.4's release run (build/signoff-eco of the clean
checkout of 17eb861) and the own checks of the same run.

.. list-table::
   :header-rows: 1

   * - target
     - bar
     - release 1.4
     - source
   * - sign-off
     - SIGNOFF PASS for blondin_sr_eco with --release, the lock included, and
       blondin_sr still passes
     - SIGNOFF PASS for both, 31 and 30 checks passed, goals 18 of 18 and 13
       of 13, record 19 of 19 for each
     - sign-off command, both configurations
   * - setup, SS, func and shift
     - at least +35 ps
     - +66.4 ps (func), +523.9 ps (shift)
     - sign-off goals
   * - hold, FF, both modes
     - at least +10 ps
     - +14.3 ps
     - sign-off goals
   * - equivalence
     - ECO netlist equal to the resynthesized patched RTL and to the patched
       RTL, nothing undecided
     - both proved, nothing undecided
     - sign-off equiv and rtl
   * - metal only
     - cells added, removed, moved and resized 0, no threshold swap, grid
       unchanged
     - 0, 0, 0 and 0; M8, V8 and M9 equal to release 1.3's
     - sign-off frozen (base_layers, layers)
   * - nets routed again
     - at most 1,006 (2% of 50,325)
     - 63
     - sign-off frozen
   * - cut line
     - every line whole with ``vout_eol`` and OUTPUT_CRC loaded at every line
       period the new rule allows, 982, 900 and 600 cycles after a long line
       and eight short rows in a row included
     - all twelve bench runs pass, ``lost_source`` with seven frames loaded
       and ``short_rows`` with eight late rows, the hold limit and one edge
       beyond it
     - sign-off bench on the patched testbench
   * - clock
     - mean latency at most 0.427 ns, clock power at most 3.50 mW, clock pin
       slew at TT at most 54 ps
     - 0.418 ns, 3.45 mW, 34.0 ps
     - sign-off goals
   * - standard cells at full load
     - at most 12.60 mW at sign-off and 15.70 mW in the power ratio
     - 12.52 mW, 15.64 mW
     - sign-off goal, own check eco-power-ratio
   * - idle
     - at most 0.85 mW and 12% of full load
     - 0.831 mW, 5.3% after a lost source
     - own check eco-power-ratio
   * - bicubic-only
     - at most 3.55 mW and 35% of full load
     - 3.493 mW, 22.3%
     - own check eco-power-ratio
   * - static drop at full load
     - at most 2.2% per rail
     - 0.89% worst rail
     - sign-off goal ir_drop_pct
   * - SLVT share
     - at most 28%
     - 1.90%
     - own check eco-slvt-share
   * - die area, pins, ports, abstract
     - as release 1.3
     - 73,883 um2; 162 pins in order and 311 shapes equal to release 1.3's
     - sign-off frozen, own check eco-abstract-compare
   * - throughput, output line lag
     - unchanged for a source that keeps release 1.3's bound
     - 8 and 2 cycles a pixel, 3.45 line times; the lockstep with release 1.0
       passes on the eleven runs that keep the bound
     - sign-off goals, own check eco-gating-lockstep

Building release 1.4
~~~~~~~~~~~~~~~~~~~~

At 17eb861, ``make signoff`` builds release 1.3's block from synthesis to GDS
with its timing ECO, leakage recovery and hand-off views, holds its final DEF
to release 1.3's md5, builds release 1.4's ECO on it with its own GDS and
views, and builds release 1.2's abstract from commit cc3ecc2 (``make
reference-abstract``). It then runs the whole sign-off command on both
configurations, blondin_sr (release 1.3) and blondin_sr_eco (release 1.4), one
after the other. Beside them run the project's own checks on the final views
of both builds and their failing twins, with the leakage recovery's own twin:
scan shift through every chain, the four-state reset run, power ratios, SRAM
enables, SLVT share, utilization, the clock report, hold cells, the floorplan
check of the final layout, views read-back, the abstract against the release
before, the lockstep with release 1.0 and the COMMIT race. It ends with a table
of every step and its verdict, and fails if any step failed or did not run.
``RELEASE=1`` adds the release bars.

``make eco-source eco-synth eco-layout eco-gds eco-views eco-picture`` build
release 1.4's ECO into build/eco, and ``make eco-own-checks`` and ``make
eco-own-checks-bad`` run its own checks.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the hand-off views from the final database, and ``make
views-check`` reads each back (runs/handoff_views.rst). doc/integration.rst
gives the SoC team what the block needs: bump alignment, supply current,
clocks, port budgets, resets, scan, spare cells and power by mode. ``make
abstract-compare`` holds the abstract to release 1.2's, built from commit
cc3ecc2 as doc/integration.rst shows.

=========================================== ============================================== ============
view                                        file under build/blondin_sr                    make target
=========================================== ============================================== ============
layout, SRAM cells empty as the kit gives   final.gds                                      gds
them
abstract with pins, M1 to M7 obstructions   views/blondin_sr.lef                           views
and the M8/M9 grid
gate netlist without physical cells         views/blondin_sr.v                             views
gate netlist with them, for LVS             views/blondin_sr_lvs.v                         views
timing models, mission and shift mode, SS   views/blondin_sr_{func,shift}_{slow,fast}.lib  views
and FF
parasitics                                  views/blondin_sr_slow.spef (and _fast, the     views
                                            same extraction)
constraints, func and shift, SS and FF,     views/blondin_sr_{func,shift}_{slow,fast}.sdc  views
sourcing nothing
=========================================== ============================================== ============

Status at release 1.4
~~~~~~~~~~~~~~~~~~~~~

Closed:

- Specification, interface and design review (doc/), with each review finding
  covered by a testbench run, an own check or a sign-off check. The clock
  gating of release 1.1 (G1 to G11), the output CRC of release 1.2 (C1 to
  C4), the tapeout rebuild of release 1.3 (S1 to S6 in doc/design_review.rst)
  and the cut-line repair of release 1.4 (R1 to R5) were each reviewed before
  the work they cover.
- RTL at mission size with 56 MAC lanes, frozen at commit 5fa13c1, with the
  line-start fix (release 1.0), the bank clock gates and the COMMIT fix
  (release 1.1) and the output CRC (release 1.2, folded into rtl/ in release
  1.3). rtl/ and the testbench are locked as release 1.2's patch left them.
- The testbench, written from the specification with a bit-exact reference
  model, passes all twelve runs and reads back every complete frame's CRC and
  count. The lockstep with release 1.0 and the COMMIT race run in CI and in
  ``make signoff``, each with its failing twin.
- Flow from synthesis to GDS and hand-off views, driven by make, in the
  outline fixed at RTL freeze (core 308.772 x 231.660 um) with the pins
  frozen at release 1.2's. It stitches the scan chains again after the clock
  tree, builds a clock tree of sized gates and shared SRAM lead branches,
  places the spare islands, routes, and has a scripted ECO stage and a leakage
  recovery stage that swaps threshold flavours on the routed database.
- Own checks of release 1.3, each with its failing twin: hold cells by class
  (``hold-cells``), the floorplan check on the final layout with the spare
  rules (``check-floorplan-final``), the scan shift check that counts spare
  flops apart, the abstract against release 1.2's (``abstract-compare``) and
  the views read-back at every port in both modes. The leakage recovery stage
  has its failing twin too (``vt-recovery-bad``).
- Release 1.4's cut-line repair as a metal-only ECO on release 1.3's routed
  database, built by make from committed files, with every own check on the
  ECO build and its failing twin (mk/eco_checks.mk): scan shift with the spare
  flops in use listed apart, the four-state run with the repair's registers,
  power ratio, SRAM enables, SLVT share, utilization, clock report of the
  repair flops against their leaves, hold cells, the final floorplan check
  with the spares in use counted apart, views read-back, the abstract against
  release 1.3's, the lockstep with release 1.0 on the runs that keep release
  1.3's bound and the COMMIT race.
- CI (``make ci``) runs its steps side by side, the patched testbench among
  them, and prints a table of step times (runs/ci_time.rst).

Open:

- The two spare flops that release 1.4 uses as state, ``fire_one`` and
  ``odd_ending``, are off the scan chains, as no metal change can stitch them.
  A capture test would see them as unknown, which hides the entry selects of
  the odd line and the sender, the arming of timer 1 on a due and the
  sender's line-end term in the start decision, and leaves their own D logic
  unobserved (R4 in doc/design_review.rst). The loss is stated, not measured,
  since the project has no capture patterns.
- The line store rewrites a row's words when a later row's writes reach them
  (doc/specification.rst, Output store, Late lines). A line sent after that
  carries the later row's pixels in those pairs. This can hit a line that is
  on time. At a width of 960, an odd line placed half of a 17,148-cycle
  period after its even line, with the shortest periods after it, loses two
  pairs, in release 1.3 as in release 1.4. The rule's constants were measured
  at one word offset only.
- The repair's taps cost setup margin on paths of release 1.3. Sign-off's
  setup at SS fell from +70.8 to +66.4 ps, and in the flow's timer the paths
  through ``tick_wait[1]`` fell from +99.3 to +61.3 ps (runs/eco_cut_line.rst).
  A later metal fix on this database starts from that margin.
- The sign-off bench takes at most twelve runs, so the ECO configuration runs
  ``idle`` and ``weights_idle`` as one entry to make room for ``short_rows``.
  A case in which the odd and the even timers would fire on the same edge
  (line period 787) and a hold limit taken from a following frame's rows are
  modelled but in no run.
- The four-state run's testbench cannot see the repair's registers, so
  ``eco-fourstate`` binds a monitor of its own (scripts/repair_registers.sv)
  to show them known after each reset.
- Seven mutants survive the mutant check, which passes at 27 of 30 and 16 of
  20 (27 of 30 and 17 of 20 on release 1.4's patched RTL, where none of the
  six survivors lies in the repair). Three only open a clock gate more often,
  and four change a value that no output or register read uses. The lockstep
  with release 1.0 catches five of the seven (tb/README.rst). One holds the
  output shift gates open on every edge (``sum_after[1]`` stuck at 1), at the
  cost of the clock of 504 flops at full load.
- No testbench run breaks the blanking rule, so an abort of one frame while
  the frame before it is still open, which drops that frame's CRC too, is
  modelled but never exercised.
- The APB side's wait for a weight write still in flight after an APB reset
  cannot be reached at the ports at 56 lanes, so the testbench does not
  exercise it.
- The bicubic-only window with weight writes starts 1.2 us after reset with
  many net bits unknown, and so does the idle window from reset, so both are
  low estimates. Each mode is judged on its higher window. Glitch power is
  left out.
- The prefix of an abandoned line is checked against a lower bound, not
  against the exact number of pixels computed before the abort.
- Hand-off: views-check compares the hand-off constraints with the block
  timed on the flow's extraction. Timed on sign-off's own extraction, the
  block's port slacks of the trial layout differed from the flow's by up to
  22 ps, so the 10 ps agreement is shown against the flow's parasitics, which
  are the ones handed off. The LVS netlist was not run through LVS at a next
  level, and no capture-mode constraints or test patterns are delivered.
- The leakage recovery trades setup margin for leakage. Sign-off's setup at SS
  fell from +107.5 to +70.8 ps, and on the worst swapped path sign-off read
  8 ps less than the flow's timer, whose slack the recovery's 75 ps floor is
  set in.
- The timing models sit 8.5 ps under the netlist at vin_eol setup at SS
  (5.5 ps before the recovery), within views-check's 10 ps.
- The tree builder's result moves by 20 to 30 ps of latency and 0.5 mW of
  clock power with small changes of the placement (runs/tapeout_rebuild.rst),
  so the release's margins hold for this database and should be checked again
  on any rebuild.
- The placer gathers most logic in the centre, and the band below the strips
  holds little besides the clock entry, the port buffers and spare islands.

Release 1.3
-----------

Release 1.3 is the tapeout database, commit 6d8e490. Its RTL is release
1.2's, with the output CRC patch folded into rtl/ and the testbench, and the
block is synthesized and laid out again from that one tree in the same
outline, with release 1.2's pins, ports and grid (doc/specification.rst,
Tapeout database; doc/floorplan.rst, Release 1.3 rebuild). The plan was
reviewed before the flow changed (S1 to S6 in doc/design_review.rst). Its
layout is the picture of the README, doc/layout.png. Against release 1.2 the
rebuild:

- shortens the clock tree. Sized clock gates, larger trunk cells, shared SRAM
  lead branches, the weight root gate beside its SRAMs and a skew bound of
  45 ps take the mean clock arrival at SS from 462 to 418 ps and the clock
  power from 3.70 to 3.44 mW.
- stitches the scan chains again after the clock tree, by clock leaf, gate
  and branch, which takes the hold cells from 5,585 to 3,141.
- places 707 spare cells in 37 islands, one on a grid of at most 50 um and
  one every 50 um along each SRAM pin channel, with the kit for the cut-line
  repair of the output store split over the two islands beside its registers.
- swaps 5,447 data cells to a lower-leakage threshold flavour of the same
  outline on the routed database, wherever every path through them keeps
  +75 ps of setup, which takes idle from 1.028 to 0.831 mW (doc/floorplan.rst,
  Leakage recovery).
- adds timing models of shift mode and hand-off constraints that give every
  port the slack that the block was closed to.

Release run
~~~~~~~~~~~

A clean checkout of 6d8e490 ran ``make signoff RELEASE=1``, which rebuilt
every result from synthesis to GDS with the leakage recovery and the hand-off
views, ran the sign-off command with the release bars and every own check
with its failing twin, and passed (runs/release_1_3.rst):

::

    SIGNOFF PASS blondin_sr: 30 passed; not applicable: frozen, antenna, levels, faults
    power-ratio          09:38:09     836    2348  pass
    vt-recovery-bad      10:26:34     144     181  pass
    make signoff took 65 min 13 s

Release 1.3 is signed off, and every target of the release is met. The goals
are setup, hold, clock latency, clock power, clock slew, standard-cell power,
drop and the locked limits' own, and the record holds 19 of 19. Nothing is
pending, so signoff/pending does not exist.

Release 1.3 was first declared at commit 3217746, whose release run passed
sign-off but missed the idle bar with 1.028 mW. Two attempts at it failed and
the third, the leakage recovery, met it (runs/tapeout_rebuild.rst, Idle
power). The recovery starts from that commit's database: the ECO stage of the
new release run wrote a DEF equal byte for byte to that commit's final DEF.

Release 1.2's ECO scripts, patch and configuration left the tree with this
release. Commit cc3ecc2 still builds release 1.2: a worktree of it ran ``make
eco-views`` and wrote a final DEF and an abstract equal byte for byte to those
of its release run. Its sign-off lock check now fails, since the lock holds the
folded tree (``signoff lock`` on that worktree: "5 of 24 locked files are
missing or changed: rtl/blondin_sr.v, rtl/output_crc.v, rtl/regs.v,
tb/blondin_sr_tb.sv, tb/sr_model.sv").

Targets
~~~~~~~

Figures come from release 1.3's release run (build/signoff-full of the clean
checkout of 6d8e490) and its own checks.

.. list-table::
   :header-rows: 1

   * - target
     - bar
     - release 1.3
     - source
   * - sign-off
     - SIGNOFF PASS for blondin_sr with --release, the lock included
     - SIGNOFF PASS, 30 checks passed, goals 13 of 13, record 19 of 19
     - sign-off command
   * - setup, SS, func and shift
     - at least +35 ps
     - +70.8 ps (func), +523.9 ps (shift)
     - sign-off goals
   * - hold, FF, both modes
     - at least +10 ps
     - +14.3 ps
     - sign-off goals
   * - hold cells in the final layout
     - at most 3,510 (release 1.0's)
     - 3,141: scan input 981, other flop D 1,325, crossing 484, SRAM input
       121, output port 230
     - own check hold-cells
   * - mean clock latency at SS
     - at most 0.427 ns (release 1.1: 0.462)
     - 0.418 ns
     - sign-off goal clock_latency_ns
   * - clock power at sign-off
     - at most 3.69 mW (release 1.1's)
     - 3.44 mW
     - sign-off goal clock_power_mw
   * - clock pin slew at TT
     - at most 54 ps (release 1.2: 55.0)
     - 34.0 ps
     - sign-off goal clock_slew_ps
   * - spare cells
     - islands on a pitch of at most 50 um over the logic, the cut-line fix
       held by the nearest island, at most 2% of cells
     - 707 cells (1.57%) in 37 islands, every logic cell within 32.8 um of
       one; the repair kits 9.1 and 7.5 um from their registers' means
     - own check check-floorplan and check-floorplan-final
   * - standard cells at full load
     - at most 12.86 mW at sign-off and 16.04 mW in the power ratio
     - 12.52 mW, 15.63 mW
     - sign-off goal, own check power-ratio
   * - idle
     - at most 0.90 mW and 12% of full load
     - 0.831 mW, 5.3% after a lost source; 0.786 mW from reset
     - own check power-ratio
   * - bicubic-only
     - at most 35% of full load and 3.91 mW
     - 3.483 mW, 22.3%
     - own check power-ratio
   * - static drop at full load
     - at most 2.2% per rail
     - VDD 0.84%, VSS 0.89%
     - sign-off goal ir_drop_pct
   * - SLVT share
     - at most 28%
     - 1.90%
     - own check slvt-share
   * - die area, pins, ports
     - as release 1.2
     - 73,883 um2; outline, 162 pins in order and 311 shapes equal to release
       1.2's
     - sign-off goal die_area_um2, own check abstract-compare
   * - throughput, output line lag
     - unchanged
     - 8 and 2 cycles a pixel, 3.45 line times
     - sign-off goals, workload run

Release 1.2
-----------

Release 1.2 is commit cc3ecc2. It adds OUTPUT_CRC and OUTPUT_FRAMES, a CRC-32
and a count of every complete output frame, read over APB (interface
document, Output frame CRC). The change was reviewed before its RTL was
written (C1 to C4 in doc/design_review.rst) and is a functional ECO on release
1.1's routed database, whose files are at commit cc3ecc2:

- rtl/ stayed at release 1.1, and make built release 1.1's final DEF byte for
  byte (``make eco-start-check``, runs/eco_output_crc.rst).
- The RTL and testbench change was eco/output_crc.patch, which make applied to
  a copy in build/eco/src and synthesized in full as the reference netlist.
- eco/output_crc.tcl added the new logic to release 1.1's final database:
  775 cells beside the output registers and the register file, with no start
  cell moved or resized, 766 fill and decap cells taken from under them, and
  890 of the start's 52,267 nets routed again.
- signoff/blondin_sr_eco.toml signed it off with the same locked limits, a
  ``[frozen]`` table against release 1.1's final DEF and release 1.2's goals.

Release run
~~~~~~~~~~~

A clean checkout of cc3ecc2 ran ``make signoff RELEASE=1``, which rebuilt
release 1.1 from synthesis to GDS, checked its final DEF against release
1.1's, built the ECO with its GDS and views, ran the sign-off command with the
release bars on both configurations and every own check of both builds with
its failing twin, and passed (runs/release_1_2.rst):

::

    SIGNOFF PASS blondin_sr: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS blondin_sr_eco: 31 passed; not applicable: antenna, levels, faults
    eco-views-check-bad  22:34:00       1       1  pass
    make signoff took 77 min 26 s

Release 1.2 was signed off, and every target of the release was met. The first
whole sign-off run of the ECO read hold at FF 1.1 ps short of the 10 ps
target, with the parasitics of 201 new nets lost to a naming fault of the ECO.
The fix of the names and more hold margin on the new logic closed it
(runs/eco_output_crc.rst).

Targets
~~~~~~~

Figures come from release 1.2's release run (build/signoff-eco and
build/signoff-full of the clean checkout of cc3ecc2) and its own checks.

.. list-table::
   :header-rows: 1

   * - target
     - bar
     - release 1.2
     - source
   * - sign-off
     - SIGNOFF PASS for blondin_sr_eco with the release bars, and release
       1.1's configuration still passes
     - SIGNOFF PASS for both, 31 and 30 checks passed
     - sign-off command, both configurations
   * - setup, SS, mission and shift
     - at least +35 ps
     - +66.2 ps (func), +425.5 ps (shift)
     - sign-off goals
   * - hold, FF, both modes
     - at least +10 ps
     - +14.6 ps
     - sign-off goals
   * - equivalence
     - ECO netlist equal to the resynthesized patched RTL and to the patched
       RTL, nothing undecided
     - both proved, nothing undecided
     - sign-off equiv and rtl
   * - start cells moved
     - 0
     - 0, and none resized
     - sign-off frozen
   * - start nets routed again
     - at most 5% of 52,267 (2,613)
     - 890 (1.7%)
     - sign-off frozen
   * - standard cells at full load
     - at most 0.5 mW above release 1.1: 13.28 mW at sign-off, 16.37 mW in
       the power ratio
     - 12.86 mW, 16.04 mW
     - sign-off goals, own check power-ratio
   * - idle
     - at most 0.90 mW and 12% of full load
     - 0.86 mW, 5.3% after a lost source; 0.81 mW, 5.1% from reset
     - own check power-ratio
   * - bicubic-only
     - at most 35% of full load and 3.91 mW
     - 3.75 mW, 23.3%
     - own check power-ratio
   * - static drop at full load
     - at most 2.2% per rail
     - VDD 0.88%, VSS 0.81%
     - sign-off ir
   * - SLVT share
     - at most 28% of cells
     - 2.47%
     - own check slvt-share
   * - outline, pins, ports
     - unchanged
     - unchanged
     - sign-off frozen (ports, pins, pin order, outline)
   * - throughput, output line lag
     - unchanged
     - 8 and 2 cycles a pixel, 3.45 line times
     - sign-off goals, workload run

Every other target of the specification holds as in release 1.1 (below), with
the port registers within 25.8 ps of the mean clock arrival, the clock pin
slew at 55.0 ps against 60 ps at TT, and utilization of the frozen core at
52.46% on the final DEF.

Release 1.1
-----------

Release 1.1 is commit 9ed1836. It recovers power at the same function, ports,
outline, SRAMs and targets as release 1.0: 124 bank clock gates clock each
register bank only in the cycles in which it loads (doc/clock_gating.rst),
chosen from a breakdown of release 1.0's power by unit and kind
(runs/power_recovery.rst). Every output port is cycle-exact with release 1.0
in all eleven testbench runs. The review of the change also found that a
COMMIT write meeting the take of a pending COMMIT was lost, which is fixed.

Release run
~~~~~~~~~~~

A clean checkout of 9ed1836 ran ``make signoff RELEASE=1``, which rebuilt
every result from synthesis to GDS with the ECO and the hand-off views, ran
the sign-off command with the release bars and every own check with its
failing twin, and passed (runs/release_1_1.rst):

::

    SIGNOFF PASS blondin_sr: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    17:51:26 pass commit-race-bad after 0 s
    make signoff took 36 min 28 s

Release 1.1 is signed off, and every target of the release is met on the
first attempt. Nothing is pending, so signoff/pending does not exist.

Targets of releases 1.1 and 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 figures come from its release run (build/signoff-full of the clean
checkout of 9ed1836) and the own checks of the same run, which equal those of
the recorded run before it. Release 1.0 figures come from its release run.

.. list-table::
   :header-rows: 1

   * - target (SS, 0.63 V, 100 C)
     - limit
     - release 1.1
     - release 1.0
     - source
   * - cycles per input pixel
     - 8
     - 8
     - 8
     - sign-off goals, workload run
   * - cycles per output pixel
     - 2
     - 2
     - 2
     - sign-off goals, workload run
   * - output line 2r after input line r
     - 4 line times
     - 3.45
     - 3.45
     - sign-off goals, workload run
   * - setup, mission and shift, all corners
     - 0 ps (release 1.1: +35 ps at SS)
     - +58.8 ps (SS, func)
     - +60.0 ps
     - sign-off slack
   * - hold, mission and shift, all corners
     - 0 ps (release 1.1: +10 ps at FF)
     - +14.6 ps (FF, both modes)
     - +15.0 ps
     - sign-off slack
   * - clk port registers from mean clock arrival
     - 5% of the period (42 ps)
     - 25.7 ps
     - 15.6 ps
     - sign-off clocks
   * - die area (outline fixed at RTL freeze)
     - 73,884 um2
     - 73,883 um2
     - 73,883 um2
     - sign-off goals
   * - standard cells at full load, sign-off
     - release 1.1: 17.7 mW
     - 12.78 mW
     - 20.87 mW
     - sign-off power less the SRAMs (20.53 and 20.38 mW)
   * - standard cells at full load, power ratio
     - release 1.1: 20.98 mW
     - 15.87 mW
     - 24.68 mW
     - own check, power-ratio
   * - idle standard-cell power, higher of two idle windows
     - 12% of full load (release 1.1: and 2.18 mW)
     - 0.84 mW, 5.3% after a lost source; 0.80 mW, 5.0% from reset
     - 2.18 mW, 8.8%
     - own check, power-ratio
   * - bicubic-only standard-cell power
     - 35% of full load (release 1.1: and 6.22 mW)
     - 3.61 mW, 22.7%
     - 7.32 mW, 29.6%
     - own check, power-ratio
   * - SRAMs enabled in idle and bicubic-only
     - none in idle; in bicubic-only no feature or weight SRAM but for weight
       writes
     - as the limit, 12 weight writes in the load window
     - as the limit
     - own check, sram-enables
   * - static IR drop at full load
     - 2.2% per rail
     - VDD 0.88%, VSS 0.81%
     - VDD 0.82%, VSS 0.79%
     - sign-off ir
   * - static IR drop at 1.25x full load
     - 3% per rail
     - VDD 1.10%, VSS 1.01%
     - VDD 1.03%, VSS 0.99%
     - sign-off ir, scaled
   * - SLVT share
     - 28% of cells
     - 2.14%
     - 4.24%
     - own check, slvt-share
   * - utilization at the floorplan
     - 52% at RTL freeze, outline unchanged
     - 51.31%
     - 51.99%
     - own check, utilization

The drop and power figures rest on the specification's SRAM estimates (1.5 mW
for each 2048x39, 4 mW for each 64x256), not on a model of the SRAMs, so they
are estimates. Less the 20 mW of those estimates alone, release 1.1's
full-load standard cells are 13.31 mW. Static drop scales with current, so the
drop at 1.25 times full load is the full-load drop times 1.25. The power
ratios come from gate-level simulations of the testbench's workload, bicubic,
idle and lost-source runs on the final netlist with extracted parasitics, each
ending with the testbench passing (windows and unknown shares in
runs/own_checks.rst and runs/power_recovery.rst).

Release 1.0
-----------

Release 1.0 is commit 0df0925. A clean checkout of that commit ran ``make
signoff RELEASE=1``, which rebuilt every result from synthesis to GDS with the
ECO and the hand-off views, ran the sign-off command with the release bars and
every own check with its failing twin, and passed (runs/release_1_0.rst):

::

    SIGNOFF PASS blondin_sr: 30 passed; not applicable: frozen, antenna, levels, faults
    make signoff took 47 min 3 s

Its figures are in the table under release 1.1 (Targets of releases 1.1 and
1.0).

That commit still builds: a clean checkout of it ran ``make final`` after
release 1.1 and wrote a final DEF equal byte for byte to that of release 1.0's
build. Its sign-off lock check fails, since the lock now holds rtl/ as release
1.1 left it. On a checkout of that commit, ``signoff run --only lock`` names 11
of the 21 locked files as changed (rtl/bicubic.v, rtl/blondin_sr.v,
rtl/clock_gate.v and others that the clock gating changed). The lock no longer
holds the testbench. A checkout of release 1.1's commit passes it.
