Blondin-SR interface
====================

This document gives what is seen at the ports and registers of ``blondin_sr``,
fully enough to check the block from outside. All cycle counts are rising edges of
``clk`` unless they name ``pclk``. An input is sampled at a rising edge, and an output
changes just after one.

Ports
-----

=============================== ====== ===== ========= ==== ==========================================
port                            dir    width clock     edge notes
=============================== ====== ===== ========= ==== ==========================================
clk                             in     1               S    core clock, 1.188 GHz, or 1.4256 GHz in the fast grade (100 MHz in shift)
rst_n                           in     1     async     S    core reset, low for at least 40 ns
vin_valid                       in     1     clk       W    one pixel
vin_sof                         in     1     clk       W    with the first pixel of a frame
vin_eol                         in     1     clk       W    with the last pixel of a line
vin_data                        in     10    clk       W    luma
vout_valid                      out    1     clk       E    one pair of pixels
vout_sof                        out    1     clk       E    with the first pair of a frame
vout_eol                        out    1     clk       E    with the last pair of a line
vout_data                       out    20    clk       E    left pixel in [9:0], right pixel in [19:10]
pclk                            in     1               S    APB clock, 100 MHz
presetn                         in     1     async     S    APB reset, low for at least 40 ns
apb_psel, apb_penable           in     1     pclk      S
apb_pwrite                      in     1     pclk      S
apb_paddr                       in     12    pclk      S    4 KB window, byte address
apb_pwdata                      in     32    pclk      S
apb_pstrb                       in     4     pclk      S    byte lanes of a write
apb_prdata                      out    32    pclk      S
apb_pready, apb_pslverr         out    1     pclk      S
irq                             out    1     pclk      S    level
test_mode                       in     1     static    S    1 in every test mode, 0 in mission mode
scan_en                         in     1     static    S    shift enable
scan_in, scan_out               in,out 16    shift     S    chain 0 holds the pclk domain
=============================== ====== ===== ========= ==== ==========================================

In mission mode ``test_mode`` and ``scan_en`` are 0 and ``scan_out`` carries no
meaning.

Neither video stream has backpressure.

Video input
-----------

A frame is ``HEIGHT`` lines of ``WIDTH`` pixels, from the active FRAME_SIZE register.
A pixel is a cycle with ``vin_valid`` high. ``vin_sof`` and ``vin_eol`` are read only
with ``vin_valid``.

- With no frame in flight, a pixel without ``vin_sof`` is ignored. A pixel with
  ``vin_sof`` starts a frame as row 0, column 0.
- Within a line, each pixel comes exactly 8 cycles after the one before it, and
  ``vin_eol`` comes with column ``WIDTH-1`` and no other.
- The first pixel of the next line comes at least 136 cycles (17 pixel times) after
  the ``vin_eol`` pixel of the line before, which leaves 16 pixel times of blanking.
- The first pixel of a frame comes at least five line periods after the first pixel
  of the last line of the frame before, which leaves four lines of blanking.
- Every line period is at most 131,071 cycles.

The line period ``P`` is the number of cycles from the first pixel of one line to the
first pixel of the next. It is measured at the start of every line from row 1 on, is
kept from frame to frame, reads in LINE_PERIOD, and is 17,600 after a core reset.

A frame is in flight from its first pixel until four line periods after the first
pixel of its last row, which covers the three flush rows that follow the last row.
After its ``HEIGHT`` rows, pixels without ``vin_sof`` are ignored.

Stream errors
~~~~~~~~~~~~~

Each error sets its STATUS bit and abandons the frame in flight. Pixels are then
ignored until the next ``vin_sof``.

========== ==================================================================
bit        cause
========== ==================================================================
ERR_SOF    ``vin_sof`` while a frame is in flight. The new pixel starts a new
           frame at once. It is not judged by the pace or blanking rules of
           the frame that it abandons.
ERR_LOST   no pixel for ``2P`` cycles after the ``vin_eol`` pixel of a line,
           while the frame still expects rows (a first pixel at ``2P`` is in
           time)
ERR_PACE   within a line, no pixel 8 cycles after the previous one, a pixel
           fewer than 8 cycles after it, ``vin_eol`` on another column than
           ``WIDTH-1`` or column ``WIDTH-1`` without ``vin_eol``, or
           ``vin_sof`` with ``vin_eol``, which starts no frame
ERR_BLANK  a line's first pixel fewer than 136 cycles after the ``vin_eol``
           pixel of the line before
========== ==================================================================

A pixel that breaks a rule is not used. For an abandoned frame, an output line that
has started is sent to its full width with ``vout_eol``. It carries the pixels
computed before the frame was abandoned as a prefix, and zero after it. No later line
of that frame starts, and ``vout_sof`` is raised only by a new frame.

A line counts as started when its first pair is due at most two edges after the
edge that samples the pixel that abandons the frame. A line due three or more edges
after that edge is not sent at all. For a missing pixel the abandoning edge is the
edge at which the pixel was due, 8 cycles after the pixel before, and for a lost
source it is the edge ``2P`` cycles after the ``vin_eol`` pixel.

Video output
------------

Output line ``2r`` carries the upper sub-pixel phases of input row ``r`` and line
``2r+1`` the lower phases. Pair ``x`` of a line holds output columns ``2x`` (left, in
``vout_data[9:0]``) and ``2x+1`` (right, in ``vout_data[19:10]``).

Let input row ``r+3`` start at edge ``n``, which is the edge that samples its first
pixel. For the three flush rows ``HEIGHT`` to ``HEIGHT+2``, row ``HEIGHT-1+k`` starts
``k*P`` cycles after row ``HEIGHT-1``. Then:

- the first pair of line ``2r`` is presented at edge ``n + 4*WIDTH + 256``,
- the first pair of line ``2r+1`` is presented ``floor(P/2)`` cycles after the first
  pair of line ``2r``, with ``P`` as measured at the start of row ``r+3`` (for flush
  rows, at the start of row ``HEIGHT-1``), or 252 cycles after the edge that samples
  the first pixel of row ``r+4`` if that is earlier (Late lines below),
- the pairs of a line follow every 4 cycles, ``WIDTH`` pairs in all,
- ``vout_sof`` is high with the first pair of line 0 and ``vout_eol`` with the last
  pair of every line,
- ``vout_data``, ``vout_sof`` and ``vout_eol`` are 0 whenever ``vout_valid`` is 0.

For 1080p60 (``P`` = 17,600) line ``2r`` starts 3.45 input line times after input
row ``r``, so the output line lag is 3.45 line times against a limit of 4, and the
block takes 8 cycles per input pixel and 2 per output pixel.

Late lines
~~~~~~~~~~

The times above are the nominal ones, and under the input rules every line meets
them. Let ``F(r)`` be the nominal edge of the first pair of line ``2r``, ``P(r)`` the
``P`` that places line ``2r+1``, ``A(r)`` the edge at which the first pair of line
``2r`` is presented and ``B(r)`` that of line ``2r+1``. Let ``m(r)`` be the edge that
samples the first pixel of the next input row after row ``r+3`` that counts for an
output row (row ``r+4`` within a frame, where the flush rows count too, and otherwise
a row 3 of a following frame). Then:

- ``A(r) = max(F(r), B(r-1) + 4*WIDTH + 4)``, where ``r-1`` stands for the last row
  sent before ``r``, of this frame or an earlier one, and ``WIDTH`` is that row's
  width,
- ``B(r) = max(A(r) + 4*WIDTH + 4, min(A(r) + floor(P(r)/2), m(r) + 252))``, where
  the ``m(r)`` term is left out when no such row comes.

A line starts eight cycles before its first pair, at the edge that presents the last
pair of the line before it at the earliest, which gives the ``4*WIDTH + 4`` terms. The
``m(r) + 252`` term is ``4*WIDTH + 4`` cycles before line ``2r+2``'s nominal first pair,
so line ``2r+1`` leaves room for it. Under the input rules row ``r+4`` starts at least
``8*WIDTH + 128`` cycles after row ``r+3``, and the frame after at least five line
periods after its last row, so ``A(r) = F(r)`` for every row and the last pair of a
frame leaves before the next frame's first pixel. With constant line periods
``floor(P/2)`` is the shorter term, and line ``2r+1`` goes out ``floor(P/2)`` after
line ``2r``.

A line is late only for a source that starts a frame less than five line periods
after the last row of the frame before (but late enough not to set ERR_SOF), whose
last lines can then still be leaving when the new frame's first line is due. The two
even lines waiting at most go out in the order of their rows, and a later line is late
as well until the line periods leave room again. The block holds a late even line's
start for at most two input rows. Let ``G(r)`` be the edge that samples the first
pixel of the second input row after row ``r+3`` that counts for an output row (row
``r+5`` within a frame, and otherwise a row 3 or 4 of a following frame). Every line
goes out whole, with ``WIDTH`` pairs and ``vout_eol``, if ``A(r) <= G(r) + 10`` for
each of its rows. If ``A(r)`` would be later, lines ``2r`` and ``2r+1`` are never
sent, the frame loads no OUTPUT_CRC, and the recurrence goes on from the last row
sent. A stream error or a core reset ends the recurrence, as it ends every line not
yet started.

The line store keeps a row's pixels until a later row's writes reach their words.
Under the input rules every line has left before that, so every line carries the
pixels that the Arithmetic section gives (the specification, Output store, Late
lines, has the bound).

Registers
---------

APB accesses take wait states while the request crosses into ``clk`` and back, at
most 12 ``pclk`` cycles for a register. The weight window's last word of a staging
row waits for its SRAM write (see below). Writes honour ``apb_pstrb`` by byte.
Bits outside the fields read 0 and are ignored by writes and by the FRAME_SIZE check.

====== ============= ====== ================ ===========================================
offset name          access reset            fields
====== ============= ====== ================ ===========================================
0x000  ID            RO     0x4253_01xx      [31:16] 0x4253, [15:8] 0x01, [7:0] LANES
0x004  CONTROL       RW1S   0                [0] COMMIT, reads 1 while pending
0x008  STATUS        RW1C   0x01             [0] CORE_RESET, [1] ERR_SOF, [2] ERR_LOST,
                                             [3] ERR_PACE, [4] ERR_BLANK, [5] FRAME_START
0x00C  IRQ_ENABLE    RW     0x1F             [5:0] one bit for each STATUS bit
0x010  STATE         RO     0                [0] FRAME_BUSY, [1] OUTPUT_BUSY,
                                             [2] WRITE_PENDING, [3] ACTIVE_FULL,
                                             [4] ACTIVE_BANK
0x014  LINE_PERIOD   RO     17600            [16:0] measured line period in cycles
0x018  OUTPUT_CRC    RO     0                [31:0] CRC of the last complete output frame
0x01C  OUTPUT_FRAMES RO     0                [15:0] complete output frames, modulo 2^16
0x020  MODE          RW sh  0                [0] FULL (1 full load, 0 bicubic-only)
0x024  FRAME_SIZE    RW sh  0x0438_0780      [10:0] WIDTH, [26:16] HEIGHT
0x028  SHIFTS        RW sh  0                [3:0] S1, [7:4] S2, [11:8] S3
0x030  BIAS1_01      RW sh  0                [15:0] B1[0], [31:16] B1[1]
0x034  BIAS1_23      RW sh  0                [15:0] B1[2], [31:16] B1[3]
0x038  BIAS2_01      RW sh  0                B2[0], B2[1] as above
0x03C  BIAS2_23      RW sh  0                B2[2], B2[3]
0x040  BIAS3_01      RW sh  0                B3[0], B3[1]
0x044  BIAS3_23      RW sh  0                B3[2], B3[3]
0x048  SLOPE1        RW sh  0                [8c+7:8c] A1[c] for c = 0 to 3
0x04C  SLOPE2        RW sh  0                A2[c] as above
0x800  WEIGHTS       WO     none             weight window, 0x800 to 0xFFF
====== ============= ====== ================ ===========================================

"sh" marks a shadow register. Software writes the shadow registers and the inactive
weight bank, then sets COMMIT. At the next frame start the shadow values become
active, ACTIVE_BANK flips and COMMIT clears. Reads of a shadow register return the
shadow value. Biases are signed 16-bit, slopes signed 8-bit (Q1.7), shifts 0 to 15.

OUTPUT_BUSY is 1 from the row start that arms an output line until that line's last
pair has left, and while a row is written into the output store.

IRQ_ENABLE, STATUS and CONTROL act at once. ``irq`` is high while any STATUS bit is
set with its IRQ_ENABLE bit. It follows that level within 3 ``pclk`` cycles plus 3
``clk`` cycles, and is 0 while the APB side is in reset.

An access ends with PSLVERR, and has no effect (a read returns 0), when:

- the core is in reset, as seen on the APB side,
- it writes a shadow register or the weight window while COMMIT is pending,
- it writes FRAME_SIZE with a WIDTH that is not a multiple of 6 from 24 to 1920, or a
  HEIGHT outside 4 to 1080 (checked on the value after the byte strobes),
- its address is not in the table, or is not a multiple of 4.

Writes to ID, STATE, LINE_PERIOD, OUTPUT_CRC and OUTPUT_FRAMES are ignored without
an error. OUTPUT_CRC and OUTPUT_FRAMES exist from release 1.2 on. Reads of the weight
window return 0 without an error.

Weights
-------

The weight window holds, for each of the two weight SRAMs (``s`` = 0 for W0, 1 for
W1), 32 rows of 256 bits in the inactive bank. Offset ``0x800 + 0x400*s + 0x20*k +
4*d`` is 32-bit word ``d`` (bits ``[32d+31:32d]``) of row ``k``. A write to words 0 to
6 fills a 256-bit staging word. A write to word 7 fills its part and then writes the
whole staging word to row ``k`` of SRAM ``s`` in the inactive bank, taking ``s`` and
``k`` from its own address. PREADY stays low until that SRAM write is done, so the
staging word can be refilled at once. The staging word keeps its contents between rows
and clears only on a core reset.

The SRAM write takes a cycle in which the weight SRAMs are not read: cycles ``C`` to 7
of a slot (cycles 6 and 7 at 56 lanes), or any cycle without a slot in progress. It
therefore completes within two slots at 47 lanes or more, and within one active line (about 15,400
cycles, 13 us at 1.188 GHz and 10.8 us in the fast grade) at 46 lanes or fewer. Weights load in every
mode, idle included.

Byte ``j`` (bits ``[8j+7:8j]``) of row ``k`` of SRAM ``s`` is the weight that lane
``32s + j`` uses in cycle ``k`` of a slot. The MAC list orders the 324 MACs of a pixel
by layer, output channel, input channel and tap:

- layer 1: ``m = 9*o + t``,
- layer 2: ``m = 36 + 36*o + 9*n + t``,
- layer 3: ``m = 180 + 36*o + 9*n + t``,

with output channel ``o`` and input channel ``n`` from 0 to 3 and tap ``t = 3*dy + dx``
(``dy`` and ``dx`` from 0 to 2, upper row and left column first). With ``L`` = LANES,
``C = ceil(324/L)`` and ``N = 324 - L*(C-1)``, lane ``j < N`` takes MACs ``j*C`` to
``j*C + C - 1``, and lane ``j >= N`` takes ``N*C + (j-N)*(C-1)`` onwards, ``C-1`` of
them. MAC ``m`` of lane ``j`` runs in cycle ``m - first(j)``. Bytes and rows that no MAC
uses are ignored. At 56 lanes ``C`` is 6 and ``N`` is 44.

Output frame CRC
----------------

From release 1.2 the block keeps a signature of every complete output frame, so that
system test can compare the video path's output with a value computed off-line.

An output frame begins with the pair that carries ``vout_sof``. Its height ``H`` is
the active HEIGHT at the edge that presents that pair, and it has ``2*H`` lines. The
frame is complete when ``2*H`` of its lines have ended with ``vout_eol`` and the frame
was not abandoned at an edge before the one that presents its last pair. A frame whose
abandoning edge (see Stream errors) is the edge that presents its last pair, or a
later one, is complete.

The signature is a CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no
reflection of input or output and no final inversion. It runs over every pair of the
frame in output order, each pair as its left pixel (``vout_data[9:0]``) and then its
right pixel (``vout_data[19:10]``), each pixel most significant bit first, 20 bits a
pair. For the bytes of the text ``123456789`` fed most significant bit first, this
CRC gives 0x0376E6E7.

- At the edge after the last pair of a complete frame is presented, OUTPUT_CRC takes
  the frame's CRC and OUTPUT_FRAMES steps by one, wrapping from 0xFFFF to 0.
- An abandoned frame loads nothing, and neither does a frame cut by a core reset.
- The next pair with ``vout_sof`` starts a new CRC from 0xFFFFFFFF, whether or not
  the frame before it completed.
- An abort while an output frame is open abandons that frame, whichever input frame
  the abort belongs to. Under the input rules (five line periods from the last row
  of a frame to the next frame) the last pair of a frame leaves before the next
  frame's first pixel (Video output, Late lines), so this matters only for a source
  that breaks the blanking rule.
- A core reset clears both registers to 0 and drops the CRC in progress. An APB reset
  alone changes neither.
- A frame with a line that is never sent (Video output, Late lines) loads nothing. A
  late line that is sent whole counts like any other.

A read of either register returns its value at one ``clk`` edge within the access.
A read that meets a load returns the whole value from before that edge or the whole
value after it, never a mix, and OUTPUT_CRC and OUTPUT_FRAMES always change at the
same edge. To tell which frame a CRC belongs to, software reads OUTPUT_FRAMES, then
OUTPUT_CRC, then OUTPUT_FRAMES again. If both counts are equal to ``n``, the CRC is
that of the ``n``-th complete frame since the core reset (modulo 2^16). Loads are at
least about 2,500 ``clk`` cycles (2.1 us at 1.188 GHz, 1.75 us in the fast grade) apart,
even for 24x4 frames and a source that breaks the blanking rule, against about 210 cycles
for the three reads (about 257 in the fast grade, since APB keeps its 100 MHz), so a second
try succeeds.

Release 1.1 and earlier have no OUTPUT_CRC or OUTPUT_FRAMES, and ID is the same in
every release. Software that needs the CRC reads OUTPUT_FRAMES once after reset: it
ends with PSLVERR on an earlier release. Software that must not take a bus error
takes the release from the SoC's own records.

Arithmetic
----------

Let ``p(y, x)`` be input luma, ``W`` the active width and ``H`` the active height.

Network input::

    q(y, x) = (p(y, x) >> 2) - 128     inside the frame, 0 outside it

Helpers, with ``>>`` an arithmetic shift::

    sat8(v)       = min(127, max(-128, v))
    rnd(v, s)     = v                         if s = 0
                    (v + 2^(s-1)) >> s        otherwise
    prelu(v, a)   = v                         if v >= 0
                    sat8((v*a + 64) >> 7)     otherwise

Layer 1, for output channel ``o``::

    a1[o](y, x) = prelu(sat8(rnd(B1[o] + sum_t W1[o][0][t] * q(y+dy-1, x+dx-1), S1)), A1[o])

Layer 2 sums over input channels ``n`` and taps ``t`` of ``a1``, with ``B2``, ``S2`` and
``A2``, into ``a2``. Layer 3 does the same over ``a2`` without PReLU::

    r[o](y, x) = sat8(rnd(B3[o] + sum_n sum_t W3[o][n][t] * a2[n](y+dy-1, x+dx-1), S3))

``a1`` and ``a2`` are 0 outside the frame (zero padding). ``W1[o][0][t]`` is the weight
of MAC ``m = 9*o + t`` and so on, as listed above.

Bicubic base, with ``pc(y, x)`` the luma at the coordinates clamped into the frame
(edge replication)::

    up(y, x)    = -3*pc(y-2, x) + 29*pc(y-1, x) + 111*pc(y, x) -  9*pc(y+1, x)
    down(y, x)  = -9*pc(y-1, x) + 111*pc(y, x) + 29*pc(y+1, x) -  3*pc(y+2, x)
    left(v, x)  = -3*v(x-2) + 29*v(x-1) + 111*v(x) -  9*v(x+1)
    right(v, x) = -9*v(x-1) + 111*v(x) + 29*v(x+1) -  3*v(x+2)
    base = min(1023, max(0, (h + 8192) >> 14))

where ``h`` is ``left`` or ``right`` applied along the row to ``up`` or ``down``
(``v(x')`` = ``up(y, x')`` with ``x'`` clamped into the frame). The phases are:

===== ======================== ============= ===================
phase output pixel             base          residual channel
===== ======================== ============= ===================
TL    line 2y, column 2x       left of up    ``r[0]``
TR    line 2y, column 2x+1     right of up   ``r[1]``
BL    line 2y+1, column 2x     left of down  ``r[2]``
BR    line 2y+1, column 2x+1   right of down ``r[3]``
===== ======================== ============= ===================

The output pixel is ``min(1023, max(0, base + 4*r))`` at full load and ``base`` in
bicubic-only mode. The mode, the weights and every parameter are those active at the
frame's start.

Resets
------

A core reset (``rst_n``) alone:

- returns every clk-side register to its reset value. STATUS reads 0x01 (CORE_RESET).
  ``irq`` is 0 while the core is in reset and rises within 3 ``pclk`` cycles plus 4
  ``clk`` cycles after ``rst_n`` rises. The mode is bicubic-only, the active
  bank is 0, COMMIT is clear and the staging word is zero. The weight SRAMs keep their
  contents.
- drops any frame in flight. An output line in progress stops at once without
  ``vout_eol``, and ``vout_valid`` stays 0 until a new frame's output.
- clears OUTPUT_CRC and OUTPUT_FRAMES and drops the output CRC in progress.
- ignores the video input until the fourth edge of ``clk`` after ``rst_n`` rises.
  A ``vin_sof`` sampled earlier is ignored, and so is the rest of its frame.
- ends every APB access that the APB side sees during the reset with PSLVERR. An
  access whose setup phase begins within three ``pclk`` cycles after ``rst_n`` rises
  may end either way. A weight write answered with PSLVERR has been done once or not
  at all, and never twice.

An APB reset (``presetn``) alone:

- returns the APB side to idle, with ``apb_pready`` and ``apb_pslverr`` low and
  ``irq`` low,
- leaves the core running with its parameters, status, weights, OUTPUT_CRC and
  OUTPUT_FRAMES,
- completes a write already passed to the clk side there, exactly once. After its
  reset the APB side holds the next access (``apb_pready`` low) until that write is
  done, then serves it normally. An access whose setup phase begins in the first
  ``pclk`` cycle after ``presetn`` rises is served normally after those wait states.

Where both resets overlap, an access whose setup phase begins while ``rst_n`` is low
may end with PSLVERR or be served after the core leaves reset.

Requests that meet
------------------

================================== ==================================================
requests                           outcome
================================== ==================================================
COMMIT and the start of a frame    a COMMIT whose write has completed before the edge
                                   that samples ``vin_sof`` lands at that frame. One
                                   whose setup phase begins after that edge lands at
                                   the next frame. One in between lands at one of the
                                   two, and CONTROL reads 0 once it has landed.
a COMMIT write and the take of a   the write wins: the pending COMMIT lands at this
pending COMMIT in the same cycle   frame, CONTROL reads 1 again and a second bank
                                   change lands at the next frame
weight SRAM write and MAC reads    the write waits for a cycle without a read, so no
                                   MAC ever sees a lost or changed weight
shadow or weight write and COMMIT  refused with PSLVERR while COMMIT is pending
status set and write 1 to clear    in the same cycle, the bit stays set
a read of OUTPUT_CRC or            the read returns the whole value from before the
OUTPUT_FRAMES and a CRC load       load or the whole value after it
abort and the last pair of an      the frame loads if the abandoning edge is the edge
output frame                       that presents its last pair or later, and loads
                                   nothing if it is earlier
two stream errors at once          both bits are set
================================== ==================================================
