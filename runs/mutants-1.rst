Mutant survivors of signoff-2
=============================

signoff-2 left seven mutants that no bench run caught (10, 11, 19, 28, 94, 96
and 102). Each was applied by hand to a scratch copy of the RTL and traced in
simulation, and the mutant check was run again with the changed bench
(``signoff run signoff/nlc_coder.toml --only mutants -j 4``). The RTL and the
draw are unchanged.

======= ================================================ ===================================
mutant  what it changes                                  outcome
======= ================================================ ===================================
10      FIFO pointer synchronizer first stage            caught by ``resets``
        (write to read) never reset
102     a reset synchronizer first stage never reset     caught by ``resets``
19      ``~prefetch_start`` stuck at 1 in the line       not caught, equivalent
        buffer's read pipe
94      lane 0 bank O read flag stuck at 1               not caught, equivalent
96      ``lane[1].coder.run_active_s0`` never reset      not caught, equivalent
11      bit 19 of the rate controller's saturated level  not caught, out of reach
28      bit 15 of the input stage's next line number     not caught, out of reach
======= ================================================ ===================================

Caught
------

A stale first stage alone is never seen, because every reset synchronizer
clocks its first stage at least twice while the reset is low. What the two
mutants change is the release: the synchronizer is one stage short, so an
output moves by one cycle. The bench now checks both latencies exactly, and
doc/interface.rst states them.

* 102: the first ``pix_ready`` after ``rst_core_n`` rises must come after
  exactly 746 cycles when the settings resend is already waiting. The
  mutant gives ``BENCH FAIL: pix_ready high 745 cycles after rst_core_n
  rose``.
* 10: a new frame in the ``resets`` run stops ``clk_dl``, asserts and
  releases ``rst_dl_n`` while it is stopped, lets the core fill the FIFO
  (1,749 words offered against 1,024 places, so the core stalls) and
  restarts the clock. The first ``dl_valid`` must come at the 8th
  ``clk_dl`` edge. The mutant gives ``BENCH FAIL: first dl_valid 7 clk_dl
  cycles after the clock restarted, expected 8``.

The mutant check then reported ``10,all,caught,test=resets`` and
``102,control,caught,test=resets``, and no other mutant's verdict changed.
The whole bench passed on the unchanged RTL (15 of 15).

Equivalent
----------

* 19: ``prefetch_start`` and ``read_go`` are never high together. After a
  line all 512 previous-line words have been read, so the read pointer is
  512 and ``read_go`` is low, and initialization follows either a reset
  (pointer 512) or the idle state, which holds no read credits. A probe over
  all ten bench runs saw ``prefetch_start`` 5 to 19 times a run and never
  with ``read_go``.
* 94: the macro changes ``A_DOUT`` only on a read and the wrapper ties the
  read enable to the inverse of the write, so loading the read register on
  every cycle gives the same contents. The one difference, a core reset in
  the cycle after a read, lasts only until the lane's next bank O read, and
  nothing reads the register before that. The bench's core reset was moved
  by 1, 3, 5 and 7 cycles: the internal register differed for about 8,200
  cycles and no port did.
* 96: outside scan mode the reset synchronizer gives at least two clock
  edges with the reset low before release, and at those edges the flop
  loads a term that is held at 0 by the same reset. Before the first edge
  every use of the stale value is gated by a stage valid that is in reset.

Out of reach
------------

The bench simulates 430 to 525 us a second and the mutant build 153 to 323;
the mutant check stops each run at 19 s of processor time, and the bench's
vector memory holds 131,072 words.

* 11: the virtual buffer is cleared at each frame start and grows by at most
  3,281 words a line, so reaching 2^20 takes at least 320 lines in one
  frame: 655,360 samples, five times the vector memory, and 27 to 57 s in
  the mutant build.
* 28: bit 15 of the line number shows only after 32,768 lines without a
  frame end, which is 67 million samples and about half an hour of
  simulation.

Figures
-------

================================ ================== ==================
figure                           before             after
================================ ================== ==================
all draws caught                 86.7% (26 of 30)   90% (27 of 30)
control draws caught             85.0% (17 of 20)   90% (18 of 20)
mutant check, 4 jobs             310 s              254 s
lock, design and bench           24.5 s             23.6 s
================================ ================== ==================

The machine was loaded by other runs during both timings. Gate-level
simulation and coverage were not run with the changed bench here. The
complete sign-off run records them.
