Seine-NLC coder interface
=========================

This is what an integrator and a testbench see of ``nlc_coder``: its ports,
its registers, the words that leave it, and what each reset does. The coding
itself is in the specification. ``nlc_coder_l3`` shows the same at three
lanes. Its revision 2, made in metal only, adds the FALLBACK status bit and
its interrupt enable and changes the identifier. Everything else, the coded
output included, is the same in both revisions.

Ports
-----

================== ===== ====== ============ ======= ================================
port               dir   width  clock        edge    note
================== ===== ====== ============ ======= ================================
``clk_core``       in    1                   west    103 MHz
``rst_core_n``     in    1      async        west    core and FIFO reset, active low
``pix_valid``      in    1      clk_core     west
``pix_data``       in    12     clk_core     west    one sample
``pix_eol``        in    1      clk_core     west    with the last sample of a line
``pix_eof``        in    1      clk_core     west    with the last sample of a frame
``pix_ready``      out   1      clk_core     west    from a flip-flop
``clk_dl``         in    1                   east    80 MHz
``rst_dl_n``       in    1      async        east    downlink and FIFO reset, active low
``dl_valid``       out   1      clk_dl       east    from a flip-flop
``dl_data``        out   32     clk_dl       east    from flip-flops
``dl_ready``       in    1      clk_dl       east
``clk_fabric``     in    1                   south   50 MHz
``ahb_hresetn``    in    1      clk_fabric   south   bus reset, released on a clock edge
``ahb_hsel``       in    1      clk_fabric   south
``ahb_haddr``      in    12     clk_fabric   south
``ahb_htrans``     in    2      clk_fabric   south
``ahb_hwrite``     in    1      clk_fabric   south
``ahb_hsize``      in    3      clk_fabric   south
``ahb_hwdata``     in    32     clk_fabric   south
``ahb_hready``     in    1      clk_fabric   south
``ahb_hreadyout``  out   1      clk_fabric   south
``ahb_hresp``      out   1      clk_fabric   south
``ahb_hrdata``     out   32     clk_fabric   south
``sts_irq``        out   1      clk_fabric   south   level, from a flip-flop
``scan_en``        in    1      test         south   0 in functional mode
``scan_mode``      in    1      test         south   0 in functional mode
``scan_in``        in    8      test         south   one a chain
``scan_out``       out   8      test         south   one a chain
================== ===== ====== ============ ======= ================================

Pixel port
----------

A sample is taken at a ``clk_core`` edge where ``pix_valid`` and
``pix_ready`` are both high. ``pix_data``, ``pix_eol`` and ``pix_eof`` must
be steady while ``pix_valid`` is high and ``pix_ready`` low. The source may
drop ``pix_valid`` at any time. ``pix_ready`` can fall for the following
reasons:

* the core is in reset, waiting for settings, initializing or idle;
* samples enter the lanes only in their band's phase, so while the source
  has no sample ``pix_ready`` is high only in the cycle before the next
  expected band's phase (one cycle in four), and after a gap in the source
  the next sample waits for that cycle;
* the packer's skid buffer lacks the reserve for a new pixel. The pixel's
  band-0 sample is then taken and waits inside the core, and ``pix_ready``
  stays low with its band-1 sample offered until the reserve is back;
* the gap work after a line is not finished when the next line's first
  sample arrives.

With samples offered back to back, and each line's first sample at least
769 cycles after the previous line's last sample, ``pix_ready`` stays high
inside a line as long as the codes fit the downlink (see the specification).

Downlink port
-------------

A word leaves at a ``clk_dl`` edge where ``dl_valid`` and ``dl_ready`` are
both high. Once ``dl_valid`` is high it stays high, with ``dl_data``
unchanged, until the word is taken. The words of a line are a header, then
data words. Their formats are in the specification (Output format).

Registers
---------

The slave decodes ``ahb_haddr[11:0]`` and answers every access with no wait
state, except an error. Only 32-bit accesses (``ahb_hsize`` = 2) to the word
addresses below are allowed. Any other access gets the two-cycle ERROR
response, with ``ahb_hreadyout`` low and ``ahb_hresp`` high in the first
cycle and both high in the second, and changes nothing. A write to a
read-only field is ignored with OKAY.

======= ============= ====== ============ ==============================================
offset  name          access reset        fields
======= ============= ====== ============ ==============================================
0x000   ID            RO     see below    block identifier
0x004   CTRL          RW     0x00000000   [0] ENABLE, [1] APPLY (write 1 to send the
                                          settings, reads 1 while a transfer is busy)
0x008   BOUNDS        RW     0x00000420   [2:0] lane 0 NEAR, [6:4] lane 1 NEAR,
                                          [10:8] lane 2 NEAR
0x00C   BUDGET        RW     0x00000400   [11:0] line budget in words
0x010   THRESHOLD     RW     0x00002000   [19:0] buffer threshold in words
0x014   RESTART       RW     0x00000010   [9:0] lines per restart interval (0: only at
                                          frame start)
0x018   STATUS        RW1C   0x00000000   [3:0] events, [8] RUNNING (RO), see below
0x01C   LINE_COUNT    RO     0x00000000   [15:0] lines coded since the core reset,
                                          [17:16] lane of the last line, [22:20] its NEAR
0x020   LEVEL         RO     0x00000000   [19:0] virtual buffer V after the last line
0x024   IRQ_ENABLE    RW     0x00000000   [3:0] enables for STATUS[3:0], see below
======= ============= ====== ============ ==============================================

Unused bits read as 0, and so do the bits that a revision lacks.

============================ ===========
block and revision           ID
============================ ===========
``nlc_coder``                0x4E4C4301
``nlc_coder_l3`` revision 1  0x4E4C4301
``nlc_coder_l3`` revision 2  0x4E4C4302
============================ ===========

The STATUS event bits are sticky. Writing 1 to a bit clears it, and an event
in the same cycle as the clear leaves the bit set. IRQ_ENABLE bit k enables
STATUS bit k, and ``sts_irq`` is high while any STATUS event bit is set with
its enable.

===== ============= ========= ==================================================
bit   name          revision  set when
===== ============= ========= ==================================================
0     MARKER_ERR    1 and 2   a marker error is seen
1     OUTPUT_LOSS   1 and 2   output is dropped after a downlink reset (set by
                              a status transfer soon after the drop begins,
                              not when the loss header leaves)
2     APPLIED       1 and 2   the core has taken a settings set
3     FALLBACK      2         a fallback line's status arrives (see below)
8     RUNNING       1 and 2   read only, 1 while the core is out of reset and
                              in INIT, SYNC, GAP or CODE, as of the last
                              status transfer
===== ============= ========= ==================================================

=====  ===================== =========
bit    enables               revision
=====  ===================== =========
0      MARKER_ERR            1 and 2
1      OUTPUT_LOSS           1 and 2
2      APPLIED               1 and 2
3      FALLBACK              2
=====  ===================== =========

APPLY copies ENABLE, BOUNDS, BUDGET, THRESHOLD and RESTART into the shadow
set and starts a transfer to the core. A write of APPLY while a transfer is
busy is ignored. The transfer ends when the core has taken the set, which
sets APPLIED. After a core reset the core asks for the set again, and the
registers send the last applied set on their own (if one was applied since
the last bus reset), which sets APPLIED again. A bus reset forgets the
applied set, so a core reset after it waits for a new APPLY. The core uses
the set from the next frame-start initialization on.

RUNNING is 1 while the core is out of reset and in INIT, SYNC, GAP or CODE,
as of the last status transfer. It falls when the core enters IDLE after a
frame with ENABLE = 0 captured, not when such a set arrives. LINE_COUNT and
LEVEL change at each line end, and every status transfer (for a line end, an
event or a change of RUNNING) carries their latest values. After a bus
reset, an event's transfer therefore brings back the last line's count
before the next line ends. A core reset sends one status transfer as it
ends, which sets LINE_COUNT, LEVEL and RUNNING to 0.

FALLBACK (revision 2)
~~~~~~~~~~~~~~~~~~~~~

A fallback line is a line whose lane the rate controller took because no
lane met the threshold, the case "if there is none" of the specification's
section Rate control, in which the lane with the largest bound is taken. A
frame's first line is never a fallback line. FALLBACK lets the downlink
software see that the buffer ran over its threshold without polling LEVEL.

The status of each line reaches the registers in one transfer, which
refreshes LINE_COUNT and LEVEL. FALLBACK is set by the transfer that carries
a fallback line's LINE_COUNT, never earlier, so software that reads STATUS
and then LINE_COUNT finds the fallback line or a later one. A transfer can be
delayed, because an earlier transfer is still in its handshake (one started
by a loss event or a marker error, or one that waits while the fabric side is
in reset). The flag then waits with the line's own status. If the delay
lasts until the next line's status is due, the two lines' status merge into
one transfer, which carries the later line's LINE_COUNT and sets FALLBACK if
either line was a fallback line. Marker and loss events wait and merge in the
same way.

For example, take lines numbered from 0 after the core reset, with line 10
a fallback line and line 9 not. The lane for line 10 is chosen in the gap
after line 9, 68 cycles after its last sample and one cycle after line 9's
status is due. FALLBACK is set only after line 10 has ended, by the transfer
that makes LINE_COUNT read 11. If a loss event delays line 9's transfer past
the choice, that transfer still leaves FALLBACK clear.

Where requests meet
-------------------

============================================== =====================================================
case                                           outcome
============================================== =====================================================
AHB write to a setting in mid-frame            the register changes at once, the core sees it only
                                               after APPLY and the next frame start
APPLY while a transfer is busy                 ignored, CTRL.APPLY still reads 1
two APPLYs before a frame start                the last completed transfer is used
software write of 1 to a STATUS bit in the     the bit is cleared, then set again by the new event
cycle an event arrives                         (the event wins), FALLBACK included
FIFO full at a line end                        the flush words wait in the skid buffer, which always
                                               has room for them
next line's first sample before the gap work   ``pix_ready`` is low until the work ends, nothing is
is done                                        lost
marker error                                   see the specification (Line and frame control)
``dl_ready`` low for a long time               the FIFO and the skid buffer fill, ``pix_ready`` falls
                                               after a pixel's band-0 sample, no word is lost
``rst_dl_n`` close to a ``rst_core_n``         the loss bit and OUTPUT_LOSS follow the specification
                                               (Output FIFO and downlink port)
============================================== =====================================================

Resets
------

=============== ============================================== ====================================================
reset           what it resets                                 what the ports show
=============== ============================================== ====================================================
``rst_core_n``  the core, the core side of the register        ``pix_ready`` low from the reset until the core
                crossings, and both sides of the FIFO          has a transfer with ENABLE = 1, then SYNC (the
                                                               frame in progress is discarded). ``dl_valid`` falls
                                                               at once (the FIFO is emptied). The registers send
                                                               the last applied set again without a new APPLY.
                                                               Revision 2: a fallback line that is not yet coded,
                                                               or whose status still waits in the core, never
                                                               sets FALLBACK. A transfer already started may
                                                               still arrive. A FALLBACK already set stays set.
``rst_dl_n``    the downlink side and both sides of the FIFO   ``dl_valid`` low until the read side leaves reset.
                                                               The core keeps coding, the packer drops words up to
                                                               the next restart line, whose header has the loss
                                                               bit, and OUTPUT_LOSS is set. FALLBACK is not
                                                               touched, but the loss event's transfer can delay
                                                               a line's status as described above.
``ahb_hresetn`` the registers and the fabric side of the       ``ahb_hreadyout`` high and ``ahb_hresp`` low in
                crossings                                      reset, the first transfer after the rising edge is
                                                               taken. The core keeps its captured settings and its
                                                               last received set, ``sts_irq`` is low.
                                                               FALLBACK and IRQ_ENABLE[3] clear with the rest. A
                                                               line's status that the fabric side has not yet
                                                               taken arrives after the reset, FALLBACK included.
=============== ============================================== ====================================================

After ``rst_core_n`` rises, the first cycle's sample is not taken (``pix_ready``
is low). After ``rst_dl_n`` rises, ``dl_valid`` stays low for at least the
three ``clk_dl`` cycles of the pointer synchronizers. An AHB write in the first
``clk_fabric`` cycle after ``ahb_hresetn`` rises is taken and reads back.

Two latencies after a reset are exact. The earliest ``pix_ready`` comes 746
``clk_core`` cycles after ``rst_core_n`` rises, when the registers' resend is
already waiting as the reset ends: the reset and settings request
synchronizers, the capture of the set, then the 738 cycles of initialization.
If ``clk_dl`` stops and ``rst_dl_n`` is asserted and released while it is
stopped, the core goes on filling the FIFO, and once the clock restarts the
first ``dl_valid`` comes at its 8th rising edge: the reset and pointer
synchronizers, the empty flag, the macro read, the data register and the
output stage.
