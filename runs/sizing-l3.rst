nlc_coder_l3 size and outline
=============================

``make DESIGN=nlc_coder_l3 synth`` at commit 76c073a: the frozen RTL at
``LANES`` = 3 under the wrapper ``nlc_coder_l3``, mapped at the slow corner
with the same script as ``nlc_coder``
(``build/nlc_coder_l3/reports/synth_summary.rpt``):

.. code-block:: text

   nlc_coder_l3, IHP SG13G2 synthesis, LANES 3, sg13g2_stdcell slow_1p08V_125C
   cells                                           48274
   SRAM macros                                         9
   standard cells                                  48265
   standard cells without ABC buffers              45051
     scan_flop                                      7198       457102 um2
     clock_gate                                       95         2930 um2
     buffer                                         3214        37146 um2
   standard-cell area (um2)                       839309
     without ABC buffers (um2)                    802162
   SRAM area (um2)                               2375736

=============================================== ============ ============
figure                                          cells        against
=============================================== ============ ============
requirements' estimate (three lanes)            32,000
first synthesis at three lanes (runs/sizing.rst) 43,947
frozen RTL at three lanes, no ABC buffers       45,051       +41% / +2.5%
frozen RTL at three lanes, with ABC buffers     48,265       limit 64,000
``nlc_coder`` (two lanes), no ABC buffers       34,298
=============================================== ============ ============

The third lane adds 10,753 cells and 159,199 um2. The sky130 reference
synthesis of the same RTL gives 32,919 cells with 34 SRAM instances.

Outline
-------

By ``nlc_coder``'s rule the cells without the mapping buffers grow by 32%
for the tie cells, the placement buffers, the tree and its hold repair, the
macros are added and the sum fills 54% of a 3:2 core:

.. code-block:: text

   (802,162 x 1.32 + 2,375,736) / 0.54 = 6,360,352 um2
   height sqrt(6,360,352 / 1.5) = 2,059.18 um -> 545 rows of 3.78 um = 2,060.10 um
   width 1.5 x 2,060.10 = 3,090.15 um -> 6,438 sites of 0.48 um = 3,090.24 um

The core is 3,090.24 x 2,060.10 um (6,366,203 um2, aspect 1.50005), and the
die adds 10.08 um at the sides and 11.34 um at the top and bottom (whole
sites and rows): 3,110.40 x 2,082.78 um, 6,478,279 um2.

Bands
-----

The macro rows take 2 x 336.46 + 385.37 = 1,058.29 um of the height, which
leaves 1,001.81 um. The units' synthesized areas with scan are 462,567 um2
for the lanes and the commit, 353,507 um2 for the shared channel and
23,220 um2 for the south strip. The south strip's share (27.7 um) is under
its 60 um floor, so it gets 60 um (60.48 on the row grid). The two channels
split the remaining 941.8 um in proportion, 533.9 um to the lane channel
and 407.9 um to the shared channel. Tier U's origin snaps to the row grid
(929.88 um), which leaves 532.94 um and 408.39 um. The three lane columns
of 784.48 um leave four gaps of 184.20 um, and the north tier's two line
banks and the FIFO (685.49 um) four gaps of 208.95 um.

The placed design stood at 51.7% of the core and the tree stage's at 54%
(``Design area 3416565 um^2 54% utilization``).
