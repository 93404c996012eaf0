# Blondin-SR

Blondin-SR is the 2x luma super-resolution upscaler of a 4K TV display SoC. It
takes 1080p60 luma (10 bits, one pixel every eight core cycles) and sends
2160p60 luma, two pixels every fourth cycle. A bicubic interpolator forms the
base image, and a fused stack of three 3x3 INT8 convolutions, computed on a
time-shared array of 56 MAC lanes, adds a residual to each of the four
sub-pixel phases. The block is one flat level, `blondin_sr`, in ASAP7 at
1.188 GHz, with ten SRAMs and 46,429 cells after layout. Every register bank
has its own clock gate, so registers are clocked only when they load.
Software loads double-buffered weights and parameters over APB.

<img src="doc/layout.png" width="360" alt="routed layout of blondin_sr">

## Release 1.1

Release 1.1 is commit 9ed1836 (tag v1.1). It recovers power at the same
function, ports, outline, SRAMs and targets as release 1.0: 124 bank clock
gates clock each register bank only in the cycles in which it loads
(doc/clock_gating.rst), chosen from a breakdown of release 1.0's power by
unit and kind (runs/power_recovery.rst). Every output port is cycle-exact
with release 1.0 in all eleven testbench runs. The review of the change
also found that a COMMIT write meeting the take of a pending COMMIT was
lost, which is fixed.

A clean checkout of that commit ran `make signoff RELEASE=1`, which rebuilt
every result from synthesis to GDS with the ECO and the hand-off views, ran
the sign-off command with the release bars and every own check with its
failing twin, and passed (runs/release_1_1.rst):

    SIGNOFF PASS blondin_sr: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    17:51:26 pass commit-race-bad after 0 s
    make signoff took 36 min 28 s

Release 1.1 is signed off, and every target of the release is met on the
first attempt. Nothing is pending, so signoff/pending does not exist.

## Release 1.0

Release 1.0 is commit 0df0925 (tag v1.0). A clean checkout of that commit
ran `make signoff RELEASE=1`, which rebuilt every result from synthesis to
GDS with the ECO and the hand-off views, ran the sign-off command with the
release bars and every own check with its failing twin, and passed
(runs/release_1_0.rst):

    SIGNOFF PASS blondin_sr: 30 passed; not applicable: frozen, antenna, levels, faults
    make signoff took 47 min 3 s

That commit still builds: a clean checkout of it ran `make final` after
release 1.1 and wrote a final DEF equal byte for byte to that of release
1.0's build. Its sign-off lock check now fails on tb/blondin_sr_tb.sv, since
the lock holds the testbench as it stood after the release, with the
stricter abort rule and small_frames spacing.

## Targets

Release 1.1 figures come from its release run (build/signoff-full of the
clean checkout of 9ed1836) and the own checks of the same run, which equal
those of the recorded run before it. Release 1.0 figures come from its
release run.

| target (SS, 0.63 V, 100 C) | limit | release 1.1 | release 1.0 | source |
| --- | --- | --- | --- | --- |
| cycles per input pixel | 8 | 8 | 8 | sign-off goals, workload run |
| cycles per output pixel | 2 | 2 | 2 | sign-off goals, workload run |
| output line 2r after input line r | 4 line times | 3.45 | 3.45 | sign-off goals, workload run |
| setup, mission and shift, all corners | 0 ps (release 1.1: +35 ps at SS) | +58.8 ps (SS, func) | +60.0 ps | sign-off slack |
| hold, mission and shift, all corners | 0 ps (release 1.1: +10 ps at FF) | +14.6 ps (FF, both modes) | +15.0 ps | sign-off slack |
| clk port registers from mean clock arrival | 5% of the period (42 ps) | 25.7 ps | 15.6 ps | sign-off clocks |
| die area (outline fixed at RTL freeze) | 73,884 um2 | 73,883 um2 | 73,883 um2 | sign-off goals |
| standard cells at full load, sign-off | release 1.1: 17.7 mW | 12.78 mW | 20.87 mW | sign-off power less the SRAMs (20.53 and 20.38 mW) |
| standard cells at full load, power ratio | release 1.1: 20.98 mW | 15.87 mW | 24.68 mW | own check, power-ratio |
| idle standard-cell power, higher of two idle windows | 12% of full load (release 1.1: and 2.18 mW) | 0.84 mW, 5.3% after a lost source; 0.80 mW, 5.0% from reset | 2.18 mW, 8.8% | own check, power-ratio |
| bicubic-only standard-cell power | 35% of full load (release 1.1: and 6.22 mW) | 3.61 mW, 22.7% | 7.32 mW, 29.6% | own check, power-ratio |
| SRAMs enabled in idle and bicubic-only | none in idle; in bicubic-only no feature or weight SRAM but for weight writes | as the limit, 12 weight writes in the load window | as the limit | own check, sram-enables |
| static IR drop at full load | 2.2% per rail | VDD 0.88%, VSS 0.81% | VDD 0.82%, VSS 0.79% | sign-off ir |
| static IR drop at 1.25x full load | 3% per rail | VDD 1.10%, VSS 1.01% | VDD 1.03%, VSS 0.99% | sign-off ir, scaled |
| SLVT share | 28% of cells | 2.14% | 4.24% | own check, slvt-share |
| utilization at the floorplan | 52% at RTL freeze, outline unchanged | 51.31% | 51.99% | own check, utilization |

The drop and power figures rest on the specification's SRAM estimates
(1.5 mW for each 2048x39, 4 mW for each 64x256), not on a model of the SRAMs,
so they are estimates. Less the 20 mW of those estimates alone, release
1.1's full-load standard cells are 13.31 mW. Static drop scales with current,
so the drop at 1.25 times full load is the full-load drop times 1.25. The
power ratios come from gate-level simulations of the testbench's workload,
bicubic, idle and lost-source runs on the final netlist with extracted
parasitics, each ending with the testbench passing (windows and unknown
shares in runs/own_checks.rst and runs/power_recovery.rst).

## Hand-off views

`make views` writes them from the final database, and `make views-check` reads
each back (runs/handoff_views.rst). doc/integration.rst gives the SoC team
what the block needs: bump alignment, supply current, clocks, port budgets,
resets, scan and power by mode.

| view | file under build/blondin_sr | make target |
| --- | --- | --- |
| layout, SRAM cells empty as the kit gives them | final.gds | gds |
| abstract with pins, M1 to M7 obstructions and the M8/M9 grid | views/blondin_sr.lef | views |
| gate netlist without physical cells | views/blondin_sr.v | views |
| gate netlist with them, for LVS | views/blondin_sr_lvs.v | views |
| timing models, mission mode, SS and FF | views/blondin_sr_slow.lib, views/blondin_sr_fast.lib | views |
| parasitics | views/blondin_sr_slow.spef (and _fast, the same extraction) | views |
| constraints, func and shift, SS and FF, sourcing nothing | views/blondin_sr_{func,shift}_{slow,fast}.sdc | views |

## Status

Closed:

- Specification, interface and design review (doc/), with each review finding
  covered by a testbench run, an own check or a sign-off check. The clock
  gating of release 1.1 was reviewed before its RTL was written, and its
  findings (G1 to G11 in doc/design_review.rst) are fixed.
- RTL at mission size with 56 MAC lanes, frozen at commit 5fa13c1, with the
  line-start fix of commit fea8fc6 (release 1.0), then the bank clock gates and
  the COMMIT fix of release 1.1, each rebuilt from synthesis in the fixed
  outline. The testbench, written from the specification with a bit-exact
  reference model and now locked, passes all eleven runs. Coverage is 100% of
  lines and branches.
- Own checks of the power features: `gating-lockstep` runs all eleven
  testbench runs with release 1.0's RTL bound beside the design and compares
  every output port, 130 register banks and 9 gate enables at every edge,
  the four-state run requires every gate enable known after reset, and
  `commit-race` sweeps a COMMIT write across the take of a pending COMMIT.
  Each has a failing twin, and all run in CI and in `make signoff`.
- Power: at full load the standard cells draw 12.78 mW at sign-off against
  20.87 mW in release 1.0, idle 0.84 mW (5.3%) and bicubic-only 3.61 mW
  (22.7%) in the own windows, with every timing, drop and area target met
  (runs/power_recovery.rst).
- Flow from synthesis to GDS and hand-off views, driven by make, with scan,
  clock tree, routing and a scripted ECO stage, in the outline fixed at RTL
  freeze (core 308.772 x 231.660 um).
- Power grid: bumps centred on the core give each rail 30, and M9 bundles
  under each bump column over alternating M8 straps (runs/power_grid.rst,
  doc/floorplan.rst).
- CI (`make ci`) runs its steps side by side and prints a table of step times
  (runs/ci_time.rst).

Open:

- Eight mutants survive the mutant check of release 1.1, which passes at 26
  of 30 and 16 of 20 (release 1.0: 27 and 19). The lockstep with release 1.0
  catches five of them (a bicubic load condition, the network hold count, the
  column, staging and output shift gate enables), and two change nothing that
  any check reads.
  Bit 3 of layer 2's requantized value is never checked, because every test
  frame uses a layer 2 shift of 6 or more; only a change of the locked
  testbench could catch it (tb/README.rst).
- One of them holds the output shift gates open on every edge
  (``sum_after[1]`` stuck at 1). It costs the clock of 504 flops at full load.
  The lockstep now fails on it, since it compares the enables of the MAC
  array and requantization gates with conditions formed from release 1.0.
- The hand-off constraints give the SoC up to 75 ps less on the video outputs
  than sign-off gives the block, because they take the reference register's
  early arrival for output setup (runs/handoff_views.rst).
- Hold cells rose from 3,510 to 5,573, mostly on scan paths between bank
  subtrees. They draw 0.095 mW, so they were left.
- The APB side's wait for a weight write still in flight after an APB reset
  cannot be reached at the ports at 56 lanes, so the testbench does not
  exercise it.
- The bicubic-only window with weight writes starts 1.2 us after reset with
  44% of net bits unknown, and the idle window from reset with 53%, so both
  are low estimates. Each mode is judged on its higher window. Enables are
  sampled at the clock edges of a simulation without delays, and glitch
  power is left out.
- The prefix of an abandoned line is checked against a lower bound, not
  against the exact number of pixels computed before the abort.
- Hand-off: the models cover mission mode only, so shift-mode timing was not
  compared with them. The LVS netlist was linked against the kit's LEFs but
  not run through LVS at a next level. No capture-mode constraints or test
  patterns are delivered.
- The placer gathers most logic in the centre, and the band below the strips
  holds little besides the clock entry and port buffers.

## Building

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage,
mutants), the reference model's own test, the lockstep with release 1.0 and
the COMMIT race, each with its failing twin, beside the flow through global
placement. After placement, the equivalence check of the placed netlist
against the RTL, the early sign-off checks and the floorplan check (which must
also fail on a damaged placement) run side by side. Every step prints its
start and duration, and the run ends with a table of its steps.

`make signoff` is the one sign-off command of the project. It builds the block
from synthesis to GDS with the ECO and the hand-off views, then runs the whole
sign-off command beside the project's own checks on the final views (scan
shift through every chain, four-state reset run, power ratios, SRAM enables,
SLVT share, utilization at the floorplan, clock report, views read-back,
lockstep with release 1.0, COMMIT race) and their failing twins. It ends with a table of every step and its verdict, and
fails if any step failed or did not run. `RELEASE=1` adds the release bars.

Other targets: `make synth floorplan place cts route final gds views` build the
layout stage by stage into build/blondin_sr, and `make own-checks` and
`make own-checks-bad` run the own checks and their failing twins alone.
`make power-breakdown` splits the power of the sign-off run and of the own
power windows by unit and kind (runs/power_recovery.rst).

The project needs the sign-off command `signoff` (configured in signoff/),
OpenROAD, OpenSTA, KLayout, Verilator, Python 3 with NumPy, and the four team
tools for synthesis, layout, simulation and equivalence that tools/README.rst
names with their versions and steps. The ASAP7 platform is read at run time
from `$FLOW_HOME/platforms/asap7`. build/ holds every result and is not
committed.

## Documents

| document | content |
| --- | --- |
| doc/specification.rst | design, units, memories, clocking, budgets, unit interfaces |
| doc/interface.rst | ports, video timing, registers, weights, arithmetic, resets |
| doc/design_review.rst | review findings with their fixes and the runs that cover them |
| doc/clock_gating.rst | the bank clock gates of release 1.1: rules, banks, enables |
| doc/floorplan.rst | outline derivation, macro and pin placement, power grid, clock tree |
| doc/integration.rst | what the SoC needs: outline, bumps, clocks, budgets, resets, scan, power, views |
| runs/ | run table (runs.csv) and records of the runs that decided something |
| tb/README.rst | testbench runs and known mutant survivors |
| tests/gating/README.rst | the lockstep own check against release 1.0 |
| tools/README.rst | the tools, their versions and which runs each step |
