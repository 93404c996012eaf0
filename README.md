# Blondin-SR

Blondin-SR is the 2x luma super-resolution upscaler of a 4K TV display SoC. It
takes 1080p60 luma (10 bits, one pixel every eight core cycles) and sends
2160p60 luma, two pixels every fourth cycle. A bicubic interpolator forms the
base image, and a fused stack of three 3x3 INT8 convolutions, computed on a
time-shared array of 56 MAC lanes, adds a residual to each of the four
sub-pixel phases. The block is one flat level, `blondin_sr`, in ASAP7 at
1.188 GHz, with ten SRAMs and about 48,000 cells after layout. Software loads
double-buffered weights and parameters over APB.

<img src="doc/layout.png" width="360" alt="routed layout of blondin_sr">

The design is **not signed off yet**. The table and the status below say what
is met and what is open, and from which run.

## Targets

| target (SS, 0.63 V, 100 C) | limit | measured | source |
| --- | --- | --- | --- |
| cycles per input pixel | 8 | 8 | testbench workload, sign-off bench check, commit 5fa13c1 |
| cycles per output pixel | 2 | 2 | same |
| output line 2r after input line r | 4 line times | 3.45 | same |
| setup, mission and shift | 0 ps | see status | |
| hold (FF), mission and shift | 0 ps | see status | |
| SLVT share | 28% of cells | see status | |
| idle standard-cell power | 12% of full load | see status | |
| bicubic-only standard-cell power | 35% of full load | see status | |
| static IR drop at 1.25x full load | 3% per rail | see status | |

## Status

Closed:

- Specification, interface and design review (doc/).
- Full RTL at mission size, 56 lanes, and a self-checking testbench written from
  the specification, with a bit-exact reference model. All eleven runs pass in
  5.9 s, coverage is 99.8% of lines and branches, and the mutant check catches
  27 of 30 and 19 of 20 (tb/README.rst lists the four known survivors).
- Flow from synthesis to GDS, driven by make, with scan, clock tree, routing,
  ECO and hand-off views.

Open items stand in signoff/pending with their figures.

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
