nlc_coder_l3 route-1: routing and the first timing ECO
======================================================

The route stage of commit 76c073a (``flow/nlc_coder_l3/route.tcl``) on the
tree stage's database C3 (runs/cts-l3-1.rst), in ``build/nlc_coder_l3``
with 12 threads. It was built a second time from a clean folder at commit
7318e21 with the same inputs, and every figure below is from that build,
which gave the same figures as the first to the last digit.

Routing
-------

Global routing found no overflow and used 15.8% of the resources. The
clock nets stay on Metal4 and above, and TopMetal1 carries almost nothing.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          364143        108710           29.85%             0 /  0 /  0
   Metal3          637743        208153           32.64%             0 /  0 /  0
   Metal4          901579         90372           10.02%             0 /  0 /  0
   Metal5         1414404        155776           11.01%             0 /  0 /  0
   TopMetal1         239040            52            0.02%             0 /  0 /  0
   Total          3556909        563063           15.83%             0 /  0 /  0

Setup read -0.645 ns at the slow corner on the global route estimate
(``nlc_coder`` -0.780 ns at that stage) and hold -0.160 ns at the fast
corner. The detailed route went from 17,099 violations to none in seven
passes. The antenna check then found 25 nets over the ratio, and one round
of diodes and a second detailed route (266 violations to none) left none.
The stage took 2,323 s, with 3,986,522 um of wire and 432,068 vias.

On the extracted routed database, before the ECO:

========= ======== =========== ===========
corner    check    WNS (ns)    TNS (ns)
========= ======== =========== ===========
slow      setup    +0.179      0.000
slow      hold     -0.041      -0.090
fast      setup    +3.953      0.000
fast      hold     -0.115      -1.042
========= ======== =========== ===========

The timing ECO cuts the trunk open
----------------------------------

The ECO (``eco.tcl``, as in ``nlc_coder``) repaired on the extracted
parasitics. It found no setup miss, fixed 2 slew and 8 capacitance misses
with 9 buffers and one resize, and inserted 92 hold buffers for 86
endpoints, which touched 205 nets, none of them a clock net. Their detailed
route (1,421 s, one antenna round for 8 nets) ended with no violation. The
final stage's extraction then warned that the wire of ``clk_core`` does not
start from a pin (RCX-0114), wrote that net without connections, and the
timer stopped on the SPEF (STA-1670). Ordering the wires of the ECO's
database gives the same:

.. code-block:: text

   [WARNING ODB-0395] cannot order clk_core

The DEF of the routed and of the ECO database show why. The router had
rewritten every net under a non-default rule (all 392 of them, the trunk
and the tree's upper levels), though none of them was in the ECO, and on
three of them it dropped wire while it did so:

============== ============= ============ =========================================
net            before (um)   after (um)   lost
============== ============= ============ =========================================
clock_trunk_0  1,010.93      541.83       Metal5 from x 554.4 to 1,025.3 um
clock_trunk_1  1,437.31      1,278.31     Metal5 from x 856.8 to 1,016.6 um
clk_core       27.18         26.70        the Metal3 stub from the pin to its via
============== ============= ============ =========================================

Each lost piece ends where the router had put in a new jog, and only a
zero-length point remains there, so the trunk was open between the clock
pin and the tree's root. No check of the router reported it. The earlier
attempt to route ``clk_core`` again in the final stage stopped with
DRT-0206 (checkConnectivity error) on ``clock_trunk_1``, which was the same
open seen from the router's side.

Fix
---

``eco_route.tcl`` now removes the wires of every net under a non-default
rule before the detailed route, and the router routes them afresh on their
own guides, as the route stage did. ``eco_check.py`` runs after the ECO's
route and compares the wire length of every net that the ECO did not route
afresh with the routed database. It fails the ECO, and deletes its
database, when a net loses more than 20 um, or more than a quarter of its
wire and 2 um. On the ECO above it failed, naming ``clock_trunk_0`` and
``clock_trunk_1``:

.. code-block:: text

   eco_check: 64004 nets not routed again, 307 with another length, 2 shortened
   eco_check: clock_trunk_0: 1010.93 um before, 541.83 um after
   eco_check: clock_trunk_1: 1437.31 um before, 1278.31 um after

The other 305 nets whose length changed were moved by the router's own
repairs, by up to 6.2 um. The check looks at lengths only. It is not a
connectivity check, and an open of under 2 um on a net that the ECO did
not route would pass it. LVS in the sign-off run is the check of
connectivity.

The ECO again at commit c4079d5, with this fix, made the same repair (9
buffers, one resize, 92 hold buffers, 205 nets). The detailed route took
the 392 nets under a rule and the 205 touched nets, 597 in all, from 2,202
violations to none, and one antenna round (5 nets) ended clean again. It
took 1,859 s. The check passed:

.. code-block:: text

   eco_check: 63612 nets not routed again, 56 with another length, 0 shortened

The nets routed afresh came out within 25 um of their routed lengths
(115,678 um in all before, 115,989 um after), and the three trunk nets
have exactly their routed lengths (``clk_core`` 27.18 um, ``clock_trunk_0``
1,010.93 um, ``clock_trunk_1`` 1,437.31 um). Sign-off on this database is
in runs/signoff-l3-1.rst.
