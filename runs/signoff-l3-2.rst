nlc_coder_l3 sign-off run 2, release 2.0
========================================

``make DESIGN=nlc_coder_l3 signoff`` at commit ebcc1e0, the commit of
release 2.0, with a clean tree. Make found every stage's inputs unchanged
since signoff-l3-1 (commit c4079d5), so it rebuilt nothing and ran
``signoff run signoff/nlc_coder_l3.toml -j 8 --out build/signoff/nlc_coder_l3
--record`` on the same database (sha256 9dd622f9...a4ec) with the project's
own checks beside it. The commits in between change the views scripts, the
documents and the locked limits, which gained the die-area goal. The run
took 5,390 s and ended with

.. code-block:: text

   SIGNOFF PASS nlc_coder_l3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: every check passed

Every figure that signoff-l3-1's record gives is the same here, run times
aside, and the ``--record`` rewrite left runs/signoff.csv unchanged. The die area read 6,478,278.9 um2 against the
new goal of 6,477,500 to 6,479,000 um2, and the core aspect 1.500.

Results
-------

The project's own checks:

=================== ======== ==========================================================
check               result   figure
=================== ======== ==========================================================
insertion delay     PASS     0.902 to 2.273 ns, limit 2.7 ns (slow, extracted)
placement check     PASS     on ``3_place.odb``
reset simulation    PASS     on ``6_final.v``
port table          PASS     on ``6_final.v`` and the sky130 netlist
sky130 workload     PASS     stall_cycles 0
scan flush          PASS     8 chains, 7,198 scan flops, 2,341 clocks, 178 s
=================== ======== ==========================================================

The sign-off command:

=========== ======== ======================================================================
check       result   figure or first note
=========== ======== ======================================================================
lock        PASS     2 of 2
design      PASS     14 of 14
size        PASS     48,265 cells from synthesis, 45,048 logic cells, 7,198 registers
structure   PASS     7 of 7
bench       PASS     15 of 15, line_cycles 2,816, stall_cycles 0
equiv       PASS     6 of 6, compared with scan_en = 0, scan_mode = 0
rtl         PASS     7 of 7; 120 of 24,611 compare points rest on 20,000 random cycles
crossings   PASS     135 crossings; mode shift not searched
placement   PASS     utilization 53.7%, 64,248 placed cells
macros      PASS     11 of 11
grid        PASS     7 of 7
routing     PASS     0 router violations, 0 opens, 3,987,063 um of wire, 433,070 vias
antenna     PASS     no net over the ratio
parasitics  PASS     wire capacitance 694.5 pF slow, 545.7 pF fast
corners     PASS     12 of 12
slack       PASS     36 of 36, figures below
clocks      PASS     clock slew 47.9 ps, skew 0.587 ns, port skew 0.118 ns
electrical  PASS     19 of 19
sdc         PASS     22 of 22
constrained PASS     31,849 timed endpoints
exceptions  PASS     19 exceptions over 552 endpoints
coverage    PASS     lines 99.92%, branches 99.67%
mutants     PASS     93.3% of all draws (28 of 30) and 95% of control draws caught
gatesim     PASS     20 of 20
power       PASS     99.7 mW on the workload (typical corner)
ir          PASS     0.17% (2.08 mV) on VSS, 0.12% on VDD, fed at the TopMetal1 pins
drc         PASS     0 markers, main and extra rules, density not checked, 5,372 s
lvs         PASS     11 of 11, 0 opens and 0 shorts, SRAMs as black boxes
goals       PASS     6 of 6: die area 6,478,279 um2, core aspect 1.500, line_cycles 2,816, stall_cycles 0
=========== ======== ======================================================================

Slack in ns, extracted parasitics, 5% OCV:

====== ============ ========== ========== ==========
mode   check        slow       typical    fast
====== ============ ========== ========== ==========
func   setup        +0.197248  +3.056901  +3.961608
func   hold         +0.277937  +0.164238  +0.094182
shift  setup        +6.234925  +7.693503  +8.505914
shift  hold         +0.248391  +0.118707  +0.041206
====== ============ ========== ========== ==========

The worst setup path runs from lane 1's bound register
(``bias_divide.divisor[1]``) to its bank O's ``A_DIN[11]``, the loop that
placement read at -1.363 ns. The worst hold is in shift mode at the fast
corner, from ``scan_in[0]`` to a scan data pin of the commit copy's write
data. In func mode at the fast corner it is the commit copy's address into
lane 1's bank O.

The insertion script on the final database, by kind of sink (slow corner,
extracted):

===================== ====== ========= ======== ========
sinks                 count  earliest  mean     latest
===================== ====== ========= ======== ========
SRAM clock pins       9      1.732     1.879    2.163
clock gates           93     0.902     1.235    1.442
gated registers       3,606  1.657     1.850    2.037
ungated registers     3,167  1.784     1.845    2.273
pixel port registers  110    1.793     1.845    1.972
===================== ====== ========= ======== ========

The flip-flops spread over 0.616 ns, and the pixel-port registers over
0.178 ns. At the tree stage the estimate was 2.066 ns (runs/cts-l3-1.rst).

Without the ECO
---------------

signoff-l3-1 recorded the routed database without the ECO: hold -0.115 ns
at the fast corner (19 endpoints) and -0.041 ns at the slow corner, closed
by the ECO's 92 hold buffers. That was not run again.

Not checked
-----------

Density was not checked, and the SRAMs are black boxes to DRC and LVS. The
routing check held the nets under a non-default rule to the LEF's spacing
and not to that rule's. Crossings were not searched in shift mode. The
equivalence and RTL checks compared with scan off. The activity for power
comes from a run without cell delays, so glitch power is left out. The
derivative's placement did not meet its bar (runs/placement-l3-1.rst).
The hand-off views were built at the same commit (runs/views-l3-1.rst).
