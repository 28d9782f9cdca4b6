Fourth routed database, with the timing ECO
===========================================

``make gds`` at commit d9882d7 (8 threads), from placement onward. Against
route-3 it has the one or two gates in front of the FIFO's read capture
registers moved under the FIFO's read pins (runs/placement-capture-2.rst),
and the timing ECO in the default flow, routed in a session of its own
(runs/eco-4.rst).

Stage by stage
--------------

Setup and hold at the slow and fast corners. Placement and the tree stage
use the placement estimate, global route its own estimate, and the ECO and
the final stage the extraction at each corner's capacitance:

================================ ============ =========== =========== ===========
stage                            setup, slow  hold, slow  hold, fast  other
================================ ============ =========== =========== ===========
placement (ideal clocks)         -0.303 ns                            13 endpoints
tree, after repair               +0.320 ns    +0.355 ns   +0.150 ns
global route                     -0.780 ns    +0.248 ns   +0.048 ns   overflow 0
global route, after repair       -0.780 ns    +0.216 ns   +0.033 ns
routed, extracted, before ECO    +0.210 ns    +0.158 ns   -0.005 ns   1 endpoint
final, after ECO                 +0.212 ns    +0.354 ns   +0.101 ns
================================ ============ =========== =========== ===========

Global routing found no overflow and 3,827,318 um of wire. The detailed
route ended clean after 7 iterations from 14,689 violations, and two
antenna rounds (12 nets with 20 diodes and 6 jumpers, then 4 nets with 4
diodes) each ended clean. The route stage took 4,732 s.

The ECO found 5 slew, 1 capacitance and 4 fanout misses inside its 15%
margin (its fanout count includes antenna diodes), resized 1 cell and
inserted 9 buffers, found no setup miss, and inserted 53 hold buffers for
51 endpoints. It rerouted 124 nets. Its detailed route in a session of its
own went from 1,020 violations to 0 in 7 iterations, with no DRT-1231, and
one antenna round (2 nets, 6 diodes) ended clean. The ECO took 96 s and its
route 2,000 s. Utilization after the ECO is 54% (2,691,446 um2 with the
macros).

Final database
--------------

Read by the project on ``6_final.odb`` with each corner's SPEF, one corner
a session, in both modes:

============ ============ =========== ============= ======================
mode, corner setup WNS    hold WNS    slew and cap  fanout over 8
============ ============ =========== ============= ======================
func, slow   +0.21 ns     +0.35 ns    0 and 0       ``_53315_/Y``, 11
func, typ    +2.39 ns     +0.19 ns    0 and 0       ``_53315_/Y``, 11
func, fast   +3.59 ns     +0.10 ns    0 and 0       ``_53315_/Y``, 11
shift, slow  +6.05 ns     +0.16 ns    0 and 0       ``_53315_/Y``, 11
shift, typ   +7.65 ns     +0.08 ns    0 and 0       ``_53315_/Y``, 11
shift, fast  +8.51 ns     +0.04 ns    0 and 0       ``_53315_/Y``, 11
============ ============ =========== ============= ======================

Four of the 11 loads of ``_53315_/Y`` are antenna diodes, which sign-off
does not count as fanout, so it drives 7. The FIFO's read pins, which broke
the capacitance limit on route-3, and the buffer inputs behind
``_53315_/Y``, which broke the slew limit, have no miss. signoff/pending
was emptied for the sign-off run on this database.

Of the 20 worst setup endpoints at the slow corner, 16 are inside the lanes'
four-cycle loop (the context banks' ``A_DIN``, ``residue_s3`` and
``quotient_s2``, +0.21 to +0.40 ns). The other four are the input stage's
next line number ``next_number`` (+0.22 ns), on a path from ``pix_valid``, which
starts at the port's 3.9 ns input delay and passes a ``sg13g2_buf_1``
fanout buffer that drives 0.2 pF (about 1 ns). The margin is 40 ps less than
route-3's (+0.252 ns), from the placement and route only, since the ECO
found no setup miss to repair. None of these paths was changed.
