nlc_coder_l3 release run, release 2.2 base
==========================================

``signoff run signoff/nlc_coder_l3.toml --release -j 8 --out
build/signoff/nlc_coder_l3_release`` (signoff 1.6d) at commit 8643939 with
a clean tree. The build folder was empty on this machine, so ``make
DESIGN=nlc_coder_l3 gds`` first rebuilt the base from synthesis at the same
commit (about 6,100 s at 12 threads, beside ``nlc_coder``'s build). Every
stage's slack equalled route-l3-3's: -2.357 ns at placement, -0.785 ns at
global route, and +0.315 ns setup and +0.080 ns fast hold on the final
database. The run took about 2,150 s, beside ``nlc_coder``'s release run,
and ended with

.. code-block:: text

   SIGNOFF PASS nlc_coder_l3: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``record`` check compared 18 figures with runs/signoff.csv, written by
signoff-l3-6, and passed 18 of 18 with every figure equal. The DRC ran the
main rules only, as the command does for a release of over 10,000 cells
(0 markers, 1,909 s). Slack in ns, extracted, 5% OCV, equal to
signoff-l3-6's:

====== ============ ========== ========== ==========
mode   check        slow       typical    fast
====== ============ ========== ========== ==========
func   setup        +0.314671  +3.023321  +3.907719
func   hold         +0.307047  +0.169675  +0.079676
shift  setup        +6.506411  +7.823831  +8.536386
shift  hold         +0.307120  +0.169666  +0.079672
====== ============ ========== ========== ==========

Power 101.1 mW on the workload, IR drop 0.17% (2.03 mV) on the worst rail,
44,957 logic cells and 7,201 registers, utilization 54.0%, 3,999,660 um of
wire, clock slew 57.2 ps, skew 0.463 ns, port skew 0.090 ns, LVS 11 of 11,
gate-level simulation 24 of 24, coverage 99.92% of lines and 99.67% of
branches, mutants 93.3% of all and 95% of control draws.

Not checked
-----------

The kit's extra DRC rules were not run here (signoff-l3-6 ran them on a
GDS of the same figures, 0 markers). Density was not checked, and the SRAMs
are black boxes to DRC and LVS. The project's own checks did not run beside
this run; they ran beside signoff-l3-6.
