Output CRC ECO
==============

Release 1.2 adds the output frame CRC (interface document, Output frame CRC)
to release 1.1's routed database as a functional ECO. make builds release
1.1's final database from the unchanged tree, applies eco/output_crc.patch to
a copy of rtl/ and tb/ in build/eco/src, synthesizes the patched RTL in full
(build/eco/synth, the reference netlist), takes the new logic from that
netlist (eco/new_logic.py) and runs eco/output_crc.tcl on the final database.
Every figure below comes from that flow and from the recorded sign-off runs
on commit cc3ecc2 (build/signoff-eco and build/signoff-full) unless a run
says otherwise.

The start
---------

``make eco`` refuses a start whose final DEF differs from release 1.1's
(md5 c39fbd30d2b55669d355bf0897260247, the DEF of release 1.1's release run).
The first ECO build of this work rebuilt release 1.1 from synthesis on a new
checkout and passed that check, so the unchanged tree still makes release
1.1's database byte for byte.

What the ECO adds
-----------------

The patched netlist has 95 registers and one clock gate that release 1.1's
netlist lacks: the 93 flops and the gate of ``output_crc`` and the two new
select flops of ``regs``. Their cones back to shared registers and ports hold
590 cells, 12 of them in the register file's decode. The register file's
answer registers change their next state, but their old cones are kept: the
ECO adds the read path beside them by hand, as the patched RTL writes it
(``ack_rdata`` ORs in the selected CRC or count bit, ``ack_slverr`` is
cleared by either new select), and the equivalence check proves it.

======================================== ======
new cells in the final database          count
======================================== ======
new logic from the patched netlist       586
read path beside the answer registers    85
clock leaf buffers under the new gate    8
scan inverter after the odd segment      1
boundary buffers that repair kept        19
buffers from repair, hold cells included 76
**all, fill aside**                      775
start fill and decap cells removed       766
start cells moved or resized             0
======================================== ======

The new cells are drawn in red in doc/layout_eco.png, which stays at tag v1.2 with its script.

- Placement. Each new cell starts at the weighted mean of the pins it
  connects to, and the CRC unit is held to a box east of the output SRAM
  strips beside the vout_data registers (280.5 to 306 um by 90 to 150 um),
  where the rows are about 40% free. Every start cell is locked, fill is
  taken out, the legalizer places the new cells, and the start's fill goes
  back under its own name wherever no new cell landed. New fill fills the
  rest of each gap.
- Scan. The 93 flops are cut by place into segments of 47 and 46, each
  before the old flop of a different chain whose scan input is nearest, and
  the two select flops join a third chain. The segment of 47 ends in an
  inverter. Chains 11, 15 and 13 grow from 616 flops to 662, 663 and 618,
  within the floorplan check's 1.1 times the shortest (615).
- Clock. The new gate hangs on the video tree three buffers above the
  vout_data registers' clock pins, and drives eight leaf buffers of at most
  twelve flops. Its flops are clocked at 484.3 ps on average (481.8 to 488.8)
  at SS, against 492.1 ps (487.5 to 494.7) for the 23 output registers, in
  the ECO script's own timing.
- Repair. Start cells and the start nets whose pins did not change are held,
  so repair sizes and buffers only new cells and the links that the ECO cut
  into. Setup repair took out 31 of the 50 boundary buffers that the ECO put
  beside old drivers.
- Routing. Nets whose pins changed lose their wires, and the router's
  incremental global route and detailed route wire them again: 887 nets were
  new or had new pins, and detailed routing ended with no violation. The
  frozen check counts 890 of the start's 52,267 nets as routed again (1.7%,
  against 5%).

Runs
----

Each run below is one call of ``make eco`` (about three minutes), with the
cause and fix that led to the next.

1. Stopped at the first new cell: the netlist's numbered cell names
   (``_43912_``) are also in use in the layout. Combinational cells now take
   the prefix ``eco``.
2. Stopped in the placement check after fill went back: four restored fill
   cells overlapped a cell, and the legalizer had moved 560 new cells over
   twelve rows, up to 70 um, because they all started near one point over a
   strip. The boundary buffers now stay beside their drivers and pull the new
   cells only lightly.
3. Six overlaps. The fill check was widened to every cell in the row.
4. Ran to the end and refused its own result: 15 start cells had moved,
   among them ``u_output_store.vout_data[1]``, a leaf clock buffer and hold
   buffers.
5. With ``-skip_cell_moves -skip_placing_again -skip_last_gasp`` on
   repair_timing and the CRC unit held to its box: 43 start cells moved.
6. A count after each step showed that repair_design moved 22 and setup
   repair 21 more: the repair makes room for its buffers beside them. Start
   cells are now locked through the repair as well.
7. Complete, no start cell moved or resized: setup +59.9 ps at SS and hold
   +14.9 ps at FF after extraction, but the new flops were clocked at 532 ps
   against 492 ps for the output registers, since the gate and a leaf buffer
   are slower than the two buffers they stand for.
8. The gate moved one level up the tree: 484 ps against 492 ps, setup
   +62.4 ps at SS, hold +14.9 ps at FF.

Sign-off on the ECO build:

1. ``structure`` and ``crossings`` could not read the netlist: a read-path
   cell and its output net shared the name ``eco_answer_d_0``. Nets of the
   read path now end in ``_net``, and the script refuses such a pair.
2. ``parasitics`` failed on 201 nets with partial parasitics, each on a pin
   of a new register whose name had a bare bit index
   (``output_crc[16]``), which DEF readers take for a bus bit. New cells now
   carry the index escaped, as the start's cells do. ``frozen`` refused the
   757 fill and decap cells listed under ``except``, since it leaves fill out
   of its comparison (766 in the final build). They are listed in build/eco/removed_fill.txt instead.

3. After both fixes and 25 ps of hold margin on the new logic, the sign-off
   groups that had failed passed, with hold at FF back on the start's own
   worst path (+14.6 ps).
4. The recorded run (``--record``, build/signoff-eco) passed every check:

   ::

       PASS  frozen       5 of 5 items passed, 412 s
       PASS  slack        36 of 36 items passed, 533 s
       PASS  mutants      2 of 2 items passed, 2265 s
       PASS  drc          3 of 3 items passed, 3021 s
       SIGNOFF PASS blondin_sr_eco: 30 passed; not applicable: antenna, levels, faults, record

   Release 1.1's configuration, run at the same time on the same tree with
   the twelve-run testbench, also passed (29 passed, record not applicable),
   and its recorded figures did not move.

Before and after
----------------

Release 1.1 from its recorded run, release 1.2 from the recorded ECO run
and, for the own checks, the development build of runs/own_checks.rst
(Release 1.2 ECO, development build), which is the same layout.

============================================ ============== ==============
figure                                       release 1.1    release 1.2
============================================ ============== ==============
cells after layout                           46,429         47,204
setup, SS, mission mode                      +58.8 ps       +66.2 ps
setup, SS, shift mode                        +422.6 ps      +425.5 ps
hold, FF, both modes                         +14.6 ps       +14.6 ps
clk port registers from mean arrival         25.7 ps        25.8 ps
clock pin slew, TT (limit 60 ps)             31.3 ps        55.0 ps
standard cells at full load, sign-off        12.78 mW       12.86 mW
full load with SRAMs, sign-off               33.31 mW       33.40 mW
static drop at full load, VDD and VSS        0.88%, 0.81%   0.88%, 0.81%
standard cells at full load, power ratio     15.87 mW       16.04 mW
bicubic-only                                 3.61 mW, 22.7% 3.75 mW, 23.3%
idle, higher window                          0.84 mW, 5.3%  0.86 mW, 5.3%
SLVT share                                   2.14%          2.47%
mutants caught, all and control              27/30, 16/20   27/30, 16/20
lines and branches covered                   100%, 99.5%    100%, 99.5%
============================================ ============== ==============

Setup rose because release 1.1's worst path, from ``cmd_strb[1]`` to
``size_ok`` in the register file (+58.8 ps), is no longer among the worst:
the two new select flops joined the leaf clock net of its capture flop, whose
edge now comes a little later. The worst path is now a lane's restart into
its accumulator (+66.2 ps), which was release 1.1's second (+66.6 ps). The clock pin slew
rose because the new gate drives its eight leaf buffers over the whole box;
it is the figure of release 1.2 closest to its limit. The mutant scores of
release 1.1 rose from 26 and 16 with the shallow_shift run; none of the
seven survivors in either configuration lies in the new unit.

Not checked
-----------

- The new unit's flops are in the scan chains and shift, but no capture
  pattern was simulated, as for the rest of the block.
- The frozen check leaves fill out, so the 766 removed fill and decap
  cells are not judged by it. build/eco/removed_fill.txt names them.
- No run breaks the blanking rule, so an abort of one frame while the
  frame before it is still open, which abandons that frame's CRC too, is
  modelled in the testbench but never exercised.
- A line period below the bound of the interface leaves the line after the
  cut with wrong pixels (a read in flight lands in the prefetch buffer after
  the next line cleared it). The interface leaves that line undefined and
  the frame loads no CRC, and the testbench checks only its timing. The
  output store of release 1.1 has the same behaviour.
- The utilization own check reads 52.46% on the ECO's final DEF against its
  bound of 52.5%, which was set for the floorplan. The outline is proved
  unchanged by the core size and the frozen check.
