Scan ports in mission mode
==========================

The first functional constraints left scan_in and scan_out without a port
delay and cut them with false paths, since mission mode never shifts. The
early sign-off run on the placed DEF, with the 16 chains stitched, failed
both ways:

::

    FAIL  exceptions   2 of 3 items passed
            fail paths: 2 of 12 exceptions match no path in any mode:
            set_false_path at func.sdc:36, set_false_path at func.sdc:38
    FAIL  constrained  17 of 19 items passed
            fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
            fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], ...

A port without a delay has no timed path, so a false path on it cuts nothing,
and the checker wants a delay on every port that case analysis does not hold.
Case analysis on scan_en does not remove the scan input either: the SDFH
cells carry an unconditional setup and hold check on SI, so the chain paths
stay timed in mission mode.

We now give the scan ports in mission mode the same budget as in shift mode
(3 ns against the chain's clock, pclk for chain 0 and clk for the others) and
keep the two false paths. The ports are then constrained, the false paths cut
32 real paths (the first SI of each chain and each chain's last flop to
scan_out), and mission mode does not hold the chain ends to the port register
skew at the core period.

================== ============ ============= ===================
func.sdc           exceptions   constrained   excepted endpoints
================== ============ ============= ===================
no scan delays     2 of 3       17 of 19      356
scan delays        3 of 3       19 of 19      388
================== ============ ============= ===================

Both runs read the same placed DEF (LANES 48, 43,852 cells). Shift mode was
clean in both. The flow's own placement still times the chains only through
the functional constraints, so hold on the scan ports themselves is first
seen in shift mode at sign-off.
