nlc_coder_l3 sign-off run 6, release 2.2 base
=============================================

``make DESIGN=nlc_coder_l3 signoff`` at commit b03234d (the mended RTL and
the bench runs ``downlink`` and ``resync``), on the database of route-l3-3,
whose stage inputs equal that commit's, so make found every stage up to
date. ``signoff run signoff/nlc_coder_l3.toml -j 8 --out
build/signoff/nlc_coder_l3 --record`` ran with the project's own checks
beside it, and beside ``nlc_coder``'s and revision 2's runs. It took about
5,300 s, most of it the kit's DRC (5,242 s, main and extra rules), and
ended with

.. code-block:: text

   SIGNOFF PASS nlc_coder_l3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: every check passed

The own checks:

.. code-block:: text

   INSERTION PASS: latest 2.145 ns within 2.700 ns
   CHECK PASS
   check_spares: PASS: 1065 spares in 6_final.odb, unmoved since detailed placement
   reset_sim: PASS
   check_port_table: PASS
   sky130_workload: PASS
   scan_flush: PASS (8 chains, 7343 scan flops, 2386 clocks, 229 s)

The parasitics item, which failed in release 2.1 on the tie net of one
spare group (signoff-l3-5), passed 3 of 3 here with every loaded net
extracted, so its 'tool:' row left signoff/pending. The cause of the
release 2.1 split was not traced.

Slack in ns, extracted, 5% OCV:

====== ============ ========== ========== ==========
mode   check        slow       typical    fast
====== ============ ========== ========== ==========
func   setup        +0.314671  +3.023321  +3.907719
func   hold         +0.307047  +0.169675  +0.079676
shift  setup        +6.506411  +7.823831  +8.536386
shift  hold         +0.307120  +0.169666  +0.079672
====== ============ ========== ========== ==========

Against release 2.1's base (signoff-l3-5):

================================ ============== ==============
figure                           release 2.1    release 2.2
================================ ============== ==============
setup, slow, func                +0.301 ns      +0.315 ns
hold, fast                       +0.090 ns      +0.080 ns
power on the workload            101.2 mW       101.1 mW
IR drop, worst rail              0.18%          0.17% (2.03 mV)
cell area                        1,063,062 um2  1,061,001 um2
utilization                      54.0%          54.0%
clock skew                       0.465 ns       0.463 ns
port skew                        0.172 ns       0.090 ns
timed endpoints                  31,849         32,154
wire length                      4,009,423 um   3,999,660 um
logic cells, registers           45,048, 7,198  44,957, 7,201
coverage, lines and branches     99.92%, 99.67% 99.92%, 99.67%
mutants, all and control         93.3%, 95%    93.3%, 95%
================================ ============== ==============

The ``clk_core`` insertion delay from the project's script is 1.659 to
2.145 ns, mean 1.847 ns, with the pixel-port registers at 1.803 to 1.873 ns.
DRC found 0 markers (main and extra rules, density not checked), LVS passed
11 of 11, gate-level simulation 24 of 24 with the two new runs.

Not checked
-----------

Density rules were not run, and the SRAMs are black boxes to DRC and LVS.
The record check is not applicable in a run that records, and the run
wrote its figures into runs/signoff.csv.
