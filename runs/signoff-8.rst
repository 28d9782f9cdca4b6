nlc_coder sign-off run 8, release 2.2
=====================================

``make signoff`` at commit 9fda08e, on route-6. The commit adds the
chain-head delay cells to the timing ECO, so make ran the ECO, its route,
the final stage and the GDS again (about 2,000 s) and then ``signoff run
signoff/nlc_coder.toml -j 8 --out build/signoff/nlc_coder --record`` with
the project's own checks beside it, beside revision 2's build and sign-off.
The sign-off part took about 3,500 s, most of it the kit's DRC (3,510 s,
main and extra rules), and ended with

.. code-block:: text

   SIGNOFF PASS nlc_coder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: every check passed

The own checks:

.. code-block:: text

   INSERTION PASS: latest 2.313 ns within 2.700 ns
   CHECK PASS
   reset_sim: PASS
   check_port_table: PASS
   sky130_workload: PASS
   scan_flush: PASS (8 chains, 6088 scan flops, 1972 clocks, 98 s)

Slack in ns, extracted, 5% OCV:

====== ============ ========== ========== ==========
mode   check        slow       typical    fast
====== ============ ========== ========== ==========
func   setup        +0.325254  +2.745121  +3.762186
func   hold         +0.322592  +0.183663  +0.101562
shift  setup        +6.255382  +7.698704  +8.514865
shift  hold         +0.322657  +0.183652  +0.101559
====== ============ ========== ========== ==========

Against release 2.0 (signoff-6):

================================ ============== ==============
figure                           release 2.0    release 2.2
================================ ============== ==============
setup, slow, func                +0.212 ns      +0.325 ns
hold, fast, shift                +0.038 ns      +0.102 ns
hold, fast, func                 +0.101 ns      +0.102 ns
power on the workload            70.2 mW        70.4 mW
IR drop, worst rail              0.13%          0.13% (1.62 mV)
logic cells, registers           34,295, 6,085  34,042, 6,088
utilization                      53.8%          53.8%
clock slew, skew, port skew      65.5 ps, 0.352 ns, 0.124 ns   65.0 ps, 0.374 ns, 0.242 ns
insertion, slow                  1.537 to 2.290 ns   1.660 to 2.313 ns, mean 2.053 ns
mutants, all and control         90%, 90%       90%, 90%
================================ ============== ==============

The first run on route-6, before the chain-head cells, failed shift hold at
chain 0's head by 0.023 to 0.046 ns (runs/route-6.rst). The delay cells
raise the fast shift hold from +0.038 ns in release 2.0 to +0.102 ns.
Coverage was 99.92% of lines and 99.67% of branches, gate-level simulation
24 of 24, LVS 11 of 11, DRC 0 markers.

Not checked
-----------

Density rules were not run, and the SRAMs are black boxes to DRC and LVS.
The run recorded its figures into runs/signoff.csv, so its record check
does not apply.
