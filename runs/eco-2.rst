Timing ECO on route-2's database
================================

``make eco ECO=1`` with ``flow/nlc_coder/eco.tcl`` as committed in 92a83f8
plus margins of 15% on its electrical repair, on route-2's routed database,
then ``final.tcl`` on the ECO's database and ``signoff run --only
slack,electrical,antenna,clocks,placement --out build/signoff/eco2``. It ran
beside signoff-2 and was meant to take up that run's last misses.

What the ECO did, on the flow's own extraction:

.. code-block:: text

   [INFO RSZ-0038] Inserted 13 buffers in 27 nets.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   eco: 66 nets rerouted
   [ERROR DRT-1231] Pin lane\[0\].coder.a_adjusted_s3\[11\]_reg/SCD does not have access point
   eco: rerouting lane\[0\].coder.a_adjusted_s3\[0\] for lane\[0\].coder.a_adjusted_s3\[11\]_reg/SCD
   [INFO ANT-0002] Found 1 net violations.

The retry that takes the wires off the net of a pin without access worked:
the second detailed route found access for every pin and ended with no
violation. It did not stay incremental, though. Its first pass started from
14,580 violations, as a full route does, and the stage took 2,494 s.

======================== ================ ================
figure                   signoff-2        eco-2 (partial)
======================== ================ ================
setup WNS, slow          +0.058 ns        -0.211 ns (5 endpoints)
hold WNS, fast           -0.000447 ns     +0.029 ns
slew pins over           10               0
capacitance pins, slow   13 (81.6 fF)     5 (69.4 fF)
antenna nets             0                1 (ratio 251.9)
flow's setup WNS, slow   +0.446 ns        +0.284 ns
======================== ================ ================

The ECO lost 0.27 ns on lane 0 bank O ``A_DIN[14]``, whose path from
``bias_divide.divisor[3]_reg`` is the design's worst. The flow's own
extraction shows the loss too (0.446 to 0.284 ns), so it comes from the
repair or the new routing and not from sign-off's reading. Its cause was
not analysed in this run. The antenna net (``enter_data[0]`` on Metal3) was
drawn by the ECO's route, which had no antenna pass after it.

The ECO therefore stays out of the default flow (``ECO := 0``), and route-2
remains the database of record. Its script now ends with the same antenna
rounds as the route stage. The retry's incremental global route also left a
file named ``route_with_retries`` in the checkout, although it was given a
report file in the build folder.
