nlc_coder_l3 sign-off run 4, release 2.1 base
=============================================

``make DESIGN=nlc_coder_l3 signoff`` at commit c3e1664 with a clean tree,
on the base database of route-l3-2 (runs/route-l3-2.rst). make found every
stage up to date and ran ``signoff run signoff/nlc_coder_l3.toml -j 8 --out
build/signoff/nlc_coder_l3 --record`` with the project's own checks beside
it, next to the base's release run and revision 2's build and runs.

The project's own checks all passed:

=================== ======== ==========================================================
check               result   figure
=================== ======== ==========================================================
insertion delay     PASS     1.688 to 2.176 ns, limit 2.7 ns (slow, extracted)
placement check     PASS     on ``3_place.odb``, 7,340 scan flops in 8 chains
spare check         PASS     1,065 spares in 6_final.odb, unmoved since detailed placement
spare report        done     1,065 spares in 71 groups, none used
reset simulation    PASS     on ``6_final.v``
port table          PASS     on ``6_final.v`` and the sky130 netlist
sky130 workload     PASS     stall_cycles 0
scan flush          PASS     8 chains, 7,340 scan flops, 2,385 clocks, 457 s
=================== ======== ==========================================================

The sign-off command had passed 26 checks, every one that had ended
except parasitics, which failed on the spare tie net ``spare_s07_r00_lo``
exactly as in the release run signoff-l3-5 (runs/signoff-l3-5.rst). Its DRC
with the kit's extra rules had run 80 minutes when the session ended and
was stopped with it, after about 6,610 s in all, so this run has no verdict, no extra-rule DRC result
and no recorded figures. The main-rule DRC of the same GDS found 0 markers
in signoff-l3-5.

Insertion by kind of sink is in runs/route-l3-2.rst.
