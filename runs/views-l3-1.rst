Hand-off views of nlc_coder_l3
==============================

``make DESIGN=nlc_coder_l3 views`` at commit ebcc1e0, with a clean tree, on
the database that signoff-l3-1 and signoff-l3-2 signed off (route-l3-1 after
its ECO, sha256 9dd622f9...a4ec in the manifest). It wrote the same set as
``nlc_coder``'s, 18 files, each mode and corner in an OpenROAD session of
its own (49 to 61 s each at 4 threads):

.. code-block:: text

   abstract_antenna: PASS: 161 signal pins in build/nlc_coder_l3/views/nlc_coder_l3.lef
   scan_chain_list: PASS: 8 chains, 7198 flops, as in build/nlc_coder_l3/reports/scan_chains.rpt
   views_manifest: PASS: 18 files, commit ebcc1e0
   layout      build/nlc_coder_l3/6_final.gds, 279197 cell instances, as in the database

The views scripts took the block's name, setup, port table and sky130
reports from ``DESIGN`` in this commit and the one before it (efea83e). A
first build at efea83e with those changes uncommitted gave files with the
same sha256 as the build at ebcc1e0, all 18 of them.

Timing models against the flat block
------------------------------------

``make DESIGN=nlc_coder_l3 check-timing-model`` at ebcc1e0 timed 22 ports
in ``func`` and 8 in ``shift`` at the slow, typical and fast corners, each
corner and mode in a session of its own, once through the Liberty model in
a wrapper and once flat from the final database with its SPEF:

.. code-block:: text

   check_timing_model: PASS (147 figures compared)

Every figure is within 10 ps, the bar that ``nlc_coder``'s models met.
The full table is in doc/integration.rst. A few lines at the slow corner
(ns):

============= ============== ========= ========== ========
port          figure         flat      model      5% OCV
============= ============== ========= ========== ========
pix_valid     setup          1.988     1.988      2.240
pix_data[11]  hold           0.923     0.923      1.033
pix_ready     output max     3.127     3.127      3.284
dl_ready      hold           -0.121    -0.121     -0.072
ahb_hrdata[0] output max     3.160     3.160      3.318
clk_core      insertion max  2.111     2.111      2.216
scan_out[5]   output max     3.695     3.694      3.879
============= ============== ========= ========== ========

``make DESIGN=nlc_coder_l3 check-timing-model-negative`` adds 0.2 ns to the
``pix_valid`` hold figure of a copy of the fast functional model, and the
check failed on it as it must:

.. code-block:: text

   TIMING_MODEL MISMATCH: func fast pix_valid hold: model 0.571 ns, flat 0.371 ns
   check_timing_model: FAIL (1 faults, 147 figures compared)
   check-timing-model-negative: PASS (the doctored model fails)

Its first run, at efea83e, could not run at all: the negative target passed
no database, and the check looked for ``nlc_coder``'s. Commit ebcc1e0 names
the block's database there.

What was not checked
--------------------

The check compares the models without OCV, as write_timing_model writes
them, and shows the derated flat figure beside them. Earliest output
changes are shown but not compared, since each output has one arc. The
views were not read by a chip-level run.
