Register clock gating
=====================

Release 1.0 gates the clock only at its entry. The three root gates (video,
network, weights) stop whole units between frames and in bicubic-only, but
behind an open root gate every flop is clocked on every cycle. At full load
the sign-off power check puts 11.4 of the 20.9 mW of standard-cell power in
the flops and 4.8 mW in the clock tree, and most of the flop power is the
clock pin's own. Most registers load far less often than that: once a slot
(every eighth cycle), once an output pair, four or six cycles of eight, or
only on a register write.

Release 1.1 adds a second level of gates, one for each bank of registers that
load together. The function at the ports, every register load that a reader
uses, the SRAMs and their enables stay as they are.

Gates
-----

Every gate is an instance of ``clock_gate``, the same wrapper as the root
gates: the kit's latch-based gate with a test enable that holds it open. A
bank gate sits on the output of its unit's root gate (``clk`` for the free
units) and drives only the bank's flops. Its test enable is ``scan_en``, so
every bank gate is open in scan shift and follows its enable in capture. The
root gates keep ``test_mode``.

The rules for a bank:

- The gate's enable is the exact condition on which every register of the
  bank loads in release 1.0, so the register's own ``if`` goes and with it
  the feedback multiplexer. Where the registers of a bank load on different
  conditions, the gate takes their OR and the registers keep their own
  condition inside.
- A register that loads on every cycle in release 1.0 is gated only where the
  cycles it skips are shown to hold a value that no reader uses. The bank
  table gives the reader and the cycle.
- A register with a reset value or a frame-abort clear has ``rst`` (and
  ``frame_abort``) itself in its gate's enable, so the clear still reaches it.
  A registered enable would close the gate during reset.
- The enable is a flop output, or at most two levels of simple logic on flop
  outputs. The gate's clock arrives ahead of its flops' by the depth of the
  subtree below it, so the enable has less than a period. A deeper condition
  is registered one cycle ahead in a flop beside the gate, or the bank stays
  on its root gate. Registered enables have no reset and serve only banks
  without a reset value.
- A bank has at least 16 flops. Below that a gate costs about as much as it
  saves.
- Valid and flag flops that steer a pipeline, counters and SRAM addresses that
  load on most cycles or on several conditions stay on the root gate.
- SRAM clock pins are never gated. The SRAMs have their own chip enables, and
  their clock leads stay on the root gates' outputs.

Release 1.1 is a new synthesis of the whole block in the outline fixed at RTL
freeze, not a patch of the 1.0 layout.

Banks
-----

Release 1.1 has 124 bank gates over 8,384 flops of the RTL, of which synthesis
keeps 8,370 of its 9,334 (clock report). Release 1.2 adds a 125th, the gate
of the output CRC unit on the video clock, open with ``rst``, ``vout_valid``
or ``frame_abort`` over the unit's 93 flops, and two select flops of the
register file join the decode bank (specification, Output CRC). Duty is
the share of the parent clock's edges with the enable high in a full-load
line. Enables marked exact are the release 1.0 load condition. A wider enable
covers the condition, which the registers keep inside.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 8 32 8

   * - unit
     - bank
     - gates
     - flops
     - enable
     - duty
   * - mac_array
     - operands ``weight_reg``, ``activation_reg``, one gate per four lanes
       of equal run
     - 14
     - 896
     - flop ``operand_enable``, ``|phase[RUN-1:0]`` a cycle ahead, which is
       ``|phase[RUN:1]``. New: the multiplier reads the operands only in the
       cycle after a fetch.
     - 6/8
   * - mac_array
     - multiplier pipeline ``pair_sum``, ``pair_carry``
     - 14
     - 1,792
     - flop ``pair_enable``, ``|phase[RUN+1:2]``. New: the accumulator adds
       the pair only in the next cycle.
     - 6/8
   * - mac_array
     - ``accumulator``
     - 14
     - 1,064
     - flop ``accumulate_enable``, ``|phase[RUN+2:3]``, which was the lane's
       ``active``, exact
     - 6/8
   * - mac_array
     - ``first_copy`` of the three lanes with a split
     - 3
     - 57
     - ``split_now``, exact
     - 1/8
   * - mac_array
     - output shift ``held_sum``, ``held_carry``, one gate a layer
     - 3
     - 504
     - flop ``shift_enable``: ``sum_start`` and the three cycles after it,
       from three flops that extend ``sum_start``. New: requant takes
       channel 0 in the four cycles after ``sum_start`` only.
     - 4/8
   * - requant
     - ``constant``, ``value``, ``level``, products and ``level_delay``
     - 4
     - 228
     - ``sum_start | step[2:0]``, ``step[3:0]``, ``step[4:1]``,
       ``step[5:2]``. New: the cycles in which each stage is read.
     - 4/8
   * - feature_store
     - ``l2_columns``, ``l3_columns``
     - 2
     - 576
     - ``load``, exact
     - 1/8
   * - feature_store
     - read staging ``f1_old_word`` to ``f2_mid_word``
     - 1
     - 128
     - ``stage``, exact
     - 1/8
   * - feature_store
     - ``a1_buffer``, ``a2_buffer``, one gate an entry
     - 8
     - 256
     - ``a1_valid & a1_tag==i`` (``a2`` alike), exact
     - 1/32
   * - bicubic
     - one gate a stage: ``vin``, ``v1``, ``v2``, ``v3``, up row, down row,
       ``hin``, ``h1``, ``h2``, ``h3``, ``base_data``
     - 11
     - 799
     - the valid of the stage before (``bic_step | second_half`` for
       ``vin``, ``shift_up``, ``shift_down``, ``h_load``), wider. The data
       keep their edge conditions inside and the valid flops are not gated.
     - 2/8 to 4/8
   * - window_gen
     - upper and middle rows, pixel delay, layer 1 window, five taps, bicubic
       column
     - 10
     - 403
     - exact: ``slot_cycle`` terms, ``slot_start``, ``window_load``, a tap's
       read and tag, and a flop ``column_ready`` that registers the column
       compares a cycle ahead
     - 1/24 to 1/8
   * - output_store
     - queue and fifo entries, column, pixels, packing words, SRAM write
       data, line bases and widths (pending, write, two even entries, odd,
       send)
     - 19
     - 741
     - exact or wider, two of them from new flops ``odd_load`` and
       ``send_load`` that register the line timers' firing a cycle ahead;
       ``ring`` has ``rst`` in its enable
     - 1/8 or less
   * - regs
     - request fields, decode, answer, shadow parameters, each coefficient
       word, the active set
     - 13
     - 684
     - exact or wider, with ``rst`` where the bank resets; the active set on
       ``rst | (frame_start & commit_pending)``
     - APB writes and frame starts
   * - weight_store
     - staging word, one gate a 32-bit word
     - 8
     - 256
     - ``(wt_req & ~wt_ack & ~wt_pending & wt_word==W) | rst``
     - weight writes

The lane ``active`` flops went with the accumulator enable, and the window
generator's five row sources became tap tags loaded with the source plus two,
so that a tap's compare is one level. Counters that count on most cycles,
the phase, valid and control flops, the synchronizers, the SRAM addresses and
the port registers stay on their root gate or the free clock. The raster
controller, row store and APB bridge are left as they are.

Expected saving
---------------

At about 1 uW of clock-pin power for a flop clocked every cycle (1.0 to 1.4 uW
a flop in the 1.0 table, data included), the banks above remove about 4 mW of
flop power at full load, and with them the leaf nets and buffers of the tree
below each gate and about 5,000 feedback multiplexers. About 100 gates, each
clocked every cycle of its root gate, cost some 0.2 mW back. In idle only the
free clock runs, and the two coefficient banks are half its flops. In
bicubic-only the video units' banks give most of the saving.

Measured on the build of release 1.1 (runs/power_recovery.rst), the
standard cells draw 12.78 mW at full load in the sign-off power check, down
from 20.88 mW. The flop clock pins fell from 9.38 to 3.86 mW, the clock tree
with its gates from 5.43 to 3.71 mW and the logic from 3.79 to 3.00 mW. Idle
fell from 2.18 to 0.84 mW and bicubic-only from 7.32 to 3.61 mW in the own
power windows.

Timing
------

A gate's enable is timed by sign-off as a clock-gating check at the gate's
clock pin, one period from the launching flop less the depth of the subtree
under the gate. A bank gate's clock is also the root of a subtree that the
tree builder balances against the flops left on the root gate's net, so the
skew between gated and free flops is read from the tree report after each
run.

In the build of release 1.1 every gate enable met its check with the rest
of the design at sign-off, setup at SS was +58.8 ps and the banked and
root-net registers of each branch lay within 6 ps of each other in mean
arrival (clock report).
