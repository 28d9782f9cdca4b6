Timing ECO on route-3, routed in a session of its own
=====================================================

``extract.tcl``, ``eco.tcl`` and the new ``eco_route.tcl`` were run by hand
on route-3's routed database in a scratch folder (4 threads), after the
release run. No sign-off run was made on the result.

Why the ECO's route broke
-------------------------

The ECO called ``repair_antennas`` before its detailed route, on a database
that still holds the detailed wires. The command then takes those wires as
its source (GRT-0121) and left coarse global-route wires, through the
gcell centres and off the track grid, on the rerouted nets. A probe counted
such wires on 0 nets after the repair, 0 after the incremental global
route, and 123 of the 124 rerouted nets after ``repair_antennas``. That
explains route-3's ECO: its shorts pair each hold buffer's net with the net
it was split from, the off-grid shapes sit on the new nets, and the pin
without access (``packer.skid.entry[49].word[11]_reg/SCD``) is on a new net
that carried one of those wires. The same call stood in eco-2 and eco-3,
whose routes also stopped on DRT-1231.

Fix
---

* ``eco.tcl`` no longer repairs antennas ahead of the detailed route. It
  saves the repaired, legalized and globally routed database with its fill
  (``5_eco_global.odb``) and an empty list of nets to reroute.
* ``eco_route.tcl`` reads that database in a session of its own, takes the
  wires off the listed nets, runs the detailed route and the antenna rounds,
  and saves ``5_eco``. On DRT-1231 it adds the failing pins' nets to the
  list and exits with 3, and make runs it again, at most three times, so
  that a retry never starts from a database that a stopped route has left
  behind. A pin whose net had no wire already stops the stage.

Results
-------

.. code-block:: text

   [INFO RSZ-0038] Inserted 14 buffers in 16 nets.
   [INFO RSZ-0032] Inserted 47 hold buffers.
   eco: 124 nets rerouted
   detailed route: 1,063, 676, 682, 6, 0 violations (24:48)
   antenna round 1: 4 nets, 5 diodes, 117, 4, 2, 0 violations (17:28)
   antenna round 2: 0 nets

No DRT-1231 occurred, so the retry was exercised only with a stand-in
router (a stop on an untouched net gave exit 3 and a clean second attempt;
a stop on a net without wires stopped the stage; make gave up after three
exits of 3). The route took 3,678 s in all.

=========================== ================ ================
figure (flow's final stage) route-3          route-3 with ECO
=========================== ================ ================
setup WNS, slow             +0.252 ns        +0.251 ns
hold WNS, slow              +0.217 ns        +0.355 ns
hold WNS, fast              -0.008 ns        +0.097 ns
slew, capacitance misses    10 and 2         0 and 0
fanout over 8               0 (sign-off)     ``_53315_/Y`` 9, not yet read
                                             by sign-off
=========================== ================ ================

The final stage reads the corners as sign-off does (runs/correlation-1.rst),
so these figures are expected to hold at sign-off, but only a complete
``make signoff`` with ``ECO := 1`` can say so. The ECO now runs by default
again.
