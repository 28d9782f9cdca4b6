Tree, routing and final database, second pass
=============================================

Commit 92a83f8, the flow as committed, at 8 threads (``make gds``). The RTL
and the outline are those of the freeze (8a9c103). This pass takes up what
signoff-1 found on route-1's database.

============= ========
stage         time
============= ========
4_cts         144 s
5_route       4,693 s
6_final       64 s
6_gds         13 s
============= ========

Clock tree
----------

Three steps were added after the tree builder, each for a sign-off miss:

.. code-block:: text

   lane\[0\].coder.bank_o.macro/A_CLK fed from clknet_6_12__leaf_clk_core_regs, lead 0.00 ns
   line_buffer.bank_a.macro/A_CLK fed from clknet_5_10_0_clk_core_regs, lead 0.20 ns
   17 registers moved off trunk nets
   clknet_0_clk_fabric_regs split behind 2 buffers

The context banks are now clocked without a lead (1.824 to 1.838 ns against
a register mean of 1.853 ns, from ``scripts/insertion_delay.tcl``), the 17
registers that the tree builder had left on nets between tree levels have
leaf buffers of their own, and the six tree roots that drove 16 buffers are
split into two groups of eight.

The first try of the hold repair at 0.15 ns used 881 buffers and took the
worst setup slack from 0.406 ns to 0.000 ns. Its worst path ended at lane 0
bank O ``A_DIN[30]``, with a 0.667 ns delay cell placed after the point where
the lane's update and the commit copy join. With ``-setup_margin 0.3`` the
repair placed 1,455 buffers on the short branches instead:

============================ ============ ============
after the tree stage         hold 0.05 ns hold 0.15 ns
============================ ============ ============
setup WNS, slow              0.235 ns     0.361 ns
hold WNS, slow / fast        0.082 / 0.048 0.248 / 0.148
============================ ============ ============

(The first column is the same stage with the old hold margin, run earlier in
this pass and stopped at routing.)

Routing
-------

Global route read setup -0.659 ns and hold -0.021 ns (slow) and -0.002 ns
(fast), against -0.547 ns and -0.055 ns on route-1, with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          286638         78417           27.36%             0 /  0 /  0
   Metal3          503738        150340           29.84%             0 /  0 /  0
   Metal4          709267         54151            7.63%             0 /  0 /  0
   Metal5         1114484        107995            9.69%             0 /  0 /  0
   TopMetal1         187680          2301            1.23%             0 /  0 /  0
   Total          2801807        393204           14.03%             0 /  0 /  0

The electrical repair on the global-route estimate, with 20% margins, found
12 slew and 34 capacitance misses and fixed them with 35 buffers and 4
resized cells. A hold repair at this point was tried first and had not
finished its first iteration after 9 minutes, both inside and outside an
incremental global route, so hold stays with the tree stage.

The antenna repair at global route inserted 40 diodes and 91 jumpers. The
detailed route took five passes (14,282, 1,898, 1,441, 28 and 0
violations). Its antenna check then found 8 nets, and two further rounds of
diodes and routing (17 diodes, then 1) ended with none. Each round cost
about 8 minutes of routing, which is why the stage took 78 minutes where
route-1's took 40.

Final database
--------------

The flow's own extraction, read at both corners:

.. code-block:: text

   corner   check    WNS (ns)     TNS (ns)
   slow     setup       0.446        0.000
   slow     hold        0.081        0.000
   fast     setup       3.802        0.000
   fast     hold        0.027        0.000

The design area is 2,672,926 um² (53% of the core), up from 2,650,355 um² on
route-1 by the hold buffers. Insertion delay to ``clk_core`` sinks is 0.685
to 2.073 ns (cap 2.7 ns), and the 110 pixel-port registers arrive within
0.058 ns of each other.

Correction
----------

The earliest insertion figure above is the FIFO's ``B_CLK``, a ``clk_dl``
pin, which the insertion script of that commit counted among the
``clk_core`` sinks. The script was corrected at commit 7f3ffa5; on the
eco-2 database the earliest ``clk_core`` sink, the FIFO's ``A_CLK``, arrives
at 1.504 ns at the slow corner.
