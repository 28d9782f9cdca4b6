nlc_coder_l3 clock tree: fewer and stronger levels
==================================================

Trials of the tree stage (``flow/nlc_coder_l3/cts.tcl`` of commit 76c073a
and its variants) on the adopted placement T3 (runs/placement-l3-1.rst),
each in a scratch folder with 3 or 4 threads, and the chosen one again in
``build/nlc_coder_l3`` with 12 threads. The insertion estimate is the
latest ``clk_core`` arrival on the placed database with the clock wires
estimated on Metal4 and Metal5, after the tree and the SRAM clock pins are
built and before any repair. The flow stops there above 2.5 ns.

The plan expected ``nlc_coder``'s tree to give about 2.6 ns here. Trial C2
builds that tree on the three-lane placement and reads 2.57 ns. Its path to
the latest sink passes 20 buffers, nearly all ``sg13g2_buf_16`` at
0.10 to 0.13 ns each with loads under 0.1 pF, so the wire costs little and
the count of levels sets the delay:

.. code-block:: text

        1    0.072    0.048    0.117    9.848 ^ clock_trunk_buffer_0/X (sg13g2_buf_16)
        1    0.072    0.048    0.122    9.970 ^ clock_trunk_buffer_1/X (sg13g2_buf_16)
   ...
        1    0.038    0.037    0.108   10.689 ^ clkbuf_1_1_0_clk_core_regs/X (sg13g2_buf_16)
        1    0.052    0.041    0.107   10.795 ^ clkbuf_1_1_1_clk_core_regs/X (sg13g2_buf_16)
        2    0.076    0.049    0.117   10.913 ^ clkbuf_1_1_2_clk_core_regs/X (sg13g2_buf_16)

(trial C1, whose trunk has five buffers 460 um apart and whose tree has
buffers 200 um apart, so each branch repeats three times between levels.)

======= ==================================================== ========== ========= ========= ========== =======
trial   tree                                                 estimate   setup     hold      hold,      hold
                                                             (ns)       slow      slow      fast       buffers
======= ==================================================== ========== ========= ========= ========== =======
C2      ``nlc_coder``'s: buf_4 to buf_16 200 um apart,       2.566      +0.130    +0.242    +0.134     2,242
        the tool's repair of the root wire
C1      buf_8 and buf_16 200 um apart, rule on the upper     2.664      +0.135    +0.242    +0.147     2,216
        half, trunk of buf_16 every 500 um
C4      as C1, 400 um apart, trunk every 800 um              2.202      -0.053    +0.230    +0.149     2,111
C3      as C1, 600 um apart, trunk every 1,000 um            **2.066**  +0.211    +0.299    +0.146     2,231
======= ==================================================== ========== ========= ========= ========== =======

Setup and hold are the tree stage's own figures after its repair, with the
placement estimate. C3 was adopted. Its path to the latest sink has 12
buffers: the trunk's two, one delay buffer of the tool, eight tree levels
and a leaf buffer. It saves 0.50 ns against C2.

.. code-block:: text

   clk_core trunk: 2 buffers over 1712 um to the root at (1117, 1090)
   insertion estimate 2.066 ns at core.output_fifo.pointer_sync[4].read_to_write.q_reg/CLK

The insertion script on the tree stage's database (estimated wires, after
the repair) reads, by kind of sink:

===================== ====== ========= ======== ========
sinks                 count  earliest  mean     latest
===================== ====== ========= ======== ========
SRAM clock pins       9      1.746     1.830    2.040
clock gates           93     0.856     1.157    1.298
gated registers       3,606  1.586     1.756    1.890
ungated registers     3,167  1.737     1.800    2.073
pixel port registers  110    1.777     1.803    1.824
===================== ====== ========= ======== ========

The latest sinks are the FIFO's write-side pointer synchronizers, which the
tree builder hung on a net between two tree levels and which then got a
leaf buffer of their own. The context banks get no lead. The figures after
routing are in the routed database's record.

Not done: the trunk's wires on the upper layers are only estimated as
Metal4 and Metal5 here, and the non-default rule is not in the estimate.
