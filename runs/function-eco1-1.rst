Revision 2 of nlc_coder_l3: bench, coverage and mutants
=======================================================

Revision 2 adds STATUS.FALLBACK to ``nlc_coder_l3`` as a patch,
``eco/nlc_coder_l3_eco1.patch``, on a copy of the RTL, bench, model and
cases. These are the first function runs of its sign-off configuration,
``signoff/nlc_coder_l3_eco1.toml``, which judges that copy. The commands,
from the repository root with 4 jobs::

    make DESIGN=nlc_coder_l3_eco1 eco1-source
    signoff run signoff/nlc_coder_l3_eco1.toml --only lock,design,bench -j 4 --out build/signoff/eco1_bench
    signoff run signoff/nlc_coder_l3_eco1.toml --only coverage,mutants -j 4 --out build/signoff/eco1_function
    signoff run signoff/nlc_coder_l3_eco1.toml --only mutants --seed 2 -j 4 --out build/signoff/eco1_mutants_seed2
    (cd build/nlc_coder_l3_eco1/src && python3 model/test_model.py --lanes 3)

The ten three-lane runs keep their cases, which the patched generator
writes byte for byte as before. The new runs ``fallback`` (11 lines) and
``fallback_resets`` (21 lines) read LINE_COUNT and STATUS after each line.
The specification's section on revision 2 lists their cases.

Results
-------

================================ ===================================
figure                           nlc_coder_l3 revision 2
================================ ===================================
bench runs passed                12 of 12
line_cycles, stall_cycles        2,816, 0 (workload)
simulation of the twelve runs    16.8 s
lines covered                    1,256 of 1,257
branches covered                 597 of 599
all draws caught                 93.3% (28 of 30)
control draws caught             95% (19 of 20, one equivalent)
all draws caught, seed 2         93.3% (28 of 30)
control draws caught, seed 2     90% (18 of 20, two equivalent)
model tests, three lanes         26 passed
================================ ===================================

The uncovered points are those of revision 1, the saturation of the buffer
level and the scan-mode arm of the reset synchronizer, and every new line
and branch is covered. The default draw is the draw of revision 1 with the
same survivors (8, 21 and 102), whose reasons are in "Three-lane case set,
coverage and mutants of nlc_coder_l3". Neither draw took a mutant in the
new logic. The seed 2 draw left four survivors in the lanes and the commit
(25, 30, 94 and 111), which revision 2 does not touch and which were not
analyzed.

Timing of the cases
-------------------

The cases that race a status transfer were timed on a scratch copy of the
patched RTL with a probe on the registers' handshake:

=========================================== ==============================================
case                                        what the probe saw
=========================================== ==============================================
loss event before line 9's status           the loss transfer starts 5 cycles before the
(``fallback``)                              status update, and line 9's transfer starts
                                            10 cycles after the choice for line 10
write of 1 to FALLBACK in every fabric      the fabric side takes the fallback line's
cycle (``fallback``)                        transfer in a cycle with a write of 1
fabric reset across a line end              the reset covers the status update and the
(``fallback_resets``)                       choice, and the line's transfer is taken
                                            within 3 fabric cycles after the reset ends
core reset while a fallback line's status   the reset comes 4 cycles after the status
waits (``fallback_resets``)                 update, while the loss transfer is still in
                                            its handshake
=========================================== ==============================================

Four changes were made by hand to that copy, to see whether the new runs
notice them:

=========================================================== ================================
change                                                      outcome
=========================================================== ================================
a clear of STATUS[3] wins over a set in the same cycle      ``fallback`` fails, no cycle of
                                                            ``sts_irq`` in the burst
pending flag set from the decision itself, not at the       both runs fail, FALLBACK with
line's status update                                        the previous line's LINE_COUNT
decision flag without reset                                 ``fallback_resets`` fails after
                                                            the first core reset
pending flag without reset                                  ``fallback_resets`` fails after
                                                            the second core reset
=========================================================== ================================

The last change passed before the second core reset was added to
``fallback_resets``, because the pending flag is set for one cycle only
unless a transfer is busy, and that case is why the run has it.

Not run
-------

Gate-level simulation, the logic checks (equivalence, structure, crossings,
frozen) and the layout and timing checks were not run, because revision 2
has no netlist or layout yet. The configuration has no ``[files]`` or
``[frozen]`` table for the same reason.
