Integration notes
=================

``nlc_coder`` is one flat hard block. The chip carries twelve of them, one
for each focal-plane tap, and each is placed and powered like any other
macro. This note covers what the chip level needs from the block and what
the block expects of the chip.

Views
-----

``make final views`` writes the hand-off views into build/nlc_coder/ and
build/nlc_coder/views/:

============================== =================================================
view                           file
============================== =================================================
layout                         6_final.gds
abstract                       views/nlc_coder.lef
netlist                        views/nlc_coder.v (fill cells removed)
parasitics                     6_final.spef
constraints                    views/nlc_coder.sdc, and constraints/ by mode
timing models                  views/nlc_coder_slow_1p08V_125C.lib,
                               views/nlc_coder_typ_1p20V_25C.lib,
                               views/nlc_coder_fast_1p32V_m40C.lib
sky130 reference netlist       build/sky130/nlc_coder.v (``make sky130``)
============================== =================================================

Each timing model is written in a session with only its own corner loaded,
and without the input drivers of the block's constraints, so that no driver
delay is counted into its arcs. The models come from the extracted final
database and include the block's clock tree.

Placement at the chip level
---------------------------

The block has its pixel port and ``clk_core`` on the west edge, facing the
tap deserializer that abuts it, its downlink port and ``clk_dl`` on the east
edge, and the AHB-Lite port, ``sts_irq``, ``clk_fabric`` and the scan ports
on the south edge. Signal pins are on Metal2 and Metal3. The block's supply
pins are TopMetal1 stripes (VDD and VSS) across the whole block. TopMetal2
is free for the chip's own grid, which joins the block's TopMetal1 stripes
from above. The SRAMs' array supply is joined to VDD inside the block.
The layout has filler cells in its rows but no metal or active fill, so
the chip's fill step must cover the block too, and the density rules are
met and checked at the chip level.

The static IR drop limit of 3% per rail applies to the block and the chip
together, since their drops add. The block's own share is reported by the
sign-off run with the supply fed from its TopMetal1 stripes, and the chip's
grid must keep its own drop to what is left.

Clocks and resets
-----------------

=============== =========== ===================================================
port            frequency   note
=============== =========== ===================================================
``clk_core``    103 MHz     insertion at most 2.7 ns to every register and
                            SRAM clock pin, matched to the tap deserializer
``clk_fabric``  50 MHz      from the fabric's clock tree
``clk_dl``      80 MHz      from the downlink serializer
=============== =========== ===================================================

The three clocks are asynchronous to each other. Every crossing inside the
block is synchronized, so the chip needs no constraint between them. Port
budgets count from the mean clock arrival at the block's registers:
3.9 ns in and out at the pixel port, 5.6 ns at the downlink port and 10 ns
at the AHB-Lite port. The block's timing models state the resulting
setup, hold and clock-to-output at the pins.

``rst_core_n`` and ``rst_dl_n`` may assert at any time and are
synchronized inside. ``ahb_hresetn`` must be released on a ``clk_fabric``
edge, as the AHB-Lite bus does, because it is timed as a synchronous input.

Bring-up
--------

After power-up, software writes BOUNDS, BUDGET, THRESHOLD and RESTART, then
CTRL with ENABLE and APPLY set. The core initializes its context memories
(about 740 core cycles), discards the frame in progress through the next
``pix_eof``, and codes from the following frame on. After a core reset
alone the registers send the last applied settings again, so software
only needs to clear the sticky status bits.

Test
----

In shift mode, ``scan_en`` and ``scan_mode`` are 1 and all three clock
ports carry the same 25 MHz test clock. The eight chains are listed below.
Each stays inside one clock domain, so no lockup latch is needed.

======== ============ ==========
chain    clock        flip-flops
======== ============ ==========
0 to 5   clk_core     962 or 963
6        clk_fabric   166
7        clk_dl       146
======== ============ ==========

The SRAMs' built-in self-test pins are tied inactive inside the block.
