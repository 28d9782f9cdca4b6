DRC of the first routed database
================================

``signoff run signoff/nlc_coder.toml --only drc -j 6`` on route-1's GDS
(commit 7d4f2b4 with the flow then uncommitted), the check that signoff-1
had not finished. It ran to the end in 4,904 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4904 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
           note: density was not checked

================== ========= =======
rule table         wall time markers
================== ========= =======
front end          621 s     0
back end           615 s     0
wells              550 s     0
extra rule set 0   4,300 s   0
extra rule set 1   935 s     0
extra rule set 2   1,348 s   0
extra rule set 3   1,090 s   0
extra rule set 4   3,457 s   0
extra rule set 5   809 s     0
================== ========= =======

The tables run side by side, six at a time, and extra rule set 0 alone
takes 72 minutes, so a complete sign-off run needs about 80 minutes for its
DRC. The density rules were not run, because the block carries no metal
or active fill and leaves it to the chip (integration notes, placement at
the chip level).
