Hand-off views and their read-back
==================================

We wrote the hand-off views from the final database and read each of them
back as the SoC will, with ``make views views-check views-check-bad
THREADS=4``, twice:

- run 1, with the scripts of commit 73ac26f, on the database built from
  11:27 to 11:32 from the tree of commit 9fdb0f0 (41,886 cells from
  synthesis, 48,771 instances after the ECO with the ten SRAMs among them,
  and 151,273 fill, decap and tap cells),
- run 2, with the scripts of commit 2242491, on the database rebuilt from
  12:05 to 12:11 from the tree after commit 9c47463, whose grid scripts
  held the redesigned M8 and M9 mesh, not yet committed (49,050 instances
  and 151,396 fill, decap and tap cells).

Both runs passed. The sections below give run 1 in full and run 2 where it
differs. Run 2's database is not the one that sign-off passed, so its
figures are to be taken again on the final grid.

Views
-----

Sizes are those of run 1.

================================= ========= ===========================================
file (build/blondin_sr/)          size      content
================================= ========= ===========================================
final.gds                         70.1 MB   layout, SRAM cells empty
views/blondin_sr.lef              26 kB     abstract
views/blondin_sr.v                6.0 MB    netlist without fill, decap and tap cells
views/blondin_sr_lvs.v            17.5 MB   netlist with them and the supply pins
views/blondin_sr_slow.lib         373 kB    timing model, func mode, SS
views/blondin_sr_fast.lib         380 kB    timing model, func mode, FF
views/blondin_sr_slow.spef        47.7 MB   parasitics (one extraction, two names)
views/blondin_sr_fast.spef        47.7 MB
views/blondin_sr_func_slow.sdc    49 kB     constraints, func mode, SS
views/blondin_sr_func_fast.sdc    49 kB     constraints, func mode, FF
views/blondin_sr_shift_slow.sdc   48 kB     constraints, shift mode, SS
views/blondin_sr_shift_fast.sdc   48 kB     constraints, shift mode, FF
================================= ========= ===========================================

``make views`` took about a minute on four threads, the GDS apart.

What the writers gave
---------------------

The abstract writer gave VDD and VSS only their six M9 straps each, and
obstructed every layer from M1 to M9 over the whole die. The SoC grid would
then find M8 blocked and no M8 pin to join. flow/views.tcl now replaces the
writer's supply ports with every M8 and M9 strap of the net in the database
and drops the M8 and M9 obstructions:

================= ============================ ============================
abstract          as written                   hand-off
================= ============================ ============================
VDD pin           6 M9 straps                  5 M8 and 6 M9 straps
VSS pin           6 M9 straps                  4 M8 and 6 M9 straps
obstructions      M1 to M9, implant layers     M1 to M7, implant layers
================= ============================ ============================

Until now the only SDC was the func mode's, and it gave each port delay
with ``-reference_pin`` on a register inside the block, the one that the
sign-off installation's helper, sourced by the constraints, finds nearest
the mean clock arrival. The SoC has neither the helper nor the register. The
hand-off SDC is now written by the timer for each mode at each corner, in a
session of its own that reads the parasitics and then the constraints, and
each of its 308 (func) or 312 (shift) port delays takes that register's clock
arrival at the corner as a number. The files source nothing and name no pin
inside the block. The clk reference register arrives at 376.8 to 438.3 ps
at SS and 204.0 to 236.2 ps at FF (early to late), so for example::

    set_input_delay 778.3070 -clock [get_clocks {clk}] -max -add_delay [get_ports {vin_valid}]
    set_input_delay 376.7804 -clock [get_clocks {clk}] -min -add_delay [get_ports {vin_valid}]

Read-back
---------

Every view was read, and every check passed::

    abstract: 160 signal pins, 13 west, 23 east, 124 south
    abstract: VDD shapes by layer: M8 5 M9 6
    abstract: VSS shapes by layer: M8 4 M9 6
    abstract: obstructions on M1 M2 M3 M4 M5 M6 M7
    gds: outline 0.000 0.000 313.092 235.980, die 313.092 x 235.980 um
    gds: 229 cells, empty: ['fakeram7_2048x39', 'fakeram7_64x256']
    gds: 162 labels on layers ['40/2', '50/2', '90/2'], 160 signal ports in the netlist
    netlists: timing netlist 48771 instances, LVS netlist 48771 and 151273 fill, decap and tap cells, 0 supply pins open

The abstract and the LVS netlist were read in OpenROAD, the GDS in KLayout,
and the models and the hand-off netlist in OpenSTA. Both models read with
the hand-off SDC of both modes in a wrapper of the block's ports. The only
warnings were the four derate lines on the SRAM cells, which the model
hides.

scripts/scan_shift.py traced the chains of the hand-off netlist as on the
frozen layout: 96 flops on chain 0 (pclk), 616 on eleven clk chains and 617
on chains 4, 8, 12 and 15, 9,340 in all, none inverting end to end.

Port timing
-----------

The table gives, for run 1, the worst slack (ps) from or to each port in
func mode: the block as it was closed (the final database, the ECO stage's
extraction and constraints/func.sdc, in the router's timer), the hand-off
netlist with its SPEF and the hand-off SDC (OpenSTA), and the model in a
wrapper with the same SDC (OpenSTA).

============= ===== ======== ========== ======== ======== ========== ========
port          check SS block SS netlist SS model FF block FF netlist FF model
============= ===== ======== ========== ======== ======== ========== ========
vin_valid     setup 213.53   213.50     212.23   329.45   329.39     328.39
vin_valid     hold  82.84    82.75      83.93    45.19    45.26      46.20
vin_data[0]   setup 228.68   228.67     228.44   347.02   346.99     346.88
vin_data[0]   hold  70.11    70.03      70.17    35.89    35.92      35.95
vout_valid    setup 111.21   106.00     105.23   270.03   267.47     267.21
vout_valid    hold  164.17   159.01     159.08   85.12    82.53      82.40
vout_data[0]  setup 178.63   173.37     172.65   313.82   311.41     310.99
vout_data[0]  hold  98.26    93.09      92.97    43.25    40.65      40.61
apb_psel      setup 2921.89  2922.00    2923.47  3881.04  3881.23    3882.43
apb_psel      hold  443.05   443.49     441.03   52.19    52.31      50.38
apb_pwdata[0] setup 3658.09  3658.16    3655.04  4220.68  4220.74    4218.58
apb_pwdata[0] hold  387.16   387.18     389.73   35.29    35.24      36.38
apb_pready    setup 3709.90  3701.84    3698.31  4252.32  4245.71    4243.10
apb_pready    hold  412.88   404.75     406.91   42.75    36.18      37.92
apb_prdata[0] setup 3103.57  3090.42    3087.45  3955.57  3951.47    3949.35
apb_prdata[0] hold  985.01   971.32     972.69   315.38   311.28     313.06
============= ===== ======== ========== ======== ======== ========== ========

At the inputs the hand-off SDC gives the block's slack to 0.5 ps. At the
outputs it reads 2.4 to 5.3 ps less at the video ports and 4.1 to 13.7 ps
less at the APB ports. With a reference register the timer credits the clock
path that the launching register shares with it (5.15 ps on the vout_valid
setup path at SS), and a number cannot carry that credit. The loss is
pessimistic and largest on pclk, whose tree is shared deepest.

The models stay within 3.5 ps of the hand-off netlist under the same
constraints (apb_pready setup at SS is the largest gap). Their delay arcs
hold no derate: with the hand-off SDC's derate set to 1.0 in the wrapper,
the vout_valid arrival at SS fell from 708.30 to 674.57 ps, so the SoC's own
derate applies to them once.

``views-check`` fails when a model differs from the netlist by more than
10 ps, or when the hand-off SDC gives more than 1 ps more slack than the
block. Neither bound was approached.

Run 2 on the rebuilt grid
-------------------------

The rebuilt grid has many more M8 and M9 straps, and the abstract took them
all as pins (39 M8 and 37 M9 shapes for VDD, 39 and 36 for VSS). Every other
read-back line was as in run 1, with 49,050 instances in both netlists. The
chains traced as before. The clk reference register arrives at 394.4 to
458.4 ps at SS and 212.8 to 245.2 ps at FF.

============= ===== ======== ========== ======== ======== ========== ========
port          check SS block SS netlist SS model FF block FF netlist FF model
============= ===== ======== ========== ======== ======== ========== ========
vin_valid     setup 203.94   203.93     202.08   327.39   327.46     325.39
vin_valid     hold  78.36    78.39      80.52    50.86    50.84      53.18
vin_data[0]   setup 210.56   210.53     210.45   342.51   342.43     342.44
vin_data[0]   hold  91.20    91.20      91.20    43.23    43.30      43.22
vout_valid    setup 147.53   142.25     141.39   275.86   273.32     272.77
vout_valid    hold  134.92   129.77     129.49   78.35    75.75      75.67
vout_data[0]  setup 183.60   178.60     177.90   311.80   309.22     309.01
vout_data[0]  hold  92.58    87.33      87.12    44.78    42.22      42.13
apb_psel      setup 2367.55  2367.99    2369.01  3607.58  3607.84    3608.94
apb_psel      hold  423.55   423.47     421.65   47.68    47.59      45.78
apb_pwdata[0] setup 3621.76  3622.02    3623.03  4209.60  4209.69    4210.84
apb_pwdata[0] hold  438.65   438.44     436.94   52.07    51.97      50.30
apb_pready    setup 3693.43  3684.60    3681.02  4243.66  4236.47    4233.54
apb_pready    hold  429.34   420.48     422.67   50.11    42.95      44.94
apb_prdata[0] setup 3732.71  3717.98    3714.84  4241.76  4237.49    4234.70
apb_prdata[0] hold  468.44   453.88     455.57   63.50    59.07      60.99
============= ===== ======== ========== ======== ======== ========== ========

The pattern is that of run 1. The hand-off SDC gives the block's input slack
to 0.5 ps and reads 2.5 to 5.3 ps less at the video outputs and 4.3 to 14.7
ps less at the APB outputs. The models stay within 3.6 ps of the hand-off
netlist.

Failing twin
------------

``make views-check-bad`` runs the check on two copies of the views, each
with one damaged file, and passed in both runs because every damaged copy
failed. In run 1:

================================== ==========================================================
damage                             outcome
================================== ==========================================================
abstract without the vin_sof pin   ``abstract: FAIL port vin_sof has no pin``
fast model cut off after 100 kB    ``blondin_sr_fast.lib line 2787, unterminated string constant``
================================== ==========================================================

Not checked
-----------

- The shift mode SDC was read on the model, which times func mode only, so
  no shift-mode arc was compared.
- The LVS netlist was linked against the kit's LEF but not run through LVS
  at a higher level, and the GDS was not run through DRC here. Sign-off runs
  both on the block.
- The models keep the clock-to-output arcs of scan_out, which the func
  constraints take out with a false path (the model writer leaves out
  exceptions with ``-to``).
- The SPEF was read only by the timer, and both names hold one extraction
  because the kit has one set of rules.

Release 1.1 candidate
---------------------

On the release 1.1 candidate (database built at 16:31, views written from
it at 16:47) ``views-check`` fails on one row::

    arcs: FAIL apb_psel hold at slow: hand-off constraints give 443.64 against the block's 442.58

In release 1.0 the same row read 443.49 against 443.05. We timed the path
again with the views of that build and found that the hand-off constraints
are not the cause. Both sessions launch apb_psel at 105.1975 ps, the early
arrival of the pclk reference register, and both capture at 407.65 ps. The
whole 1.06 ps difference sits in one cell:

================================== ======================== ========================
hold path from apb_psel, SS        router's timer           OpenSTA
================================== ======================== ========================
input external delay               105.1975                 105.1975
min rise slew at _71186_/Y (AO32)  11.44 ps                 14.66 ps
hold8215/Y (HB1) delay             26.11 ps                 27.18 ps
data arrival                       850.23                   851.29
slack                              442.58                   443.64
================================== ======================== ========================

The input slews of the AO32 agree to 0.05 ps between the two timers, and
the derate and the case analysis do not change its output slew. The
difference is therefore in how the two timers compute the min slew at that
output. Within each timer the path gives the same slack whichever netlist
and constraints it reads:

=================================================== ========= =============
netlist, parasitics, constraints                    timer     apb_psel hold
=================================================== ========= =============
database, final extraction, constraints/func.sdc    router    442.5845
database, final extraction, hand-off SDC            router    442.5845
hand-off netlist, hand-off SPEF, hand-off SDC       router    442.5845
hand-off netlist, hand-off SPEF, constraints/func   OpenSTA   443.6283
hand-off netlist, hand-off SPEF, hand-off SDC       OpenSTA   443.6402
=================================================== ========= =============

We also compared the worst setup and hold slack at each of the 158 ports
other than the two clocks (246 constrained checks in func mode, 310 in
shift mode), on the database in the router's timer, with the block's own
constraints and with the hand-off SDC of each mode and corner. The hand-off
SDC never gave more than 0.0005 ps more slack (apb_paddr[0] setup, func at
SS), so every port delay of the hand-off SDC is at most as optimistic as
the block's. flow/handoff_sdc.tcl is unchanged and the check still fails.

Not done:

- The hand-off SDCs of build/blondin_sr were not written again and
  ``views-check`` was not run again there, because nothing changed.
- No guard band was added to the hand-off port delays. It would hide a
  difference between timers, not one in the constraints.
- The cause of the slew difference inside the two timers was not traced
  below the output slew of the AO32.

The block column of the check came from the router's timer on the
database, while sign-off, and the SoC with the hand-off netlist, time with
OpenSTA. It now comes from OpenSTA in OpenROAD on the final DEF and
extraction with the block's own constraints, as sign-off times it, so that
the comparison charges the constraints alone. ``make views-check`` and
``views-check-bad THREADS=4`` on the same views then gave (SS columns):

============= ===== ============== ======== ========
port          check block (router) block    netlist
============= ===== ============== ======== ========
apb_psel      hold  442.58         443.63   443.64
vout_valid    setup 176.70         246.10   171.62
vout_valid    hold  90.31          159.52   85.33
apb_pready    setup 3632.55        3632.86  3615.89
============= ===== ============== ======== ========

``arcs: PASS, model within 10.0 ps of the netlist, hand-off constraints
within 1.0 ps of the block or below``, and views-check-bad failed on both
damaged views as it should. The outputs now read 70 to 75 ps more slack in
the block than in the hand-off views. OpenSTA captures an output's budget
at the reference register's late arrival (497.0 ps at SS for vout_valid),
where flow/handoff_sdc.tcl takes its early arrival (422.8 ps) for setup and
its late one for hold, so the hand-off constraints give the SoC up to
75 ps less on the video outputs than sign-off gives the block. That is on
the safe side, and we left it.

Release 1.2
-----------

``make eco-views`` writes the same set of views from the ECO's final
database into build/eco/views, and ``make eco-views-check`` reads them back
with the same scripts (``CHECK_BUILD=build/eco``). In the release run of
commit cc3ecc2 it passed in 251 s, and its twin failed on both damaged views
(runs/release_1_2.rst). The ECO added no port and moved no pin, so the
abstract's pins equal release 1.1's. The video outputs keep a safe-side
difference of the same kind between the block and the hand-off constraints:
at vout_valid in setup at SS the block reads 242.87 ps and the netlist with
the hand-off constraints 174.22 ps (``arcs: PASS``).


Release 1.3
-----------

Release 1.3 asked for three things of the views: timing models of shift mode
beside those of mission mode, hand-off constraints that give every port the
slack that sign-off gave the block (within 10 ps, both modes, both corners),
and an abstract equal to release 1.2's.

Hand-off constraints. The writer now runs in OpenROAD's timer on the final
DEF, one session a mode and corner. It times every port twice, once with all
budgets counted from the clock port and once with the block's constraints,
and moves each port's delay by the difference. Slack moves one for one with
a port delay, so one pass is exact. On a copy of release 1.1's final
database, the largest difference between the hand-off views and the block,
over 246 checks in func mode and 206 in shift mode a corner:

===== ====== ===================================== ==================
mode  corner release 1.2 scripts                   release 1.3 scripts
===== ====== ===================================== ==================
func  SS     -74.48 ps (vout_data[15] setup)       0.00 ps
func  FF     -35.91 ps (vout_data[11] setup)       0.00 ps
shift SS     -75.98 ps (scan_out[15] hold)         +0.01 ps
shift FF     -39.50 ps (scan_out[15] hold)         -0.01 ps
===== ====== ===================================== ==================

Shift mode. The kit's ICG cell passes only its falling clock edge in OpenSTA
when SE is held at 1, so with shift.sdc's case analysis on test_mode and
scan_en every register behind a gate was unclocked in the sessions that write
and check the views. On the release 1.3 trial layout (trial c4), the block's
shift-mode timing had constrained paths at 103 of the 158 ports that are not
clocks, and at 2 of the 32 scan ports. The sessions now hold the scan flops'
SE pins and leave the gates' SE free. The block then has paths at 156 ports,
all 32 scan ports among them (test_mode and scan_en have none, as in
sign-off), and views-check fails on a scan port without a path. Its twin reads
a copy of shift.sdc that holds the two ports from a file of its own and must
fail there: it gave 8 of 128 scan port checks constrained and 120 failures.

The models were written one session a mode and corner. Against the hand-off
netlist they read within 5.9 ps in func mode, but at scan_in[11] the shift
model read 10.83 ps less setup slack at SS (7.87 ps at FF), over the 10 ps
bound, because the model lumps the port's long net (25.1 fF) into the pin.
Timed with sign-off's own extraction instead of the flow's, the block's port
slacks of that layout moved by up to 22 ps, and then agreed with the sign-off
run's shift reports to within 0.04 ps at SS.

Abstract. ``make abstract-compare`` against release 1.2's abstract, written
by a worktree of tag v1.2 with ``make eco-views`` (byte for byte that of its
release run), first failed on the rebuild: the pin placer had moved 118 pins
of the rebuilt netlist. The pins are now placed from release 1.2's final DEF.

Scan ports. The chains' ends lay up to 307 um of wire from their pins, and
the shift model lumps a port's net into the pin, so each scan port now gets
a buffer beside its pin once the chains are stitched again.

On the release build (its final DEF equal byte for byte to that of the
candidate build cand6, on which these ran), ``make views views-check
abstract-compare`` passed:

::

    arcs: func at slow, largest hand-off minus block 0.01 ps (apb_prdata[9] hold), model minus netlist 5.53 ps (vin_eol hold)
    arcs: func at fast, largest hand-off minus block -0.01 ps (apb_paddr[5] setup), model minus netlist -4.03 ps (vin_eol setup)
    arcs: shift at slow, largest hand-off minus block 0.01 ps (apb_pwdata[26] setup), model minus netlist 5.53 ps (vin_eol hold)
    arcs: shift at fast, largest hand-off minus block 0.01 ps (apb_pwdata[23] setup), model minus netlist -4.03 ps (vin_eol setup)
    arcs: 128 of 128 scan port checks constrained in the block in shift mode
    arcs: PASS, hand-off constraints within 10.0 ps of the block at every port and at most 1.0 ps above it, models within 10.0 ps of the netlist
    abstract-compare: PASS, outline, 162 pins in the same order, their directions, uses and 311 shapes equal

The reset pins are left out of the model comparison, since the model turns
their ``set_max_delay -ignore_clock_latency`` bound into a setup arc (up to
203 ps more slack than the netlist at SS). ``make views`` took about 13
minutes with four threads, most of it in the hand-off constraint writer's
two timings of every port.

Not checked: the block's port slacks on sign-off's own extraction, which on
a trial layout differed from the flow's by up to 22 ps, and any SoC-level
timing with these views.
