nlc_coder_l3 revision 2 release run, release 2.2
================================================

``signoff run signoff/nlc_coder_l3_eco1.toml --release -j 8 --out
build/signoff/nlc_coder_l3_eco1_release`` (signoff 1.6d) at commit 8643939
with a clean tree. ``make DESIGN=nlc_coder_l3_eco1 gds`` first made the
change again on the base that signoff-l3-7's build had just rebuilt (about
2,300 s, beside ``nlc_coder``'s build), and gave eco1-2's figures: +0.315 ns
setup, +0.079 ns fast hold and 0 antenna nets on the final database. The
run took about 2,000 s, beside ``nlc_coder``'s release run, and ended with

.. code-block:: text

   SIGNOFF PASS nlc_coder_l3_eco1: 31 passed; not applicable: rebuilt, levels, faults

The ``record`` check compared 18 figures with runs/signoff.csv, written by
signoff-eco1-3, and passed 18 of 18 with every figure equal. [frozen]
against the base's final database: 9 of 9 unchanged, 0 cells added,
removed, moved or resized, 273 nets rerouted; the goals passed 9 of 9.
Equivalence with the patched synthesis passed 6 of 6. The DRC ran the main
rules only, as the command does for a release of over 10,000 cells (0
markers, 1,665 s). Slack in ns, extracted, 5% OCV, equal to
signoff-eco1-3's:

====== ============ ========== ========== ==========
mode   check        slow       typical    fast
====== ============ ========== ========== ==========
func   setup        +0.315358  +3.022907  +3.908225
func   hold         +0.259831  +0.133173  +0.071844
shift  setup        +4.130989  +6.553018  +7.887594
shift  hold         +0.308938  +0.171363  +0.079086
====== ============ ========== ========== ==========

Power 101.1 mW on the workload, IR drop 0.17% (2.03 mV) on the worst rail,
45,227 logic cells and 7,206 registers in the patched synthesis, clock slew
64.1 ps, skew 0.463 ns, port skew 0.090 ns, LVS 11 of 11, gate-level
simulation 24 of 24, coverage 99.92% of lines and 99.67% of branches,
mutants 93.3% of all and 95% of control draws.

Not checked
-----------

The kit's extra DRC rules were not run here (signoff-eco1-3 ran them on a
GDS of the same figures, 0 markers). Density was not checked, and the SRAMs
are black boxes to DRC and LVS. The project's own checks did not run beside
this run; they ran beside signoff-eco1-3.
