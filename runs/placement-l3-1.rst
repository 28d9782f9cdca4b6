nlc_coder_l3 placement in lane regions
======================================

The derivative's first placements, from the floorplan of commit 76c073a
(``flow/nlc_coder_l3``), each in a scratch folder with 4 threads, and the
adopted one again in ``build/nlc_coder_l3`` with 12 threads (same result).
Setup is at the slow corner with the placement estimate and ideal clocks,
as ``reports/place.slack.rpt`` gives it. ``nlc_coder`` read -0.303 ns at the
same stage, which is the bar for accepting a placement.

Each lane's region is as wide as its banks (784.5 um) and runs between the
pin keep-outs of its bank O below and its bank E above (492.9 um). The
registers and macros of ``core.lane[k]`` belong to lane k by name. A gate
joins the lane when every register and macro pin that it feeds belongs to
it (synthesis names gates by number). That gives each region about 10,700
cells and 142,000 um2, 37% of its area.

What the placer did
-------------------

The first run put each lane's cells evenly over its whole region, and its
loop nets grew to 0.1 to 0.24 pF behind chains of ``sg13g2_buf_1``:

.. code-block:: text

   [INFO GPL-0015] Region area:                386701.571 um^2
   [INFO GPL-0017] Fixed instances area:       170807.616 um^2
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density 0.7500.

No fixed cell lies in a region. The placer counts every placement blockage
of the core, here the nine macros' pin-edge keep-outs, as fixed area in each
region, whatever the region's size (we saw the same 170,807 um2 for boxes of
45,000 to 387,000 um2, and 0 with the keep-outs removed). It then raises the
region's density to 0.75 and spreads its cells uniformly. The keep-outs are
now taken off for global placement and put back before legalization. The
regions themselves keep the lanes' cells out of their own banks' keep-outs.

Trials
------

==== ====================================================== ============ ============ ========
run  placement                                              WNS (ns)     TNS (ns)     failing
==== ====================================================== ============ ============ ========
1    whole lane in its region, keep-outs in place           -5.182       -811.7       515
T1   run 1, stages 4 to 6 left out of the regions           -7.045       -1389.0      650
T2   run 1, registers only in the regions                   -5.680       -930.0       526
T3   whole lane, keep-outs lifted during global placement   **-1.363**   -97.1        215
T4   T3 at a density of 0.70                                -1.751       -101.0       201
T5   T3 with the lane channel cut to 431 um                 -2.802       -286.7       295
T6   T3 with heavier timing-driven net weights              -1.363       -97.1        215
T7   T3 without the context banks' read registers moved     -1.377       -98.2        216
T8   no regions (the flow of ``nlc_coder``)                  -0.493       -8.4         65
T9   regions for the first pass only, then incremental      -5.682       -1765.8      915
T10  T3 without routability-driven placement                -1.363       -97.1        215
T11  T3 at a density of 0.50                                -2.437       -284.8       389
T12  T3, placer buffers moved into their lane (see below)   -1.417       -73.8        177
==== ====================================================== ============ ============ ========

In T1 and T2 the gates left out of the regions were pushed outside them
(to the column gaps and the core's east edge), and the loop paths zigzagged
between the lane and those gates. T6 and T10 gave T3's result to the last
digit, so neither the timing-driven weights nor the routability mode moved
the region cells. T8 packs the lanes' logic west of the middle, with lane
2's loop about 1 mm from its banks, as the plan expected.

T3 was adopted. Its 215 failing endpoints all lie in the lanes, and 198 of
them start at a lane's bound register (``bias_divide.divisor``, the NEAR
bits), which fans out to the whole lane and reaches the banks' ``A_DIN``
(95 endpoints), ``run_index_out``, ``run_count``, ``predictor_s1`` and
``quotient_s2``. The rest start at ``phase_s2`` and ``predict_a_s1``. The
worst path:

.. code-block:: text

   core.lane[0].coder.bias_divide.divisor[1]_reg/Q  cap 0.056  0.525
   place21570/X (sg13g2_buf_8)                       cap 0.293  0.283   x 1090 um, outside the region
   _43344_/Y (sg13g2_nor2_2)                         cap 0.152  0.735
   _49227_/Y (sg13g2_nand3_1)                        cap 0.082  0.940   y 571 um
   core.lane[0].coder.bank_e.macro/A_DIN[21]                   11.443  y 921 um
   slack (VIOLATED)                                           -1.363

The lane's logic sits near the middle of the channel, about 250 um from
each bank's pin row, and the bound's buffer tree spans the lane. The wire
capacitance of the macro pin nets (estimated, fF, largest and mean):

========================= ======= ========= ========= =========
macro                     A_DOUT  A_DIN     A_ADDR    A_MEN
========================= ======= ========= ========= =========
lane 0 bank E             7 / 4   199 / 34  98 / 15   10
lane 0 bank O             7 / 4   117 / 17  122 / 101 106
lane 1 bank E             8 / 4   109 / 34  45 / 13   5
lane 1 bank O             8 / 4   51 / 14   121 / 89  102
lane 2 bank E             8 / 4   95 / 31   69 / 12   6
lane 2 bank O             7 / 4   47 / 10   158 / 95  98
line bank A               9 / 5   81 / 18   33 / 13   35
line bank B               9 / 5   58 / 21   70 / 47   19
FIFO (port A)             13 / 9  89 / 50   45 / 28   9
========================= ======= ========= ========= =========

The read nets stay under 14 fF, since every read register sits under its
pin. Bank O's address and enable nets average about 100 fF, because stage 0
sits nearer bank E.

After the tree
--------------

On T3 the tree stage (runs/cts-l3-1.rst) repaired setup to +0.211 ns at the
slow corner, against +0.320 ns for ``nlc_coder`` at the same stage, with
hold at +0.299 ns (slow) and +0.146 ns (fast) and 2,231 hold buffers. Global
routing then found no overflow (15.8% of the resources used, Metal2 29.9%
and Metal3 32.6% at most), and read -0.645 ns of setup against
``nlc_coder``'s -0.780 ns at that stage.

T12 was run later, at commit 7318e21 with 3 threads. After the
timing-driven global placement, each buffer that the placer's resizer had
added (4,618 of them, all outside the regions) and whose cells all belong
to one lane, directly or through such buffers, was moved to the middle of
its pins inside that lane's region: 2,182 buffers moved. TNS fell from
-97.1 to -73.8 ns and the failing endpoints from 215 to 177, but the worst
path got 0.054 ns worse. It is the same path from lane 0's bound register
to bank E's ``A_DIN[21]``, 45 cells deep, whose last gate
(``sg13g2_nand3_1``, 0.94 ns into 82 fF) drives the pin net from the
middle of the region. The buffer move does not shorten it, so T12 was not
adopted.

Picture
-------

.. figure:: nlc_coder_l3_place.png

   The adopted placement T3 (``build/nlc_coder_l3/3_place.def``). Blue:
   the nine SRAM macros, each lane's bank O in the bottom tier and bank E in
   the middle tier, the line banks and the FIFO in the top tier. Orange:
   scan flip-flops. Grey: other logic cells. Green: buffers and inverters.
   Each lane's logic fills the channel between its two banks, and the
   shared units sit in the channel under the top tier.

Decision
--------

The placement does not meet the bar: -1.363 ns against -0.303 ns. It was
taken on to routing because the tree stage's repair brings it to +0.211 ns,
which sign-off has to confirm, and none of the eleven variants came closer
with the lanes in their columns. The next things to try are a placement
that holds the bound registers' fanout trees inside the lane (the repair
buffers are free and landed outside the region), and a timing repair at
placement, which ``nlc_coder``'s flow does not run there.
