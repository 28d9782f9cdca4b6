nlc_coder_l3 release run, release 2.1 base
==========================================

``signoff run signoff/nlc_coder_l3.toml --release -j 8 --out
build/signoff/nlc_coder_l3_release`` at commit c3e1664 with a clean tree, on
the base database of route-l3-2 (spare groups, chain-head delay cells),
beside the base's ``make signoff`` (signoff-l3-4) and revision 2's build.
It took 2,993 s and ended with

.. code-block:: text

   SIGNOFF FAIL nlc_coder_l3 (not signed off): 29 passed; failed: parasitics; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   fail slow_1p08V_125C: 1 of 64576 loaded nets have no or partial parasitics (unrouted or open?): spare_s07_r00_lo
   fail typ_1p20V_25C: 1 of 64576 loaded nets have no or partial parasitics (unrouted or open?): spare_s07_r00_lo
   fail fast_1p32V_m40C: 1 of 64576 loaded nets have no or partial parasitics (unrouted or open?): spare_s07_r00_lo

The net is the tie-low net of the spare group ``spare_s07_r00`` (25 pins,
91.8 um of wire), constant in every mode. In the command's SPEF and in the
flow's own (build/nlc_coder_l3/6_final_slow.spef) its resistor network has
two parts: one from the tie cell to 17 of its 24 loads, and one that begins at
a NOR2 input and reaches the other seven, with no resistor between them. The
same run's routing check found ``0 of 64798 signal nets open`` and its LVS
``0 opens`` over 66,056 nets, so the wires and the GDS join the net whole,
and only the extracted network is split. The item stands in signoff/pending
as a 'tool:' row. No own check was written for it, and the cause inside the
extraction was not traced.

Every other check passed. The record check compared 16 figures with
runs/signoff.csv and passed: 13 of them written at commit c3e1664 by a
pre-record run of the bench, size, placement, slack, exceptions and power
checks on the same database, and the timed endpoints, wire length and core
aspect still release 2.0's, within 2%. Slack in ns, extracted, 5% OCV:

====== ============ ========== ========== ==========
mode   check        slow       typical    fast
====== ============ ========== ========== ==========
func   setup        +0.301061  +2.994021  +3.936541
func   hold         +0.305751  +0.183912  +0.089982
shift  setup        +6.249607  +7.713265  +8.530794
shift  hold         +0.305720  +0.183876  +0.089978
====== ============ ========== ========== ==========

Against release 2.0 (signoff-l3-3): setup +0.301 ns for +0.197 ns, shift
hold at the fast corner +0.090 ns for +0.041 ns (the chain-head delay
cells), power 101.2 mW for 99.7 mW (the 142 spare flops are clock sinks),
IR drop 0.18% (2.19 mV) for 0.17%, cell area 1,063,062 um2 for 1,042,875
um2, utilization 54.0% for 53.7%, clock skew 0.465 ns for 0.587 ns, port
skew 0.172 ns for 0.118 ns, 32,130 timed endpoints for 31,849, wire
4,009,423 um for 3,987,063 um. The size check counts 45,048 logic cells and
7,198 registers, the spares left out as in synthesis. DRC (main rules, as
the command runs for a release of over 10,000 cells) found 0 markers, LVS
passed 11 of 11, mutants 93.3% and 95%, coverage 99.92% of lines and 99.67%
of branches.

Not checked
-----------

The kit's extra DRC rules and density were not run here, and the SRAMs are
black boxes to DRC and LVS. The project's own checks ran beside signoff-l3-4
and not beside this run.
