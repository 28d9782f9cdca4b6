Insertion delay by kind of sink
===============================

``scripts/insertion_delay.tcl`` (commit 7f3ffa5) was run on the eco-2
database with its extraction at the slow corner's 1.12 times capacitance:
``INSERTION_SPEF=... openroad -no_init -exit -threads 4
scripts/insertion_delay.tcl`` (43 s). It now keeps only ``clk_core`` sinks.
The earliest figure of the earlier reports, 0.685 ns, was the FIFO's
``B_CLK``, a ``clk_dl`` pin that ``all_registers -clock clk_core`` also
returns. The script also found the four context banks' clock pins by cell,
which the old name lookup missed.

================== ====== ======== ========= ======== ==============
sinks              count  min (ns) mean (ns) max (ns) buffer levels
================== ====== ======== ========= ======== ==============
SRAM clock pins    7      1.504    1.772     1.887    8 to 12
clock gates (CLK)  88     1.181    1.269     1.400    6 to 7
gated registers    3,355  1.779    1.936     2.081    8 to 10
ungated registers  2,308  1.827    1.866     2.134    12 to 13
pixel-port regs    110    1.836    1.859     1.894    12
================== ====== ======== ========= ======== ==============

Over the 5,780 register and SRAM clock pins the range is 1.504 to 2.134 ns
(mean 1.907 ns) against the specification's 2.7 ns.

Which sinks are early, and why:

* The FIFO's ``A_CLK`` (1.504 ns) leads the mean by 0.40 ns, where the tree
  stage planned a 0.2 ns lead. Its lead buffer was hung on
  ``delaybuf_0_clk_core`` of the gate tree, 8 levels deep against 12 to 13
  for the registers.
* The line banks (1.680 and 1.710 ns) carry the planned 0.2 ns lead, from
  buffers one level above the register leaves.
* The context banks (1.872 to 1.887 ns) have no lead, as planned.
* Gated registers arrive by their gate's place in the tree. The earliest
  are the settings registers behind ``registers.held_gate`` (gate CLK at
  1.22 ns, registers at 1.779 ns). The packer's skid gates take CLK at
  1.36 ns and their registers arrive last among the gated ones, near
  2.08 ns. The tree builder balances gated against ungated branches only
  coarsely.
* The latest sinks (2.134 ns) are the FIFO write-side registers behind the
  repair buffer ``wire19600`` between two tree levels. Without that branch
  the ungated registers stay at or below about 1.9 ns.

Register-to-register skew at the slow corner, flip-flop clock pins only (no
gate or SRAM pins): the arrivals spread from 1.779 to 2.134 ns, 0.355 ns. On
timed pairs, from the worst path into each flip-flop input (capture minus
launch):

============================ ======= ============= =============
inputs                       check   most positive most negative
============================ ======= ============= =============
functional (D), 5,453        setup   +0.137 ns     -0.122 ns
functional (D), 5,453        hold    +0.146 ns     -0.124 ns
scan (SCD), 5,767            both    +0.183 ns     -0.184 ns
============================ ======= ============= =============

The worst register-to-register setup path (0.235 ns of slack) has 0.021 ns
of skew. ``report_clock_skew`` reads 1.19 ns for setup and 0.54 ns for hold,
because it counts uncertainty and the gate and macro pins.

The script was seen to fail with a limit below the figure
(``INSERTION_LIMIT=2.0``: 272 sinks later), with no SPEF, and with a SPEF
missing one clock net's parasitics. These figures are for the eco-2 trial
database; the release run reports its own.
