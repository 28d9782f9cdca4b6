Sizing: the number of lanes
===========================

The first synthesis of the complete RTL (commit a3f68fb, ``make synth`` with
the IHP slow Liberty and the delay ABC script, scan flops and the RTL's clock
gates in) was made at ``LANES`` = 3, as planned. The count was far above the
planned 32,000 cells:

======== ================== ================== ============ ==========
LANES    cells, no ABC      cells with ABC     flip-flops   SRAMs
         buffers            buffers
======== ================== ================== ============ ==========
3        43,947             47,114             6,979        9
2        33,658             36,087             5,943        7
======== ================== ================== ============ ==========

One lane costs about 10,000 cells (lane 2 alone mapped to 10,047 cells with
786 flip-flops), so two lanes come nearest the planned size and ``LANES`` is
2. The two-lane figure is from commit 230638d (``build/nlc_coder/reports/
synth_summary.rpt``):

.. code-block:: text

   nlc_coder, IHP SG13G2 synthesis, LANES 2, sg13g2_stdcell slow_1p08V_125C
   cells                                           36094
   SRAM macros                                         7
   standard cells without ABC buffers              33658
     scan_flop                                      5943       377404 um2
     clock_gate                                       90         2776 um2
   standard-cell area (um2)                       652124
     without ABC buffers (um2)                    625557
   SRAM area (um2)                               1847844

The shared part is larger than the plan expected. The packer's 64-word skid
buffer alone holds 2,048 of the flip-flops, because the admission reserve
(41 words) must cover every code still in flight at 48 bits.

Throughput does not change with the number of lanes, and the testbench's
workload run gives line_cycles 2,816 and stall_cycles 0 at two lanes.
