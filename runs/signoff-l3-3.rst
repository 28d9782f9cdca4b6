nlc_coder_l3 release run, release 2.0
=====================================

``signoff run signoff/nlc_coder_l3.toml --release -j 8 --out
build/signoff/nlc_coder_l3_release`` at commit ebcc1e0 with a clean tree,
on the database that signoff-l3-2 had just signed off at the same commit
(sha256 9dd622f9...a4ec). The run took 2,470 s, beside ``nlc_coder``'s
``make signoff`` and release run, and ended with

.. code-block:: text

   SIGNOFF PASS nlc_coder_l3: 30 passed; not applicable: frozen, rebuilt, levels, faults

Against signoff-l3-2 it adds the ``record`` check, which compared 18
figures with runs/signoff.csv and passed, and it runs the DRC with the main
rules only, as the command does for a release of over 10,000 cells (0
markers, 1,987 s). Every one of its 98 figures equals signoff-l3-2's except
the bench's simulation time. So the slack table is signoff-l3-2's (ns,
extracted, 5% OCV):

====== ============ ========== ========== ==========
mode   check        slow       typical    fast
====== ============ ========== ========== ==========
func   setup        +0.197248  +3.056901  +3.961608
func   hold         +0.277937  +0.164238  +0.094182
shift  setup        +6.234925  +7.693503  +8.505914
shift  hold         +0.248391  +0.118707  +0.041206
====== ============ ========== ========== ==========

Power 99.7 mW on the workload, IR drop 0.17% (2.08 mV) on the worst rail,
LVS 11 of 11, die area 6,478,279 um2 within its goal. The insertion delay
by kind of sink is in runs/signoff-l3-2.rst, since the project's own
checks ran beside ``make signoff`` and not beside this run.

Not checked
-----------

The kit's extra DRC rules were not run here (signoff-l3-2 ran them on the
same GDS, 0 markers). Density was not checked, and the SRAMs are black
boxes to DRC and LVS. The project's own checks did not run beside this run.
