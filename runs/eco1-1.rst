nlc_coder_l3 revision 2, eco1-1: the metal-only change
======================================================

``make DESIGN=nlc_coder_l3_eco1 gds`` at commit c3e1664, in
``build/nlc_coder_l3_eco1`` with 12 threads, on the base's routed database
(route-l3-2, build/nlc_coder_l3/6_final.odb). The patch
eco/nlc_coder_l3_eco1.patch was applied to a copy of rtl, tb, model and
tests, and the copy was synthesized with the base's script: 48,254 cells
(the base 48,274).

The plan
--------

``change_plan.py`` simulated the base's routed netlist and the patched
synthesis with the same 4,096 random values on every register output,
macro output and input port, in functional mode. Nine registers that
synthesis leaves unnamed were matched to the base's by their inputs. Then:

.. code-block:: text

   change_plan: 5 new registers, 4 changed endpoints
   change_plan: changed pin core.registers.sts_irq_reg D
   change_plan: changed port ahb_hrdata[0]
   change_plan: changed port ahb_hrdata[1]
   change_plan: changed port ahb_hrdata[3]
   change_plan: patch gates 63: AOI3 4, MUX 2, NAND 36, NOR 9, NOT 8, OAI3 4
   change_plan: the planned base equals the patched synthesis at every register input and output port
   change_plan: 5 spare flops and 63 spare gates, 204 connections

The cones of these nine endpoints were copied from the patched synthesis
back to the first nets that the base already has (51 cut nets, 9 of them
inverted), 35 cells in all, and Yosys mapped them onto the spare kinds. Each
new register took the nearest free spare flop of its clock:

.. code-block:: text

   core.rate.fallback_reg                 clk_core    spare_c04_r02_flop_a  (1150.8  648.3)
   core.registers.fallback_pending_reg    clk_core    spare_c04_r01_flop_a  (1114.8  459.3)
   core.registers.hold_fallback_reg       clk_core    spare_s08_r02_flop_a  (1080.2  342.1)  enable muxed
   core.registers.irq_enable[3]_reg       clk_fabric  spare_s07_r00_flop_b  ( 997.7   47.2)
   core.registers.status[3]_reg           clk_fabric  spare_s07_r01_flop_b  (1027.4  190.9)

``hold_fallback`` is behind the held set's clock gate in the RTL, and its
spare flop is on the ungated ``clk_core`` tree, so a spare MUX2 takes the
gate's enable. Before any connection the plan is applied to the simulated
base and compared with the patched synthesis at every register input and
output port, and it stops on a difference. ``make DESIGN=nlc_coder_l3_eco1
change-plan-negative`` swaps the inputs of two planned gates, and the plan
then failed as it must:

.. code-block:: text

   change_plan: negative test, spare_c04_r01_inv_a/A and spare_s07_r01_inv_b/A swapped
   change_plan: FAIL: the planned base differs from the patched synthesis at 3 points, first
   ['spare_c04_r01_flop_a/D', 'spare_s07_r01_flop_b/D', 'core.registers.sts_irq_reg/D']

The 36 NAND2 gates outnumber the south band's 26, so some of them and the
rate controller's logic went to groups in the lane channel, up to about
500 um from the registers they read. The hrdata cones are copied whole,
since the patched synthesis shares no inner net with the base's read
multiplexer.

Route, antennas and the wire-loss check
---------------------------------------

The change stage connected the plan and routed the 149 touched nets
globally, and the timing ECO's route step (flow/nlc_coder_l3/eco_route.tcl)
routed them in detail, with the nets under a non-default rule routed again
on their guides. That left four nets over the antenna ratio on Metal4,
each joined to its driver only through Metal5:

.. code-block:: text

   antenna: spare_c04_r02_nand2_b/A ratio 513.11, inputs of spare_c04_r02_xor2 added
   antenna: output21748/A ratio 314.16, inputs of spare_s08_r00_mux2 added
   antenna: spare_c03_r02_nand2_a/A ratio 573.31, inputs of spare_c03_r02_mux2 added
   antenna: spare_c04_r02_nand2_a/B ratio 213.21, inputs of spare_c04_r02_aoi21 added

The first run on the earlier base (before the chain-head delay cells)
also stopped at the wire-loss check on four nets with no wire after the
route: the old nets of the four changed endpoints, which kept only their
drivers. The change stage now lists every net it touches as routed afresh.

A metal-only change may add no diode. Two attempts failed on that earlier
base: the global router's jumpers left all four, and the change's nets
kept on Metal2 and Metal3 in global routing gave eight, on Metal4 and
Metal5 again. The antenna stage (flow/nlc_coder_l3_eco1/antenna.tcl) now
connects the inputs of unused spare gates beside each gate over the ratio
to its net, until the gate area brings the ratio under 170, and routes the
touched nets again. A first run of that stage left the ``clk_core`` stub
from the pin to the trunk's first buffer without a connection to either
pin, which the final stage's extraction showed as a net with no pins and
the timing read stopped on, so the stage routes the nets under a
non-default rule again on their guides too.

On this base the stage took one round: the four nets got the inputs of the
unused XOR2, two MUX2 and an AOI21 beside them, and the check found none
over the ratio after the second detailed route. The wire-loss check then
compared every net that was not routed afresh with the base:

.. code-block:: text

   eco_check: 64165 nets not routed again, 22 with another length, 0 shortened
   check_spares: PASS: 1065 spares in 5_eco.odb, unmoved since detailed placement
   check_spares: PASS: 1065 spares in 6_final.odb, unmoved since detailed placement

The plan, change, ECO route, antenna stage and final stage took 39, 18,
1,097, 1,035 and 119 s. On the final stage's extraction:

========= ======== ============== ==============
corner    check    base (ns)      revision 2 (ns)
========= ======== ============== ==============
slow      setup    +0.301         +0.299
slow      hold     +0.306         +0.311
fast      setup    +3.966         +3.962
fast      hold     +0.090         +0.082
========= ======== ============== ==============

The sign-off of this database is signoff-eco1-2 (runs/signoff-eco1-2.rst),
which found the [frozen] items unchanged and the fanout limit missed.
