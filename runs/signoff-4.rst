Sign-off run on route-4
=======================

``make signoff`` at commit 4c5fb39 on route-4's database
(runs/route-4.rst), ``signoff run signoff/nlc_coder.toml -j 8 --out
build/signoff/nlc_coder --record`` with the project's own checks beside it.
The flow had built the database at commit d9882d7, and 4c5fb39 only emptied
signoff/pending, so make reran no stage. The run ended with

.. code-block:: text

   SIGNOFF PASS nlc_coder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: every check passed

Results
-------

The project's own checks:

=================== ======== ================================================
check               result   figure
=================== ======== ================================================
insertion delay     PASS     1.537 to 2.290 ns, limit 2.7 ns (slow, extracted)
placement check     PASS     on ``3_place.odb``
reset simulation    PASS     on ``6_final.v``
port table          PASS     on ``6_final.v`` and the sky130 netlist
sky130 workload     PASS     stall_cycles 0
scan flush          PASS     8 chains, 6,085 scan flops, 1,972 clocks, 206 s
=================== ======== ================================================

The sign-off command:

=========== ======== ======================================================================
check       result   figure or first note
=========== ======== ======================================================================
lock        PASS
design      PASS     14 of 14
size        PASS     36,718 cells from synthesis, 34,295 logic cells, 6,085 registers
structure   PASS     7 of 7, the listed constant outputs and unread inputs
bench       PASS     15 of 15, line_cycles 2,816, stall_cycles 0
equiv       PASS     6 of 6, compared with scan_en = 0, scan_mode = 0
rtl         PASS     7 of 7; 79 of 20,537 compare points rest on 20,000 random cycles
crossings   PASS     132 crossings; mode shift not searched
placement   PASS     utilization 53.8%, 49,767 placed cells
macros      PASS     11 of 11
grid        PASS     7 of 7
routing     PASS     0 router violations, 2,910,651 um of wire, 334,685 vias
antenna     PASS     no net over the ratio
parasitics  PASS     wire capacitance 511.4 pF slow, 401.8 pF fast
corners     PASS     12 of 12
slack       PASS     36 of 36, figures below
clocks      PASS     clock slew 65.5 ps, skew 0.352 ns, port skew 0.124 ns
electrical  PASS     19 of 19; antenna diodes count as capacitance, not as fanout
sdc         PASS     22 of 22
constrained PASS     26,906 timed endpoints
exceptions  PASS     19 exceptions over 546 endpoints
coverage    PASS     lines 99.9%, branches 99.7%
mutants     PASS     90% of all draws and 90% of control draws caught
gatesim     PASS     20 of 20
power       PASS     70.2 mW on the workload
ir          PASS     0.13% (1.58 mV), fed at the TopMetal1 pins
drc         PASS     0 markers, main and extra rules, density not checked, 4,726 s
lvs         PASS     11 of 11, SRAMs as black boxes
goals       PASS     core aspect 1.500
=========== ======== ======================================================================

Slack in ns, extracted parasitics, 5% OCV:

====== ============ ========== ========== ==========
mode   check        slow       typical    fast
====== ============ ========== ========== ==========
func   setup        +0.211897  +2.390789  +3.588708
func   hold         +0.353960  +0.190558  +0.101131
shift  setup        +6.048580  +7.647285  +8.510602
shift  hold         +0.157890  +0.080160  +0.038299
====== ============ ========== ========== ==========

Compared with signoff-3
-----------------------

========================= =================== ===================
figure                    signoff-3 (route-3) signoff-4 (route-4)
========================= =================== ===================
setup WNS, slow           +0.252 ns           +0.212 ns
hold WNS, fast, func      -0.008355 ns (1)    +0.101 ns
hold WNS, fast, shift     -0.008371 ns (1)    +0.038 ns
slew pins over, slow      10                  0
capacitance pins, slow    2 (FIFO read)       0
fanout over 8             0                   0
flow's setup, slow        +0.252 ns           +0.212 ns
flow's hold, fast         -0.008 ns           +0.101 ns
power                     70.1 mW             70.2 mW
IR drop, worst rail       0.13%               0.13%
DRC                       0 markers           0 markers
utilization               53.8%               53.8%
========================= =================== ===================

On route-4 the timing ECO, now in the default flow and routed in a session
of its own, inserted hold buffers at 51 endpoints and repaired 5 slew, 1
capacitance and 4 fanout pins inside its 15% margin (runs/route-4.rst), and
sign-off finds no hold, slew, capacitance or fanout miss. Which of those
pins were over the limit itself before the ECO was not read.
The flow's final report and sign-off agree to the picosecond in func mode.
The smallest figure of the run is hold in shift mode at the fast corner,
+0.038 ns at ``registers.set_threshold[13]_reg/SCD``. The flow's repair
stages read func mode only, in which the scan data pins are timed too but
with another case analysis, so shift mode's worst hold path is read at
sign-off and was not repaired by the flow.

What was not done
-----------------

The 20 worst setup paths were read (runs/route-4.rst) and none was changed.
Mutant survivors 11, 19, 28, 94 and 96 stand as runs/mutants-1.rst
explains. The DRC ran without the density rules, and the SRAMs are black
boxes to DRC and LVS.
