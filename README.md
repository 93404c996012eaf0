# Blondin-SR

Blondin-SR is the 2x luma super-resolution upscaler of a 4K TV display SoC. It
takes 1080p60 luma (10 bits, one pixel every eight core cycles) and sends
2160p60 luma, two pixels every fourth cycle. A bicubic interpolator forms the
base image, and a fused stack of three 3x3 INT8 convolutions, computed on a
time-shared array of 56 MAC lanes, adds a residual to each of the four
sub-pixel phases. The block is one flat level, `blondin_sr`, in ASAP7 at
1.188 GHz, with ten SRAMs and 49,040 cells after layout. Software loads
double-buffered weights and parameters over APB.

<img src="doc/layout.png" width="360" alt="routed layout of blondin_sr">

## Release 1.0

Release 1.0 is commit 0df0925 (tag v1.0). A clean checkout of that commit
ran `make signoff RELEASE=1`, which rebuilt every result from synthesis to
GDS with the ECO and the hand-off views, ran the sign-off command with the
release bars and every own check with its failing twin, and passed
(runs/release_1_0.rst):

    SIGNOFF PASS blondin_sr: 30 passed; not applicable: frozen, antenna, levels, faults
    14:01:35 pass signoff-run after 2502 s
    views-check-bad      13:44:15       1       1  pass
    make signoff took 47 min 3 s

The block is signed off. Nothing is pending, so signoff/pending does not
exist.

## Targets

Sign-off figures come from the release run above (build/signoff-full of the
clean checkout of 0df0925). Own-check figures come from the same run.

| target (SS, 0.63 V, 100 C) | limit | measured | source |
| --- | --- | --- | --- |
| cycles per input pixel | 8 | 8 | sign-off goals, workload run |
| cycles per output pixel | 2 | 2 | sign-off goals, workload run |
| output line 2r after input line r | 4 line times | 3.45 | sign-off goals, workload run |
| setup, mission and shift, all corners | 0 ps | +60.0 ps (SS, both modes) | sign-off slack |
| hold, mission and shift, all corners | 0 ps | +15.0 ps (FF, both modes) | sign-off slack |
| clk port registers from mean clock arrival | 5% of the period (42 ps) | 15.6 ps (func, SS) | sign-off clocks |
| die area (outline fixed at RTL freeze) | 73,884 um2 | 73,883 um2 | sign-off goals |
| SLVT share | 28% of cells | 4.24% | own check, slvt-share |
| idle standard-cell power, higher of two idle windows | 12% of full load | 8.8% after a lost source (2.18 of 24.68 mW), 8.5% from reset | own check, power-ratio |
| bicubic-only standard-cell power | 35% of full load | 29.6% (7.32 mW) | own check, power-ratio |
| SRAMs enabled in idle and bicubic-only | none in idle; in bicubic-only no feature or weight SRAM but for weight writes | none in either idle window; none of the six in bicubic-only (since the release also 12 weight writes and no read in a load window) | own check, sram-enables |
| static IR drop at full load | 2.2% per rail (design margin; the specification's 3% at 1.25x is 2.4% here) | VDD 0.82%, VSS 0.79% | sign-off ir |
| static IR drop at 1.25x full load | 3% per rail | VDD 1.03%, VSS 0.99% | sign-off ir, scaled |
| utilization at the floorplan | 52% | 51.99% | own check, utilization |

The drop and power figures rest on the specification's SRAM estimates
(1.5 mW for each 2048x39, 4 mW for each 64x256), not on a model of the SRAMs,
so they are estimates. Static drop scales with current, so the drop at 1.25
times full load is the full-load drop times 1.25. The power ratios come from
gate-level simulations of the testbench's workload, bicubic, idle and
lost-source runs on the final netlist with extracted parasitics, each ending
with the testbench passing (windows and unknown shares in runs/own_checks.rst).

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
  covered by a testbench run or a sign-off check.
- RTL at mission size with 56 MAC lanes, frozen at commit 5fa13c1, with one
  later fix (commit fea8fc6: a line timer firing in the cycle of a frame abort
  no longer starts the line), found by a directed abort case. The testbench,
  written from the specification with a bit-exact reference model, passes all
  eleven runs. Coverage is 100% of lines and branches, and the mutant check
  catches 27 of 30 and 19 of 20.
- Flow from synthesis to GDS and hand-off views, driven by make, with scan,
  clock tree, routing and a scripted ECO stage, in the outline fixed at RTL
  freeze (core 308.772 x 231.660 um).
- Power grid with margin: bumps centred on the core give each rail 30, and M9
  bundles under each bump column over alternating M8 straps took the worst
  drop from 2.39% to 0.79% on VSS and from 1.98% to 0.82% on VDD
  (runs/power_grid.rst, doc/floorplan.rst).
- Power runs on the passing testbench, with idle judged after traffic as well
  as from reset, and the SRAM-enable check.
- After the release, with the design unchanged: every abandoned frame in the
  testbench is held to the exact line-start rule of the interface document,
  small_frames keeps the frame spacing and checks all 220 of its lines, and a
  second bicubic-only window exercises the weight writes that the SRAM-enable
  check allows (tb/README.rst, runs/own_checks.rst). All eleven runs and the
  own checks pass on them, the mutant check gives the same four survivors,
  and CI passed on commit f4b1235 in 262 s.
- CI (`make ci`) runs its steps side by side and prints a table of step times.
  A clean clone of 0df0925 passed it in 354 s beside a whole sign-off run
  (runs/ci_time.rst), against 740 s when the steps ran one after another.

Open:

- Four mutants survive (tb/README.rst gives the reason for each).
- The APB side's wait for a weight write still in flight after an APB reset
  cannot be reached at the ports at 56 lanes, so the testbench does not
  exercise it.
- The bicubic-only window with weight writes (added after the release: 12
  SRAM writes, no read) starts 1.2 us after reset with 38% of net bits
  unknown, so its 27.5% is a low estimate. Bicubic-only is judged on the
  frame-5 window (29.6%). The idle window after traffic is 700 cycles long,
  and enables are sampled at the clock edges of a simulation without delays.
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
mutants) and the reference model's own test beside the flow through global
placement. After placement, the equivalence check of the placed netlist
against the RTL, the early sign-off checks and the floorplan check (which must
also fail on a damaged placement) run side by side. Every step prints its
start and duration, and the run ends with a table of its steps.

`make signoff` is the one sign-off command of the project. It builds the block
from synthesis to GDS with the ECO and the hand-off views, then runs the whole
sign-off command beside the project's own checks on the final views (scan
shift through every chain, four-state reset run, power ratios, SRAM enables,
SLVT share, utilization at the floorplan, clock report, views read-back) and
their failing twins. It ends with a table of every step and its verdict, and
fails if any step failed or did not run. `RELEASE=1` adds the release bars.

Other targets: `make synth floorplan place cts route final gds views` build the
layout stage by stage into build/blondin_sr, and `make own-checks` and
`make own-checks-bad` run the own checks and their failing twins alone.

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
| doc/floorplan.rst | outline derivation, macro and pin placement, power grid, clock tree |
| doc/integration.rst | what the SoC needs: outline, bumps, clocks, budgets, resets, scan, power, views |
| runs/ | run table (runs.csv) and records of the runs that decided something |
| tb/README.rst | testbench runs and known mutant survivors |
| tools/README.rst | the tools, their versions and which runs each step |
