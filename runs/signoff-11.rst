nlc_coder signoff-11: route-7 with the mended ECO
=================================================

``make signoff`` at commit 1f76d3f with a clean tree, on route-7's database
after the mended timing ECO (make found every stage up to date). The
sign-off command took about 2,600 s (DRC with the main and extra rules
2,586 s) and ended with

.. code-block:: text

   SIGNOFF PASS nlc_coder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote 16 figures to runs/signoff.csv as the new record. Every project
check beside it passed:

.. code-block:: text

   antenna_markers: PASS, 0 places over the limit
   INSERTION PASS: latest 2.312 ns within 2.700 ns
   CHECK PASS
   reset_sim: PASS
   check_port_table: PASS
   sky130_workload: PASS
   scan_flush: PASS (8 chains, 6088 scan flops, 1972 clocks, 78 s)
   make signoff: every check passed

The electrical group that failed in signoff-10 passed 19 of 19 items. Slack
in ns, extracted, 5% OCV:

====== ============ ========== ========== ==========
mode   check        slow       typical    fast
====== ============ ========== ========== ==========
func   setup        +0.317     +2.768     +3.772
func   hold         +0.248     +0.160     +0.101
shift  setup        +6.259     +7.699     +8.514
shift  hold         +0.248     +0.160     +0.101
====== ============ ========== ========== ==========

Power 70.4 mW on the workload, IR drop 0.13% (1.62 mV) on the worst rail,
34,042 logic cells and 6,088 registers, 51,780 placed cells, utilization
54.1%, 2,952,333 um of wire, clock slew 53.0 ps, skew 0.371 ns, port skew
0.240 ns, DRC 0 markers, LVS 11 of 11, gate-level simulation 24 of 24,
coverage 99.92% of lines and 99.67% of branches, mutants 90% of all and of
control draws. clk_core insertion 1.677 to 2.312 ns, mean 2.056 ns. The
hand-off views were built again from this database with ``make views``,
and ``make check-timing-model`` passed 147 of 147 figures (the negative
check failed as it must, on the first ECO's views).

Not checked
-----------

Density was not checked, and the SRAMs are black boxes to DRC and LVS.
