# Blondin-SR

Blondin-SR is the 2x luma super-resolution upscaler of a 4K TV display SoC. It
takes 1080p60 luma (10 bits, one pixel every eight core cycles) and sends
2160p60 luma, two pixels every fourth cycle. A bicubic interpolator forms the
base image, and a fused stack of three 3x3 INT8 convolutions on a time-shared
array of 56 MAC lanes adds a residual to each of the four sub-pixel phases.
The block is one flat level, `blondin_sr`, in ASAP7 at 1.188 GHz, with ten
SRAMs and 45,151 cells after layout. Every register bank has its own clock
gate. Weights and parameters are loaded double-buffered over APB, and a CRC-32
of every complete output frame can be read for system test. Islands of spare
cells serve metal-only fixes, and release 1.4 used 36 of them.

<img src="doc/layout.png" width="360" alt="layout of release 1.3, spare islands in red, clock tree in green, SRAMs in blue">

## Targets

Release 1.4, the current release, passed `make signoff RELEASE=1` on a clean
checkout of commit 17eb861 (runs/release_1_4.rst), and nothing is pending.
Each figure comes from that run, either from a sign-off check in
build/signoff-eco or from an own check of the ECO build (eco-*).

| target | bar | release 1.4 | check |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS for blondin_sr_eco with --release, blondin_sr still passes | both pass, goals 18 of 18 and 13 of 13, record 19 of 19 each | signoff |
| setup, SS, func and shift | at least +35 ps | +66.4 ps (func), +523.9 ps (shift) | goals |
| hold, FF, both modes | at least +10 ps | +14.3 ps | goals |
| equivalence | ECO netlist equal to the patched RTL and its resynthesis | both proved, nothing undecided | equiv, rtl |
| metal only | 0 cells added, removed, moved, resized, grid unchanged | 0, 0, 0 and 0; M8, V8 and M9 as release 1.3's | frozen |
| nets routed again | at most 1,006 (2% of 50,325) | 63 | frozen |
| cut line | every line whole and OUTPUT_CRC loaded at every line period the new rule allows | all twelve bench runs pass | bench |
| clock | latency at most 0.427 ns, power at most 3.50 mW, pin slew at TT at most 54 ps | 0.418 ns, 3.45 mW, 34.0 ps | goals |
| standard cells at full load | at most 12.60 mW at sign-off, 15.70 mW in the power ratio | 12.52 mW, 15.64 mW | goal, eco-power-ratio |
| idle | at most 0.85 mW and 12% of full load | 0.831 mW, 5.3% after a lost source | eco-power-ratio |
| bicubic-only | at most 3.55 mW and 35% of full load | 3.493 mW, 22.3% | eco-power-ratio |
| static drop at full load | at most 2.2% per rail | 0.89% worst rail | goal ir_drop_pct |
| SLVT share | at most 28% | 1.90% | eco-slvt-share |
| die area, pins, ports, abstract | as release 1.3 | 73,883 um2, 162 pins in order and 311 shapes as release 1.3's | frozen, eco-abstract-compare |
| throughput, output line lag | unchanged for a source that keeps release 1.3's bound | 8 and 2 cycles a pixel, 3.45 line times | goals, eco-gating-lockstep |

## Releases

doc/releases.rst keeps every release's notes, run excerpts, tables and status.

- Release 1.4, commit 17eb861: a metal-only repair of the output store's cut
  line on release 1.3's routed database.
- Release 1.3, commit 6d8e490: the tapeout database, with a shorter clock
  tree, 37 spare islands and leakage recovery.
- Release 1.2, commit cc3ecc2: OUTPUT_CRC and OUTPUT_FRAMES, a functional ECO
  on release 1.1's database.
- Release 1.1, commit 9ed1836: 124 bank clock gates at release 1.0's function,
  ports and outline.
- Release 1.0, commit 0df0925: the first signed-off release, with the
  line-start fix.

In progress: release 2.0, a fast grade at 1.4256 GHz (701.46 ps) on one new
database that signs off at both 841.75 ps and 701.46 ps.

## Open

- `fire_one` and `odd_ending`, spare flops used as state, are off the scan
  chains, so capture would see them as unknown (R4 in doc/design_review.rst).
  The loss is not measured.
- The line store rewrites a row's words when a later row's writes reach them,
  which can corrupt a line that is on time. The rule's constants were measured
  at one word offset only.
- The repair's taps took setup at SS from +70.8 to +66.4 ps in sign-off, and
  from +99.3 to +61.3 ps through `tick_wait[1]` in the flow's timer.
- A same-edge fire of both timers (line period 787) and a hold limit from a
  following frame's rows are modelled but in no bench run.
- The four-state run sees the repair's registers only through a monitor
  (scripts/repair_registers.sv).
- Seven mutants survive (27 of 30 and 16 of 20), and six on release 1.4's
  patched RTL, none of them in the repair (tb/README.rst).
- No run breaks the blanking rule, so a frame aborted while the one before is
  open is never exercised.
- The APB wait for a weight write in flight after an APB reset cannot be
  reached at the ports at 56 lanes.
- The bicubic-only window with weight writes and the idle window from reset
  start with many net bits unknown, so both are low estimates. Glitch power is
  left out.
- An abandoned line's prefix is checked against a lower bound only.
- The views agree within 10 ps on the flow's parasitics only. The LVS netlist
  was not run through LVS at a next level, and no capture-mode constraints or
  test patterns are delivered.
- The leakage recovery took setup at SS from +107.5 to +70.8 ps.
- The timing models sit 8.5 ps under the netlist at vin_eol setup at SS.
- Small placement changes move the clock tree by 20 to 30 ps of latency and
  0.5 mW of clock power, so margins must be checked again on any rebuild.
- The placer gathers most logic in the centre, and the band below the strips
  holds little besides the clock entry, port buffers and spares.

## Building and sign-off

`make ci` is the test command, which CI calls through .ci/run. Beside the flow
through global placement it runs the sign-off command's function checks (lock,
design, bench, coverage, mutants), the model's test, and the lockstep with
release 1.0 and the COMMIT race with their failing twins. The placed netlist's
equivalence check, the early sign-off checks and the floorplan check with its
twin follow (step times in runs/ci_time.rst).

`make signoff` builds the block to GDS with its hand-off views and runs the
sign-off command on each configuration in signoff/, one after the other,
beside the own checks and their failing twins. It ends with a table of the
steps and fails if one failed or did not run. `make signoff RELEASE=1` adds
the release bars.

`make synth floorplan place cts route eco final gds views` build the stages
into build/blondin_sr, and `make views-check` reads the views back
(doc/integration.rst). `make own-checks` and `make own-checks-bad` run the own
checks and their twins alone, `make picture` draws doc/layout.png, and
`make power-breakdown` splits power by unit and kind. build/ is not committed.

## Tools

The project needs the machine's sign-off command `signoff` (configured in
signoff/), OpenROAD, OpenSTA, KLayout, Verilator and Python 3 with NumPy. The
four team tools for synthesis, layout, simulation and equivalence, with their
versions and steps, are in tools/README.rst. The ASAP7 platform is read at run
time from `$FLOW_HOME/platforms/asap7`.

## Documents

doc/ holds the specification, the interface (doc/interface.rst), the design
review and the clock gating, floorplan, integration and release notes. runs/
holds the run table (runs/runs.csv) and the run records, tb/README.rst the
testbench runs and tests/gating/README.rst the lockstep check.
