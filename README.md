# Blondin-SR

Blondin-SR is the 2x luma super-resolution upscaler of a 4K TV display SoC. It
takes 1080p60 luma (10 bits, one pixel every eight core cycles) and sends
2160p60 luma, two pixels every fourth cycle. A bicubic interpolator forms the
base image, and a fused stack of three 3x3 INT8 convolutions, computed on a
time-shared array of 56 MAC lanes, adds a residual to each of the four
sub-pixel phases. The block is one flat level, `blondin_sr`, in ASAP7 at
1.188 GHz, with ten SRAMs and 48,761 cells after layout. Software loads
double-buffered weights and parameters over APB.

<img src="doc/layout.png" width="360" alt="routed layout of blondin_sr">

The block is signed off: the whole run of the sign-off command on the frozen
56-lane layout (`make signoff` with `--record`, build/signoff-record, at commit
d744565) ended in SIGNOFF PASS, and the project's own checks (`make own-checks`)
pass on the same final database. runs/final_signoff.rst and runs/own_checks.rst
record both. A rebuild of every result from a clean checkout of commit 19e2945
with `make signoff` (64 minutes on a shared machine) gave SIGNOFF PASS again,
with the `record` check holding its figures to runs/signoff.csv.

## Targets

| target (SS, 0.63 V, 100 C) | limit | measured | source |
| --- | --- | --- | --- |
| cycles per input pixel | 8 | 8 | sign-off goals, workload run |
| cycles per output pixel | 2 | 2 | sign-off goals, workload run |
| output line 2r after input line r | 4 line times | 3.45 | sign-off goals, workload run |
| setup, mission and shift, all corners | 0 ps | +35.0 ps (func, SS), +85.7 ps (shift, SS) | sign-off slack |
| hold, mission and shift, all corners | 0 ps | +14.9 ps (FF, both modes) | sign-off slack |
| port registers from mean clock arrival | 30 ps | 21.0 ps | sign-off clocks |
| SLVT share | 28% of cells | 2.29% | own check, slvt-share |
| idle standard-cell power | 12% of full load | 7.6% (1.84 of 24.16 mW) | own check, power-ratio |
| bicubic-only standard-cell power | 35% of full load | 28.9% (6.98 mW) | own check, power-ratio |
| static IR drop at full load (3% at 1.25x) | 2.4% per rail | VDD 1.98%, VSS 2.39% | sign-off ir, SRAM estimates |
| utilization at the floorplan | 52% | 51.97% | own check, utilization |

The drop and power figures rest on the specification's SRAM estimates
(1.5 mW for each 2048x39, 4 mW for each 64x256), not on a model of the SRAMs,
so they are estimates. The power ratios are taken from gate-level simulations
of the testbench's workload, bicubic and idle runs on the final netlist with
extracted parasitics (windows in runs/own_checks.rst).

## Status

Closed:

- Specification, interface and design review (doc/), with each review finding
  covered by a testbench run or a sign-off check.
- RTL at mission size with 56 MAC lanes, frozen at commit 5fa13c1, and a
  self-checking testbench written from the specification with a bit-exact
  reference model. All eleven runs pass in 5.3 s, coverage is 99.8% of lines
  and branches, the mutant check catches 27 of 30 and 19 of 20, and gate
  simulation passes on the synthesized and final netlists.
- Flow from synthesis to GDS and hand-off views, driven by make, with scan,
  clock tree, routing and a scripted ECO stage. The outline is fixed at a core
  of 308.772 x 231.660 um.
- Sign-off: SIGNOFF PASS in both modes at SS, TT and FF, with DRC, LVS,
  equivalence to the RTL, crossings, power and drop. runs/signoff.csv holds the
  recorded figures.

Open:

- VSS drop stands at 2.39% against 2.4%, with almost no margin. The worst point
  lies under the weight SRAMs near the north edge.
- Four mutants survive (tb/README.rst gives the reason for each). Two lines of
  the output store (an abort in the eight cycles before a line's first pair)
  are not reached by any run.
- The APB side's wait for a weight write still in flight after an APB reset
  cannot be reached at the ports at 56 lanes, so the testbench does not
  exercise it.
- The placer gathers most logic in the centre, and the band below the strips
  holds little besides the clock entry and port buffers.

There is no pending sign-off item, so signoff/pending does not exist.

## Building

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage,
mutants), the reference model's own test, and the flow through global placement
with the equivalence check of the placed netlist against the RTL, the early
sign-off checks and the floorplan check, which must also fail on a damaged
placement.

Other targets: `make synth floorplan place cts route final gds views` build the
layout stage by stage into build/blondin_sr, `make signoff` runs the whole
sign-off, and `make own-checks` runs the project's own checks (scan shift
through every chain, four-state reset run, power ratios, SLVT share,
utilization).

The project needs the sign-off command `signoff` (configured in signoff/),
OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the four team tools for
synthesis, layout, simulation and equivalence that tools/README.rst names with
their versions and steps. The ASAP7 platform is read at run time from
`$FLOW_HOME/platforms/asap7`. build/ holds every result and is not committed.

## Documents

| document | content |
| --- | --- |
| doc/specification.rst | design, units, memories, clocking, budgets, unit interfaces |
| doc/interface.rst | ports, video timing, registers, weights, arithmetic, resets |
| doc/design_review.rst | review findings with their fixes and the runs that cover them |
| doc/floorplan.rst | outline derivation, macro and pin placement, power grid, clock tree |
| runs/ | run table (runs.csv) and records of the runs that decided something |
| tb/README.rst | testbench runs and known mutant survivors |
| tools/README.rst | the tools, their versions and which runs each step |
