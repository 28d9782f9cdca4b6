Third routed database
=====================

``make gds`` from commit f6bbaf4 onward (8 threads), the database of release
1.0. Against route-2 it has the line banks' read capture registers moved
under their pins after global placement, and every stage reads the slow and
fast corners with sign-off's capacitance factors (runs/correlation-1.rst).
The timing ECO ran on it and failed (below), so the final database is the
route stage's own.

Stage by stage
--------------

Setup and hold at the slow and fast corners. Placement and the tree stage
use the placement estimate, global route its own estimate, and the final
stage the extraction at each corner's capacitance:

================================ ============ =========== =========== ===========
stage                            setup, slow  hold, slow  hold, fast  other
================================ ============ =========== =========== ===========
placement (ideal clocks)         -0.303 ns                            13 endpoints
tree, after repair               +0.319 ns    +0.352 ns   +0.150 ns
global route                     -0.797 ns    +0.226 ns   +0.035 ns   overflow 0
global route, after repair       -0.797 ns    +0.240 ns   +0.047 ns
final, extracted                 +0.252 ns    +0.217 ns   -0.008 ns   1 endpoint
================================ ============ =========== =========== ===========

The same stages of route-2, read with its cts database in this commit's
estimate, gave -1.119 ns and -0.026 ns at global route, and sign-off read
+0.058 ns of setup on route-2's final database. Global routing found no
overflow and 3,801,909 um of wire (3,626,820 um for route-2's placement,
5% more, from the capture registers' longer output nets). The detailed
route ended clean after 5 iterations from 14,874 violations, and two
antenna rounds (8 nets, then 1) each took an incremental route from about
100 violations. The route stage took 5,152 s. Utilization is 54% after
routing (2,690,606 um2 with the macros).

The 20 worst setup endpoints at the slow corner, extracted, are all inside
the lanes' four-cycle loop: ``residue_s3`` (the modulo reduction, +0.25 to
+0.40 ns), ``quotient_s2`` (+0.36 ns) and the context banks' write data
``A_DIN`` (+0.37 to +0.51 ns). None was fixed in this run. The one hold miss
is a scan data pin, ``packer.skid.entry[46].word[0]_reg/SCD``, at -0.008 ns.

Electrical, read by the project on the final database at each corner:

=================== ===== ======= ===== ================================================
check               slow  typical fast  worst
=================== ===== ======= ===== ================================================
slew                10    0       0     2.59 ns against 2.51, inputs behind ``_53315_/Y``
capacitance         2     1       0     FIFO ``B_DOUT[9]``, 80 fF against 64
fanout              1     1       1     ``place16073/X``, 13 loads against 8
=================== ===== ======= ===== ================================================

The line banks' read pins, which broke the capacitance limit at 13 pins in
signoff-2, have no miss now. The FIFO's read data pass a gate before their
registers, so the move under the pins did not reach them.

The timing ECO
--------------

On this database the ECO (``eco.tcl`` of commit dc9319f) read the same
figures as the final stage, inserted 14 buffers for slew, capacitance and
fanout, and 47 hold buffers that took hold to +0.103 ns at the fast corner.
No setup repair was needed. It rerouted 124 nets. The detailed route then
stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5606.
   [ERROR DRT-1231] Pin packer.skid.entry\[49\].word\[11\]_reg/SCD does not have access point
   eco: rerouting net22436 for packer.skid.entry\[49\].word\[11\]_reg/SCD

and the retry went through 64 iterations (28 minutes) and ended with 5,611
violations: 2,488 spacing, 2,235 shorts, 346 off-grid, 324 minimum area,
114 cut spacing and 103 cut shorts, many against VDD and the clock tree's
nets. The first detailed route that stops on DRT-1231 leaves a database
that the second one cannot repair. The run was stopped in its first
antenna round, and the ECO left the default flow (``ECO := 0``, commit
43ae330). Its repairs are what this block needs: hold at one
endpoint, slew at 10 pins, capacitance at 2 and fanout at 1, all in
signoff/pending.

Correction
----------

The cause of the ECO's failed route was found afterwards (runs/eco-4.rst):
the ECO repaired antennas ahead of its detailed route, on a database that
still held detailed wires, and that left global-route wires on 123 of the
124 rerouted nets. The pin without access point was on one of them.
