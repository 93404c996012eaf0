First full sign-off run
=======================

The first routed database of the full netlist (41,134 cells from synthesis,
LANES = 48) went through the clock tree, routing, the ECO stage and the GDS
merge, and then through one whole sign-off run (``signoff run
signoff/blondin_sr.toml --out build/signoff-full -j 8``, 56 minutes). The run
ended in SIGNOFF FAIL with 16 checks passed.

Layout stages
-------------

The tree clocks 8,799 clk sinks and 96 pclk sinks. The SRAM clock pins hang on
LVT lead branches beside their root gates, and setup and hold were repaired at
SS and FF after the tree, on global routes and in the ECO. Routing closed with
no overflow and no router violation.

=============================== ========== ========== ==========
figure (mission mode)           clock tree routed     ECO
=============================== ========== ========== ==========
setup WNS at SS (ps)            +4.98      +31.5      +47.2
hold WNS at FF (ps)             +15.0      +15.1      +14.8
TNS, setup and hold             0          0          0
global route overflow                      0          0
router violations                          0          0
hold buffers added                         1,004      315
hold buffers in the design                            3,486
=============================== ========== ========== ==========

The flow's extraction agreed with sign-off's to within 2.3 ps:

=================== ============ ============
slack (ps)          flow (ECO)   sign-off
=================== ============ ============
setup, func, SS     +47.2        +44.9
hold, func, FF      +14.8        +14.5
=================== ============ ============

Results by check
----------------

Passed: lock, design, size, placement, structure, grid, parasitics, corners,
lvs, macros, exceptions, constrained, clocks, sdc, routing and drc. The DRC
deck found no marker outside the 14 rules that stock blocks break too (74,127
markers there, on 154 of the 768 windows). Clock slew was 24.7 ps and the port
registers lay within 26.9 ps of the mean arrival.

Failed, by class:

- Layout, ours. Shift-mode hold missed on the scan ports of chain 0, which
  carry the 300 ps pclk hold uncertainty:

  ::

      fail hold/shift/FF: -0.18039 ns, scan_in[0] to u_apb_bridge.req_wdata[19]$_DFFE_PP_/SI
      fail output_hold/shift/FF: -0.2398 ns, u_apb_bridge.u_reset_sync.stage2$_DFF_P_/QN to scan_out[0]

  Mission mode's false paths on scan_in and scan_out hid these paths from
  the flow, which repaired mission mode alone with scan_en and test_mode
  freed. The electrical check found five ports that reach logic with no
  buffer (apb_psel, presetn, rst_n, scan_in[1], scan_out[0]).
- Configuration. equiv and rtl compare the scan-stitched layout with the
  synthesized netlist and the RTL and need an ``[[inserted]]`` entry for the
  scan ports and scan_en. crossings lists 89 crossings without a
  ``[[crossing]]`` entry (the handshake synchronizers, the two reset
  synchronizers and the held request fields). record wants a row in
  runs/signoff.csv from a run with ``--record``.
- Testbench. The workload test fails on the RTL at 59,090 ns ("no pair
  expected, seen valid 1 sof 1 eol 0"), so bench, gatesim, coverage and
  mutants fail, and power, ir and the three throughput goals could not run.
  rtl also lists 105 RTL registers without a partner, since the RTL had moved
  on from the synthesized netlist.

Fix
---

From the clock tree on, the stages now time mission and shift mode together,
with a shift scene for each corner, so that repairs see the scan chains and
the scan ports with their shift budgets. Placement now buffers every port.
On the netlist synthesized after the run, a sign-off pass of the timing
checks alone (``--only slack,electrical,clocks``) then failed only on slew:

::

    fail slew/func/SS: 37 pins over; worst rebuffer128/A 0.4276 ns (at most 0.32)

All 37 pins lie on the scan_en tree. Case analysis holds scan_en in both
modes, so the timer gives that tree no slew and the routed stage never
repaired it. repair_design now runs with scan_en and test_mode free, and the
ports are held again afterwards. The port buffers are RVT, since the ports
stay live in idle. The third pass of the same checks passed all 65 items.

=================================== ============ ============= ==========
figure                              first run    second pass   third pass
=================================== ============ ============= ==========
setup WNS, SS, sign-off (ps)        +44.9        +56.3         +55.3
hold WNS, func, FF, sign-off (ps)   +14.5        +14.7         +14.7
hold WNS, shift, FF, sign-off (ps)  -239.8       +14.7         +14.7
slew violations (SS)                0            37            0
ports without a buffer              5            0             0
clk port registers off the mean     26.9 ps      not read      26.2 ps
cells without fill and taps         47,934       47,928        47,930
SLVT share                          3.6%         4.5%          4.7%
=================================== ============ ============= ==========

The third pass also showed that with the shift scenes defined,
extract_parasitics leaves the timer without its result (53,194 drivers
unannotated), so the flow's figures after routing had been read on global
route estimates, and the clock report on no wire parasitics at all (a mean
clk arrival of 340 ps at SS, against 454 ps at sign-off). The stages now
write the extraction as SPEF and read it back. The routed stage's SPEF, which
the ECO reads, was right throughout. The flow's figures for the third layout,
on that extraction:

=========================== ======== ======== ======== ========= ==========
slack (ps)                  tree     global   routed   ECO       sign-off
                            (est.)   routes
=========================== ======== ======== ======== ========= ==========
setup, func, SS             +32.6    +51.9    +58.6    +58.6     +55.3
setup, func, FF             +230.5   +260.4   +284.0   +284.0    +308.0
hold, func, SS              +32.9    +31.4    +31.9    +31.9     +31.1
hold, func, FF              +15.0    +15.1    +13.6    +15.3     +14.7
hold, shift, FF             +15.0    +15.1    +12.5    +15.3     +14.7
hold, pclk, FF              +15.0    +36.2    +26.6    +33.0
TNS, setup and hold         0        0        0        0         0
=========================== ======== ======== ======== ========= ==========

Setup in shift mode has over 6 ns to spare at every stage. Global routing
ended with no overflow (one gcell edge one track over the adjusted capacity,
with free tracks), and detailed routing and the ECO's reroute of 713 nets
left no violation.

The RTL then moved to 56 lanes. A trial of the same flow on its netlist
(41,886 cells from synthesis, in a build folder of its own) reached the ECO
in 7 minutes: core 308.77 x 231.66 um at 51.97%, no overflow, no router
violation, +25.8 ps of setup at SS and +15.4 ps of hold at FF in both modes
on the flow's extraction, 48,761 cells without fill and taps and 2.3% SLVT.
No sign-off check ran on it.

Not run or not judged
---------------------

The second and third passes ran the timing checks alone. On the third layout
a further pass ran placement, structure, grid, routing, lvs, parasitics and
macros, which all passed (7 checks). drc, the logic checks, power and drop
were not run again on it.

Power and drop did not run in the full run, because the workload fails, so
the SRAM power view and the bump sources were not exercised. The sign-off
configuration does not yet name the SRAM power view (build/lib/power/), so a
power run would also count the kit's 1.345 pJ a clock edge, and it feeds the
grid over all its top straps rather than at the bump sources that the grid
stage writes to build/blondin_sr/power_sources.toml.
