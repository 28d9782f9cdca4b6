Port from sky130 to IHP SG13G2
==============================

The coder was first built in sky130 and is now closed in IHP SG13G2. One
functional RTL (``rtl/*.v``) serves both kits. Only the bodies of the memory
and clock-gate wrappers differ: ``rtl/ihp/`` holds those of the block, and
``rtl/sky130/`` those of the sky130 reference synthesis, which is never
placed. No constraint or floorplan carries over from sky130.

Memories and clock gates
------------------------

In sky130, ``nlc_sram_sp1024x64`` is built from four 512x32 macros, two wide
and two deep. Port 0 of each macro only writes and port 1 only reads. The
read port drives new data after every edge of its clock, so each deep half
gets a read clock gated with its own read, and the data then holds until the
next read as the wrapper promises. The IHP macro holds ``A_DOUT`` by itself
while ``A_REN`` is low, so these gates have no IHP counterpart.
``nlc_sram_tp1024x32`` is two macros deep, port 0 on the write clock and
port 1 on the gated read clock, in the same way.

``nlc_clock_gate`` is the kit's scan clock gate, with the test enable on
``scan_en``.

The table lists every memory and clock-gating cell of both kits, with counts
for ``nlc_coder`` as built, with two lanes. A row whose cell is ``-`` has no
counterpart in that kit. The same table is read by the check below
(``flow/port_table.tsv``). The three-lane derivative ``nlc_coder_l3`` has
the same rows with its own counts (six context banks and their read gates,
twelve lane clock gates, eight line-buffer gates), in
``flow/nlc_coder_l3/port_table.tsv``.

.. csv-table:: Port table
   :file: ../flow/port_table.tsv
   :delim: tab
   :header-rows: 1

Port check
----------

``scripts/check_port_table.py`` holds the IHP netlist, and optionally the
sky130 reference netlist, to the table. It walks each netlist's hierarchy
from ``nlc_coder`` and sorts every leaf instance:

* a cell that the table names for that kit is counted;
* a standard cell of the kit passes, unless its Liberty marks it as an
  integrated clock gate, which fails;
* a cell of the other kit fails (any name beginning ``sky130_`` in the IHP
  netlist, ``sg13g2_`` or ``RM_IHPSG13_`` in the sky130 netlist);
* any other cell fails as unmapped.

The count of each cell must then equal the sum, over the rows that name it,
of wrapper instances times cells per wrapper. The check also fails when a
cell of the table does not exist in the kit, or when a file, a kit library
or a statement of the netlist can't be read.

==================================== ==========================================
target                               what it runs
==================================== ==========================================
``make check-port-table``            the check on ``IHP_NETLIST`` and the
                                     sky130 reference netlist
``make check-port-table-negative``   the check on four copies of
                                     ``IHP_NETLIST`` in
                                     ``build/checks/port_table``, each with
                                     one fault: an added sky130 inverter, a
                                     sky130 SRAM in place of a context bank,
                                     the FIFO macro removed, and
                                     ``sg13g2_lgcp_1`` in place of a scan
                                     clock gate. It passes only when the
                                     unmodified netlist passes and every copy
                                     fails for its own reason.
==================================== ==========================================

sky130 reference synthesis
--------------------------

``make sky130`` runs ``flow/sky130/synth.tcl`` in Yosys. It maps the
functional RTL with the sky130 wrapper bodies, at the top's own ``LANES``, onto
``sky130_fd_sc_hd`` at ss_100C_1v60, with the SRAMs as black boxes from
their Liberty, which exists only at the typical corner. The units are
synthesized apart and flattened after mapping, so that the lanes keep their
own input registers. No scan is inserted. The reports go to ``build/sky130``
(``summary.rpt``, ``synth_stat.rpt``, ``units.rpt``), and the netlist to
``build/sky130/nlc_coder.v``.

``make sky130-workload`` runs the testbench's sustained workload on that
netlist (``scripts/sky130_workload``) in Verilator, as on the IHP netlist,
and passes when the run's last line is ``BENCH PASS``. The cells are
behavioral models that Yosys writes from the kit's Liberty, and the scan
clock gates get a latch model of their own. We don't use the kit's Verilog
models there, because Verilator evaluates their flip-flop UDPs while the
clock is high, so in a two-flop shift register the second flop takes the new
value of the first. The SRAM is the kit's behavioral model, whose read data
comes 3 ns after the falling edge of the read clock.

``make sky130-bench`` (``scripts/sky130_bench``) builds the testbench on the
RTL with the sky130 wrappers, the same SRAM model and the same clock gate
model, and runs ``test=downlink`` there. That run holds ``clk_dl`` high
just after a FIFO read and also runs it at 11.7 MHz. The kit's macro reads
its array on the falling edge, so a slow or stopped read clock must not let
the writer replace the word being read. The build takes about 25 s and the
run about 7 s. A missing tool, kit file or design file fails the target.
