# Blondin-SR

Blondin-SR is the 2x luma super-resolution upscaler of a 4K TV display SoC. It
takes 1080p luma (10 bits, one pixel every eight core cycles) and sends 2160p
luma, two pixels every fourth cycle. A bicubic interpolator forms the base
image, and a fused stack of three 3x3 INT8 convolutions on a time-shared array
of 56 MAC lanes adds a residual to each of the four sub-pixel phases. The
block is one flat level, `blondin_sr`, in ASAP7 with ten SRAMs and 45,659
cells after layout. It is laid out once and sold in two speed grades: the
standard part at 1.188 GHz (1080p60 in, 2160p60 out) and the fast grade at
1.4256 GHz (1080p72 in, for 24 fps film shown three times). Every register
bank has its own clock gate, weights are loaded double-buffered over APB, a
CRC-32 of every complete output frame can be read for system test, and
islands of spare cells serve metal-only fixes.

<img src="doc/layout.png" width="360" alt="layout of release 2.1, spare islands in red, clock tree in green, SRAMs in blue">

## Targets

Release 2.1 is commit f1f4fff. It repairs two faults of release 2.0
(doc/releases.rst) on a new database. A clean checkout of f1f4fff ran `make
signoff RELEASE=1` with an empty HOME in 61 min 48 s (runs/release_2_1.rst):
SIGNOFF PASS for both configurations on one database, the lock included, and
every own check and failing twin passed. Each figure comes from that run, from
sign-off's build/signoff-full (841.75 ps) or build/signoff-fast (701.46 ps), or
from the own check named. The picture above was drawn from its final DEF.

| target | bar | release 2.1 run | check |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS with --release for both grades on one database | both pass, goals 13 of 13 and 11 of 11, record 19 of 19 and 18 of 18 | signoff |
| fast grade period | 0.70146 ns in func | 0.70146 ns | goal period_ns |
| setup, SS, func | at least +20 ps at 701.46 ps, +160 ps at 841.75 ps | +34.3 ps, +174.6 ps | goals |
| setup, SS, shift | at least +35 ps | +403.9 ps (fast), +544.2 ps (standard) | goals |
| hold, FF, both modes | at least +10 ps | +13.6 ps | goals |
| equivalence | netlist equal to rtl/, nothing undecided | proved | equiv, rtl |
| scan | every functional flop on a chain, shift through all 16 | 9,460 of 9,460, SCAN PASS | scan-shift, check-floorplan-final |
| mean clock latency at SS | at most 0.427 ns | 0.393 ns | goal |
| clock power at sign-off, 1.188 GHz | at most 3.69 mW | 3.23 mW | goal |
| clock pin slew at TT | at most 54 ps | 31.8 ps | goal |
| hold cells | at most 3,510 | 3,118 | hold-cells |
| SLVT share | at most 28% | 2.23% | slvt-share |
| standard cells at full load, 1.188 GHz | at most 13.8 mW at sign-off, 17.2 mW in the power ratio | 12.36 mW, 15.50 mW | goal, power-ratio |
| idle | at most 12% of full load at each grade, 1.10 mW at 1.188 GHz | 0.761 mW and 4.9% (standard), 0.864 mW and 4.7% (fast) | power-ratio, power-ratio-fast |
| bicubic-only | at most 35% of full load at each grade, 3.85 mW at 1.188 GHz | 3.467 mW and 22.4% (standard), 4.112 mW and 22.2% (fast) | power-ratio, power-ratio-fast |
| static drop at full load | at most 2.2% per rail at each grade | 0.69% (standard), 0.82% (fast), 1.01% with the SRAMs at 1.2 times | goals, drop-fast |
| spare cells | pitch at most 50 um over the logic, at most 2% of cells | 37 islands, every cell within 41.2 um, 1.46% | check-floorplan-final |
| die, pins, ports, grid | equal to release 2.0's | abstract equal | abstract-compare |
| throughput, line lag, port cycles | 8 and 2 cycles a pixel, lag at most 4 line times, every bench run at both periods | 8, 2 and 3.4509 at both grades | goals, bench |
| utilization | at most 52.5% by the own check | 51.63% at the floorplan | utilization |

## Releases

doc/releases.rst keeps every release's notes, run excerpts, tables and status.
eco/ keeps the ECO scripts and patches of releases 1.2 and 1.4, which run at
commits cc3ecc2 and 17eb861 (eco/README.rst).

- Release 2.1, commit f1f4fff: the APB answer held through a core reset,
  and a deadline for each odd output line, on a new database in release
  2.0's outline.

- Release 2.0, commit ef2a0e8: the fast grade at 1.4256 GHz on a new
  database signed off at both grades, with release 1.4's repair in the RTL.
- Release 1.4, commit 17eb861: a metal-only repair of the output store's cut
  line on release 1.3's routed database. It still builds from its commit: a
  worktree of 17eb861 rebuilt its final DEF to the recorded md5
  (8f3b3e16e8972e7a89bd4d5924346809). Its lock check fails on the new lock,
  which holds the testbench as its patch leaves it.
- Release 1.3, commit 6d8e490: the tapeout database, with a shorter clock
  tree, 37 spare islands and leakage recovery.
- Release 1.2, commit cc3ecc2: OUTPUT_CRC and OUTPUT_FRAMES, a functional ECO
  on release 1.1's database.
- Release 1.1, commit 9ed1836: 124 bank clock gates at release 1.0's function,
  ports and outline.
- Release 1.0, commit 0df0925: the first signed-off release, with the
  line-start fix.

## Open

- The fixes of doc/specification.rst (Fast grade) stay in reserve, untried and
  with estimated areas only. No path missed at the fast period.
- The own utilization check reads the floorplan (51.63%). The final layout,
  with hold cells, spares and repair, holds more of the core by the same
  count; that figure was not read for this database.
- Sign-off read the fast grade's worst setup (+34.3 ps) under the flow's
  timer, whose leakage recovery stops at +40 ps.
- Held starts, dropped rows and line store rewrites remain only for a source
  that starts a frame within five line periods of the frame before, which
  the input rules forbid. The testbench reaches holds and drops that way, and
  no run meets a rewrite.
- A same-edge fire of both timers (line period 787) is modelled but in no
  bench run.
- Six mutants survive (27 of 30 and 17 of 20), all known (tb/README.rst).
- The APB wait for a weight write in flight after an APB reset cannot be
  reached at the ports at 56 lanes.
- The four-state run checks the control outputs after reset. Release 1.4's
  extra monitor of the repair's registers was not carried over.
- The bicubic-only window with weight writes and the idle window from reset
  start with many net bits unknown, so both are low estimates. Glitch power is
  left out.
- An abandoned line's prefix is checked against a lower bound only.
- The views agree within 10 ps on the flow's parasitics only. The LVS netlist
  was not run through LVS at a next level, and no capture-mode constraints or
  test patterns are delivered.
- Small placement changes move the clock tree by 20 to 30 ps of latency and
  0.5 mW of clock power, so margins must be checked again on any rebuild.

## Building and sign-off

`make ci` is the test command, which CI calls through .ci/run. Beside the flow
through global placement it runs the sign-off command's function checks (lock,
design, bench, coverage, mutants) at the standard period, the testbench again
at the fast period, the check that the two design files differ only in the
period, the model's test, and the lockstep with release 1.0 and the COMMIT
race with their failing twins. The placed netlist's equivalence check, the
early sign-off checks and the floorplan check with its twin follow.

`make signoff` builds the block to GDS with its hand-off views for both
grades, then runs three lanes side by side: the sign-off command on
signoff/blondin_sr.toml (841.75 ps) and then on signoff/blondin_sr_fast.toml
(701.46 ps), release 1.4's reference abstract with the abstract and views
read-back at both grades, and the other own checks, each with its failing
twin. It ends with a table of the steps and fails if one failed or did not
run. `make signoff RELEASE=1` adds the release bars.

`make synth floorplan place cts route eco final gds views` build the stages
into build/blondin_sr, closed at the fast grade's constraints, and `make
views-check` and `make views-check-fast` read each grade's views back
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
