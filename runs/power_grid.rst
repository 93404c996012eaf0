Power grid with margin
======================

The first full sign-off passed the drop check with VSS at 2.39% against the
2.4% bar at full load. The sign-off report placed the worst VSS drop on an
SRAM clock lead repeater at the top edge of the core, 44 um above the last
VSS bump row, and the worst VDD drop in the centre of the MAC array. The
M8 and M9 straps were 1.6 um wide, one a net every 50 um along the bump rows
and columns, so the current between rows was carried by M7 alone.

Cause and fix
-------------

- Alignment: with the first VDD bump 12.5 um from the core corner, VSS had
  four rows over the core against five for VDD. The bumps are now centred on
  the core in both directions, which gives each net five rows and six columns
  (30 bumps each) and makes the two nets' coverage mirror images.
- Mesh: M9 became a bundle of six 1.8 um straps under each bump column, and
  M8 a layer of 2.0 um straps alternating between the nets every 3 um, so M9
  runs current along the columns and M8 across them. doc/floorplan.rst
  derives both widths from the current per bump and the sheet resistance.

Two details of the grid generator shaped the bundle. A strap's offset places
its centre line, and straps of one net closer than about 2 um are dropped
without a message (every second strap of an 8 x 2.0 um bundle at a 3 um pitch
was missing from the first trial DEF). Six straps at a 4.0 um pitch all stay.

Runs
----

Both runs took the sign-off command's power and ir checks (``--only
power,ir``) on the same activity (the workload run, mode func, corner SS).
The first is the routed block as signed off before, rebuilt from commit
9fdb0f0; the second is a trial layout of the same netlist with the new grid
(layout flow at four threads). The sign-off drop lines:

::

    before  drop/VDD  1.9848 % (at most 2.4), 12.5 mV at clkbuf_6_0__f_clk (111.024, 185.49)
            drop/VSS  2.3922 % (at most 2.4), 15.1 mV at sram_lead4519 (144.45, 232.74)
    after   drop/VDD  0.83333 % (at most 2.4), 5.25 mV at sram_lead4485 (279.45, 231.93)
            drop/VSS  0.83333 % (at most 2.4), 5.25 mV at sram_lead4469 (225.828, 232.2)

============================== ============ ============
figure                         before       after
============================== ============ ============
power at full load (mW)        40.79        40.86
feed points a net              150 / 120    552 / 552
VDD drop                       1.98%        0.83%
VSS drop                       2.39%        0.83%
VSS drop at 1.25x full load    2.99%        1.04%
ir check time (s)              1,066        1,175
============================== ============ ============

Setup and hold were unchanged in the flow's own timer (the grid above M7
takes no routing tracks), and detailed routing ended with no violations.

Whole run
---------

The block was then rebuilt with the line-start fix of commit fea8fc6 and the
new grid (layout flow at eight threads, the build that commit 0df0925
records), and the whole sign-off run with ``--record`` ended in SIGNOFF PASS
after 53 minutes. Its drop lines:

::

    drop/VDD  0.82492 % (at most 2.4), 5.2 mV at sram_lead4069 (279.45, 231.93)
    drop/VSS  0.79175 % (at most 2.4), 4.99 mV at sram_lead4069 (279.45, 231.66)

==================================== ========= =========
figure                               VDD       VSS
==================================== ========= =========
drop at full load (41.25 mW)         0.82%     0.79%
drop at 1.25x full load              1.03%     0.99%
design bar at full load              2.2%      2.2%
specification's limit at 1.25x       3%        3%
==================================== ========= =========

The worst point of both rails is now an SRAM clock lead repeater at the top
edge of the core, in the channel between the output SRAMs, where LVT BUFx16f
repeaters draw their current at the far end of M7 and M6. The MAC array in the
centre, which held the worst VDD point before, no longer stands out.
