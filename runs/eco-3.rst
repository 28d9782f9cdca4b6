Timing ECO on route-2 with the corners' own parasitics
======================================================

``extract.tcl`` and ``eco.tcl`` of commit 06681e6 were run on route-2's
routed database in a scratch folder (4 threads), to see why eco-2 lost
setup and whether the ECO holds it once its parasitics match sign-off's. The
run was stopped in its first antenna round, to give the cores to the
release flow, so no sign-off figure exists for its result.

The ECO now reads the slow and fast SPEFs with their own capacitance units,
and its first report equals sign-off's on route-2 (setup +0.058 ns at slow,
hold -0.000 ns at fast):

.. code-block:: text

   slow     setup       0.058        0.000
   fast     hold       -0.000       -0.000
   [INFO RSZ-0036] Found 31 capacitance violations.
   [INFO RSZ-0038] Inserted 27 buffers in 42 nets.
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   0* | ... | -0.050 | ... | lane\[0\].coder.bank_o.macro/A_DIN[14]
   [WARNING RSZ-0075] makeBufferedNet failed for driver _33318_/Y
   final | ... | 0.093 | ... | lane\[0\].coder.bank_o.macro/A_DIN[14]
   [INFO RSZ-0032] Inserted 49 hold buffers.
   eco: 168 nets rerouted

Why eco-2 lost setup
--------------------

Two causes, both seen on the path into lane 0 bank O ``A_DIN[14]`` from
``bias_divide.divisor[3]_reg``, the design's worst:

* The electrical repair buffers the divisor's broadcast net, and that alone
  takes the endpoint from +0.06 ns to -0.050 ns. The nets it creates have no
  extracted parasitics, and OpenROAD times them with wire-load models
  (EST-0027), that is without wire, so the setup repair that follows sees
  less of the loss than there is.
* eco-2 read nominal capacitance at both corners, 0.39 ns optimistic at the
  slow corner (runs/correlation-1.rst). Its setup margin of 0.1 ns was
  therefore about -0.29 ns in sign-off's terms, which is close to the
  0.27 ns that sign-off saw it lose.

The second cause is gone with the corner factors. The first stays, because
the ECO repairs on the extracted database: the new nets are short for hold
buffers, where the missing wire errs on the safe side, but long for the
electrical repair's buffers.

Other findings
--------------

* Legalization stopped on three upsized cells that overlapped their locked
  neighbours (DPL-0033). The ECO now unlocks resized cells first (commit
  06681e6).
* The detailed route stopped again on
  ``lane\[0\].coder.a_adjusted_s3\[11\]_reg/SCD`` (DRT-1231), the same pin as
  in eco-2 with a different set of new cells. After the retry it worked
  through the whole block (14,471, 1,849, 1,425, 16, 2 and 0 violations by
  iteration), as the main route does (14,874 violations after its first
  iteration on route-3). A detailed route after a small change that does
  not stop first stays incremental: route-3's first antenna round started
  from 104 violations. The cost is in the retry after DRT-1231. The ECO
  now also skips the route when no net changed.
* The first antenna round found 4 nets, and a further full route would have
  followed.
