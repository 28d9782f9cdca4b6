Placement in unit fences
========================

In route-2's placement the logic of both lanes sat in a column between the
two lane columns at a global density of 0.60, the east half of the lane
channel and the south strip stayed nearly empty, and line bank B's capture
registers sat up to 300 um west of their read pins. We tried to place each
unit in the band that its data flow gives it, with fences from the database
(commit 06681e6, ``flow/nlc_coder/regions.tcl``):

* each lane in its half of the lane channel, from the middle of the gap
  between the lanes to the core's edge, between its bank O and bank E;
* the input stage, line buffer, rate controller, packer and FIFO in the
  shared channel;
* the AHB slave and registers in the south strip.

Registers and macros were assigned by name, and a gate joined a unit when
every register and macro pin that it feeds belongs to that unit (a backward
walk from each unit's register and macro inputs, 6.7 s). That gave 10,745
and 10,813 cells to the two lanes, 16,840 to the shared channel, 621 to the
south strip and left 1,379 in no fence. The fences held only during global
placement. The line banks' 96 read capture registers were then moved under
their pins, ahead of legalization.

What the tool did
-----------------

With exclusive fences, the resizer inside timing-driven placement stopped
on the register strip's reset net, which crosses every fence:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin _29285_/Y: wire step options empty

Inclusive fences stopped the same way. Without timing-driven placement the
run finished. With timing-driven placement and the nets of more than 64 pins
kept out of its resizer, it finished too. Lane fences as wide as the banks
(784 um) did not fit their cells at the target density once the pin-edge
keep-outs were taken off:

.. code-block:: text

   [ERROR GPL-0301] Utilization 121.583 % exceeds 100%.

Results
-------

Setup at the slow corner with 1.12 times the wire capacitance, ideal clocks
at placement and propagated after the tree stage's repair (commit 06681e6
and its variants, 4 threads, scratch folders):

================================= ================ =================
placement                         at placement     after the tree
================================= ================ =================
fences, not timing-driven         -7.015 ns        not run
fences, timing-driven             -2.000 ns        -0.835 ns (-2.322
                                                   before repair)
fences as wide as the banks       GPL-0301         not run
no fences, timing-driven          -0.303 ns        +0.319 ns
================================= ================ =================

The picture of the fenced placement shows why. Each lane spread along its
whole fence, 1,369 um wide, and its logic drifted to the far ends (lane 0 to
the west edge, lane 1 to the east edge), so the divisor and predictor
broadcasts inside a lane became nets of 0.16 to 0.19 pF behind chains of
weak fanout buffers. The worst path ran from
``lane[0].coder.bias_divide.divisor[1]_reg`` to ``quotient_s2[5]_reg``
through three of them (1.0 ns of slew each). In route-2's placement the
lane logic is compact, so the same paths are short.

Decision
--------

The fences were removed (commit f6bbaf4). The read capture registers of the
line banks stay under their pins, which is the cause of the capacitance
misses, and the flow keeps the nets of more than 64 pins out of
timing-driven placement, which is how the placement without fences was
measured. A fence narrower than half the channel but wider than a bank, or
a density for each band, was not tried.
