Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked from the requirements and the plan alone. A second set of cases came later
from a reading of the plan against the requirements. Each row gives the failing case
as it was shown, the fix that went into the specification, and the testbench run
(``+test=NAME`` of the top-level testbench) or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 48 lanes with a two-column lag, layer 2 reads the newest layer 1 column
       one cycle before it is written.
     - serious
     - Four-column lag between layers (see S4), 18 cycles for the result path.
     - every full-load run compares every pixel, first and last columns included
       (``workload``, ``small_frames``)
   * - R2
     - The kit's 2048x39 model ORs a write into the old word and its 64x256 model is
       an empty stub, so rewritten rows and weights read wrong.
     - serious
     - Plain-write SRAM models of our own behind both wrappers, in RTL and netlist
       simulation. Read words are registered the cycle after the read.
     - every run, over frames that rewrite every row slot (``workload``,
       ``small_frames``)
   * - R3
     - Full load, then bicubic-only: the closed network gate holds the last residual
       and it is added to every later pixel.
     - serious
     - The output store forces the residual to zero whenever the active mode is
       bicubic-only.
     - ``bicubic`` (full, bicubic-only, full across frame starts)
   * - R4
     - At 44 lanes every cycle of a slot reads the weights, so a weight write granted
       in blanking or a flush row takes a read away from the lanes.
     - serious
     - Writes are granted only in cycles that the MAC sequencer marks free, and
       PREADY is held until the write is done.
     - ``weights_stream`` (loading in mid-stream, outputs against the model)
   * - R5
     - Flush rows paced at one slot per eight cycles are shorter than a line, so the
       last lines overwrite output still waiting to leave.
     - serious
     - Flush rows keep the measured input line period.
     - ``small_frames`` (last six output lines and their pitch), ``workload``
   * - R6
     - With the weight SRAMs behind the network gate, weights cannot be loaded in
       idle or bicubic-only, and the first full frame runs on empty weights.
     - serious
     - A weight gate that a pending write opens, the mode reset to bicubic-only.
     - ``weights_idle`` (load in idle and bicubic-only, then a full-load frame)
   * - R7
     - A source that stops mid-frame never lets the block go idle, and a pending
       COMMIT never lands.
     - serious
     - A watchdog of two measured line periods abandons the frame. An early
       ``vin_sof`` aborts the frame and starts the new one.
     - ``lost_source``, ``stream_errors``
   * - R8
     - A short core reset is not seen by the APB side, which keeps its request up,
       and the clk side repeats the write with cleared data.
     - serious
     - Minimum reset width of four pclk periods, the core reset synchronized into
       pclk, PSLVERR during it, a new request taken only after the request was seen
       low, CORE_RESET status.
     - ``core_reset``
   * - R9
     - The plan used 8 ps of hold uncertainty on pclk where the requirements give
       300 ps.
     - serious
     - 300 ps for setup and hold on pclk in both modes.
     - sign-off timing at FF, both modes
   * - R10
     - IR drop judged at the typical corner passes where SS fails, and the kit's SRAM
       power view adds its own power to the stated SRAM figures.
     - serious
     - Power and drop judged at SS, with a run-time copy of the SRAM power view
       without its internal and leakage power.
     - sign-off power and ir checks
   * - R11
     - An output line needs 4/3 words a slot from O0 or O1, so one read a slot runs
       dry.
     - minor
     - Reads driven by the level of a prefetch buffer.
     - ``workload`` (line pitch and every pixel)
   * - R12
     - A 60 ps SRAM clock lead sized at SS is about 32 ps at FF, which leaves no hold
       margin on SRAM inputs.
     - minor
     - The lead is sized at FF, and hold buffers cover the rest.
     - sign-off hold at FF on SRAM inputs
   * - R13
     - Width changed mid-frame, and COMMIT against ``vin_sof`` or against pending
       writes, had no stated outcome.
     - minor
     - Width and height are shadowed, writes while COMMIT is pending get PSLVERR, a
       COMMIT that meets the frame start lands at the next frame.
     - ``regs``, ``weights_stream``
   * - R14
     - At SS, 100 C, leakage alone is 4 to 5% of full-load power, which the idle
       budget did not count.
     - minor
     - Idle budget split into leakage and free clock, SLVT kept out of always-on
       logic.
     - power-ratio script at SS

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The port allowed a pause within a line. After a 400-cycle pause at column
       1500, the output reads about 120 columns before they are written and sends
       pixels of an older line, with no error.
     - serious
     - Exactly one pixel every eight cycles from the first pixel of a line to
       ``vin_eol``. A gap or an early pixel sets ERR_PACE and abandons the frame.
     - ``stream_errors``
   * - S2
     - An early ``vin_sof`` left the output line in progress undefined.
     - serious
     - A started output line always runs to its full width with ``vout_eol``. Its
       computed pixels form a prefix and the rest are zero. No later line of the
       aborted frame starts. A line counts as started when its first pair is due
       at most two edges after the abandoning pixel. A line timer due in the
       cycle of the abort no longer starts the line (commit fea8fc6).
     - ``stream_errors`` (an abort on each edge from 12 before to the first
       pair of lines 0 and 1), ``lost_source``
   * - S3
     - After an APB reset, an acknowledge for a weight write still waiting on the clk
       side completes the next, different access.
     - serious
     - A clk-side busy flag synchronized into pclk. After its reset the APB side
       holds PREADY low and raises no request until that flag is low.
     - ``apb_reset`` (presetn during a weight row's last word, each write done
       once). At the chosen 56 lanes a weight write waits at most two slots,
       far less than the APB reset itself, so the long wait of the failing case
       cannot be reproduced at the ports and the hold on the busy flag is not
       exercised by the testbench.
   * - S4
     - With a three-column lag, layer 2 uses the newest layer 1 column up to six
       cycles before the 16-cycle result path delivers it. Layer 3 is the same.
     - serious
     - Four-column lag between layers, so layer 3 and the bicubic base run nine
       columns behind the input, with nine flush slots after each line.
     - every full-load run, first and last columns included

Clock gating review
-------------------

The register clock gating of release 1.1 (doc/clock_gating.rst) was reviewed
before its RTL was written, by a reviewer who had no part in the block or the
change and worked from the requirements, the change and the release 1.0 RTL.
Each case was worked by hand, cycle by cycle. The rows below give what it
showed and what was done. ``gating-lockstep`` is the own check that runs every
testbench run with the release 1.0 RTL bound beside the design on the same
inputs and compares every output port and the listed register banks at every
edge (tests/gating/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A bank gate's clock arrives ahead of its flops by the subtree below it,
       about 300 ps for a bank that spans the MAC array, while several enables
       in the table come from wide compares, muxes or another unit.
     - minor
     - Enables are flop outputs or at most two levels of simple logic on flops.
       Deeper conditions are registered one cycle ahead. The MAC banks are
       split into groups of four lanes, each with its own enable flops.
     - sign-off clock-gating checks in both modes, ``signoff run --early`` in CI
   * - G2
     - The output-store row gave ``write_pending`` for the SRAM addresses,
       which also load on ``read_go``, and ``out_row`` for line bases that load
       on ``even_fire``, ``line_go`` and ``open_next``. Every pair would be read
       from a stale address. ``ring`` has a reset that the row left out.
     - serious
     - The addresses stay ungated. Each group of bases and widths gets its own
       gate on its own load condition, and ``ring`` has ``rst`` in its enable.
     - ``workload``, ``bicubic``, ``small_frames`` and ``gating-lockstep``
   * - G3
     - The bicubic row gated the vertical input stage on ``vin_valid``, one cycle
       after its loads, and put the edge flags in banks gated by "valid and not
       edge", so the edge columns would take new sums.
     - serious
     - Each stage is gated on the valid of the stage before (the vertical input
       on ``bic_step | second_half``). Data registers keep their own condition
       inside the bank. The valid flops stay ungated.
     - ``bicubic``, ``small_frames``, ``gating-lockstep``
   * - G4
     - No flop in the MAC array is high in the three cycles after
       ``sum_start``, and the next slot's phase is absent after the last slot
       of a row, so the output shift would stop early there.
     - serious
     - Three flops extend ``sum_start``, and the output shift banks open on
       ``sum_start`` and those three.
     - ``workload``, ``small_frames``, ``gating-lockstep`` (ports)
   * - G5
     - One requant bank gated on ``step`` alone misses the load of ``constant``
       at the end of the ``sum_start`` cycle, and as one bank its duty is 7/8.
     - serious
     - Four banks with exact enables: ``constant`` on ``sum_start`` and
       ``step[2:0]``, ``value`` on ``step[3:0]``, ``level`` on ``step[4:1]``,
       the products on ``step[5:2]``.
     - ``workload``, ``small_frames``, ``gating-lockstep`` (ports)
   * - G6
     - An enable flop with a synchronous reset closes its gate during reset, so
       reset values never reach the bank. An enable registered from ``rst``
       releases one edge late.
     - minor
     - Banks with a reset value have ``rst`` itself in their enable, not a
       registered copy. Registered enables have no reset and only serve banks
       without one.
     - ``core_reset``, ``idle``, the four-state own check
   * - G7
     - About 88% of the flops move behind bank gates while the port registers
       stay on the root nets. If the banks end up later, the mean clock
       arrival moves and the port registers can leave the 5% skew limit.
     - serious
     - The tree builder balances branches behind gates against the rest. The
       clock report gives the root-net and banked registers of each branch
       apart, and the earliest launch register of each SRAM, after every run.
     - sign-off clocks and hold, the clock report
   * - G8
     - With ``test_mode`` on the test enable, every bank gate is open in scan
       capture, so its enable logic is never observed.
     - minor
     - Bank gates take ``scan_en`` on the test enable, so they are open in
       shift and follow their enables in capture. The root gates keep
       ``test_mode``.
     - scan shift own check (shift reaches every flop). No capture patterns
       are run.
   * - G9
     - The tree step accepted any clock gate as the driver of an SRAM clock
       pin, so an SRAM moved under a bank gate would pass.
     - note
     - The tree step and the floorplan name the three root gates.
     - the tree step stops otherwise
   * - G10
     - In release 1.0 a COMMIT write that executes in the cycle in which a
       pending COMMIT is taken at a frame start is lost, while the
       specification has it set COMMIT again for the next frame.
     - note
     - Confirmed by a directed bench, which the release 1.0 RTL fails in
       every trial with the write at the take. The write now wins over the
       take, so the bank changes at this frame start and again at the next.
     - ``commit-race`` (123 trials across the take), with its failing twin
       on the release 1.0 copy
   * - G11
     - The change did not say whether release 1.1 is an ECO patch or a new
       synthesis.
     - note
     - Release 1.1 is a new synthesis in the outline fixed at RTL freeze.
     - the sign-off outline goal and the utilization own check

Output CRC review
-----------------

The output CRC of release 1.2 (interface document, Output frame CRC, and the
specification's Output CRC section) was reviewed before its RTL was written,
by a reviewer who had no part in the block or the change and worked from the
requirements, the change and the release 1.1 RTL. The timing cases were run in
the simulator on the release 1.1 RTL with a behavioural model of the planned
unit beside it. No fault was shown in six of the cases asked for: a frame's
end at minimum blanking with a FRAME_SIZE swap (the last pair leaves 36 cycles
before the next ``vin_sof`` at 24x4 and 7,620 at 1920 wide), an abort on each
edge around the last pair (``frame_abort`` one edge after the abandoning edge,
as planned), a read at the load, each reset alone, the new gate's enable
against the early clock (about 770 ps of setup budget) and scan shift and
capture.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - At 1920x6 and ``P`` = 17,600, one row starting 19,860 cycles after the
       one before cuts output line 3 before its ``vout_eol``. No STATUS bit is
       set, the frame has 11 ends of line and never loads, while the plan
       called it complete.
     - moderate
     - A frame is complete only with ``2*H`` lines ended by ``vout_eol``, as the
       line count of the unit already required. The interface now states the
       input rule (a line period of at least ``floor(P/2) + 4*WIDTH + 4`` after
       one of ``P``, the 4 found by the testbench case) and what breaking it
       gives: a cut or missing odd line, an undefined line after it and no load.
     - ``lost_source``: 48x8 frames at ``P`` = 600 with a row 1,575 cycles after
       the one before, followed by periods of 600, 900 (no load) and 983 (the
       bound, loads)
   * - C2
     - The plan put loads at least eight line periods apart. Two 24x4 frames at
       periods 320 and 800 loaded 5,680 cycles apart (7.1 periods), and with an
       early ``vin_sof`` 2,524 cycles apart.
     - minor
     - The bound is given in time, about 2,500 cycles (2.1 us), against about
       210 cycles for the three reads that match a CRC to its frame.
     - the read sweep and the three-read sequence in the testbench
   * - C3
     - The plan did not say how the new flops join the scan chains. All 93 in
       one chain would make it 709 flops long, over the floorplan check's
       limit of 1.1 times the shortest (676), and an odd count turns the chain's
       polarity.
     - minor
     - Two segments of 47 and 46 flops in different chains beside the unit,
       the two select flops in a third, and an inverter after a segment of odd
       length.
     - ``scan-shift`` on the ECO build, through every chain
   * - C4
     - ID cannot change, so software cannot tell release 1.2 from 1.1, and a
       read of 0x018 or 0x01C on release 1.1 ends with PSLVERR.
     - minor
     - The interface states the detection: OUTPUT_FRAMES read once after
       reset, PSLVERR meaning no CRC, or the release from the SoC's records.
     - the ``regs`` run on release 1.1 (unmapped offsets end with PSLVERR)

Release 1.3 plan review
-----------------------

The plan of the tapeout rebuild (doc/specification.rst, Tapeout database, and
doc/floorplan.rst, Release 1.3 rebuild, with the hand-off notes that became
doc/integration.rst) was reviewed before the flow changed, by a reviewer who had
no part in it and worked from the requirements, the plan, release 1.2's layout
figures and the trial databases of the plan. No fault was shown in these cases:

- A chain link between two bank subtrees in shift mode at FF is 4.1 ps short
  of hold without delay, and three hold cells take it to +37.1 ps. Chain 0 on
  pclk needs 898 hold cells on its 95 links for the 300 ps hold uncertainty,
  as planned.
- The root gates' enables have 260 to 369 ps of setup at SS against the
  gates' early edge. The shorter tree gives them more time, not less.
- Every SRAM input meets its hold at FF with at least 32 ps with the shared
  lead branches, the weight SRAMs through 335 hold cells.
- A spare flop that is never clocked appears in neither the four-state run,
  which simulates the RTL, nor the placed netlist's equivalence check, which
  passed with the spares.
- The drop map figures of the plan match release 1.2's reports.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The cut-line repair applied to a trial database from island r3c3,
       66 to 130 um from the points it joins, takes the send gate enable at
       SS from +221 to -209 ps and 87 of 162 output store endpoints below
       zero. With every spare moved onto its pins, ``odd_wait[11]`` still
       misses by 72 ps and ``fifo_tail[1]`` by 85 ps: the repair adds three
       gate levels to a path with 135 to 160 ps of slack. Its three flops on
       the ``even_armed`` leaf reach 64.4 ps of clock slew at TT.
     - serious
     - The repair kit is split over the channel islands by the timers and by
       the sender, 9 and 2 um from the means of the registers they join, with
       AND2x4, OR2x4 and a BUFx4 leaf clock buffer for the new flops. The
       repair's logic itself is not retimed in this release. The next release
       takes the due gating off the due to ``line_go`` path and times the
       repair on this database before it is made, so the fault stays open
       for it.
     - repair trial of the next release; the floorplan check's rule that
       each half of the repair kit stands within 20 um of its registers
   * - S2
     - The spare flops are the kit's scan-less DFFHQN. A repair that uses
       three of them as ``odd_leaving`` and ``held`` leaves the block short
       of full scan, and no metal change can stitch them.
     - moderate
     - None in this release, which asks for the scan-less kind. A repair that
       uses spare flops names them in the scan shift and floorplan checks as
       functional flops off the chains, and its capture coverage loss is
       stated with it.
     - scan shift check and floorplan check of the repair's release
   * - S3
     - The islands kept out of the five pin channels, which are 166.6 um deep
       and hold 6,964 logic cells. 2,394 of them lay more than 50 um from
       every island, up to 98.7 um, the output store's timers and sender
       among them.
     - moderate
     - Every channel that holds logic is cut into segments of at most 50 um,
       each with an island of 18 cells stacked to fit the channel rows
       (``spare_ch<channel>s<segment>_*``). The floorplan check measures every
       logic cell, channel cells included, and allows spares in a channel
       only as its own islands.
     - ``check-floorplan`` and ``check-floorplan-final``
   * - S4
     - The islands were kept 10 um clear of lead repeaters predicted one line
       an SRAM, while the tree builds one shared line a pair. 11 of the 22
       repeaters lay up to 13.3 um from any predicted point, and island r2c2
       ended 9.3 um from ``sram_lead3496``.
     - minor
     - The predicted points follow the tree stage's grouping, and on a final
       DEF the check holds every island 10 um clear of the ``sram_lead*``
       cells themselves.
     - ``check-floorplan-final``
   * - S5
     - Trial c1 drew 12.866 mW of standard cells at sign-off against the
       12.86 mW goal, c3 met both power goals by 0.08 and 0.045 mW only, and
       the trial with spares, whose tree differs, had no power run.
     - moderate
     - The release build's sign-off run judges both figures as goals, and the
       candidate before it was run through sign-off's power check too.
     - ``clock_power_mw`` and ``standard_cell_power_mw`` goals of the release
       run
   * - S6
     - In the repair's RTL a fire clears both held starts and timer 1 wins
       when both are held, so under seven or more short rows in a row, at
       600-cycle lines, one line is lost, against the plan's claim that every
       line keeps its order. Shown from the equations, not simulated.
     - minor
     - The next release serves the older held start first and keeps the
       other held, and its interface change states the rule. The plan here
       no longer claims more than the trial showed.
     - long line periods run with eight short rows in a row, on the repair's
       release

Release 1.4 repair review
-------------------------

The cut-line repair of release 1.4 (doc/floorplan.rst, Cut-line repair, and
interface document, Late lines) was reviewed before the patch was final, by a
reviewer who had no part in it and worked from the requirements, the patched
RTL, the gate list of the ECO script, the points it found on release 1.3's
final netlist and the timing of trial eco_t3 (runs/eco_cut_line.rst). The
reviewer simulated the output store and the CRC unit in a harness of its own
against a model of the recurrence, with three mutants of the patched RTL that
the harness caught. No fault was shown in these cases:

- an even start due 9, 8, 2 and 1 edges before, at, and 1 and 2 edges after
  the edge that presents the odd line's last pair, at a width of 24: every
  line whole, cycle-exact with the recurrence, OUTPUT_CRC loaded, where
  release 1.3's RTL cuts the odd line;
- both timers holding a start with either one older, eight short rows after a
  long one at 600-cycle lines, and held starts at a frame's end with a drop:
  rows in order and the other start kept;
- an abort and a core reset at 300, 10, 9, 8, 3, 2 and 1 edges before a held
  line's first pair, at it and one edge after: only lines due at most two
  edges after the abandoning edge go out, and the next frame is exact. The
  APB reset was reasoned only, since the output store has no ``pclk`` input;
- the gate enables: a check at every cycle held ``send_load & ~frame_abort``
  equal to ``line_go`` and ``odd_load`` equal to ``even_fire``, and both
  enables are still flop outputs behind the same gate levels as in release
  1.3;
- 40 random lockstep runs of release 1.3's output store against the patched
  one at line periods that keep release 1.3's bound, with 97 periods exactly
  at it, 22 aborts and 8 resets: identical ports and CRC loads;
- ``fire_one`` and ``odd_ending`` are 0 within two reset edges, and a checker
  of their meaning found nothing in any run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The interface put the hold limit at ``A(r) <= G(r) + 11``. At a width
       of 24 with line periods 320, 320, 1038, 320 and 320, row 1 has
       ``A - G = 11``, and the RTL drops lines 2 and 3 where the document
       sends them. The holding timer is re-armed in the cycle that ends two
       edges after ``G(r)``, and a start fired in that cycle has its first
       pair at ``G(r) + 10``.
     - moderate
     - The interface gives ``G(r) + 10``. The testbench found the same
       disagreement on its own and moved its two frames to the corrected
       limit.
     - ``short_rows`` frames at the limit and one edge beyond it, and the
       model's ``test_hold_limit``
   * - R2
     - The trial's table of repair timing covers only paths through the
       repair's outputs and moved pins. Paths through the nets it taps lost
       margin: ``vout_data[2]`` fell from +75.2 to +61.3 ps at SS through
       ``tick_wait[1]`` QN, which also drives the XOR of ch3s3, and
       ``even_wait[0][3]`` to +64.8 ps through the reload net of timer 0.
     - moderate
     - repair_timing.tcl reports every tapped net too and the block's worst
       endpoints beside the repair's. The margin stays above the 35 ps
       target, and the loss is recorded with the sign-off figures.
     - eco/repair_timing.tcl and the ECO's sign-off run
   * - R3
     - The 54 ps clock pin slew at TT was not measured on the trial, and the
       two island clock buffers load the leaves of the timers and the sender.
     - moderate
     - The ECO's sign-off run judges the clock pin slew at TT as a goal, and
       the own clock report gives the repair flops' arrival against their
       leaves.
     - ``clock_slew_ps`` goal of blondin_sr_eco, ``eco-clock-report``
   * - R4
     - ``fire_one`` and ``odd_ending`` are off the chains. Capture sees them as
       unknown, which hides the entry selects of ``odd_wait``, ``odd_width``,
       ``odd_base``, ``send_base``, ``send_width`` and ``send_first``, the
       arming of timer 1 on a due, and ``odd_busy`` in the start decision.
       Their D cones are not observed at all. Reasoned only, since the
       project has no capture patterns.
     - moderate
     - As S2 asks, the scan shift and floorplan checks name both flops as
       functional flops off the chains, and the loss is stated in the
       floorplan notes (Cut-line repair) and the README.
     - ``eco-scan-shift``, ``eco-check-floorplan-final``
   * - R5
     - The interface cited a specification section that did not exist yet,
       the specification's Output store gave release 1.3's behaviour, and the
       floorplan notes still described release 1.3's plan with three spare
       flops and timer 1 winning.
     - minor
     - The specification has Output store, Late lines, and the floorplan
       notes give the repair as built.
     - the documents of release 1.4

Fast grade review
-----------------

The fast-grade plan of release 2.0 (doc/specification.rst, Fast grade, and
doc/floorplan.rst, Release 2.0 fast grade) was reviewed before the database
was final, by a reviewer who had no part in it and worked from the
requirements, the plan and trial f1 (runs/fast_grade.rst). The reviewer timed
sign-off's own database and parasitics of f1 again in OpenROAD at SS and FF,
with both grades' constraints, and ran the floorplan check on f1's placement.
No power, drop or simulation was run in the review. No fault was shown in
these cases:

- the accumulator's reserve fix on a lane that covers two outputs
  (``SPLIT``): ``restart`` for MAC 0 and MAC ``SPLIT``, ``first_copy``
  loading at the end of cycle ``SPLIT + 3``, the last MAC at the end of cycle
  8, the output trees in cycle 9 and the next pixel's MAC 0 at the end of
  cycle 11 keep their edges, since a carry-select top changes only the
  adder's structure. A run of eight products stays below 2^19 and 36 below
  2^21. The worst accumulator path kept +42.8 ps at sign-off;
- the output store, whose RTL does not change: ``fire_one``, ``odd_ending``
  and ``odd_load`` kept +145.6, +57.4 and +141.2 ps of setup at SS and at
  least +29.2 ps of hold at FF, and all three are on the scan chains (9,431
  of 9,431 flops);
- the 125 bank gates' enables: +49.7 ps of setup at SS and +80.9 ps of hold
  at FF at worst;
- the weight SRAMs' read data into the lanes: +349.3 ps (W0) and +370.9 ps
  (W1), the read itself 239.8 ps;
- the port budgets (336.46 ps left after the input delay and 296.46 ps
  before the output delay): video in keeps +39.5 ps and video out +98.5 ps,
  with the mean clock arrival at 404.5 ps;
- the crossings: the bound of 701.46 ps lies within the limit of one
  standard period, the worst crossing keeps +218.0 ps, and the handshake
  samples the request's fields two clk edges after the request lands. The
  standard grade reads the fast figure plus 140.29 ps on every clk path;
- the power ratios: idle and bicubic-only take a larger share of full load
  at the lower clock, so the standard grade binds both ratios;
- the area: five reserve fixes of about 170 um2 together would bring the
  floorplan to 51.88% against the bound of 52.5%.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The plan said a root gate's enable path is one flop and one wire
       however early the edge reaches the gate. The enable flop is clocked
       at full insertion (435.7 ps for the network gate's at SS) and the
       gate near the entry (66.2 ps), so the gate's earliness costs 369.5 ps
       of the 701.46 ps period. The network gate keeps +104.0 ps, against
       +244.3 ps at 841.75 ps.
     - moderate
     - The specification gives the check as a budget with the fast
       grade's figures (Clock gates and SRAMs at the fast period).
     - sign-off's slack at both grades, and the release run's timing of the
       root gates' enables in runs/fast_grade.rst
   * - F2
     - The decode ahead of the video enable flop (``odd_armed`` through
       ``output_busy`` into ``video_enable``) keeps +40.1 ps at sign-off,
       1.3 ps from the block's worst, and was in none of the plan's groups.
     - moderate
     - The group is listed with its fix held in reserve: ``output_busy``
       formed a cycle ahead from the next values of the timers and the
       sender.
     - sign-off's slack at both grades, ``gating-lockstep``
   * - F3
     - The plan ranked its groups at placement. After the tree the worst
       paths were the status read (+13.8 ps), nine video output paths from
       +16.2 ps and ``column_ready`` (+21.2 ps), and at sign-off the window
       mask, video in and the busy decode, none of which had a fix in
       reserve.
     - moderate
     - The groups are ranked by the tree stage and by sign-off too, with a
       fix in reserve for each.
     - runs/fast_grade.rst, the release database's route and sign-off
       reports
   * - F4
     - The weight SRAMs bind at their inputs, not their read data: W0's
       ``ce_in`` keeps +51.0 ps at SS behind 161 ps of hold buffers (the
       SRAM is clocked at 340 ps, ``wt_free`` at 446 ps), against +191.3 ps
       at 841.75 ps. At FF the inputs keep only +19.5 ps of hold, so the
       buffers must stay.
     - moderate
     - The specification gives the SRAM inputs' figures, and a fix is held
       in reserve: ``ce`` and ``addr`` decoded a cycle ahead and registered
       beside the SRAMs.
     - sign-off's slack at SS and FF on the SRAM pins
   * - F5
     - Folding the rounding constant into ``h1_c112`` loads the stage that
       was tighter after the tree (+30.6 ps against +48.7 ps for
       ``h2_plus``), so the bicubic fix's gain was unproved.
     - minor
     - The fix now names no stage until a synthesis at the fast period
       shows the gain. No fix is applied in release 2.0.
     - synthesis at 701.46 ps if the fix is ever taken up
   * - F6
     - The row-index fix claimed to form tags a cycle ahead with no flop,
       which cannot hold for ``out_row`` and ``even_first``. Moving the tag
       registers would change their cycle, and new flops must join the
       chains.
     - minor
     - The fix names its four flops, keeps ``row_start`` in the AND so an
       abort still stops the start, and counts them in its area.
     - the specification's table; scan coverage of the floorplan check if
       taken up
   * - F7
     - The port registers' window is 5% of the period, 35.1 ps at the fast
       grade, where the documents gave only 42 ps. On f1 they sit 22.5 ps to
       0.5 ps early of the mean at SS, so nothing fails.
     - minor
     - The specification states 35.1 ps and f1's spread.
     - sign-off's clocks check of the fast configuration
   * - F8
     - The interface gave ``clk`` only at 1.188 GHz and the CRC read and
       weight load figures only in standard-grade time.
     - minor
     - The interface gives ``clk`` per grade, and the read figures at the
       fast grade: 1.75 us between loads against about 257 cycles for three
       reads.
     - the interface document
   * - F9
     - Four statements were wrong: 12 of 20 placement paths for the
       accumulators (11), the shift figure of +218.0 ps given as shift
       mode's (it is the pclk to clk crossing), the fast shift constraints'
       header (clk shifts at 100 MHz), and the fast drop check's comment
       that an SRAM is enabled on every edge at full load.
     - minor
     - All four corrected.
     - runs/fast_grade.rst, constraints/shift_fast.sdc, the drop check
