Blondin-SR specification
========================

Blondin-SR doubles the luma resolution of the main video plane, from 1080p60 to
2160p60. A bicubic interpolator forms the base image, and a fused stack of three
3x3 INT8 convolutions adds a residual to each of the four sub-pixel phases of every
input pixel. The block is one flat level, ``blondin_sr``, in ASAP7, with ten SRAMs.
It runs on a 1.188 GHz core clock (``clk``), eight times the 148.5 MHz input pixel
rate, so every input pixel owns a slot of eight core cycles. Software reaches it over
APB on ``pclk`` (100 MHz, asynchronous to ``clk``).

The ports, the register map and everything a testbench needs to check the block
from outside are in the interface document (doc/interface.rst). This document covers
how the block works inside and why it is sized as it is.

We took three ideas from the reference documents: layer fusion through on-chip rows,
so that no intermediate feature map leaves the block (*A bandwidth-efficient CNN
architecture for super resolution*, Section III.A), the final layer emitting the four
sub-pixel phases as channels in place of a deconvolution (same paper, Section III.B),
and requantization by power-of-two shifts (Boisard, *Optimization and implementation
of bio-inspired feature extraction frameworks for visual object recognition*,
Section 4.2).

Data flow
---------

Luma arrives on the west edge at one pixel per slot and is quantized to INT8 for the
network as ``(luma >> 2) - 128``. The row store keeps the five previous input rows.
While input row ``i`` arrives:

- layer 1 is computed for row ``i-1``, one column behind the incoming pixel,
- layer 2 for row ``i-2``, four columns behind layer 1,
- layer 3 and the bicubic base for row ``i-3``, four columns behind layer 2,
- output lines ``2(i-3)`` and ``2(i-3)+1`` are written to the output store and sent.

In slot ``s`` of a row (the slot of input column ``s``) the network therefore works on
layer 1 column ``s-1``, layer 2 column ``s-5`` and layer 3 column ``s-9``. The
four-column lag covers the result path of a layer. The last layer 1 MAC of a column
issues in cycle ``C-1`` of its slot (cycle 5 at 56 lanes, cycle 7 at 42), and its
requantized result must be in the layer 2 window before cycle 0 of the slot three
slots later, when some lanes first use that column as the newest one. That leaves 17
to 19 cycles for the multiplier, accumulator, partial-sum tree, requantization and
PReLU, against the 13 the network takes. A three-column lag would leave 9 to 11,
which is too few.

After each line the raster controller runs nine flush slots (columns ``w`` to
``w+8``) so that the lagging columns of layers 2 and 3 and the bicubic base complete.
Their windows see zero padding for the network and edge replication for the bicubic
filter. After the last input row it runs three flush rows from its own pixel pacer,
at the input line period measured over the last two lines, so that output lines keep
their pitch to the end of the frame.

Units
-----

============== ===================================================================
unit           job
============== ===================================================================
raster_ctrl    input capture, column and row counters, stream checks, line period
               measurement, flush pacer, frame state, clock gate enables
row_store      two 2048x39 SRAMs, three pixels a word, six row slots of 640 words
window_gen     layer 1 window (3x3) and bicubic window (5x5), padding and
               replication
bicubic        separable Keys kernel, four 10-bit phases per input pixel
feature_store  four 2048x39 SRAMs holding two rows of each intermediate map, the
               layer 2 and layer 3 windows
mac_array      the lane schedule, activation and weight distribution, partial sums
mac_lane       one lane: pipelined 8x8 multiplier and 22-bit accumulator
requant        partial-sum adder trees, bias, rounding shift, PReLU, saturation
weight_store   two 64x256 SRAMs, 256-bit staging word, write arbitration
output_store   residual add and clamp, pixel shuffle, two 2048x39 line SRAMs,
               prefetch buffer, output pacing
apb_bridge     APB slave on pclk, request and acknowledge into clk, reset views
regs           shadow and active parameters, status, commit, interrupt level
============== ===================================================================

SRAMs, clock gates and synchronizers stand behind the wrappers ``sram_2048x39``,
``sram_64x256``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``. The kit's simulation
model of the 2048x39 SRAM ORs each write into the old word and the 64x256 model is an
empty stub, so both wrappers carry plain-write models of our own (rtl/sim/) that the
testbench and netlist simulations use. Every SRAM read word is valid only in the
cycle after the read and is registered there.

Memories
--------

======================= ===== ======================================== ===================
SRAM                    count use                                      accesses per slot
======================= ===== ======================================== ===================
fakeram7_2048x39        2     input rows i-5 to i, three pixels a word 7 reads and 1 write
                                                                       every three slots
fakeram7_2048x39        4     layer 1 rows (F1A, F1B), layer 2 rows     1 read, 1 write
                              (F2A, F2B), one pixel's channels a word
fakeram7_2048x39        2     even and odd output lines (O0, O1),      2/3 write,
                              three pixels a word, 1280 words a line   4/3 read
fakeram7_64x256         2     weights W0, W1, both banks in each       7 reads (full load)
======================= ===== ======================================== ===================

An SRAM is enabled only in a cycle in which it is read or written. In bicubic-only
mode the feature SRAMs are never enabled and the weight SRAMs only for weight writes.
In idle no SRAM is enabled.

The feature SRAMs are read and then rewritten in place. When layer 2 takes column
``x`` of layer 1 rows ``i-3`` and ``i-2`` from F1A and F1B, the newest row ``i-1``
of that column, held in a short register delay since it was computed, is written over
the oldest row's word. The roles of F1A and F1B swap every row. F2A and F2B serve
layer 3 in the same way.

MAC schedule
------------

The network needs 324 MACs per pixel: 36 in layer 1, 144 in layer 2 and 144 in
layer 3. They are listed in the order layer, output channel, input channel, tap, with
tap ``t = 3*dy + dx`` (``dy`` from the upper row, ``dx`` from the left column). With
``LANES`` lanes each pixel takes ``C = ceil(324 / LANES)`` cycles. The first
``324 - LANES*(C-1)`` lanes take ``C`` consecutive MACs of the list and the rest take
``C-1``. At the chosen 56 lanes, 44 lanes take six MACs and 12 take five, so a pixel
takes six cycles and cycles 6 and 7 of every slot are free for weight writes. The
lane count was chosen after the first synthesis as the one that comes nearest the
planned 50,000 cells (runs/first_synthesis.rst). Every count from 42 up gives the
same throughput, since the input sets eight cycles a pixel.

Every output needs at least nine MACs and no run is longer than eight, so a lane
covers at most two outputs. Its accumulator starts from the product or adds it, and
the partial sum is copied out when its output changes and at the end of the run. Each
output then adds a fixed set of partials. The accumulator add of a registered
carry-save product pair is the only single-cycle loop.

In cycle ``k`` of a slot both weight SRAMs are read at address ``{bank, k}``. Byte
``j`` of W0 is the weight of lane ``j`` and byte ``j`` of W1 is the weight of lane
``32+j``. Each lane's activation comes from a static multiplexer over the window
bytes of its run.

Arithmetic
----------

The arithmetic is given exactly in the interface document and in the reference
model (model/blondin_sr_model.py), which the testbench's own model follows bit for
bit. Output sums are 22 bits, which holds the worst sum of 36 products of -128 by
-128 plus a 16-bit bias. A lane's own accumulator covers at most eight products
and is narrower (see the network unit interfaces below).

Clocks, resets and power modes
------------------------------

The clock enters at the middle of the south edge. Three root clock gates sit beside
the entry:

- the video gate clocks the row store, windows, bicubic and output store,
- the network gate clocks the feature store, MAC array and requantization,
- the weight gate clocks the weight SRAMs and the staging word, and opens for the
  network or for a pending weight write.

The input capture and raster controller, the reset synchronizer, the bridge's clk
side, the gate enable flops and the register file stay on the free clock. Each root
gate's enable is decoded from raster state one cycle ahead and registered in a flop
beside the gate, because the gate sees the clock earlier than the registers it feeds.
Every gate is open while the core is in reset, since resets are synchronous, and
while ``test_mode`` is high.

Behind the root gates, and on the free clock in the register file, 124 bank gates
clock each bank of registers only in the cycles in which it loads (doc/clock_gating.rst,
from release 1.1). They are the same ``clock_gate`` wrapper, held open by ``scan_en``
in scan shift. The SRAM clock pins and the port registers stay on the root gates and
the free clock.

============= ========== ================= =============== ========================
mode          video gate network, weights  SRAMs enabled   standard-cell power
============= ========== ================= =============== ========================
full load     on         on                all ten         reference
bicubic-only  on         off               rows and output at most 35% of full load
idle          off        off               none            at most 12% of full load
============= ========== ================= =============== ========================

Idle is the state with no frame in flight, no output line being sent and no weight
write pending. It covers both a missing source and a native 4K source that bypasses
the block. Leakage at SS, 100 C is a large part of idle power (about 40 nW for an
SLVT cell), so we budget about 5% of full load for leakage and 5% for the free clock
and its logic, keep SLVT well under its 28% ceiling and keep it out of the always-on
logic.

``rst_n`` and ``presetn`` are asynchronous at the pins. Each passes a synchronizer
in its own domain (two flops sample the pin and a third delays the release), and every register uses the synchronized reset
synchronously. ``rst_n`` is also synchronized into ``pclk``, so that the bridge sees a
core reset of any length, and a clk-side busy flag is synchronized into ``pclk``, so
that a bridge leaving its own reset waits for a write still in flight on the clk side.
What each reset does alone is stated in the interface document.

RTL freeze
----------

The RTL was frozen at commit 5fa13c1, which set the MAC array to 56 lanes after
the first synthesis. The outline was fixed then from the 56-lane netlist with
scan flops, at 52% utilization and 4:3 (doc/floorplan.rst gives the
derivation): a core of 308.772 x 231.660 um.

One fix followed the first sign-off. The stream_errors run found that a line
timer firing in the same cycle as a frame abort started the line, so an abort
ten edges before a first pair let the whole line out while later aborts
dropped it. Commit fea8fc6 holds the line start back in that cycle. The block
was rebuilt from synthesis in the fixed outline, together with the new power
grid, rather than patched. Release 1.0 is this RTL.

Release 1.1 changes how the block spends its clock, not its function. The
register clock gating of doc/clock_gating.rst, reviewed before it was written
(doc/design_review.rst, Clock gating review), follows the power breakdown of
release 1.0 in runs/power_recovery.rst. The same review found a COMMIT write
lost when it executes in the cycle that takes a pending COMMIT, and the write
now wins. Both went into a new synthesis in the fixed outline, not a patch of
the 1.0 layout. Every port is cycle-exact with release 1.0 in every testbench
run (the ``gating-lockstep`` own check), the COMMIT case aside.

Output CRC
----------

Release 1.2 adds a CRC-32 of every complete output frame, which software reads as
OUTPUT_CRC together with a count of complete frames, OUTPUT_FRAMES (interface
document, Output frame CRC). It is one new unit, ``output_crc``, beside the output
store, and a read path in ``regs``. Release 1.1's layout is kept: the change is a
functional ECO on its routed database (runs/eco_output_crc.rst), so no existing
register, port or clock gate changes.

``output_crc`` watches the output flops (``vout_valid``, ``vout_sof``, ``vout_eol``,
``vout_data``) and also takes ``frame_abort``, ``act_height`` and ``rst``. It holds:

================ ===== ========================================================
register         width loads
================ ===== ========================================================
crc              32    every pair. A pair with ``vout_sof`` starts from
                       0xFFFFFFFF, any other continues from ``crc``.
lines_left       12    a ``vout_sof`` pair, with ``2*act_height - 1``, and every
                       ``vout_eol`` pair, with one less
open             1     set by a ``vout_sof`` pair, cleared by the load, by
                       ``frame_abort`` and by ``rst``
output_crc       32    the load, and ``rst`` (to 0)
output_frames    16    the load (plus one), and ``rst`` (to 0)
================ ===== ========================================================

The load is a pair with ``vout_eol`` while ``open`` is set, ``lines_left`` is 0 and
``frame_abort`` is low. ``frame_abort`` wins over a ``vout_sof`` pair in the same
cycle, so such a frame never opens. A frame whose first pair comes a cycle later does
open, but no line follows its first after an abort, so it never loads. Taking the height at ``vout_sof`` keeps the line
count right when the next frame's start swaps in another FRAME_SIZE. The CRC step
over a pair's 20 bits is one XOR network, with at most 24 terms for any bit, and it
feeds both ``crc`` and ``output_crc`` in the cycle after the pair.

``frame_abort`` leaves ``raster_ctrl`` one edge after the abandoning edge and reaches
``open`` at the next one, which sees the pair presented at the edge after the
abandoning edge. A last pair presented at the abandoning edge or earlier has
therefore been loaded by then, and one presented later is refused, which is the
interface's rule.

The whole unit is clocked by one ``clock_gate`` on the video gate's clock, with the
enable ``rst | vout_valid | frame_abort`` and ``scan_en`` on its test enable. Its 93
flops are scan flops in the existing chains. In idle, with the video gate closed,
the unit takes no clock at all.

The chains hold 615 or 616 clk flops each, and the floorplan check allows the longest
to be 1.1 times the shortest (676). The 93 flops are therefore split by place into
two segments of 47 and 46, each cut into a different chain beside it, and the two
new select flops of ``regs`` join a third chain beside them. Every SDFH inverts, so a
segment of odd length ends in an inverter and each chain keeps its polarity.

``regs`` decodes offsets 0x018 and 0x01C into two more select flops beside the
others, ORs them into the selects that make an access valid, and adds the two
registers to the read word. A write to either is accepted and changes nothing.

Tapeout database
----------------

Release 1.3 is the database that goes to tapeout. Its RTL is release 1.2's: the
output CRC patch is part of rtl/ and the testbench, and the block is synthesized
and laid out again from that one tree, in release 1.1's outline, macro places, pins
and grid. Function and the ports' timing do not change. The rebuild takes out what
the earlier releases left in the layout and readies the block for metal-only changes
(doc/floorplan.rst, Release 1.3 rebuild):

- The clock tree is shorter. The builder may size the clock gates and use larger
  buffers on the trunk, and SRAMs whose clock pins lie side by side share one lead
  branch. The mean clk arrival at SS must be at most 0.427 ns (release 1.0's) and the
  clock power at most 3.69 mW (release 1.1's).
- The scan chains are stitched again after the clock tree, in one clock each and in
  the order of the tree's leaves, gates and branches, so that shift mode needs few
  hold cells. The final layout may hold at most 3,510 hold cells (release 1.0's).
- Islands of spare cells stand over the logic on a pitch of at most 50 um, at most 2%
  of the cells, with their inputs tied, their outputs open and their flops off the
  clock tree. The island nearest the output line timers is sized for the fix of the
  output store's cut-line fault, which release 1.4 makes in metal alone (Metal-only
  repair).
- Leakage is recovered on the routed database. Data cells whose paths have setup to
  spare take a lower-leakage threshold flavour of the same outline, so that idle stays
  at most 0.90 mW of standard cells at SS while setup keeps its margin.
- The hand-off views add timing models of shift mode at SS and FF, and the hand-off
  constraints give each port the slack that sign-off gave the block, within 10 ps in
  both modes.

Release 1.3's targets are in doc/releases.rst. Those that sign-off measures are goals of
signoff/blondin_sr.toml, and the own checks judge the others.

Metal-only repair
-----------------

Release 1.4 repairs the output store's cut line (Output store, Late lines) after
tapeout, by a change of metal alone on release 1.3's routed database:

- rtl/, the testbench and the flow stay at release 1.3, and make rebuilds release
  1.3's final DEF from them byte for byte. The RTL and testbench change is
  eco/cut_line.patch, which make applies to a copy in build/eco/src.
- The repair uses spare cells that release 1.3 placed, in the islands beside the
  timers and the sender. No base-layer cell is added, removed, moved, resized or
  given another threshold flavour, and fill, decap and taps stay. Hold and slew may
  be mended with spare buffers and inverters only.
- Only the nets whose pins change are routed again, on M2 to M7, and at most 2% of
  release 1.3's 50,325 nets. The M8 and M9 grid does not change.
- Two spare flops hold the repair's state besides the timers, and they are not on
  the scan chains (doc/floorplan.rst, Cut-line repair).
- Ports, pins, outline, abstract and the ports' timing are those of release 1.3.

signoff/blondin_sr_eco.toml signs off the ECO with the same locked limits and
release 1.4's goals, and its ``[frozen]`` table holds the base layers, ports, pins
and outline to release 1.3's final DEF.

From release 2.0 the patch is part of rtl/ and the testbench, and the ECO's
scripts, patch and configuration stay at commit 17eb861.

Fast grade
----------

Release 2.0 adds a fast speed grade. The SoC's premium part shows 24 fps film
at 72 Hz, repeating each frame three times ahead of this block, so it feeds
1080p at 72 Hz: a 178.2 MHz pixel clock (2,200 x 1,125 x 72), 1.2 times the
1080p60 rate. The block keeps its eight core cycles a pixel, so the fast
grade's core clock is 1.4256 GHz, a period of 701.46 ps. The standard part
stays at 1.188 GHz. Both parts are the same silicon: the block is laid out
once, closed at the fast period and signed off at both.

Apart from the core clock's frequency, nothing at the ports changes with the grade. Every cycle count, the APB
timing and the register map are release 1.4's, so the output schedule (first
pair at edge ``n + 4*W + 256``, the late-line recurrence) counts core cycles
at either grade. The APB clock and the scan shift clock stay at 100 MHz.

Clocking at both periods
~~~~~~~~~~~~~~~~~~~~~~~~

constraints/func_fast.sdc and shift_fast.sdc hand 701.46 ps to the standard
part's files, so that both grades share the uncertainty, derates, port
budgets and exceptions. The crossing bound is one core period of the grade,
in shift mode too.

=================================== ============== ==============
figure at SS, 5% OCV                standard       fast
=================================== ============== ==============
clk period                          841.75 ps      701.46 ps
setup and hold uncertainty          25 ps, 8 ps    25 ps, 8 ps
video in: left to the capture flop  476.75 ps      336.46 ps
video out: left from the clock      436.75 ps      296.46 ps
SRAM read: left after 240 ps        about 550 ps   about 410 ps
crossing bound                      841.75 ps      701.46 ps
pclk and shift clocks               10 ns          10 ns
=================================== ============== ==============

Port budgets count from the mean clock arrival at the port registers, as
before. The flow times every stage at the fast period and sign-off judges the
one database with each grade's constraints.

Paths at the fast period
~~~~~~~~~~~~~~~~~~~~~~~~

We placed the folded RTL at 701.46 ps before any RTL change (runs/fast_grade.rst,
trial f1) and followed it through the tree, routing, the leakage recovery and
sign-off. No path missed at any stage. The groups below are ranked by the
tree stage and by sign-off, not only by placement, since the tree moves the
order. Each has a fix at its source that we hold in reserve:

================================ ========== ========== ============================================= ==========
group                            placement  sign-off   fix held in reserve                           area
================================ ========== ========== ============================================= ==========
frame height into the layer 1    \-         +38.85 ps  ``row_ok0`` to ``row_ok2`` registered in      about
window mask (``act_height`` to                         ``window_gen`` at each ``row_start``, read    5 um2
``l1_win``)                                            a slot later; three flops
video in ports                   \-         +39.5 ps   none in RTL: the capture flops stand at       0
                                                       the west pins
busy decode into the video       \-         +40.1 ps   ``output_busy`` formed a cycle ahead from     about
gate's enable (``odd_armed`` to                        the next values of the timers and the         5 um2
``video_enable``)                                      sender, one flop, same enable cycle
MAC lane accumulator loop        +25.4 ps   +42.8 ps   carry-select top: bits 11 to 18 formed for    about
(restart or low bits to bits                           both carries out of bit 10 and chosen by it,  120 um2
11 to 18)                                              same value and cycle, no flop
weight SRAM inputs (``wt_free``  \-         +51.0 ps   ``ce`` and ``addr`` decoded a cycle ahead in  about
to ``ce_in``, behind hold                              ``mac_array`` and registered beside the       10 um2
buffers)                                               SRAMs; eight flops
bicubic horizontal taps and      +23.9 ps   +44.6 ps   the rounding constant moved to the stage      about
sums (``hin_c`` to ``h1_c112``,                        with more slack once the tree stands          5 um2
``h1_*`` to ``h2_plus``)
status read (``odd_armed`` to    +13.8 ps   \-         status word registered a cycle before the     about
``ack_rdata``), tree stage                  (tree)     acknowledge, 16 flops, same APB timing        10 um2
MAC output pair into             +31.8 ps   \-         carry-select top on the 22-bit ``value``      about
requantization                                         adder, as for the accumulator, no flop        30 um2
row index into the tags          +41.7 ps   \-         ``out_row`` and ``even_first`` registered     about
(``tap_tag``, ``access_tag``,                          from the row range a cycle after              10 um2
line timers)                                           ``row_index`` moves, ANDed with ``row_start``
                                                       so an abort still stops the start; 4 flops
================================ ========== ========== ============================================= ==========

A dash means the path was not among the worst 20 of that report. The areas
are estimates from the cells each fix adds, with flops counted as scan
flops, not from a synthesis, and none of the fixes has been tried. Every added
flop would go on the scan chains. Synthesis at 701.46 ps maps the adder of
each accumulator, the compares and the bicubic sums to faster structures than
it did at 841.75 ps, for 142 um2 more cells, and the layout repairs size the
rest. After routing and the leakage recovery, sign-off read +38.8 ps of setup
at SS and +14.3 ps of hold at FF on f1, 18.8 ps over the bar, with the
recovery's floor and not any one path setting it. We therefore keep the RTL
of release 1.4. No stage is added, so no wait is shortened, and every
register keeps its cycle.

The accumulator is busy from cycle 3 to cycle 8 of a slot, and a lane that
covers two outputs copies its first sum out in mid-run. The reserve fix keeps
the adder inside the cycle, so the copy-out, the restart and the next
pixel's first MAC see the same values in the same cycles.

Clock gates and SRAMs at the fast period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each root gate's enable is registered on the free clock in a flop beside the
gate. That flop is clocked at the registers' full insertion, while the gate
sees the clock near the entry, so the gate's earliness is spent from the
period:

   slack = T - (flop latency - gate latency) - clock to Q - wire - ICG setup - 25 ps

For the network gate on f1 at SS that is 701.46 - (435.7 - 66.2) - 123.1 - 25.0
- 65.5 - 25 + 10.7 (common path) = +104.0 ps. The video and weight gates keep
+109.2 and +309.5 ps. The same paths have +244, +250 and +450 ps at 841.75 ps,
so every picosecond of period comes straight off them. The decode ahead of
the video enable flop (``odd_armed`` through ``output_busy``) is a separate
path, and at +40.1 ps it sits at the block's floor. The other 125 gates'
enables keep +49.7 ps or more at SS and +80.9 ps of hold at FF.

Both weight SRAMs feed all 56 lanes every cycle. The read itself is 240 ps
(218 ps and the 10% derate of a typical-only view), and the data keep
+349 ps (W0) and +371 ps (W1) to the lanes' weight registers. The SRAMs'
inputs bind instead. ``ce_in`` of W0 keeps +51.0 ps at SS, because the
SRAM is clocked early (340 ps against the flops' 446 ps) and its 50 ps hold
at FF needs 161 ps of hold buffers on the path from ``wt_free``. At FF the
same inputs keep +55.7 ps (``ce_in``) and +19.5 ps (``wd_in[82]``) of hold,
so those buffers cannot go.

The port registers must stand within 5% of the period of the mean clock
arrival, which is 35.1 ps at the fast grade against 42.1 ps at the standard
one. On f1 the 36 port registers sit 22.5 ps early to 0.5 ps early of the
mean at SS (404.5 ps).

Power at two clocks
~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, and leakage does not, so idle is a larger
share of full load at the standard grade than at the fast one. The bars of
each grade are set against that grade's own full load. The SRAM figures of
the specification (1.5 mW and 4 mW at full load) are for 1.188 GHz, so for
the fast grade's drop an own check scales them by 1.2 with the measured
standard-cell power. That figure rests on the estimates scaled by frequency.

The spare islands keep release 1.3's pitch and share, and every island takes
the general kit, since the cut-line kit has served.

Sign-off
--------

The block is signed off by the sign-off command, configured in signoff/, in
both timing modes (``func`` and ``shift``) at SS, TT and FF. The design is one
flat level, so there is no hierarchy to time flat across and no budget to share
out between levels. The drop limit of 3% at 1.25 times full-load power is 2.4%
at full-load power, since static drop scales with current. The power and drop
figures rest on the specification's SRAM estimates (1.5 mW for each 2048x39 and
4 mW for each 64x256 at full load) and not on a model of the SRAMs, so they are
estimates. The idle and bicubic-only power ratios, the SLVT share, utilization,
scan shift and the four-state reset run are measured by the project's own
scripts (runs/own_checks.rst).

Release 1.2 had a configuration of its own for its ECO, which stays at commit
cc3ecc2 with the ECO scripts, and release 1.4's metal-only repair had one too,
which stays at commit 17eb861 (Metal-only repair). From release 2.0 on, one
database has two configurations: signoff/blondin_sr.toml at 841.75 ps and
signoff/blondin_sr_fast.toml at 701.46 ps, each with its grade's goals.

Timing budgets
--------------

============================ ==================================================
path                         budget at SS, 0.63 V, 100 C
============================ ==================================================
clk period                   841.75 ps (701.46 ps at the fast grade), setup
                             uncertainty 25 ps, hold 8 ps, 5% OCV
pclk period                  10 ns, uncertainty 300 ps for setup and hold
SRAM read                    218 ps clock to output plus 10% derate for its
                             typical-only view, about 550 ps left to a register
SRAM inputs                  50 ps hold at every corner, met by an earlier clock
                             branch sized at FF and hold buffers for the rest
video in                     340 ps input delay, captured by flops at the west pins
video out                    380 ps output delay, driven by flops at the east pins
APB                          5 ns input and output delay on pclk
crossings                    set_max_delay of one clk period, the qualifier
                             through a two-flop synchronizer
port registers               within 30 ps of the mean clock arrival, inside
                             sign-off's window of 42.1 ps (35.1 ps at the fast grade)
============================ ==================================================

The multiplier is pipelined. Its partial products are compressed to a registered
carry-save pair, and the accumulate stage adds that pair in one cycle. RVT is the
primary threshold for flops and the clock tree. LVT and SLVT go to critical paths.

Control unit interfaces
-----------------------

The APB bridge and the register file meet at a four-phase handshake. The bridge
raises ``req`` with the access held beside it, the register file answers with ``ack``
and the answer held beside it, and each side drops its signal once it sees the other
side's change. Each control signal passes a two-flop synchronizer into the other
clock. The held fields are taken only under a synchronized control signal, so they
cross as qualified data. The clk side of the handshake lives in ``regs``.

============== ======== ====== =====================================================
signal         from     width  meaning
============== ======== ====== =====================================================
req            bridge   1      an access is waiting, high until ``ack`` is seen
req_write      bridge   1      held while ``req`` is high
req_addr       bridge   12     byte address, held while ``req`` is high
req_wdata      bridge   32     held while ``req`` is high
req_strb       bridge   4      held while ``req`` is high
ack            regs     1      the access is done, high until ``req`` is seen low
ack_rdata      regs     32     held while ``ack`` is high, 0 for writes and errors
ack_slverr     regs     1      held while ``ack`` is high
busy           regs     1      high from taking a request until ``ack`` falls
irq_level      regs     1      some STATUS bit is set with its IRQ_ENABLE bit
============== ======== ====== =====================================================

``apb_bridge`` has the APB pins of the top (``apb_*`` and ``irq``), ``pclk``,
``presetn``, ``rst_n`` and the signals above. ``regs`` has ``clk``, ``rst``, the
signals above, the parameter ``LANES`` and the ports of the internal contract:
``frame_start``, ``err_sof``, ``err_lost``, ``err_pace``, ``err_blank``,
``frame_busy``, ``line_period``, ``output_busy``, the weight write port (``wt_req``,
``wt_sram``, ``wt_row``, ``wt_word``, ``wt_data``, ``wt_strb``, ``wt_ack``,
``wt_pending``) and the active set (``act_full``, ``act_width``, ``act_height``,
``act_shift1`` to ``act_shift3``, ``act_bias1`` to ``act_bias3``, ``act_slope1``,
``act_slope2``, ``act_bank``).

Normal access
~~~~~~~~~~~~~

The bridge launches an access on ``apb_psel`` alone, when it has nothing
outstanding, sees the core out of reset and sees both ``ack`` and ``busy`` low. Its
outputs come from flops. The register file takes a request at the edge after its
synchronized copy of ``req`` rises, decodes the address at the next edge and
executes at the one after, which also raises ``ack``. A register access took 5
``pclk`` cycles from the setup phase to the end in simulation, and 6 when it directly
follows another.

Shadow and active registers change only under their own write enables, and each
bank of them has its own clock gate. The active set is loaded at the edge that samples
``frame_start`` with COMMIT pending, so it is valid from the cycle after the pulse.
A COMMIT written at that same edge sets COMMIT again and waits for the next frame.
A weight write holds ``wt_req`` and the fields (taken straight from the captured
request) until ``wt_ack``, and only then raises ``ack``. A byte address with bits
``[1:0]`` not zero is not in the register table and ends with PSLVERR.

Resets
~~~~~~

``reset_sync`` samples the pin into two flops and adds a third flop that only delays
the release. Every register in the domain uses its output synchronously. With the
pin changing between edges, and counting edges from that change:

===================================== ==========================================
event                                 first edge that sees it
===================================== ==========================================
``rst_n`` falls                       3rd ``clk`` edge sees ``rst`` high
``rst_n`` rises                       4th ``clk`` edge sees ``rst`` low
``presetn`` falls                     3rd ``pclk`` edge sees the APB reset
``presetn`` rises                     4th ``pclk`` edge sees the APB side running
``rst_n`` falls, seen by the bridge   3rd ``pclk`` edge refuses with PSLVERR
``rst_n`` rises, seen by the bridge   3rd ``pclk`` edge may launch again
===================================== ==========================================

The input capture therefore ignores a pixel sampled at the third edge after
``rst_n`` rises, provided the capture flop of ``vin_valid`` takes the synchronous
reset, and takes one sampled at the fourth. During a core reset the bridge ends an
access in its access phase with PSLVERR and drops ``req``. After its reset the
register file waits until it has seen ``req`` low before it takes a request, so a
request from before the reset is never executed twice. This needs ``rst_n`` low long
enough for the bridge to see it (the 40 ns minimum), because a shorter pulse can
leave ``req`` high and the bridge waiting. After an APB reset the bridge holds the
next access with ``apb_pready`` low until ``busy`` is seen low, so a write that was
already taken completes once. The held request fields have no reset and keep their
value through an APB reset for that reason.

Wrappers and models
~~~~~~~~~~~~~~~~~~~

``sync_2ff`` has a synchronous clear, which the control units tie to 0. ``clock_gate``
holds the kit's ``ICGx2_ASAP7_75t_R`` with ``SE`` on ``test_mode``. Sign-off
simulation takes that cell from the kit, so it is not among the design files. Our own
RTL simulations read ``rtl/sim/ICGx2_ASAP7_75t_R.v``, a latch open while the clock
is low followed by an AND.

The SRAM models in rtl/sim/ keep the kit's module and pin names and behave as follows,
for the cycle after each edge:

================================ ===================================================
inputs at the edge               effect
================================ ===================================================
``ce_in`` 1, ``we_in`` 0         ``rd_out`` is the addressed word
``ce_in`` 1, ``we_in`` 1         the word is written as given, ``rd_out`` unknown
``ce_in`` 0                      ``rd_out`` unknown, memory kept
unknown ``ce_in``, ``we_in`` or  whole memory and ``rd_out`` unknown
write address
================================ ===================================================

The memory starts unknown. A read and a write never share a cycle on these single
ports, so a write leaves ``rd_out`` unknown rather than returning the old or new
word, and a design that relies on either fails in four-state simulation.

Network unit interfaces
-----------------------

The network units count the cycles of a slot from the cycle after ``l1_win_valid``,
which is cycle 0. The weight read of MAC ``k`` goes out in cycle ``k``, and the lane
registers the weight byte and its window byte together at the end of cycle ``k+1``.
The multiplier registers a carry-save pair at the end of cycle ``k+2``, and the
accumulator adds that pair at the end of cycle ``k+3``. Every window (the copy of
``l1_win`` in ``mac_array`` and the layer 2 and layer 3 windows in ``feature_store``)
loads at the end of cycle 0 and holds through cycle 8, so all fetches of a slot see
one window. A lane registers its accumulator controls one cycle ahead, so the shared
phase register does not fan out into every accumulator bit.

The multiplier's rows are in Baugh-Wooley form, so its pair adds up to ``a*b + 2^15``,
which is never negative. A lane runs at most eight products, so its accumulator needs
19 bits and no sign. The output sums are 22 bits, and requant takes off the offset of
``2^15`` for each product (9 for an output of layer 1, 36 for layers 2 and 3) together
with the bias and the rounding constant.

Every lane has finished its run in cycle ``C+3``, and no accumulator is overwritten
before the end of cycle 11, where the next slot's first product lands. ``mac_array``
therefore samples the twelve output trees in cycle ``C+3`` and hands requant the four
channels of each layer one after the other. Requant shares its adder, shift,
saturation and PReLU stages among the channels of a layer.

The feature store keeps even rows in F1A and F2A and odd rows in F1B and F2B. In slot
``s`` of row ``i`` it works as follows:

- cycle 0 reads column ``s-3`` of a1 rows ``i-3`` and ``i-2`` and column ``s-7`` of
  a2 rows ``i-4`` and ``i-3``, which become the newest window column of the next slot,
- the end of cycle 0 shifts both windows by one column, taking the newest row's word
  from a four-entry buffer that holds results by slot column, so gaps between slots
  cannot shift them,
- cycle 1 writes that newest word (a1 row ``i-1`` at column ``s-4``, a2 row ``i-2`` at
  column ``s-8``) over the oldest row, which no window needs any more.

A word enters a window as zero when its row or column lies outside the frame, which
gives the zero padding. An SRAM is enabled only for a word inside the frame, and never
without ``act_full``.

The weight store takes a request when ``wt_req`` is high, ``wt_ack`` is low and no
write is pending. Words 0 to 6 fill their staging bytes under ``wt_strb`` and are
acknowledged in the next cycle. Word 7 fills its bytes and raises ``wt_pending``. The
SRAM write then takes the first cycle with ``wt_free`` high, and ``wt_ack`` follows
it. ``mac_array`` raises ``wt_free`` in every cycle without a weight read, which is
cycle 7 at seven cycles a pixel, cycles 6 and 7 at six, and no cycle inside a row at
eight.

The signals between the network units are these. The contract's ports are listed
after the table.

================== ============= ===== ==================================================
signal             from          width meaning
================== ============= ===== ==================================================
l2_win, l3_win     feature_store 288   windows, byte ``9n+t`` is input channel ``n`` at
                                       tap ``t``, valid in cycles 1 to 8
wt_read0, wt_read1 mac_array     1     read W0 or W1 in this cycle
wt_read_addr       mac_array     6     ``{act_bank, 2'b00, k}``
wt_free            mac_array     1     no weight read in this cycle, 1 after reset
w0_rdata, w1_rdata weight_store  256   wrapper outputs, valid in the cycle after a read
sum_start          mac_array     1     cycle ``C+3``, the output trees are sampled
sum_tag            mac_array     3     slot tag at ``sum_start``: [2] layer 3 column and
                                       row inside the frame, [1:0] slot column
layer_sum,         mac_array     63    carry-save sum of channel ``q`` of layer ``l`` at
layer_carry                            ``[21l+20:21l]``, in the ``q``-th cycle after
                                       ``sum_start``, with the product offset
a1_valid, a2_valid requant       1     one cycle, in cycle ``C+11``
a1_tag, a2_tag     requant       2     slot column [1:0] of the result
a1_data, a2_data   requant       32    a1 of column ``s-1`` of row ``i-1`` and a2 of
                                       column ``s-5`` of row ``i-2``, channel ``c`` at
                                       ``[8c+7:8c]``
================== ============= ===== ==================================================

Each unit has ``clk`` and ``rst``. ``weight_store`` runs on the weight clock and the
others on the network clock. Beside the signals above:

- ``mac_array`` (parameter ``LANES``) has ``act_full``, ``act_bank``, ``act_width``,
  ``act_height``, ``l1_win_valid``, ``l1_win``, ``l1_win_row`` and ``l1_win_col``,
- ``requant`` has ``act_shift1`` to ``act_shift3``, ``act_bias1`` to ``act_bias3``,
  ``act_slope1``, ``act_slope2``, ``res_valid`` and ``res_data``,
- ``feature_store`` has ``act_full``, ``act_width``, ``act_height``,
  ``l1_win_valid``, ``l1_win_row`` and ``l1_win_col``,
- ``weight_store`` has ``act_bank`` and the weight write port (``wt_req``,
  ``wt_sram``, ``wt_row``, ``wt_word``, ``wt_data``, ``wt_strb``, ``wt_ack``,
  ``wt_pending``),
- ``mac_lane`` takes ``RUN`` and ``SPLIT`` from ``mac_array`` and has its operand
  bytes, its weight byte, the one-hot ``fetch`` and ``multiply`` phases and its two
  partial sums.

The latencies below were measured in a simulation of the four network units at every
``LANES`` from 42 to 56, against a bit-exact model of the arithmetic, with slots eight
cycles apart. A result is readable by ``feature_store`` 13 cycles after the weight read
of the last MAC of its column, so the margin is the budget of the MAC schedule minus 13.

===== ============ ====================== ================= ============
LANES cycles a     ``l1_win_valid`` to    budget to the     margin
      pixel (C)    ``res_valid``          next window
===== ============ ====================== ================= ============
42-46 8            18                     17                4
47-53 7            17                     18                5
54-56 6            16                     19                6
===== ============ ====================== ================= ============

The ``res_valid`` of layer 3 column ``s-9`` comes in the cycle given, counted from
the ``l1_win_valid`` of slot ``s``. The network clock must stay open for 20 cycles
after the last ``l1_win_valid`` of a frame, so that its results leave and every SRAM
enable it drives has returned to 0.

Video path and top interfaces
-----------------------------

Everything in the video path counts from ``n``, the edge that samples the first pixel
of input row ``i``. For a flush row, ``n`` is the row start set by the pacer, ``k*P``
edges after row ``H-1``. The raster controller registers the pixel at edge ``n+1``, so
slot ``s`` of the row occupies the eight cycles after edges ``n+1+8s`` to ``n+8+8s``.
We number them slot cycles 0 to 7, and ``slot_start`` is high in cycle 0. Within a
real line the next pixel must be in the capture flops in cycle 7, which is how the
controller checks the pace of eight cycles. The nine flush slots and every slot of a
flush row are paced by the same counter.

The capture flops sit at the west pins with nothing in front of them. A flop of
``raster_ctrl`` that leaves reset one edge after the others keeps out the pixel
sampled at the third edge after ``rst_n`` rises.

Raster outputs
~~~~~~~~~~~~~~

All outputs of ``raster_ctrl`` are registers on the free clock.

=================== ===== ===========================================================
signal              width meaning
=================== ===== ===========================================================
frame_start         1     pulse with slot 0 of row 0, also for an early ``vin_sof``
frame_abort         1     pulse when a stream error abandons the frame
frame_busy          1     frame in flight, up to ``4P`` after row ``H-1`` starts
row_start           1     pulse with slot 0 of every real and flush row
row_index           12    ``i``, 0 to ``H+2``, held for the row
row_slot            3     ``i mod 6``, the row store slot of row ``i``
line_period         17    ``P`` measured at the start of the row, frozen in flush rows
slot_start          1     pulse in cycle 0 of every slot
slot_active         1     a slot is running, low between rows and after an abort
slot_col            12    ``s``, 0 to ``W+8``
slot_cycle          3     cycle of the slot, 0 to 7
slot_phase          2     ``s mod 3``
slot_word           10    ``s / 3``
slot_pixel          10    luma of column ``s`` (meaningful for real pixels only)
err_sof ... blank   1     one pulse for each STATUS error bit
video_enable        1     enable flop of the video gate
network_enable      1     enable flop of the network gate
weight_enable       1     enable flop of the weight gate
=================== ===== ===========================================================

Row store schedule
~~~~~~~~~~~~~~~~~~

Row ``i`` lives in slot ``i mod 6``. Slot ``k`` is in SRAM ``k mod 2`` at base
``640 * (k / 2)``, and word ``g`` of a row holds columns ``3g`` to ``3g+2`` from the
low bits up. The accesses repeat every three slots and never share a cycle, so each
SRAM sees at most one access a cycle and is enabled only for it:

=========== ============ =========================================================
slot phase  slot cycle   access
=========== ============ =========================================================
0           1, 2         read rows ``i-2`` and ``i-1`` at word ``s/3`` (layer 1)
0           3 to 7       read rows ``i-5`` to ``i-1`` at word ``s/3 - 2`` (bicubic)
2           1            write the word of row ``i`` that column ``s`` completes
=========== ============ =========================================================

A read is skipped when its row or word lies outside the frame, or, for the bicubic
reads, when ``i-3`` is not a row of the frame. The read word is registered in the
cycle after the read and reaches ``window_gen`` with a tag two cycles after the read.

Windows and bicubic timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``l1_win_valid`` is high in slot cycle 6 of every slot of rows 0 to ``H+2``, and
``l1_win``, ``l1_win_row`` (``i``) and ``l1_win_col`` (``s``) hold for the eight cycles
from there. Positions outside the frame carry 0.

The bicubic window is split by direction. ``window_gen`` keeps one tap register per
row ``r-2`` to ``r+2`` (``r = i-3``), and each loads from the read of its row clamped
into the frame, so vertical replication costs no extra read. In slot ``s`` it hands
column ``x = s-7`` to ``bicubic`` in cycle 3 (``bic_step``). ``bicubic`` forms the up
and down vertical sums of that column in one shared engine and shifts them into two
rows of five columns. Column 0 fills a whole row and the two steps past the right edge
repeat the last column, which is the horizontal replication. The horizontal engine
then takes the four phases in turn. Both engines use ``-3a + 29b + 111c - 9d`` as five
shift-add products, two sums and a difference, one stage each, and the rounding
constant 8192 enters with the horizontal sums.

The base of column ``c`` of output row ``r`` (``base_valid``) comes 16 cycles after
the ``slot_start`` of slot ``c+9``, which is 10 cycles after the ``l1_win_valid`` of
that slot. The network
delivers the residual of the same column 17 cycles after that ``l1_win_valid`` at 48
lanes, so the residual trails its base by 7 cycles (8 at 42 to 46 lanes), as seen in
the full-load workload run. The output store keeps the bases in a queue of four, which
holds a residual up to 31 cycles behind its base.

Output store
~~~~~~~~~~~~

A line word is written four cycles after the base (or, at full load, the residual)
that completes it, after a registered column, the residual add and clamp, and the
pixel shuffle. The even and odd lines of row ``r`` go to
O0 and O1 at the same base address, and consecutive rows step that base by 1280 in a
ring of 2048 words. A write goes to both SRAMs in the cycle after its word is
complete, ahead of any read.

A row's writes start only after the previous row's last column is written, because
at full load and minimum blanking the last residuals of a row can arrive after the
next row has started.

Line ``2r`` starts eight cycles before its first pair, with a timer loaded at the
``row_start`` of input row ``r+3``. Below a width of 32 the line starts after the next
row start, so two timers take rows in turn. Line ``2r+1`` starts ``floor(P/2)`` later,
or at its deadline (Late lines below) if that is earlier. From the line start a prefetch buffer of four words reads ahead at up to one word a
cycle, and a pair leaves every four cycles. The output flops are loaded at edge
``n + 4*W + 256`` of row ``r+3`` and every fourth edge after it, which is the timing of
the interface document.

Late lines
^^^^^^^^^^

The row start that arms row ``r+1`` gives line ``2r+1`` a deadline: the line starts at
the latest 242 cycles after it, so that its first pair is presented ``4*W + 4`` cycles
before line ``2r+2``'s nominal first pair, and line ``2r+2`` can start on time at the
edge that presents line ``2r+1``'s last pair (interface document, Video output, Late
lines). The deadline is set a cycle after the row start, to the 240 cycles then left,
on each row armed before it whose odd line has not started and has no deadline yet:
the odd timer's row, or the row of the even timer that the row start did not take. An
even timer that fires hands its deadline to the odd timer, and a deadline counts down
to zero and stays there. The odd start is decided a cycle ahead into ``odd_go``, from
the odd timer's wait or its deadline reaching zero, and only when no even line is
leaving short of its last pair, so an odd line never cuts the even line before it.

An even timer that is due while the odd line before it waits for its start, or is
leaving short of its last pair, holds its start. The timer stays armed at zero until
the edge that presents the odd line's last pair and then fires, so the even line's
first pair follows eight cycles later. With both timers holding a start, the timer that
takes the next row holds the older one and fires first. The even fire is decided a
cycle ahead, into ``odd_load`` (a timer fires) and ``fire_one`` (timer 1 fires), so the
line start sees registers and not the timers' compares. The sender tells both
decisions a cycle ahead that its line presents the last pair now or next cycle
(``odd_ending``), because the last-pair compare is too deep to reach the timers in the
same cycle.

A held timer that its next row re-arms gives up the held start, and that row's two
lines are never sent. This happens when a start is held past the second row start
after the one that armed it. Under the input rules no start is held: within a frame
row ``r+4`` starts at least ``8*W + 128`` cycles after row ``r+3``, so line ``2r+1``
can always meet its deadline after line ``2r`` ends, and a frame's last pair leaves
at most ``4*P + floor(P/2) + 124`` cycles after its last row starts, before the next
frame may start five line periods after it (``P`` is at least 320).

The line store keeps a row's words until a later row's writes reach them. Output row
``k`` since the core reset puts both lines at word ``1280*k mod 2048``, ``2*W/3``
words each, so row ``r+j`` rewrites words of row ``r`` where the two spans meet:

=========== ====================================
``W``       first row that rewrites row ``r``
=========== ====================================
up to 384   ``r+8``
385 to 768  ``r+3``
769 to 1152 ``r+2`` (its word 0 on word 512)
above 1152  ``r+1`` (its word 768 on word 0)
=========== ====================================

Word ``k`` of row ``r+j`` is written about ``8*floor((3k+2)/2) + 118`` edges after
input row ``r+j+3`` starts (112 in bicubic-only mode; runs/eco_cut_line.rst measured
the constants). Row ``r``'s lines have left by ``B(r) + 4*W``, at most ``S(r+4) + 252 +
4*W``, where ``S`` is the edge that samples the first pixel of an input row. For
``j = 1`` the first shared word is 768, written after ``S(r+4) + 9,334``, and ``4*W``
is at most 7,680. For ``j >= 2``, ``S(r+j+3)`` is at least ``8*W + 128`` after
``S(r+4)``, which is later than ``S(r+4) + 252 + 4*W`` from ``W = 32``, and below a
width of 385 no row before ``r+8`` shares a word. So under the input rules every line
is read before any later row's write reaches its words.

After an abort no line starts, and a line whose first pair has not gone out is
dropped. A line in progress runs to its end, and its pixels from the first word that
was not written before the abort go out as 0.

Clock gate enables
~~~~~~~~~~~~~~~~~~

Each enable is registered on the free clock from the next raster state, so a gated
unit always sees the edge after a pulse from ``raster_ctrl``:

- video: ``rst``, ``frame_busy`` or its next value, or ``output_busy``. The output
  store is busy while a line timer runs, a line is sent, a row is being written or an
  SRAM access is in flight.
- network: ``rst``, ``frame_busy`` with ``act_full``, an accepted ``vin_sof``, and 64
  cycles after the last of these. The network therefore sees every ``frame_start``,
  and after the last ``l1_win_valid`` of a frame it keeps at least the 20 cycles that
  it needs.
- weight: the network's next value, ``wt_req`` or ``wt_pending``.

Verification of the video path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A video-only bench in bicubic-only mode matched every output pair and its edge at
widths 24, 30, 48, 96 and 1920, with line periods at and above the minimum, and found
the video gate closed and no SRAM enabled afterwards. The top-level testbench passes
all eleven runs that it then had on this RTL. That bench did not try a residual later
than 31 cycles, line periods that change from row to row by more than half, or the
netlist. The top-level testbench now covers the changing line periods (late_lines).
