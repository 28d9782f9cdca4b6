Flow timing against sign-off timing
===================================

On route-2's database the flow's final report read setup +0.446 ns at the
slow corner and hold +0.027 ns at the fast one, while sign-off (signoff-2)
read +0.058 ns and -0.000447 ns. A flow whose own figures are 0.39 ns
optimistic repairs against the wrong target, and the timing ECO of eco-2
lost setup for that reason: it believed it kept 0.1 ns of setup slack while
adding hold buffers.

We looked for the cause on signoff-2's own exported database
(``build/signoff/nlc_coder/layout/final.odb``), reading it in one OpenROAD
session per variant with the same constraints and propagated clocks:

========================================================= ============ ============
parasitics                                                setup, slow  hold, slow
========================================================= ============ ============
flow's extraction, nominal capacitance at both corners    +0.446 ns    +0.081 ns
the kit's other rules file, nominal capacitance           +0.446 ns    +0.081 ns
flow's extraction, capacitance unit 1.12                  +0.0578 ns   +0.156 ns
flow's extraction, sign-off's via resistances, unit 1.12  +0.0578 ns   +0.156 ns
sign-off's own SPEF                                       +0.0578 ns   +0.156 ns
========================================================= ============ ============

The two rules files give the same extraction, and the technology LEF already
carries the via resistances that sign-off sets. The whole gap is the corner
scaling: sign-off extracts once and reads the slow corner with 1.12 times the
capacitance (``*C_UNIT 1.12 PF`` in its slow SPEF) and the fast corner with
0.88 times, while the flow read the nominal extraction at both corners. A
10% heavier load on every net adds about 4% to each stage delay, which is
0.39 ns on a 9.7 ns path.

Fix
---

``flow/lib/kit.tcl`` now holds the corner factors once (``kit_cap_scale``).
``kit_extract`` writes one SPEF per corner with that corner's capacitance unit
(``6_final_slow.spef``, ``6_final_typical.spef``, ``6_final_fast.spef``, and
the same for ``5_route`` ahead of the ECO), and ``kit_read_spef`` reads each
into its own corner. ``kit_wire_rc`` scales the platform's wire and via
estimates in the same way for the placement, tree and global-route stages,
so their repair targets are the slow and fast corners that sign-off reads.

With the new procedures, the same database read in one session with both
corners loaded gives setup +0.057854 ns at slow and hold -0.000447 ns at
fast, which are sign-off's figures to the last digit (gap 0.388 ns and
0.027 ns before, 0 after). The correlation was checked on this one database
and for these two figures. The typical corner was not compared.
