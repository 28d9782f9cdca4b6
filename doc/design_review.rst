Design review
=============

The plan was reviewed against the requirements before design work began, and
a second set of cases was worked through it later. Each finding below was
shown with a failing case. The plan and the specification were corrected
for each, and every finding is covered by a test or a run. Bench runs are
named by their plusargs (see tb/nlc_coder_tb.sv).

================================================ ======== ================================================ ==========================================
failing case                                     severity fix                                              covered by
================================================ ======== ================================================ ==========================================
R1. A frame-start marker on the first sample     serious  Markers sit on the last sample (``pix_eol``,     bench ``test=workload`` (two frame
arrives when the gap is spent, so initializing            ``pix_eof``), so the gap after a frame's last    boundaries and a restart, line_cycles
734 words per bank stalls the input for about             line runs the initialization. After a core       <= 2,816, stall_cycles 0) and
736 cycles, or the first line is coded on the             reset the banks are initialized before           ``test=markers``
old frame's contexts.                                     ``pix_ready`` first rises.
R2. The context update used the error before     serious  Modulo reduction is in the loop, ahead of the    bench ``test=wrap`` at bounds 0 and 7,
modulo reduction: NEAR 0, prediction 100,                 update (stage 3).                                the model's round-trip tests
sample 4000 adds 3,900 to A instead of 196, so
k is 11 instead of 8 at the next use.
R3. With the downlink always ready and a line    serious  ``pix_ready`` falls after a pixel's band-0       bench ``test=throttle`` (downlink
averaging 34 bits a sample, the packer falls              sample unless the skid buffer has room for       throttled) and ``test=surge``
129 words behind while the FIFO is nearly                 every code still in flight. A line's code is
empty, and a short skid buffer overflows.                 guaranteed throughput only up to the stated
                                                          rate.
R4. With the previous line in region R3, word 2  moderate The previous line is read two pixels ahead,      bench ``test=workload`` (the previous
for pixel 1 arrives one cycle late.                       and three words are prefetched in the gap.       line visits regions 0, 1 and 3)
R5. An AHB write in the first cycle after the    moderate The fabric domain uses ``ahb_hresetn`` as its    bench ``test=resets``
fabric reset is lost behind a reset                       reset, timed as an AHB input, with no
synchronizer and answered OKAY.                           synchronizer.
R6. An ERROR with no wait state leaves the       moderate ERROR takes two cycles with ``ahb_hreadyout``    AHB-Lite assertions in every bench run,
master no cycle to cancel the next transfer.              low in the first.                                bench ``test=ahb`` (error, then write)
R7. Fixed channel heights do not fit the         moderate The channels take what the frozen outline        the floorplan check in CI
outline with two lanes (107 um short).                    leaves after the macro rows.
S1. Per-band runs in one interleaved bit         serious  Each band's codes go into words of their own,    the decoder round trip in the model tests;
stream cannot be parsed: after band 0's run               tagged with the band in bits 31:30, so each      bench ``test=workload`` bit-exact against
bits are withheld, band 1's code that begins              band is parsed alone.                            the model
with 00 reads as band 0's interruption.
S2. Admission looked only at FIFO space: with    serious  ``admit`` needs 41 free skid words (every        bench ``test=surge`` (downlink always
an empty FIFO and 48-bit escapes after a flat             sample in flight at 48 bits, the flush and the   ready, escapes after a calm stretch)
area, the 64-word skid buffer overflows after             header). The FIFO rule was dropped.
about 32 samples while the FIFO is far from
full.
S3. Settings applied after the reset-time        serious  Settings are taken only when a frame-start       bench ``test=resets`` (a set applied
initialization: a lane codes at bound 7 on                initialization begins. After a core reset the    during resynchronization is taken at
contexts initialized for bound 0, and a core              registers resend the last applied set, and the   the next frame start, bit-exact)
reset loses the captured settings.                        core starts only with ENABLE set.
S4. After a core reset in mid-line the waiting   moderate After a core reset the core discards samples     bench ``test=resets``
sample is coded as pixel 0 of a new frame, and            through the next ``pix_eof``, then initializes
every later sample lands in the wrong band.               and codes the next frame.
================================================ ======== ================================================ ==========================================

Noted, not a fault yet: the ``clk_core`` trunk to the far lane bank is about
3.7 mm and estimates near 2.4 ns of insertion against the 2.7 ns cap. The
tree is planned rather than left to stock settings, and the insertion script
reports it from the first tree built.


The section of the plan on the three-lane derivative ``nlc_coder_l3`` got
the same review, with the records of the signed-off two-lane block.

================================================ ======== ================================================ ==========================================
failing case                                     severity fix                                              covered by
================================================ ======== ================================================ ==========================================
D1. Lane 2 is never simulated: the cases come    serious  The lane count is an argument of the case        the derivative's bench (tests/cases/l3,
from the model at two lanes, so at three lanes            generator, the model's tests and the bench,      ``NLC_CODER_L3``) in CI, with coverage and
a line that takes lane 2 mismatches, or passes            and the derivative has its own case set in       mutants (runs/mutants-l3-1.rst); at
without lane 2 ever chosen or copied from and             which every lane is chosen and is a copy         release 2.0, bench, coverage, mutants and
region 2 never the previous line.                         source and the previous line visits all four     gatesim in signoff-l3-2 and signoff-l3-3
                                                          regions.
D2. A lane region between the read data and the  serious  Each lane's region holds the whole lane, as      runs/placement-l3-1.rst: placement and
write data covers half the loop. Stage 0                  wide as its banks and bounded by their pin       the tree stage judged against
drifting 1 mm from lane 2's banks costs about             keep-outs (784.5 x 492.9 um), with the bank      ``nlc_coder``'s -0.303 and +0.320 ns
0.5 ns against +0.212 ns of loop slack.                   read registers under their pins.                 (placement missed it at -1.363 ns); loop
                                                                                                           slack +0.197 ns at release 2.0
                                                                                                           (runs/signoff-l3-2.rst)
D3. The clock budget counted only the extra      serious  Fewer and stronger tree levels (buf_8 and        runs/cts-l3-1.rst (estimate at the
width: at 0.53 ns a millimetre the same tree              buf_16, 600 um apart) and a trunk of buf_16      placed stage, by kind of sink) and the
gives about 2.6 ns against 2.7 ns, with 20%               from the pin to the root, both under a rule      insertion script on the routed database
more sinks.                                               of double width and spacing. The tree stage      at release 2.0 (runs/signoff-l3-2.rst,
                                                          stops above 2.5 ns on the placed database.       2.273 ns latest)
D4. The derivative's cell ceiling was loosened   serious  The derivative's limits keep 64,000 cells, and   the size check at release 2.0, 45,048
to 88,000, where the 32,000 estimate was made             its outline comes from the frozen RTL's own      cells in signoff-l3-2 and signoff-l3-3
for three lanes.                                          three-lane synthesis (45,051 cells).             (runs/sizing-l3.rst)
================================================ ======== ================================================ ==========================================

Corrected in the plan without a failing case: Metal5 runs east to west over
every macro, so buses cross tier U in the column gaps or on TopMetal1; the
commit copy carries two 40-bit entries; only the line banks and the FIFO
may get an early clock.


The section of the plan on spare cells in ``nlc_coder_l3`` and on revision
2, a metal-only change on them, got the same review, read against the
specification, the register map and the sign-off command's notes on ECOs.

================================================ ======== ================================================ ==========================================
failing case                                     severity fix                                              covered by
================================================ ======== ================================================ ==========================================
E1. Every spare, flip-flops included, was to be  serious  Spares are created after global placement.       the spare check after each stage of the
fixed and don't-touch before global                       Gates and tie cells are don't-touch, flip-flops  base's flow and of revision 2 (make
placement. About 120 spare flip-flops are                 are not, and every spare is fixed after          spares, negative test
clock sinks, and the tree builder stops with              detailed placement. A check after each stage     check-spares-negative in CI), and
ODB-0370 on a don't-touch sink, so the base               confirms that every ``spare_`` cell is still     the base's sign-off runs signoff-l3-4 and
never reaches routing.                                    there and unmoved.                               signoff-l3-5
E2. The choice for line 10 comes at gap cycle    serious  A decision flag is loaded at the choice, a       bench run ``test=fallback,then=``
68, one cycle after line 9's status transfer              pending flag is set from it at that line's own   ``fallback_resets`` of revision 2
is requested. A flag set at the choice raises             end and merges with later transfers like the     (core reset in the gap, loss event,
``sts_irq`` about 650 cycles early with line 9            marker and loss events, and a payload bit rides  fabric reset across the line end), each
in LINE_COUNT, stays set when a core reset                in the held set: three core flip-flops.          checking FALLBACK and LINE_COUNT
means line 10 is never coded, or rides on                                                                  (runs/function-eco1-1.rst)
line 9's transfer when that is delayed.
E3. The payload bit is a ``clk_core`` register   serious  A spare flip-flop's clock follows the logic      the spare report (kind, clock and place of
beside the held set in the south band, where              around it, and each south-band group holds one   each spare, distance to the change's
every spare flip-flop was a ``clk_fabric``                ``clk_core`` and one ``clk_fabric`` flip-flop,   logic) in route-l3-2, and the [frozen]
sink. Using one changes both trees' sinks and             each in a chain of its own clock. The south      clock_tree item of signoff-eco1-2
puts a core flop in a fabric chain, and the               band's grid is 125 um.
nearest core spares lay 0.4 to 1.3 mm away.
E4. The payload flip-flop keeps its ``spare_``   serious  Revision 2's crossing constraints and crossing   the slack, exceptions and crossings
name, so exceptions and the crossing entry                list name the payload flip-flop beside the       checks of signoff-eco1-2
that match ``registers.hold_*_reg`` miss it,              held set, with the same reason.
and its path to STATUS[3] is timed as an
ordinary core-to-fabric path that fails setup.
E5. Detailed routing after an incremental        serious  The change reuses the timing ECO's route step:   the wire-loss check of the change stage
global route rewrites every net under a                   nets under a non-default rule are routed again   (eco1-1), the insertion script in
non-default rule and moved neighbours. In                 on their guides, and every other net that was    signoff-eco1-1 and its LVS
release 2.0's timing ECO it cut 470 um of the             not routed afresh must keep its wire. Insertion
``clk_core`` trunk open without a violation,              delay is measured on the changed block.
and [frozen] compares cells, not wires.
================================================ ======== ================================================ ==========================================

Corrected against the requirements: the plan had put the change behind an
RTL parameter. The frozen base's RTL and scripts stay as they are, the
change is a patch in eco/ that make applies to a copy, and it has its own
sign-off configuration with a [frozen] table and its own targets.
