nlc_coder_l3 revision 2 on the mended base: the change within the fanout limit
=============================================================================

Revision 2 was made again, in metal only, on the base that the mended RTL
gave (route-l3-3 in runs/runs.csv). The command was ``make
DESIGN=nlc_coder_l3_eco1 gds`` with 12 threads. The stage inputs are those
of commit 04670d9. The plan, change, ECO route, antenna stage, wire-loss
check and final stage took 21, 10, 1,010, 675, 4 and 61 s.

Fanout
------

On release 2.1's base the change left 11 pins over the fanout limit of 8
(signoff-eco1-2), because the plan took the nearest of the equal base nets
and the antenna stage added up to three inputs to a net, neither counting
loads. The first build on the new base with a count in both stopped in the
plan::

    change_plan: FAIL: every base net equal to _38988_ has 8 loads or more

A second build, whose plan cut only at a net with room and otherwise copied
the cone one gate deeper, and fed a group's last free load to a spare
buffer, then stopped in the antenna stage::

    antenna round 1: 8 nets, 8 gates over the ratio
    Error: antenna.tcl, 201 antenna: no unused spare left for spare_s08_r01_nand2_b/A within the fanout limit of 8

So the plan now leaves three loads of every net it touches for the antenna
stage, and a net with fewer than three free loads is reached through a
spare buffer. That build passed the plan, the antenna stage and the final
stage, but its sign-off run failed ``port_buffers``: the plan had tied
spare gates to the port nets of ``ahb_hresetn`` and ``ahb_hwdata[3]``
ahead of their port buffers, whose outputs carry the same values. The plan
now takes no port's own net as a cut. The plan of the build that finished:

=================================== ==========
figure                              value
=================================== ==========
new registers on spare flops        5
changed endpoints                   4 (``sts_irq_reg/D``, ``ahb_hrdata[0]``, ``[1]``, ``[3]``)
cut nets taken from the base        52 (18 inverted)
cells copied from the synthesis     39
spare gates                         63
spare buffers                       11
nets routed again                   482
=================================== ==========

The antenna stage found five gates over the ratio (216 to 284) and padded
each with one input of an unused spare, in one round::

    antenna round 1: 5 nets, 5 gates over the ratio
    antenna: spare_s08_r03_aoi21/B1 ratio 284.23, spare_s08_r03_xor2 inputs B added, 2 loads

The wire-loss check read ``63930 nets not routed again, 28 with another
length, 0 shortened``. The payload bit ``hold_fallback`` is now on
``spare_s08_r01_flop_a``, which the crossing constraints and the crossing
list name.

Timing
------

The final stage's report, extracted, 5% OCV:

=========== ================ ================
check       base (ns)        revision 2 (ns)
=========== ================ ================
slow setup  +0.315           +0.315
slow hold   +0.307           +0.309
fast setup  +3.917           +3.918
fast hold   +0.080           +0.079
=========== ================ ================

The worst setup path is the base's, from the bound register of lane 1 to
the write data of its bank O. The sign-off figures are in
runs/signoff-eco1-3.rst.
