Clock tree: from the stock tree to the planned one
==================================================

Commit 8a9c103 for the RTL and placement (``make place``, 275 s), with
``flow/nlc_coder/cts.tcl`` uncommitted in the working tree. Every figure is
at the slow corner (1.08 V, 125 C) with parasitics estimated from the
placement; the insertion figures come from ``scripts/insertion_delay.tcl``.

The stock tree
--------------

The first ``cts.tcl`` built the tree with the tool's defaults apart from
the cluster size of 8. The insertion script read it as follows (placement
of commit 197a79a):

.. code-block:: text

   sinks                                        5639
   earliest                                    0.793 ns
   latest                                      4.105 ns
   mean                                        3.536 ns
   macro clock pins                            3.437 to 4.105 ns
   INSERTION FAIL: 5638 sinks later than 2.700 ns, the latest at 4.105 ns

Two causes showed in the trials. First, the tree builder takes the 88 clock
gates and the seven SRAM clock pins as one set of "macro" sinks, builds an
H-tree over them with clusters up to 1.6 mm wide, and then delays the
register tree to match, so the SRAMs were the latest sinks and every
register came in near 3.5 ns. Second, the H-tree's root stands at the middle
of the sinks, and nothing buffers the 1.5 mm from the ``clk_core`` pin on
the west edge to it. The path report of one trial shows the input driver
alone taking 2.3 ns:

.. code-block:: text

   Fanout  Cap    Slew   Delay   Time   Description
        9  0.905  0.598  2.308   2.308 ^ clk_core (in)
        1  0.017  0.163  0.706   3.014 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_16)

Trials
------

Each trial took the SRAM clock pins off ``clk_core`` before the tree and
used clusters of 8 for both the registers and the clock gates.

======= ================================================ ================ =============
trial   settings                                         registers (ns)   mean (ns)
======= ================================================ ================ =============
t1      buffers 200 um apart, clock wires on M4/M5       0.73 to 4.76     4.49
t2      t1 with ``-no_insertion_delay``                  0.56 to 5.47     4.82
t3      buffers 100 um apart, stock wire estimate        0.79 to 5.54     4.79
t4      buffers 300 um apart, buf_8 and buf_16 only      0.57 to 5.16     4.49
r1-r3   a buf_16 placed at the pin ahead of the tree     up to 44.8       15.0
r4      buffers 600 um apart                             0.73 to 4.44     3.78
t1 + R  t1, then ``repair_clock_nets``                   0.26 to 2.51     2.20
r4 + R  r4, then ``repair_clock_nets``                   0.47 to 2.46     2.07
======= ================================================ ================ =============

A root buffer placed at the pin ahead of the tree made the tree builder skip
the nets behind the clock gates, so that was dropped. Buffering the root
wire after the tree (``repair_clock_nets``, six buffers on one net) removed
the 2.3 ns. At 600 um the gated and ungated registers split into two groups
0.75 ns apart, while 200 um kept 93% of them within 0.25 ns, so 200 um was
kept.

The SRAM clock pins then go back on the ungated tree, each through a buffer
of its own fed from a tree net within 400 um. A first run with the SRAMs
0.8 ns ahead of the registers failed the banks' write data, which comes from
the context update at the end of the lane's loop:

.. code-block:: text

   lane[0].coder.bank_o.macro/A_DIN[18]   required 11.580  arrival 11.676  slack -0.096

The read paths had 0.8 ns or more to spare, so the lead was cut to 0.2 ns.

Result
------

After the tree, repair (setup, then hold with a 0.05 ns margin) and
legalization:

==================== ============== ==============
figure               stock tree     planned tree
==================== ============== ==============
insertion, latest    4.11 ns        3.10 ns (estimate, see below)
SRAM clock pins      3.44-4.11 ns   2.32-2.52 ns
setup WNS, slow      -0.227 ns      +0.109 ns
hold WNS, slow       not reported   +0.067 ns
hold WNS, fast       -0.305 ns      +0.051 ns
hold buffers         2,924          293
design area          2,700,287 um2  2,649,950 um2
==================== ============== ==============

The insertion script's first reading of ``4_cts.odb`` used the stock clock
wire estimate (2.5 ohm/um), four times the resistance of Metal4 and Metal5
where the clock nets are routed, and gave 0.73 to 3.10 ns (mean 2.63 ns,
1,806 sinks over 2.7 ns). The script now estimates clock wires on Metal4
and Metal5 as the flow does (0.66 to 2.49 ns, mean 1.92 ns). On the routed
and extracted database (route-1) it reads:

.. code-block:: text

   clk_core insertion delay, slow_1p08V_125C, extracted, 6_final.spef
   sinks                                        5781
   earliest                                    0.689 ns
   latest                                      2.095 ns
   mean                                        1.854 ns
   skew                                        1.406 ns
   macro clock pins                            1.458 to 1.838 ns
   pixel port registers                          110
     spread                                    0.177 ns
     farthest from the mean                    0.194 ns
   INSERTION PASS: latest 2.095 ns within 2.700 ns

Only one sink comes in under 1.0 ns (0.69 ns), so the 1.4 ns of skew is
that sink's and not the tree's.

The same script with a limit of 1.0 ns fails, as it must:

.. code-block:: text

   INSERTION_LIMIT=1.0 openroad -no_init -exit scripts/insertion_delay.tcl
   INSERTION FAIL: 5780 sinks later than 1.000 ns, the latest at 2.095 ns   (exit status 1)

Correction
----------

The earliest insertion figure above is the FIFO's ``B_CLK``, a ``clk_dl``
pin, which the insertion script of that commit counted among the
``clk_core`` sinks. The script was corrected at commit 7f3ffa5; on the
eco-2 database the earliest ``clk_core`` sink, the FIFO's ``A_CLK``, arrives
at 1.504 ns at the slow corner.
