Downlink loss, a disabled set after a resync, and the sky130 FIFO read
======================================================================

Three faults were seen at the ports of both IHP blocks and of the sky130
reference. Each was mended at its cause, and two bench runs, ``downlink``
and ``resync``, were added at both lane counts. Every case below was run
first on the RTL before the mend (the three files of commit 781c443's
parent, in a scratch copy) and then on the mended RTL.

Causes and fixes
----------------

**Downlink reset during a drop.** The packer started a loss only on a flush
seen while it was not dropping (``episode_start = flushing & ~dropping``).
Its drop state resets to 1 with the core and stays 1 until the first
restart line, so a downlink reset between a core reset and the first coded
line's header, and a second downlink reset before the first one's restart
line, set neither the loss bit nor OUTPUT_LOSS. The packer now starts a
loss on every rising edge of the resynchronized flush, and tells the flush
of a core reset apart by a flag that the core reset sets: a flush that is
still there when the first line starts counts as a downlink reset, and one
that ends before it counts as the core reset's own.

**ENABLE 0 after a marker error.** The gap after an errored line captures
the set for the next frame start, but the state machine took the branch
to SYNC before the branch to IDLE, and SYNC went to CODE on ``pix_eof``
without looking at the captured ENABLE. A flag set in that gap now sends
the core from SYNC to IDLE when the resync ends.

**sky130 FIFO read.** The kit's macro reads its array on the falling edge
of its clock. With ``clk_dl`` stopped high after a read, or slower than
about 20 MHz, the read pointer had already reached the writer, which
wrote that address again before the array was read. The sky130 wrapper now
clocks the read ports with the inverted ``clk_dl``, so the array is read at
the rising edge that issues the read, and holds the word in a register
from the following falling edge. The single-port wrapper reads on the same
edge but has one clock, so no write can reach the address before the
array is read. The IHP wrappers were not changed.

Bench runs before and after
---------------------------

=============================================== ====================================================== ==============
run or case                                     before the mend                                        after
=============================================== ====================================================== ==============
``downlink``, IHP wrappers, 2 and 3 lanes       ``STATUS reads 00000104 at sample 5102, expected       BENCH PASS
                                                00000002 under mask 00000002``
``resync``, IHP wrappers, 2 and 3 lanes         ``a sample was taken while the core is idle``          BENCH PASS
``downlink``, sky130 wrappers, old FIFO         ``dl word 1362 is 9a2b86e2, expected 0439626b``        BENCH PASS
wrapper only                                    (word 2386, 1,024 later)
=============================================== ====================================================== ==============

A run stops at its first failure, so each case was also run alone from a
scratch vector file:

=============================================== ======================================================
case                                            before the mend
=============================================== ======================================================
downlink reset in the SYNC after power-up,      STATUS without OUTPUT_LOSS at sample 5102; without the
into the first line                             status check, ``dl word 0 is d5c00000, expected
                                                d5c10000``
core reset, then a downlink reset 300 cycles    STATUS without OUTPUT_LOSS at sample 7169; word 630
later, released 500 samples into frame 1        ``d5c00000`` where ``d5c10000`` is expected
downlink reset in the SYNC after a core reset   STATUS without OUTPUT_LOSS at sample 7748
downlink reset from 1 and 50 cycles before the  STATUS without OUTPUT_LOSS at sample 7169, header
core reset ends into the first frame            ``d5c00000``
second downlink reset in line 2 of a frame      STATUS without OUTPUT_LOSS at sample 9896 (the first
after the first one's OUTPUT_LOSS was cleared   pulse sets it)
downlink reset within the core reset, ended     passes before and after, as it must
in SYNC
ENABLE 0 in the SYNC after a core reset, marker ``a sample was taken while the core is idle``
error in the first frame; marker error in a
frame's first line
``clk_dl`` held high after reads, sky130        ``dl word 722 is efd886f1, expected 9ac3da1e``
``clk_dl`` at 11.7 MHz, sky130                  ``dl word 567 is a6f32be6, expected e71539ee``
the same two inputs, IHP wrappers               passes before and after
=============================================== ======================================================

Each run catches only its own fault: with only the old packer ``resync``
passes, and with only the old input unit ``downlink`` passes.

Commands, with their wall times on this machine::

    signoff run signoff/nlc_coder.toml --only lock,design,bench -j 4      22 s, 12 of 12 runs
    signoff run signoff/nlc_coder_l3.toml --only lock,design,bench -j 4   22 s, 12 of 12 runs
    make sky130-bench                                                     32 s (build 25 s)
    make DESIGN=nlc_coder_l3 sky130-bench                                 27 s
    make model-test; make DESIGN=nlc_coder_l3 model-test                  7 s, 9 s, 28 tests each

The twelve runs now take 15.5 s of simulation (9.2 s before). Coverage,
mutants and the gate-level runs with the two new runs are in the sign-off
runs of this release.

Open points
-----------

The bench sees only the ports, so it holds ``clk_dl`` high after an edge
at which a word was taken, which implies a read behind it only while the
FIFO is full. The first 30,000-cycle hold, from a light load, may stop on
an edge without a read. The later holds come after 16 words taken in a row
with the FIFO full. The sky130 runs use the same latch model of the clock
gate as the sky130 workload run, not the kit's model.
