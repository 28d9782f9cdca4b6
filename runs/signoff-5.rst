Release run of release 1.1
==========================

``signoff run signoff/nlc_coder.toml --release -j 8 --out
build/signoff/release`` at commit 1c43bfe, with a clean tree, on route-4's
database, after signoff-4 had recorded its figures in runs/signoff.csv.
Commit 1c43bfe has the design, flow, constraints and sign-off configuration
of signoff-4 (4c5fb39) and adds only records and documents. The run ended
with

.. code-block:: text

   SIGNOFF PASS nlc_coder: 30 passed; not applicable: frozen, rebuilt, levels, faults

All 98 figures except the bench's simulation time equal signoff-4's, and the ``record`` check compared 18 of
them with runs/signoff.csv and passed (setup +0.2119 ns, hold +0.038299 ns,
power 70.175 mW, wire length 2,910,651 um).

What the release run left out
-----------------------------

Its DRC ran the main rules only (0 markers, 1,433 s), with the note that the
kit's extra rules are not run for a release of over 10,000 cells. signoff-4
ran the main and the extra rules on the same GDS and found 0 markers. In
both runs the density rules were not checked and the SRAMs were black boxes
to DRC and LVS. The project's own checks did not run beside this run; they
passed in signoff-4 on the same database.
