nlc_coder release run, release 2.0
==================================

``signoff run signoff/nlc_coder.toml --release -j 8 --out
build/signoff/release`` at commit ebcc1e0 with a clean tree, on route-5's
database (runs/signoff-6.rst), while signoff-6 ran ``make signoff`` on the
same database at the same commit. The run took 1,788 s and ended with

.. code-block:: text

   SIGNOFF PASS nlc_coder: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``record`` check compared 18 figures with runs/signoff.csv, written by
signoff-4 on route-4, and passed. The DRC ran the main rules only, as the
command does for a release of over 10,000 cells (0 markers, 1,508 s).
Every figure that signoff-4's record gives for route-4 is the same here
(cells, utilization, wire, vias, wire capacitance, crossings, exceptions,
clock figures, power, IR drop and slack):

====== ============ ========== ========== ==========
mode   check        slow       typical    fast
====== ============ ========== ========== ==========
func   setup        +0.211897  +2.390789  +3.588708
func   hold         +0.353960  +0.190558  +0.101131
shift  setup        +6.048580  +7.647285  +8.510602
shift  hold         +0.157890  +0.080160  +0.038299
====== ============ ========== ========== ==========

Power 70.2 mW on the workload, IR drop 0.13% (1.58 mV) on the worst rail,
34,295 logic cells and 6,085 registers, utilization 53.8%, 2,910,651 um of
wire, clock slew 65.5 ps, skew 0.352 ns, port skew 0.124 ns, LVS 11 of 11,
coverage 99.92% of lines and 99.67% of branches, mutants 90% of all and of
control draws.

Not checked
-----------

The kit's extra DRC rules were not run here; signoff-6 ran them on the same
GDS. Density was not checked, and the SRAMs are black boxes to DRC and LVS.
The project's own checks did not run beside this run; they ran beside
signoff-6. Insertion by kind of sink is in runs/signoff-6.rst.
