nlc_coder_l3 route-2: the base of release 2.1, with spare groups
================================================================

``make DESIGN=nlc_coder_l3 gds`` at commit eb80b1d (flow of that commit,
``flow/nlc_coder_l3/spares.tcl`` new), in ``build/nlc_coder_l3`` with 12
threads, and again from the timing ECO at commit 9c43121 after the shift
hold miss described at the end. Synthesis ran again because its script now takes FLOW_SETUP, and
gave the same netlist (48,274 cells), so the floorplan was kept and the
build started at placement. Placement, tree, route, timing ECO and final
stage took 288, 380, 2,963, 1,814 and 128 s.

Spare groups
------------

After global placement a group goes into every 250 um tile of the core that
holds 40 or more logic cells, at the logic cell nearest the tile's centre of
logic. The south band (below the top of the bank O row) holds the fabric
registers and the core side of the crossings in the column gap between lane
0 and lane 1, about 180 x 400 um, where a 250 um grid gives two groups, so
the band's grid is 125 um with a threshold of 10 cells. The spare report
(``scripts/spare_report.py``) on the final database:

.. code-block:: text

   1065 cells in 71 groups, 17519.8 um2

   kind                   clock        count   used   free
   sg13g2_a21oi_1         -               71      0     71
   sg13g2_buf_4           -               71      0     71
   sg13g2_inv_1           -              142      0    142
   sg13g2_mux2_1          -               71      0     71
   sg13g2_nand2_1         -              142      0    142
   sg13g2_nor2_1          -              142      0    142
   sg13g2_o21ai_1         -               71      0     71
   sg13g2_sdfrbpq_1       clk_core       123      0    123
   sg13g2_sdfrbpq_1       clk_dl           6      0      6
   sg13g2_sdfrbpq_1       clk_fabric      13      0     13
   sg13g2_tiehi           -               71      0     71
   sg13g2_tielo           -               71      0     71
   sg13g2_xor2_1          -               71      0     71

   logic                        registers    nearest group      um  groups near
   STATUS and IRQ registers            13    spare_s07_r00    14.4            5
   status crossing held set            44    spare_s07_r00    10.4            8
   rate controller choice               8    spare_c04_r02    42.4            1

Thirteen groups lie in the south band, each with one ``clk_core`` and one
``clk_fabric`` flop. Of the 58 others, three at the east end of the shared
channel take ``clk_dl`` from the FIFO's read side and the rest ``clk_core``.
Every spare flop sits in a chain of its own clock: the chains went from
7,198 to 7,340 flops. The spares add 17,520 um2 (1.6% of the cell area
after routing). The placed and routed pictures (runs/nlc_coder_l3_place.png,
runs/nlc_coder_l3_route.png) draw the spares in red, 8 um larger than they
are.

The spare check ran after each stage and passed on each database:

.. code-block:: text

   check_spares: PASS: 1065 spares in 3_place.odb, unmoved since detailed placement
   check_spares: PASS: 1065 spares in 4_cts.odb, unmoved since detailed placement
   check_spares: PASS: 1065 spares in 5_route.odb, unmoved since detailed placement
   check_spares: PASS: 1065 spares in 5_eco.odb, unmoved since detailed placement
   check_spares: PASS: 1065 spares in 6_final.odb, unmoved since detailed placement

The first placement attempt stopped at check_supplies with 1,846 supply
pins open, because global_connect skips a don't-touch cell. The spares are
now joined to the supplies before they turn don't-touch.

Against release 2.0
-------------------

Release 2.0's database is route-l3-1 after its timing ECO (runs/route-l3-1.rst,
runs/signoff-l3-2.rst). Slack in ns at the slow corner for setup and the
fast corner for hold, on the flow's own estimates and extraction.

======================================== ================== ==================
figure                                   release 2.0        release 2.1 base
======================================== ================== ==================
placement, setup (D2's bar -0.303)       -1.363             -1.369 (missed)
placement, insertion estimate            2.066              2.154
tree stage, setup / hold fast            +0.211 / +0.146    +0.140 / +0.146
global route, setup / hold fast          -0.645 / -0.160    -0.707 / -0.009
routed, before the timing ECO            +0.179 / -0.041    +0.314 / +0.008
final, setup / hold fast                 +0.212 / +0.094    +0.301 / +0.090
design area after routing (um2)          3,418,611          3,438,799
utilization                              53.7%              54%
insertion, registers and SRAM pins       1.657 to 2.273     1.688 to 2.176
  mean                                   1.848              1.931
======================================== ================== ==================

The placement still misses D2's bar, on the same kind of path as in release
2.0. Global routing had no overflow on any layer (Metal2 29.1%, Metal3
31.8%). The detailed route reached no violation, two antenna rounds left no
net over the ratio, and the timing ECO rerouted 190 nets and routed the 325
nets under a non-default rule again on their guides (515 in all).
Insertion by kind of sink, slow corner, extracted:

.. code-block:: text

   sinks by kind                 count      min     mean      max   levels
   SRAM clock pins                   9    1.834    1.961    2.141    10-12
   clock gates                      93    0.942    1.271    1.492     4-7
   gated registers                3606    1.688    1.888    2.091     7-9
   ungated registers              3290    1.907    1.976    2.176    11-12
   pixel port registers            110    1.943    1.965    2.012    11-11

Hold in shift mode at the head of chain 0
-----------------------------------------

The first build's final database was put through the sign-off command's
bench, size, placement, slack, exceptions and power checks, to record its
figures, and slack failed:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.083956 ns (at least 0), scan_in[0] to spare_s01_r00_flop_a/SCD
   fail hold/shift/fast_1p32V_m40C: -0.078047 ns (at least 0), scan_in[0] to spare_s01_r00_flop_a/SCD

The chains are stitched by location, and chain 0 now began on the spare
group beside the scan pins at the south-west corner. Its SCD pin is reached
from ``scan_in[0]`` through the port buffer alone, against the clock's full
insertion, and the timing ECO repairs hold with the functional constraints
only. The timing ECO now puts an ``sg13g2_dlygate4sd3_1`` in front of the
SCD pin of every chain head (eight cells) and legalizes them with its own
repairs. make reran the ECO and final stages only. The same checks then
passed, with shift hold +0.306 ns slow and +0.090 ns fast, where release
2.0 had +0.041 ns fast. The figures above are from this second build.

The sign-off of this database is signoff-l3-4 (runs/signoff-l3-4.rst).
