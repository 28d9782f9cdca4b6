nlc_coder_l3 revision 2, sign-off run 1
=======================================

``make DESIGN=nlc_coder_l3_eco1 signoff`` at commit 05596d8 with a clean
tree, beside the base's ``make signoff`` and both release runs. make built
nothing: the base's stages and revision 2's source, synthesis, change and
final stages were up to date (eco1-1, runs/eco1-1.rst). It ran ``signoff
run signoff/nlc_coder_l3_eco1.toml -j 8 --record`` with the project's own
checks beside it.

The project's own checks:

=================== ======== ==========================================================
check               result   figure
=================== ======== ==========================================================
insertion delay     PASS     latest 2.176 ns, limit 2.7 ns (slow, extracted)
placement check     FAIL     run on the final database, see below
spare check         PASS     1,065 spares in 6_final.odb, unmoved since detailed placement
spare report        done     72 of 1,065 spares used
reset simulation    PASS     on ``6_final.v``, four scenarios (46,069 checks in sequence)
port table          PASS     on ``6_final.v`` and revision 2's sky130 netlist
sky130 workload     PASS     on revision 2's sky130 netlist, line_cycles 2,816, stall_cycles 0
scan flush          PASS     8 chains, 7,340 scan flops, 2,385 clocks, 364 s
=================== ======== ==========================================================

The placement check failed on utilization, 54.0% against its bar of at most
54.0%, which holds for a placed database before the tree. The Makefile had
pointed it at revision 2's final database, since a revision has no placed
database of its own. A metal-only change keeps the base's placement, as the
[frozen] placement item shows, so the check now reads the base's placed
database for a revision; run that way at the same commit it passed 8 of 8
(utilization, tiers, keep-outs, pin sides, layers, and 7,340 scan flops in 8
chains, each inside its clock domain). The Makefile change came after this
run.

Insertion by kind of sink (slow corner, extracted), against the base's in
signoff-l3-4:

.. code-block:: text

   sinks by kind                 count      min     mean      max   levels
   SRAM clock pins                   9    1.834    1.961    2.141    10-12
   clock gates                      93    0.942    1.275    1.502     4-7
   gated registers                3606    1.691    1.892    2.100     7-9
   ungated registers              3290    1.908    1.976    2.176    11-12
   pixel port registers            110    1.943    1.964    2.007    11-11

Every kind moved by less than 0.011 ns from the base, where the change
routed the nets under a non-default rule again.

The sign-off command had ended 27 checks when the session stopped it after
about 3,610 s, with the same results as the release run signoff-eco1-2:
electrical failed on fanout at 11 pins, and every other check that had
ended passed, [frozen], equiv and crossings among them. LVS passed 11 of 11
(2,690 s, the SRAMs as black boxes). Its rtl, drc (with the extra rules),
goals and record checks had not ended, so the run has no verdict and
recorded nothing.
