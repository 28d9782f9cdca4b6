nlc_coder release run, release 2.3
==================================

``signoff run signoff/nlc_coder.toml --release -j 8 --out
build/signoff/nlc_coder_release`` (signoff 1.6d) at commit 543ac2d with a
clean tree, on the database that signoff-11 signed off (route-7 with the
mended ECO, no stage input changed since). The run took about 1,380 s and
ended with

.. code-block:: text

   SIGNOFF PASS nlc_coder: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``record`` check compared 18 figures with runs/signoff.csv, written by
signoff-11, and passed 18 of 18. The DRC ran the main rules only, as the
command does for a release of over 10,000 cells (0 markers, 983 s). Slack
in ns, extracted, 5% OCV, equal to signoff-11's:

====== ============ ========== ========== ==========
mode   check        slow       typical    fast
====== ============ ========== ========== ==========
func   setup        +0.317     +2.768     +3.772
func   hold         +0.248     +0.160     +0.101
shift  setup        +6.259     +7.699     +8.514
shift  hold         +0.248     +0.160     +0.101
====== ============ ========== ========== ==========

Power 70.4 mW on the workload, LVS 11 of 11, gate-level simulation 24 of
24, antenna (check_antennas) 1 of 1.

Not checked
-----------

The kit's extra DRC rules were not run here (signoff-11 ran them on the
same GDS, 0 markers). Density was not checked, and the SRAMs are black
boxes to DRC and LVS. The project's own checks, the GDS antenna check
among them, did not run beside this run; they ran beside signoff-11.
