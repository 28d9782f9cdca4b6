Seine-NLC coder specification
=============================

Seine-NLC is the near-lossless image coder of one focal-plane tap in the
remote-sensing downlink processor. It takes one 12-bit sample per core cycle,
four spectral bands interleaved, and codes every sample with JPEG-LS in
several candidate lanes at once, each at its own near-lossless bound. Before
each line a rate controller picks the lane whose code is sent. The packer puts
that lane's codes into 32-bit words behind a line header, and a two-port FIFO
carries the words into the downlink clock. At each line end the chosen lane's
context state and reconstructed line become the starting state of every lane,
so a decoder that only sees the chosen lane stays in step with all of them.

The block is one flat level, ``nlc_coder``, closed on IHP SG13G2 at 103 MHz
with Metal1 to TopMetal1. The same RTL is synthesized for sky130 as a
reference and never placed there. The coding algorithm is the JPEG-LS
regular and run mode with near-lossless quantization, as outlined in "A Low
Complexity Image Compression Solution for Onboard Space Applications",
section 2, which also motivates the restart intervals (section 3.1). The
regular and run-mode steps of "FPGA Implementation of JPEG-LS Remote Sensing
Image Coding Algorithm" (section "Realization Principle") agree with ours,
but its state machines are not our architecture.

The RTL was frozen at commit 8a9c103. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

The top parameter ``LANES`` sets the number of lanes (2 or 3). The value in
use is 2, chosen at the first synthesis: three lanes gave about 44,000 cells
against the 32,000 planned, two about 34,000 (see runs/sizing.rst). The
derivative ``nlc_coder_l3`` uses 3 (see "Three-lane derivative" below).

Clocks, resets and modes
------------------------

=============== ============================ ==========================================
clock port      frequency                    logic
=============== ============================ ==========================================
``clk_core``    103 MHz (period 9.708 ns)    pixel port, lanes, line buffer, commit,
                                             rate control, packer, FIFO write side
``clk_fabric``  50 MHz (20 ns)               AHB-Lite slave, registers, interrupt
``clk_dl``      80 MHz (12.5 ns)             FIFO read side, downlink port
=============== ============================ ==========================================

The three clocks are mutually asynchronous. Setup uncertainty is 3% of each
period and hold uncertainty 50 ps, with 5% OCV derates early and late on
cells and nets. Setup is closed at slow_1p08V_125C and hold at both
slow_1p08V_125C and fast_1p32V_m40C.

``rst_core_n`` and ``rst_dl_n`` are active low. They assert asynchronously
and are released through a two-flop reset synchronizer in their own domain.
``ahb_hresetn`` is the AHB-Lite bus reset. The bus releases it on a
``clk_fabric`` edge, so it is timed as an AHB input (10 ns input delay) and
drives the asynchronous reset of the fabric flip-flops without a
synchronizer. The slave leaves reset on the same edge as its master.

In scan mode (``scan_mode`` = 1) every reset synchronizer passes its raw
reset input through, so that the tester controls the resets.

There are two modes. In ``func`` both ``scan_en`` and ``scan_mode`` are 0.
In ``shift`` both are 1 and all three clock ports carry a 25 MHz test clock.
Every flip-flop is a scan flip-flop, stitched after placement into eight
chains, each inside one clock domain, so no lockup latch is needed. Clock
gates are the kit's scan clock gate behind ``nlc_clock_gate``, with the test
enable on ``scan_en``.

Data format
-----------

A line holds 512 pixels of four bands, 2,048 samples. Samples arrive as band 0,
1, 2 and 3 of pixel 0, then of pixel 1, and so on. ``pix_eol`` is asserted
with the last sample of a line (band 3 of pixel 511) and ``pix_eof`` with
the last sample of a frame, together with ``pix_eol``. A frame holds any
number of lines.

Each band is coded as its own JPEG-LS plane. A band's neighbours, context
statistics and run state come only from the same band, so the four bands
never share coding state. Every band of every lane uses:

============ ============================================== =========
name         value                                          note
============ ============================================== =========
MAXVAL       4095
NEAR         the lane's bound, 0 to 7                       register
RANGE        (MAXVAL + 2 NEAR) / (2 NEAR + 1) + 1            integer division
qbpp         ceil(log2(RANGE))                              12, 11, 10, 10, 9, 9, 9, 9 for NEAR 0 to 7
LIMIT        48                                             2 (bpp + max(8, bpp)) with bpp 12
RESET        64
T1           18 + 3 NEAR                                    default thresholds for MAXVAL 4095
T2           67 + 5 NEAR
T3           276 + 7 NEAR
A init       max(2, (RANGE + 32) / 64)                       64 at NEAR 0, 4 at NEAR 7
============ ============================================== =========

T1, T2 and T3 never need the clamps of the standard's default-threshold
rule, because 18 + 3 NEAR exceeds NEAR + 1 and T3 stays below MAXVAL for
every NEAR from 0 to 7.

Neighbours
~~~~~~~~~~

For the sample x of band k at pixel p of line L, with R the reconstructed
values of the coded lane:

* b = R(L-1, p), d = R(L-1, p+1), c = R(L-1, p-1), a = R(L, p-1);
* at p = 0: a = b, and c = R(L-2, 0), the value that b had at pixel 0 of
  the line before;
* at p = 511: d = b;
* on the first line of a restart interval (a frame start is always one), the
  previous line reads as zeros, and so does R(L-2, 0) for the next line.

Regular mode
~~~~~~~~~~~~

1. Gradients D1 = d - b, D2 = b - c, D3 = c - a. Each is quantized to
   -4 to 4: -4 if D <= -T3, -3 if D <= -T2, -2 if D <= -T1, -1 if D < -NEAR,
   0 if D <= NEAR, 1 if D < T1, 2 if D < T2, 3 if D < T3, else 4.
2. If Q1 = Q2 = Q3 = 0 the sample is coded in run mode (below).
3. If the first non-zero of (Q1, Q2, Q3) is negative, all three are negated
   and SIGN = -1, else SIGN = +1. The context is Q = 81 Q1 + 9 Q2 + Q3,
   which lies in 1 to 364.
4. Median predictor: Px = min(a, b) if c >= max(a, b); max(a, b) if
   c <= min(a, b); else a + b - c.
5. Bias correction: Px = Px + SIGN * C[Q], clamped to 0 to MAXVAL.
6. Errval = SIGN * (x - Px).
7. Quantization: Errval = (NEAR + Errval) / (2 NEAR + 1) if Errval > 0, else
   -((NEAR - Errval) / (2 NEAR + 1)), with integer division.
8. Reconstruction: Rx = Px + SIGN * Errval * (2 NEAR + 1), clamped to 0 to
   MAXVAL. Rx is the next sample's a.
9. Modulo reduction: if Errval < 0, Errval += RANGE; then if
   Errval >= (RANGE + 1) / 2, Errval -= RANGE.
10. k is the least k >= 0 with (N[Q] << k) >= A[Q].
11. Mapping: if NEAR = 0, k = 0 and 2 B[Q] <= -N[Q], MErrval = 2 Errval + 1
    for Errval >= 0 and -2 (Errval + 1) otherwise. Else MErrval = 2 Errval
    for Errval >= 0 and -2 Errval - 1 otherwise.
12. Code MErrval with the limited-length Golomb code of limit LIMIT (below).
13. Update, with the reduced Errval of step 9: B += Errval (2 NEAR + 1);
    A += abs(Errval); if N = RESET then A >>= 1, B = B >> 1 (arithmetic,
    rounding toward minus infinity for B < 0 as the standard writes it,
    -((1 - B) >> 1)), N >>= 1; then N += 1.
14. Bias update: if B <= -N then B += N, C -= 1 unless C = -128, and B = -N + 1
    if still B <= -N. Else if B > 0 then B -= N, C += 1 unless C = 127, and
    B = 0 if still B > 0.

The modulo reduction comes before the update. An update that used the
unreduced error would give another k at the context's next use and the
stream would no longer decode.

Limited-length Golomb code of MErrval with parameter k and limit lim: if
(MErrval >> k) < lim - qbpp - 1, the code is MErrval >> k zeros, a one, and
the k low bits of MErrval. Otherwise it is lim - qbpp - 1 zeros, a one, and
MErrval - 1 in qbpp bits. An escape code is exactly lim bits long.

Run mode
~~~~~~~~

Each band of each lane keeps its own run state: RUNindex (0 to 31), the run
value, the count in the current segment and a flag that the band is inside
a run. The run table J[0..31] is 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3,
3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 9, 10, 11, 12, 13, 14, 15.

* A run starts at a sample whose Q1, Q2, Q3 are all 0. The run value is a.
* Inside a run, the next sample of the band is tested without gradients.
  If abs(x - run value) <= NEAR the sample matches: Rx = run value and the
  segment count rises by one. When the count reaches 2^J[RUNindex] a one is
  sent, the count returns to 0 and RUNindex rises by one (to at most 31).
* A matching sample at p = 511 ends the run. If its segment count is above
  0 after the step above, one more one is sent. RUNindex stays as it is.
* A sample that does not match interrupts the run: a zero is sent, then the
  segment count in J[RUNindex] bits, then the sample is coded as a run
  interruption sample with lim = LIMIT - J[RUNindex] - 1, and RUNindex
  falls by one (to at least 0) after that.

The one or two codes of one sample are sent together, as that sample's code,
so no sample carries more than LIMIT bits and a sample that only continues a
run may carry none.

Run interruption sample, with Ra = a (the run value) and Rb = b:

1. RItype = 1 if abs(Ra - Rb) <= NEAR, else 0. Px = Ra if RItype = 1, else Rb.
2. Errval = x - Px. If RItype = 0 and Ra > Rb, Errval = -Errval and SIGN = -1,
   else SIGN = +1.
3. Quantization and reconstruction as in regular steps 7 and 8 (no bias
   correction).
4. Modulo reduction as in step 9.
5. Context Q = 365 + RItype. TEMP = A[Q] + (N[Q] >> 1) if RItype = 1, else
   A[Q]. k is the least k with (N[Q] << k) >= TEMP.
6. map = 1 if k = 0, Errval > 0 and 2 Nn[Q] < N[Q]; or Errval < 0 and
   2 Nn[Q] >= N[Q]; or Errval < 0 and k != 0. Else map = 0.
   EMErrval = 2 abs(Errval) - RItype - map.
7. Code EMErrval with lim = LIMIT - J[RUNindex] - 1.
8. Update: if Errval < 0, Nn[Q] += 1. A[Q] += (EMErrval + 1 - RItype) >> 1.
   If N[Q] = RESET, A, N and Nn are halved. Then N[Q] += 1.

Context entry
~~~~~~~~~~~~~

An entry is 40 bits. The widths follow from the update rules.

===== ====== ========== ==================================================
field bits   range      derivation
===== ====== ========== ==================================================
A     17:0   0 to       at most 64 updates of at most 2,048 each before the
             131,136    halving, on top of an initial 64: 64 + 64 x 2,048
B     24:18  -63 to 0   the bias update keeps B in (-N, 0] with N <= 64
C     32:25  -128 to    the standard's MIN_C and MAX_C
             127
N     39:33  1 to 64    halved at RESET = 64
===== ====== ========== ==================================================

Entries 365 and 366 keep Nn (0 to 64) in the B field, seven bits unsigned,
and their C field is 0. Initialization writes A = A init, B = 0, C = 0,
N = 1 (Nn = 0) at every used address of a lane, with that lane's NEAR.
Bits 63:40 of a bank word are written as 0.

Line and frame control
----------------------

The core counts samples. A line ends after its 2,048th sample, whatever the
markers say, and the markers are checked against the count. A marker error is
``pix_eol`` or ``pix_eof`` on any other sample, ``pix_eol`` missing on the
2,048th, or ``pix_eof`` without ``pix_eol``. A marker error sets the sticky
status bit MARKER_ERR. The line in which it was seen is still coded to its
2,048th sample. After that line the core enters resynchronization: it
accepts and discards samples up to and including the next ``pix_eof``, and
the sample after that starts a new frame. The frame after the resync is
initialized in the gap after the errored line, so its settings are captured
there, and a set that arrives during the resync takes effect at the
following frame start. If the set captured there has ENABLE = 0, the core
enters IDLE when the resync ends, and takes nothing of the next frame.

Line n of a frame (n from 0) starts a restart interval if n = 0, or if the
restart interval R is not 0 and n mod R = 0. The previous line then reads as
zeros, every context of every lane is initialized with that lane's NEAR,
and every band's RUNindex is set to 0.

The core's states are:

============ =========== ================================================
state        pix_ready   what happens
============ =========== ================================================
WAIT         0           after a core reset, until a settings transfer
                         with ENABLE = 1 has arrived
INIT         0           initialization of all context banks with the
                         captured settings (738 cycles)
SYNC         1           samples are accepted and discarded up to and
                         including the next ``pix_eof``
GAP          0 or 1      between lines: line-end commit, or the
                         initialization for a restart line, and the
                         previous-line prefetch
CODE         1           a line is being coded (subject to back-pressure)
IDLE         0           a frame, or the resync after it, ended with
                         ENABLE = 0 captured
============ =========== ================================================

After a core reset the core waits in WAIT, initializes, and then discards
samples in SYNC through the next ``pix_eof``, so the frame in progress at
the reset, or the first frame after it, is never coded. This is because the
core cannot tell from a sample in mid-line where in a line it is, since
markers sit only on last samples. Markers are not checked in SYNC, so
MARKER_ERR is not set there, and any ``pix_eof`` ends it.

Settings are captured when an initialization for a frame start begins (G0 +
8 of the gap), from the last set that the core has taken by then, and only
then. After a core reset that initialization is the INIT before SYNC, so the
first coded frame uses the set captured there, and a set that arrives during
SYNC takes effect at the following frame start. The new set reaches the
lanes and the rate control one edge after the level update of the ended
frame's last line, which therefore uses that frame's own BUDGET. A restart
line within a frame uses the frame's settings. If the captured ENABLE is 0,
the core enters IDLE after that frame's last line, and leaves it by INIT
when a transfer with ENABLE = 1 arrives. It then codes the next sample as
the start of a frame.

Line end and commit
-------------------

The lane chosen for a line is known at that line's start. When the line's
last sample has passed through the lanes, one of two things happens in the
gap before the next line:

* if the next line continues the restart interval, the commit copies the
  chosen lane's two context banks into the other lanes' banks, one word a
  cycle, all banks in parallel, over the 734 used addresses (band bit 0 and
  1, contexts 0 to 366). The chosen lane's RUNindex of each band is copied to
  the other lanes in one cycle;
* if the next line starts a restart interval, every bank is initialized
  instead.

The chosen lane's line region becomes the previous line (see line buffer).
The first three previous-line words of the next line are read during the gap.

Cycle count of the gap, counted from the cycle G0 in which the line's last
sample is taken (cycle 2,047 of a line without stalls):

=============================================== ===========
step                                            cycle
=============================================== ===========
last context write of the lanes                 G0 + 8
settings captured for a frame start             G0 + 8
commit drives the banks                         G0 + 10
level update, region swap, captured set         G0 + 64
reaches the lanes and the rate control
previous-line prefetch of words 0 to 3          G0 + 65
lane choice for the next line                   G0 + 68
last word of an initialization                  G0 + 743
last word of a copy (737 cycles, one register   G0 + 746
between the lanes' read data and the writes)
next line's first sample can be taken           G0 + 745 (initialization: G0 + 741)
=============================================== ===========

The next line's first sample may come 769 cycles after the last one (cycle
2,816 of the line), so 24 cycles are spare after a copy and 28 after an
initialization. If a sample comes earlier, it waits until the gap work is
done. The copy's first write and the last line's context writes never meet,
because the commit starts two cycles after the lanes' last write.

Rate control
------------

The virtual buffer V counts 32-bit words. S_k is lane k's size of the line
that just ended: one header word plus, for each band, its code bits divided by
30 and rounded up. At each line end, with s the chosen lane:

    V = max(0, V + S_s - BUDGET), saturating at 2^20 - 1.

Before the next line the controller takes the lane with the smallest bound
among those for which V + S_k - BUDGET < THRESHOLD (compared signed), and if
there is none the lane with the largest bound. Equal bounds go to the lower
lane number. The first line of a frame takes the lane with the smallest bound,
and V is cleared at each frame start.

Output format
-------------

Every line starts with a header word. The codes of each band are then packed
into words of their own, because the per-band run state means that a band's
code can only be parsed by that band's decoder. A data word carries its band
in bits 31:30 and 30 code bits in bits 29:0, the first code bit in bit 29.
Whenever a band's 30 bits are full the word is sent, so words of different
bands interleave in the order in which they fill. After the line's last sample
each band's partial word, if it holds at least one bit, is sent with zeros
below its bits, in band order 0 to 3.

Header word:

====== ============================================================
bits   field
====== ============================================================
31:24  sync pattern 0xD5
23     frame start
22     restart (the line starts a restart interval)
21:19  NEAR of the chosen lane
18:17  chosen lane
16     loss: output was dropped before this line (see output FIFO)
15:0   line number within the frame, from 0
====== ============================================================

A decoder reads the header, then decodes the line's samples in order, taking
for each band the next word that carries that band whenever it needs more
bits. Every word of a line carries at least one code bit, so the word after
the line's last consumed word is the next header.

Worst case: a sample's code is at most 48 bits, so a band's line is at most
512 x 48 = 24,576 bits, or 820 words, and a line is at most 1 + 4 x 820 =
3,281 words.

Packer and back-pressure
------------------------

The packer keeps a 30-bit accumulator for each band and writes finished words
into a skid buffer of 64 words, which drains into the output FIFO at one word
a cycle while the FIFO is not full. One sample can finish two words (29
waiting bits plus 48 new ones), so the skid buffer can fill faster than it
drains.

The core admits a new pixel (its band-0 sample) only while the packer's
``admit`` is high. ``admit`` is high when the skid buffer has at least 41
free words. This reserve covers every sample that can still reach the
packer after ``admit`` falls: at most 20 samples in flight including the
pixel being admitted, whose codes fill at most (20 x 48 + 4 x 29) / 30,
rounded up, 36 words, plus a line's four flush words and the next header.
Because of this no word is ever lost to back-pressure, at any downlink rate.

Throughput is one sample per cycle while the skid buffer stays below 23
words, which holds whenever the FIFO is not full and the codes of every
stretch of samples average at most 30 bits per sample; at 32 bits of word
per 30 bits of code, with the header, the FIFO sees at most 2,187 words in
a 2,816-cycle line period at 80 MHz downlink, so a line of more than about
2,180 words backs up into the FIFO.

Output FIFO and downlink port
-----------------------------

The FIFO is the 1024x32 two-port macro, written with ``clk_core`` and read
with ``clk_dl``. The pointers are 11-bit binary counters that cross in Gray
code through two-flop synchronizers. Read data is registered behind the
macro and passes a two-word output stage to ``dl_data``, so ``dl_valid`` and
``dl_data`` come from flip-flops and ``dl_ready`` only loads flip-flops.

A reset of either side (``rst_core_n`` or ``rst_dl_n``) resets both sides of
the FIFO, each through its own synchronizer, so the FIFO is empty afterwards.
While the write side is in reset, and after it up to the next line that
starts a restart interval, the packer drops every word. After a reset of the
downlink side this sets the sticky status bit OUTPUT_LOSS, and the header of
that restart line has its loss bit set. A core reset empties the FIFO too,
but it starts a new frame anyway, so it sets neither. A downlink reset that
begins while ``rst_core_n`` is low, or before the third rising edge of
``clk_core`` after ``rst_core_n`` rises, sets neither, unless it is still
asserted when the first line after the core reset starts. A core reset also
ends a loss in progress. So a downlink reset that began before a core reset,
and has ended when the first line after it starts, leaves no loss bit after
the core reset, and it sets OUTPUT_LOSS only if its status transfer reached
the registers before the core reset (about ten ``clk_core`` cycles after the
downlink reset). Every other downlink reset sets both, also one that comes
while words are already being dropped. ``dl_valid`` stays low while the read
side is in reset.

Register interface and crossings
--------------------------------

The AHB-Lite slave and its registers are specified in doc/interface.rst.
Settings reach the core by a four-phase handshake: a write of CTRL.APPLY
copies the setting registers into a shadow set, which stays unchanged until
the core has acknowledged it. The core keeps the last received set and
captures it at each frame-start initialization. Status comes back by the
same handshake after each line end and after each error event.

Units
-----

================== ======== =====================================================
unit               count    job
================== ======== =====================================================
``nlc_input``      1        pixel port, band phase, line and frame tracking,
                            marker checks, core state, back-pressure
``nlc_linebuf``    1        line banks, region map, previous-line prefetch,
                            neighbour broadcast
``nlc_lane``       LANES    gradients, context index, run mode, prediction,
                            bias correction, quantization, reconstruction,
                            context update, Golomb and run-length code, size
``nlc_commit``     1        line-end context copy and context initialization
``nlc_rate``       1        virtual buffer and lane choice
``nlc_packer``     1        line header, per-band packing, skid buffer
``nlc_outfifo``    1        two-port FIFO macro, Gray pointers, downlink port
``nlc_regs``       1        AHB-Lite slave, registers, crossings to the core
wrappers                    ``nlc_sram_sp1024x64``, ``nlc_sram_tp1024x32``,
                            ``nlc_clock_gate`` (one body for each kit),
                            ``nlc_sync``, ``nlc_reset_sync`` (one body)
================== ======== =====================================================

The four-cycle loop
-------------------

The core runs a fixed four-cycle frame in which the phase (the clock edge
count mod 4) is the band. A sample of band k enters the lanes only in phase
k, and a missing sample leaves a bubble in its slot, so every memory access
keeps its slot whatever the input does. The reconstructed sample of band k
is the a of the next sample of band k four cycles later, and that loop passes
through the context bank:

====== ======= =========================================================
stage  cycle   work
====== ======= =========================================================
N      < t     b, c, d from the line buffer, D1, D2 and their quantized
               values
0      t       D3, Q3, context index and SIGN, run test, predictor,
               context-bank address to the macro pins
1      t+1     bank read, data registered at the edge that ends t+1
2      t+2     bias correction, clamp, error, quantization, k
3      t+3     reconstruction (registered as a at t+4), modulo reduction,
               update of A, B, C, N, driven to the macro pins for the
               write at the edge t+4
4-6    t+4..   mapping, Golomb and run code, code length, line size
====== ======= =========================================================

No register can be added to the loop. The macro takes up to 7.5 ns from
clock to data at the slow corner, so only wire lies between a bank's output
and its register.

Each lane has two context banks. Bank E holds bands 0 and 2, bank O bands 1
and 3, at address {band bit 1, context 0 to 366} (the band bit is 0 for
bands 0 and 1, 1 for bands 2 and 3). While a line is coded each bank makes at
most one access a cycle:

=============== ============= =============
edge mod 4      bank E        bank O
=============== ============= =============
0               write band 0  read band 3
1               read band 0   write band 1
2               write band 2  read band 1
3               read band 2   write band 3
=============== ============= =============

A band's update is written one edge before that band's next read, so a
context used twice in a row is read back fresh without forwarding.

Line buffer
-----------

The two line banks form four regions of 512 words (R0 and R1 in bank A at
addresses 0 to 511 and 512 to 1023, R2 and R3 in bank B). A word holds one
pixel's four reconstructed bands, band k in bits 12k+11:12k, bits 63:48
zero. One region is the previous line and each lane owns one of the others.
Region r is accessed only in phase r, so a bank never sees two accesses in
one cycle. After a core reset lane k owns region k and region 3 is the
previous line. With two lanes the swaps only ever move regions 0, 1 and 3,
and region 2 stays unused. At each line end the chosen lane's region becomes the previous
line and the old previous region passes to that lane, a pointer swap and not
a copy. Lanes write each pixel's word once its four bands are reconstructed.
The previous line is read two pixels ahead of the pixel being coded.

Clock tree
----------

``clk_core`` enters on the west edge at the shared channel and must reach
every register and every SRAM clock pin within 2.7 ns at the slow corner,
which matches the tap deserializer's own insertion. The tree builder left to
itself takes the 88 clock gates and the seven SRAM clock pins as one set of
sinks, balances the registers to them and leaves the 1.5 mm from the pin to
its root unbuffered. That gave 4.1 ns, with the SRAMs the latest sinks. The
tree is therefore built in steps:

1. The SRAM clock pins are taken off ``clk_core`` before the tree is built.
2. The register tree is built with clusters of at most eight sinks (the
   kit's fanout limit), buffers about 200 um apart and the clock wires
   estimated and routed on Metal4 and above. Trunk nets get double spacing.
3. The long wire from the pin to the root is buffered afterwards.
4. Each SRAM clock pin is hung on the ungated tree through a buffer of its
   own, fed from the tree net within 400 um whose arrival comes nearest to
   the macro's lead ahead of the registers' mean. The line banks and the
   FIFO lead by 0.2 ns, because their read path (7.3 to 7.5 ns from clock
   to data) binds, while their address and write data have slack. The
   context banks get no lead. Their write data comes from the end of the
   lane's loop, and a lead planned at 0.2 ns, which came out as 0.36 ns,
   made it miss setup by 0.031 ns in sign-off while their read paths kept
   over 1 ns.
5. A register that no cluster took and that hangs straight on a net between
   two tree levels gets a leaf buffer of its own, since such a net is long
   and its far end broke the clock slew limit.
6. A tree net with more than eight loads (the roots of a few gated trees
   came out with 16) is split by position behind buffers of eight loads each.

``clk_fabric`` and ``clk_dl`` drive few registers near their own edges and
use the tree builder's default with the same fanout limit. After the tree
the constraints are read again, so that the port budgets count from the
propagated mean arrival, and setup and hold are repaired at both corners.
Hold is repaired with a margin of 0.15 ns, because sign-off read up to
0.11 ns less hold slack than this stage's estimate. After global routing,
slew, capacitance and fanout are repaired again on the routed estimate with
a margin of 20%, and the antenna nets left by the detailed route get diodes
and another routing pass. The timing ECO on the routed database repairs
slew, capacitance, fanout and timing on the extracted parasitics, and then
slew, capacitance and fanout once more on placement estimates, because
the nets that the repair creates have no extracted parasitics.

check_antennas sees an SRAM only through its LEF, which leaves out most of
the macro's own wire and gates, so a net into an SRAM can pass it and still
break the ratio in the GDS. In ``nlc_coder`` every SRAM input therefore
gets an antenna diode (``sg13g2_antennanp``) in the first three rows past
its pin-edge keep-out, at the pin's x, and every gate that an SRAM output
drives gets one beside it. They are placed before global routing, after the
repair on the routed estimate and after the timing ECO's repair, each time
for the pins that have no diode of their own on their net. The GDS antenna
check (``make antenna-gds``) measures the layout with the macros' own
layout, counting a diode or a driver only on the layers from the one that
joins it to the net. ``nlc_coder_l3`` has no such diodes.
The insertion script (scripts/insertion_delay.tcl) reports the latency to
every sink and fails above 2.7 ns.

Unit boundaries
---------------

Signals between the core units (input, line buffer, lanes, commit, rate) are
internal to those units. The packer, the FIFO, the registers and the wrappers
meet the core with these signals, all on ``clk_core`` unless named otherwise.

Core to packer: ``line_start`` (a pulse, one cycle or more before the
line's first code) with ``line_number[15:0]``, ``frame_start``,
``restart``, ``near[2:0]`` and ``lane[1:0]``; ``code_valid`` with
``code_band[1:0]``, ``code_length[5:0]`` (0 to 48) and ``code_bits[47:0]``
(right-aligned, bit ``code_length``-1 sent first), one sample's code a
cycle in sample order; ``line_end``, a pulse one cycle or more after the
line's last code. The next ``line_start`` comes eight cycles or more after
``line_end``. Packer to core: ``admit``, registered.

Packer to FIFO: ``fifo_write`` and ``fifo_data[31:0]``, with ``fifo_full``
and ``fifo_flush`` (the write side is in reset) back.

Registers to core (core side of the crossing): ``settings_valid``, a pulse
when a new set has been taken, and the held set ``set_enable``,
``set_bounds[8:0]`` (lane k in bits 3k+2:3k), ``set_budget[11:0]``,
``set_threshold[19:0]``, ``set_restart[9:0]``. Core to registers:
``status_update`` (a pulse after each line end) with ``status_line_count[15:0]``,
``status_lane[1:0]``, ``status_near[2:0]``, ``status_level[19:0]`` and
``status_running``, and the event pulses ``event_marker`` and ``event_loss``.

Wrappers:

======================= ==============================================================
wrapper                 ports
======================= ==============================================================
nlc_sram_sp1024x64      ``clk``, ``enable``, ``write``, ``address[9:0]``,
                        ``write_data[63:0]``, ``read_data[63:0]``. A read when
                        ``enable`` and not ``write``. ``read_data`` is valid after
                        the clock edge that took the read and holds until the next
                        read. Whole words only.
nlc_sram_tp1024x32      ``write_clk``, ``write``, ``write_address[9:0]``,
                        ``write_data[31:0]``, ``read_clk``, ``read``,
                        ``read_address[9:0]``, ``read_data[31:0]``
nlc_clock_gate          ``clk``, ``enable``, ``test_enable``, ``gated_clk``
nlc_sync                ``clk``, ``reset_n``, ``d``, ``q``: two flip-flops
nlc_reset_sync          ``clk``, ``reset_in_n``, ``scan_mode``, ``reset_out_n``:
                        asserts at once, releases after two edges, passes
                        ``reset_in_n`` in scan mode
======================= ==============================================================

Floorplan
---------

The block is a rectangle at 3:2, sized so that the standard cells and the
macros fill 54% of the core. The seven macros take 1.85 mm² whatever the
outline:

================================ ===== ================= ==============
macro                            count size (um)         area (um²)
================================ ===== ================= ==============
RM_IHPSG13_1P_1024x64_c2_bm_bist 6     784.48 x 336.46   1,583,677
RM_IHPSG13_2P_1024x32_c2_bm_bist 1     685.49 x 385.37   264,167
================================ ===== ================= ==============

The synthesized cells of the frozen RTL, with scan flip-flops and without
the buffers that mapping leaves, take 642,963 um². We allow 32% on top for
the tie cells of the flip-flops without reset, the placement buffers and the
clock tree with its hold repair, which gives 848,711 um² of cells. The core
is then (848,711 + 1,847,844) / 0.54 = 4,993,621 um², which is
2,738.88 x 1,825.74 um at 3:2 on the row and site grid (3.78 and 0.48 um),
and the die adds 10 um all round (2,759.04 x 1,848.42 um). The tree measured
after placement added 25% rather than 32%, and the placed design stands at
53% before routing.

The macros sit in three tiers, south to north:

============== ============ ===================================================
band           height (um)  contents
============== ============ ===================================================
south strip    60.5         AHB slave, registers, crossings; AHB, status and
                            scan pins on the south edge
tier S         336.5        bank O of lanes 0 and 1, pins up (MX)
lane channel   340.2        each lane's logic between its bank E and bank O
tier U         336.5        bank E of lanes 0 and 1, pins down (R0)
shared channel 366.8        input stage, line-buffer control and broadcast,
                            rate control, packer and skid buffer, FIFO write
                            and read sides; pixel pins west, downlink pins east
tier N         385.4        line bank A (west), line bank B (middle), FIFO
                            (east), pins down (R0)
============== ============ ===================================================

The macro rows take 1,058 um of the height, and the south strip and the two
channels share the rest in proportion to the cell area of the units placed
in them, with at least 60 um for the south strip. The lanes stand in two
columns of 784.5 um with three gaps of 390 um, at the edges and between
them, through which the buses between the channels run. The north tier has
four gaps of 121 um. Rows stop 10 um short of every macro, and the pin edge
of each macro keeps 20 um free for the escape of its bus pins.

The pixel and downlink pins sit on the west and east edges between tier U
and tier N, facing the shared channel, with ``clk_core`` and ``rst_core_n``
on the west and ``clk_dl`` and ``rst_dl_n`` on the east. ``clk_fabric``
and the AHB, status and scan pins spread along the south edge under the
register strip. Signals route on Metal2 to TopMetal1. Nothing is drawn on
TopMetal2, which belongs to the chip.

The power grid has Metal1 followpins on every row and TopMetal1 stripes,
2.2 um wide at a 75.6 um pitch over the whole core, which carry the block's
supply pins. Over each macro, Metal5 straps 2.0 um wide at a 30 um pitch
cross the macro's Metal4 VDD!, VDDARRAY! and VSS! stripes and join the
TopMetal1 stripes. VDDARRAY! is joined to VDD.

Three-lane derivative
---------------------

``nlc_coder_l3`` is the same frozen RTL at ``LANES`` = 3, hardened as a
block of its own beside ``nlc_coder``. Its top module only instantiates
``nlc_coder`` at three lanes (instance ``core``), so it has exactly the
ports, modes, clocks and interface of ``nlc_coder``, and every instance
name in its netlists starts with ``core.``. Everything above about the
function holds for it with three lanes. The line buffer's four regions are
then all in use, and each of the three lanes can be chosen for a line and
be the source of a line-end copy. Its flow is in ``flow/nlc_coder_l3`` and
its build in ``build/nlc_coder_l3`` (``make DESIGN=nlc_coder_l3``).

The frozen RTL at three lanes synthesizes to 45,051 cells without the
buffers that mapping leaves (802,162 um² with scan), against 34,298 for
``nlc_coder``. With 32% of growth and the nine macros (2.38 mm²) at 54%
utilization, the core needs 6,360,352 um², which becomes 3,090.24 x
2,060.10 um (6,366,203 um²) at 3:2 on the row and site grid. The die is
3,110.40 x 2,082.78 um (6,478,279 um²).

============== ============ ===================================================
band           height (um)  contents
============== ============ ===================================================
south strip    60.5         as in ``nlc_coder``
tier S         336.5        bank O of lanes 0, 1 and 2, pins up (MX)
lane channel   532.9        each lane's logic between its bank E and bank O
tier U         336.5        bank E of lanes 0, 1 and 2, pins down (R0)
shared channel 408.4        as in ``nlc_coder``
tier N         385.4        line bank A, line bank B and the FIFO, pins down
============== ============ ===================================================

The bands follow the same rule as ``nlc_coder``'s: the south strip gets its
60 um floor, and the channels split the 941.8 um left in proportion to the
lanes' and the shared units' areas (462,567 and 353,507 um²). The three lane
columns leave four gaps of 184.2 um and the north tier four of 209.0 um.
The pins, the power grid and the layers are those of ``nlc_coder``.

Each lane's logic is held in a region during global placement, as wide as
its banks and bounded by the pin keep-outs of its bank O and bank E
(784.5 x 492.9 um). A lane's registers and macros belong to it by name, and
a gate joins it when every register and macro pin it feeds belongs to the
lane, which takes stages N to 6 of the lane and the muxes in front of its
bank pins. The placer counts every placement blockage of the core as fixed
area inside each region, so the pin keep-outs are lifted for global
placement and put back before legalization. The read registers of every
bank, the context banks' included, are placed under their pins.

The ``clk_core`` tree is built as in ``nlc_coder`` with three changes,
because at the slow corner a ``sg13g2_buf_16`` stage takes about 0.11 ns
whatever its load up to 0.1 pF and the tree's delay is its count of levels.
The tree uses ``sg13g2_buf_8`` and ``sg13g2_buf_16`` only, 600 um apart,
with the tool's rule of double width and spacing on its upper half. The wire
from the pin to the root is a trunk of ``sg13g2_buf_16`` 1,000 um apart,
east along the shared channel and then south, under the same rule. The
tree stage stops when the latest arrival on the placed database, before
repair, exceeds 2.5 ns. The context banks get no lead, and the line banks
and the FIFO lead by 0.2 ns as in ``nlc_coder``.

The timing ECO routes the trunk and the tree's upper levels again from
their guides, with the nets that it repaired, because the router rewrote
every routed net under a non-default rule and once cut the trunk open while
doing so. A check after the ECO fails it when any other net loses wire.

Revision 2 of ``nlc_coder_l3``
------------------------------

Revision 2 adds the status flag FALLBACK, which is set after each line that
the rate controller coded with the largest bound because no lane met the
threshold, and its interrupt enable. The registers, the rule and which line
the flag reports are given in the interface document (sections Registers
and FALLBACK). Revision 2 reads 0x4E4C4302 in ID, against 0x4E4C4301 for
revision 1 and for ``nlc_coder``. The coded output is exactly that of
revision 1, and the ports, modes and every other register are unchanged.
``nlc_coder`` has no revision 2.

The change is made after tape-out in metal only, on the spare cells of the
revision 1 base layout. Its RTL, bench, model and cases are the patch
``eco/nlc_coder_l3_eco1.patch``, which ``make eco1-source`` applies to a
copy of ``rtl``, ``tb``, ``model`` and ``tests`` in
``build/nlc_coder_l3_eco1/src``. The frozen sources stay as they are, so
that revision 1 still rebuilds. The top module stays ``nlc_coder_l3``.

The lane for line n+1 is chosen at G0 + 68 of the gap after line n, one
cycle after line n's status update at G0 + 67. A flag set at the choice would
therefore be reported with line n's LINE_COUNT, or some 650 cycles before
line n+1 is even coded, and would survive a core reset that kept line n+1
from being coded. We keep the choice instead, and report it with the line's
own status. The decision goes from the rate control to the registers as
``line_fallback``, beside the status signals, and the change has five new
flip-flops:

====================================== ========== ======== ================================================
flip-flop                              clock      reset    job
====================================== ========== ======== ================================================
``core.rate.fallback``                 clk_core   core     decision, loaded at each choice, 1 when no lane
                                                           fits (never at a frame start)
``core.registers.fallback_pending``    clk_core   core     set by the status update that ends the decided
                                                           line, cleared when a status transfer starts
``core.registers.hold_fallback``       clk_core   none     payload bit in the held status set, loaded with
                                                           the rest of that set when a transfer starts
``core.registers.status[3]``           clk_fabric fabric   STATUS.FALLBACK, set when the fabric side takes
                                                           a transfer whose payload bit is 1
``core.registers.irq_enable[3]``       clk_fabric fabric   IRQ_ENABLE[3]
====================================== ========== ======== ================================================

The pending flag is set in the same cycle as the line's status becomes
pending, so both leave in the same transfer, or wait together behind a busy
one and merge with a later line's status like the marker and loss events.
Between a choice and the decided line's status update the core sends no
other status update. The only updates that do not end a line report a change
of RUNNING, which comes after a core reset or in the gap before a frame
start, and the decision is 0 there. The decision and the pending flag
therefore need no clear of their own. The payload bit is a member of the
held set and crosses under the same handshake, so it needs no synchronizer.
The fabric side adds the bit to the STATUS read data, the write-one-to-clear,
in which a set wins over a clear in the same cycle, and the interrupt term.

A core reset clears the decision and the pending flag, so a fallback line
that is not yet coded, or whose status still waits in the core, never sets
FALLBACK. The reset's own status transfer carries a payload of 0, which
leaves STATUS.FALLBACK as it was. A fabric reset clears STATUS.FALLBACK and
IRQ_ENABLE[3] and leaves the core side alone, so a line's status that the
fabric side has not yet taken arrives after the reset with its flag. A
downlink reset does not touch the flag.

The revision 2 bench has two cases of its own at three lanes, ``fallback``
and ``fallback_resets``, which run one after the other in one bench run
with a full reset between them. After each line they read LINE_COUNT and STATUS,
expect FALLBACK exactly on the model's fallback lines, and clear it:

=========================================================== =================
case                                                        run
=========================================================== =================
FALLBACK on each fallback line and on no other line         both
a frame's first line after a line that left no lane fitting ``fallback``
interrupt with IRQ_ENABLE[3] off, then on                   ``fallback``
write of 1 to FALLBACK in every fabric cycle while a        ``fallback``
fallback line's status arrives, a single cycle of
``sts_irq`` and the flag clear afterwards
downlink reset whose loss event delays a line's status      ``fallback``
past the choice for the next line, a fallback line
FALLBACK kept set, then cleared by a fabric reset           ``fallback_resets``
fabric reset across a line end, before a fallback line      ``fallback_resets``
core reset in the gap after a fallback line is chosen,      ``fallback_resets``
LINE_COUNT 0 and FALLBACK clear afterwards
core reset while a fallback line's status waits behind a    ``fallback_resets``
loss event's transfer, FALLBACK clear afterwards
new ID and IRQ_ENABLE[3] in the register test               ``ahb``
=========================================================== =================
