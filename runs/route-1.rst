Routing and the final database, first pass
==========================================

Commit 7d4f2b4 (RTL and placement of 8a9c103, which HEAD leaves unchanged),
with ``cts.tcl``, ``route.tcl``, ``final.tcl``, ``flow/nlc_coder/report.tcl``
and the Makefile's stage targets uncommitted in the working tree. The
flow ran at 8 threads: ``make route`` (tree and routing), then ``make gds``.

============= ========
stage         time
============= ========
4_cts         109 s
5_route       2,379 s
6_final       80 s
6_gds         15 s
============= ========

Global route
------------

The first global route read setup 0.84 ns worse than the tree stage had
(101 endpoints, worst ``lane[1].coder.quotient_s2[10]_reg``, a 9.8 ns path
from stage 1 through the near-lossless divide). A repair with the global-route
parasitics was tried in the route stage and had not finished its first pass
after 9 minutes, so it was stopped. Instead the tree stage now repairs setup
with a 0.4 ns margin. Judged at global route in a trial, that took the
worst slack from -0.838 ns to -0.510 ns for 19 buffers and 8 resized cells.

The global route had no overflow, with Metal2 held at 0.65, Metal3 at 0.5 and
the upper layers at 0.15, and the clock nets on Metal4 and above:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          286638         77882           27.17%             0 /  0 /  0
   Metal3          503738        150312           29.84%             0 /  0 /  0
   Metal4          709267         52487            7.40%             0 /  0 /  0
   Metal5         1114484        106034            9.51%             0 /  0 /  0
   TopMetal1         187680          2349            1.25%             0 /  0 /  0
   Total          2801807        389064           13.89%             0 /  0 /  0

The 445 trunk nets of the clock trees (nets that drive only tree buffers)
carry a rule of double spacing. Antenna repair after global route inserted
35 diodes and 114 jumpers.

Detailed route
--------------

Fill cells (no decap) were placed before the detailed route. The router
needed five passes (8,272, 1,896, 1,421, 13 and 0 violations), most of them
Metal2 spacing and shorts at the SRAM pin rows, and ended clean. Its own
antenna check then found 7 nets, each on Via1 or Metal1 right at a gate
(``route.antenna.rpt``), which the timing ECO is to take up.

Timing
------

Parasitics were extracted with the platform's rules and read for both
corners:

============= ========= ========= ============ ===========
corner        setup WNS setup TNS hold WNS     hold TNS
============= ========= ========= ============ ===========
tree, slow    +0.406    0         +0.067       0
tree, fast    +3.508    0         +0.051       0
global, slow  -0.547    -21.138   -0.136       -0.220
global, fast  +3.415    0         -0.055       -0.090
final, slow   +0.378    0         -0.101       -0.267
final, fast   +3.754    0         -0.035       -0.199
============= ========= ========= ============ ===========

Setup came back by 0.9 ns once extracted, as the global-route figure had
suggested. Hold misses by up to 0.1 ns at a handful of endpoints, at both
corners, and is left to the timing ECO. The design area is 2,650,355 um2
(53% of the core), with 293 hold buffers.
