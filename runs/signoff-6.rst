nlc_coder sign-off run 6, release 2.0
=====================================

``make signoff`` at commit ebcc1e0, the commit of release 2.0, with a clean
tree: ``signoff run signoff/nlc_coder.toml -j 8 --out build/signoff/nlc_coder
--record`` with the project's own checks beside it. ``nlc_coder``'s bench,
case generator, model tests and own-check scripts had changed since its
signed-off commit 4c5fb39, so it was signed off again rather than carried
over from signoff-4.

The database, route-5
---------------------

The build folder was empty on this machine, so ``make gds`` rebuilt the
block from synthesis at 8 threads (route-5). It started at commit d0c7d0a
with the locked limits of the derivative changed in the tree, which no stage
reads, and its stage inputs equal ebcc1e0's, so ``make signoff`` at ebcc1e0
found every stage up to date. The database's sha256 is f56b1338...e275 (in
the views' manifest). Every stage gave route-4's figures:

================================ ============ =========== =========== ================
stage                            setup, slow  hold, slow  hold, fast  other
================================ ============ =========== =========== ================
synthesis                                                             34,298 cells without mapping buffers
placement (ideal clocks)         -0.303 ns                            13 endpoints
tree, after repair               +0.320 ns    +0.355 ns   +0.150 ns
routed, extracted, before ECO    +0.210 ns    +0.158 ns   -0.005 ns
final, after ECO                 +0.212 ns    +0.354 ns   +0.101 ns   2,691,446 um2
================================ ============ =========== =========== ================

Stage times: synthesis 79 s, floorplan 11 s, placement 249 s, tree 126 s,
route 4,112 s, extraction 25 s, ECO 90 s, ECO route 1,590 s, final 75 s,
GDS 13 s, about 1 h 46 min in all.

The run took 4,192 s and ended with

.. code-block:: text

   SIGNOFF PASS nlc_coder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: every check passed

Every figure of the run equals signoff-7's, the bench's simulation time
aside, and so does every figure that signoff-4's record gives, and the ``--record`` rewrite left runs/signoff.csv
unchanged.

Results
-------

The project's own checks:

=================== ======== ================================================
check               result   figure
=================== ======== ================================================
insertion delay     PASS     1.537 to 2.290 ns, limit 2.7 ns (slow, extracted)
placement check     PASS     on ``3_place.odb``
reset simulation    PASS     on ``6_final.v``
port table          PASS     on ``6_final.v`` and the sky130 netlist
sky130 workload     PASS     stall_cycles 0
scan flush          PASS     8 chains, 6,085 scan flops, 1,972 clocks, 178 s
=================== ======== ================================================

The sign-off command:

=========== ======== ======================================================================
check       result   figure or first note
=========== ======== ======================================================================
lock        PASS
design      PASS     14 of 14
size        PASS     36,718 cells from synthesis, 34,295 logic cells, 6,085 registers
structure   PASS     7 of 7, the listed constant outputs and unread inputs
bench       PASS     15 of 15, line_cycles 2,816, stall_cycles 0
equiv       PASS     6 of 6, compared with scan_en = 0, scan_mode = 0
rtl         PASS     7 of 7; 79 of 20,537 compare points rest on 20,000 random cycles
crossings   PASS     132 crossings; mode shift not searched
placement   PASS     utilization 53.8%, 49,767 placed cells
macros      PASS     11 of 11
grid        PASS     7 of 7
routing     PASS     0 router violations, 2,910,651 um of wire, 334,685 vias
antenna     PASS     no net over the ratio
parasitics  PASS     wire capacitance 511.4 pF slow, 401.8 pF fast
corners     PASS     12 of 12
slack       PASS     36 of 36, figures below
clocks      PASS     clock slew 65.5 ps, skew 0.352 ns, port skew 0.124 ns
electrical  PASS     19 of 19; antenna diodes count as capacitance, not as fanout
sdc         PASS     22 of 22
constrained PASS     26,906 timed endpoints
exceptions  PASS     19 exceptions over 546 endpoints
coverage    PASS     lines 99.92%, branches 99.67%
mutants     PASS     90% of all draws and 90% of control draws caught
gatesim     PASS     20 of 20
power       PASS     70.2 mW on the workload
ir          PASS     0.13% (1.58 mV), fed at the TopMetal1 pins
drc         PASS     0 markers, main and extra rules, density not checked, 4,179 s
lvs         PASS     11 of 11, SRAMs as black boxes
goals       PASS     6 of 6, core aspect 1.500
=========== ======== ======================================================================

Slack in ns, extracted parasitics, 5% OCV:

====== ============ ========== ========== ==========
mode   check        slow       typical    fast
====== ============ ========== ========== ==========
func   setup        +0.211897  +2.390789  +3.588708
func   hold         +0.353960  +0.190558  +0.101131
shift  setup        +6.048580  +7.647285  +8.510602
shift  hold         +0.157890  +0.080160  +0.038299
====== ============ ========== ========== ==========

The insertion script on the final database, by kind of sink (slow corner,
extracted, 5% OCV, with the ``sg13g2_buf_4`` driver):

===================== ====== ========= ======== ========
sinks                 count  earliest  mean     latest
===================== ====== ========= ======== ========
SRAM clock pins       7      1.537     1.908    2.093
clock gates           88     1.306     1.402    1.585
gated registers       3,355  1.930     2.073    2.290
ungated registers     2,308  1.920     1.977    2.226
pixel port registers  110    1.938     1.995    2.127
===================== ====== ========= ======== ========

The registers and SRAM clock pins have a mean of 2.033 ns, the flip-flops
spread over 0.370 ns, and the pixel-port registers over 0.189 ns, none
farther than 0.095 ns from their mean. The earliest sink is the FIFO's write clock
pin (1.537 ns), then line bank B's (1.783 ns), which may be clocked early
as the specification allows.

Views
-----

``make views``, ``make check-timing-model`` and ``make
check-timing-model-negative`` ran at ebcc1e0 on route-5. The manifest names
the commit with a clean tree, and the timing-model check compared 147
figures, every one within 10 ps and equal to route-4's table in
doc/integration.rst. The doctored fast model failed as it must
(``func fast pix_valid hold: model 0.543 ns, flat 0.343 ns``).

Not checked
-----------

The DRC ran without the density rules, and the SRAMs are black boxes to
DRC and LVS. Crossings were not searched in shift mode. The equivalence and
RTL checks compared with scan off. Mutant survivors 11, 19, 28, 94 and 96
stand as runs/mutants-1.rst explains. The flow's paths were not read again,
since every figure equals route-4's.
