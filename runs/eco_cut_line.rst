Cut-line ECO
============

Release 1.4 repairs the output store's cut line (interface document, Video
output, Late lines) by a metal-only ECO on release 1.3's routed database. make
rebuilds release 1.3's final database from the unchanged tree, checks its DEF
against release 1.3's, applies eco/cut_line.patch to a copy of rtl/ and tb/ in
build/eco/src and synthesizes it in full as the reference netlist
(build/eco/synth). eco/find_points.py then finds the points of the repair in
the netlist written from the start database, and eco/cut_line.tcl rewires the
spares on the start database into build/eco. The logic and the spares used are
in doc/floorplan.rst, Cut-line repair.

The start
---------

This work began on a new machine with an empty build folder. ``make final``
rebuilt release 1.3 from synthesis in about 6 minutes with eight threads. Its
leakage recovery swapped 5,447 cells, as release 1.3's did, and the layout
picture written from its final DEF (``make picture``) equals byte for byte
doc/layout.png, which release 1.3 committed from its own build. The md5 of that
final DEF, 0d48b380af4f9fad413eb03c25eff0ee, is the start that ``make
eco-start-check`` requires. Release 1.3's release run did not record the md5 of
its DEF, so the picture and the sign-off record (below) are what tie this
start to release 1.3.

Trials
------

Three trials ran the ECO script on that start with four and eight threads and
timed the result with the flow's own extraction (flow/setup.tcl scenes, SS and
FF). Each trial routed its changed nets without router violations.

============================ ================ ================ ================
figure                       trial 1          trial 2          trial 3
============================ ================ ================ ================
last pair into the decision  same cycle       ``odd_ending``   ``odd_ending``
taps                         flop outputs     flop outputs     one a point,
                                                               gated copies
spares used                  30               35               36
nets changed                 59               66               63
worst setup at SS, block     -100.9 ps        +39.4 ps         +61.3 ps
worst setup, repair paths    -100.9 ps        about +83 ps     +83.2 ps
worst hold at FF, block      +14.6 ps         +14.6 ps         +14.6 ps
worst hold, repair paths                                       +31.1 ps
============================ ================ ================ ================

- Trial 1 took the last-pair compare into the start decision in the same
  cycle. The compare of ``pair_count`` with ``send_width - 1`` settles 1,035
  ps into the cycle at SS, because ``send_width`` is launched behind the send
  gate, and five repair gates and 65 um of wire after it missed the D of
  ``send_load`` by 100.9 ps and of ``odd_load`` by 76.3 ps.
- Trial 2 moved the compare a cycle ahead into the spare flop ``odd_ending``,
  which met every repair path, but its taps on flop outputs slowed paths of
  release 1.3 that do not pass through the repair. ``even_armed[0]`` QN
  rose from 1.25 to 4.5 fF and took a register read path to +39.4 ps, and
  ``tick_wait[1]`` QN from 3.6 to 7.2 fF, which took ``vout_data`` from +75.2
  to +58.8 ps.
- Trial 3 taps each point once, from a gate's output where a copy exists, and
  forms the arming of each timer from release 1.3's own arming term instead
  of ``even_armed`` and the reload net. Its worst endpoint is ``vout_data[2]``
  at +61.3 ps, still through ``tick_wait[1]`` QN, which the XOR of ch3s3 needs.

eco/repair_timing.tcl gives the worst slack through every repair output, every
moved pin and the driver of every tapped net in func and shift, SS and FF. The
same script on release 1.3's final database, with trial 3's lists, gives the
slack of the same points before the repair:

=============================== ============== ============== ======== ========
point                           setup SS, 1.3  setup SS, ECO  hold FF, hold FF,
                                                              1.3      ECO
=============================== ============== ============== ======== ========
``_47045_/A`` (the even fire)   +75.6          +83.2          +84.9    +103.5
``_44459_/Y`` (due of timer 0)  +75.6          +258.5         +71.2    +76.9
``odd_load`` D cell input       +85.1          +99.3          +74.6    +98.4
``tick_wait[1]`` QN             +99.3          +61.3          +27.2    +42.5
``_71635_`` (reload of timer 0) +75.3          +64.8          +71.6    +74.3
``_72250_`` (last-pair half)    +94.9          +71.1          +89.0    +80.5
``_71639_`` (reload of timer 1) +77.4          +71.5          +70.6    +73.6
``_44528_`` (outside reset)     +78.6          +72.0          +88.1    +31.1
``_71637_`` (arming, timer 0)   +82.7          +74.2          +90.6    +94.9
``_71640_`` (arming, timer 1)   +77.4          +71.5          +65.2    +68.6
=============================== ============== ============== ======== ========

The due-to-``line_go`` path gained 7.6 ps and the due nets left it. The taps cost
up to 38 ps on the paths through ``tick_wait[1]`` QN, which end at
``vout_data``, and 10.5 ps on the reload of timer 0. The hold through the
outside-reset net falls to +31.1 ps because ``fire_one`` is clocked through its
island's buffer, 41 ps after the timers' leaf. Every other point keeps at least
+83 ps of setup and +31 ps of hold.

Sign-off of trial 3
-------------------

Trial 3 went through the sign-off command with a scratch configuration that
pointed blondin_sr_eco's checks at the trial's DEF and the patched synthesis
(``--only equiv,rtl,frozen`` and ``--only parasitics,slack,clocks,electrical,
power,ir,corners``):

::

    PASS  equiv        6 of 6 items passed, 171 s
    PASS  frozen       8 of 8 items passed, 190 s
    PASS  rtl          6 of 6 items passed, 214 s
    PASS  slack        36 of 36 items passed, 266 s
    PASS  clocks       16 of 16 items passed, 667 s
    PASS  ir           2 of 2 items passed, 963 s

=================================== ============ ============
figure                              release 1.3  trial 3
=================================== ============ ============
setup at SS, func                   +70.8 ps     +66.4 ps
setup at SS, shift                  +523.9 ps    +523.9 ps
hold at FF                          +14.3 ps     +14.3 ps
mean clock latency at SS            0.418 ns     0.418 ns
clock power                         3.44 mW      3.45 mW
clock pin slew at TT                34.0 ps      34.0 ps
standard cells                      12.52 mW     12.52 mW
static drop, worst rail             0.89%        0.89%
cells added, removed, moved,        0            0
resized
nets routed again                                63
=================================== ============ ============

The equivalence check matched both spare flops to their RTL registers
(``u_output_store.fire_one`` and ``u_output_store.odd_ending``) with nothing
undecided, and ``[frozen]`` held the base layers, ports, pins, pin order,
outline and the M8, V8 and M9 wires to release 1.3's final DEF. The patched
testbench passed all twelve bench runs under the same configuration
(``--only design,bench``).
