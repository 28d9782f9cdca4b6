Placement: timing-driven, with estimated parasitics
===================================================

Commit 230638d, two lanes, ``make place`` at 4 threads.

The first placement of the full design placed without timing and ran
``repair_design`` before any parasitics were estimated. The repair then
built long chains of ``sg13g2_buf_1`` on high-fanout nets, and the slow
corner read:

.. code-block:: text

   clock          WNS (ns)     TNS (ns)    failing
   clk_core        -10.012    -4584.294        955

The paths were not the lane loop but the broadcast and control nets, each
through tens of minimum buffers. We set the wire parasitics from the
platform's layer values before the first repair and made global placement
timing-driven, so that repair sees real loads and the placer pulls the
critical cells together. The next run gave:

.. code-block:: text

   clock          WNS (ns)     TNS (ns)    failing
   clk_core         -0.369       -4.763         39
   clk_dl            3.220        0.000          0
   clk_fabric        6.533        0.000          0

=================== ========== ==========
figure              before     after
=================== ========== ==========
clk_core WNS (ns)   -10.012    -0.369
clk_core TNS (ns)   -4584.3    -4.763
failing endpoints   955        39
=================== ========== ==========

All 39 remaining endpoints were in the lanes: stage 0 to stage 1 (about 40
logic levels from ``first_s0``), stage N to stage 0 and stage 1 to
stage 2. They were shortened in the RTL (commit 8a9c103). A global route of
this placement showed no overflow at 12% usage. The picture showed both
lanes' logic crowding into the middle column gap and the east lane channel
nearly empty.
