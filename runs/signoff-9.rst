nlc_coder release run, release 2.2
==================================

``signoff run signoff/nlc_coder.toml --release -j 8 --out
build/signoff/nlc_coder_release`` (signoff 1.6d) at commit 8643939 with a
clean tree. The build folder was empty on this machine, so ``make gds``
first rebuilt the block from synthesis at the same commit (about 7,900 s
at 8 threads, beside ``nlc_coder_l3``'s build). Every stage's slack
equalled route-6's: -0.130 ns at placement, -0.783 ns at global route, and +0.325 ns
setup and +0.102 ns fast hold on the final database. The run took about
1,760 s, beside the other two release runs, and ended with

.. code-block:: text

   SIGNOFF PASS nlc_coder: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``record`` check compared 18 figures with runs/signoff.csv, written by
signoff-8, and passed 18 of 18 with every figure equal. The DRC ran the
main rules only, as the command does for a release of over 10,000 cells
(0 markers, 1,428 s). Slack in ns, extracted, 5% OCV, equal to signoff-8's:

====== ============ ========== ========== ==========
mode   check        slow       typical    fast
====== ============ ========== ========== ==========
func   setup        +0.325254  +2.745121  +3.762186
func   hold         +0.322592  +0.183663  +0.101562
shift  setup        +6.255382  +7.698704  +8.514865
shift  hold         +0.322657  +0.183652  +0.101559
====== ============ ========== ========== ==========

Power 70.4 mW on the workload, IR drop 0.13% (1.62 mV) on the worst rail,
34,042 logic cells and 6,088 registers, utilization 53.8%, 2,929,445 um of
wire, clock slew 65.0 ps, skew 0.374 ns, port skew 0.242 ns, LVS 11 of 11,
gate-level simulation 24 of 24, coverage 99.92% of lines and 99.67% of
branches, mutants 90% of all and of control draws.

Not checked
-----------

The kit's extra DRC rules were not run here (signoff-8 ran them on a GDS
of the same figures, 0 markers). Density was not checked, and the SRAMs
are black boxes to DRC and LVS. The project's own checks did not run beside
this run; they ran beside signoff-8.
