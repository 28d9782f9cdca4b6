Sign-off run on the second routed database
==========================================

``make signoff`` at commit 92a83f8 on route-2's database, built by ``make
gds`` from that commit: ``signoff run signoff/nlc_coder.toml -j 8 --out
build/signoff/nlc_coder --record`` with the project's own checks beside it.
It reached every check in both modes and ended with

.. code-block:: text

   SIGNOFF FAIL nlc_coder (not signed off): 25 passed; failed: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The signoff/pending file of that commit still held signoff-1's rows. Four of
them (antenna, setup, fanout, clock slew) had nothing left under them, which
the command counts as a failure of its own, so the verdict is FAIL rather
than OPEN. What actually failed is one hold endpoint, slew at 10 pins and
capacitance at 13 line-bank read pins.

Results
-------

The project's own checks:

=================== ======== ================================================
check               result   figure
=================== ======== ================================================
insertion delay     PASS     0.685 to 2.073 ns, limit 2.7 ns (extracted)
placement check     PASS     8 of 8, on ``3_place.odb``
reset simulation    PASS     on ``6_final.v``
port table          PASS     unmapped 0, other-kit cells 0
sky130 workload     PASS     stall_cycles 0
scan flush          PASS     8 chains, 6,085 scan flops, 142 s
=================== ======== ================================================

The sign-off command:

=========== ======== =========================================================
check       result   figure or first item
=========== ======== =========================================================
lock        PASS
design      PASS     14 of 14
size        PASS
structure   PASS     5 constant outputs and 13 unread inputs, all listed
bench       PASS     15 of 15, line_cycles 2,816, stall_cycles 0
placement   PASS     3 of 3
equiv       PASS     compared with scan_en = 0, scan_mode = 0
grid        PASS     7 of 7
crossings   PASS     7 of 7
antenna     FAIL     no net over the ratio; only the stale pending row
coverage    PASS     lines 99.9%, branches 99.7%
parasitics  PASS
electrical  FAIL     slew 10 pins at slow (the FIFO's ``A_ADDR[0]`` 0.756 ns
                     against 0.595, ``place16243/A`` 2.585 ns against
                     2.507); capacitance 13 pins at slow, 2 at typical, 1 at
                     fast (line bank B ``A_DOUT[12]`` 81.6, 73.3 and
                     65.1 fF against 64); fanout clean, stale row
slack       FAIL     setup +0.058 ns (slow); hold -0.000447 ns at fast in
                     both modes, 1 endpoint (lane 1 bank E ``A_DIN[30]``
                     from ``c_old_s3[5]_reg``); stale setup row
corners     PASS     12 of 12
macros      PASS     11 of 11
clocks      FAIL     clock slew 45.6 ps; only the stale pending row
constrained PASS     19 of 19
exceptions  PASS     3 of 3
sdc         PASS     22 of 22
gatesim     PASS     20 of 20
power       PASS     69.4 mW on the workload
routing     PASS     0 router violations
mutants     PASS     86.7% and 85.0% of the draws caught, 7 survivors
ir          PASS     0.105% (1.26 mV), fed at the TopMetal1 pins
lvs         PASS     11 of 11, SRAMs as black boxes
rtl         PASS     7 of 7
drc         PASS     every table, 4,922 s
goals       PASS     2 of 2
=========== ======== =========================================================

Compared with signoff-1
-----------------------

========================= =================== ===================
figure                    signoff-1 (route-1) signoff-2 (route-2)
========================= =================== ===================
setup WNS, slow           -0.031 ns           +0.058 ns
hold WNS, fast            -0.057 ns (19)      -0.000447 ns (1)
antenna nets              7                   0
slew pins over, slow      20                  10
capacitance pins, slow    20                  13
fanout over 8             6 nets              0
clock slew, typical       162.9 ps            within 150 ps
DRC                       not finished        0 markers
power                     69.2 mW             69.4 mW
utilization               53%                 53.5%
========================= =================== ===================

Setup margin shrank from the flow's 0.446 ns to 0.058 ns in sign-off, which
reads the slow corner with 1.12 times the extracted capacitance. The
remaining capacitance misses are the nets from line bank B's read pins to
their capture registers, which the global-route estimate had read under
the limit even with a 20% margin. A query of route-2's database shows why
they are long: bank B's capture registers, and the placement buffers in
front of some of them, sit up to 300 um west of their pins
(``capture_b[12]_reg`` at x = 881 um, its pin ``A_DOUT[12]`` at 1,182 um),
pulled toward the logic that reads them. The hold endpoint is one of the context banks' write data pins, where the
tree-stage repair keeps 0.3 ns of setup slack.

Mutant survivors
----------------

The bars pass, but these seven mutants were not caught by any bench run and
have no better test yet:

====== ========================================================================
number mutant
====== ========================================================================
10     ``output_fifo.pointer_sync[10].write_to_read.capture`` never reset
11     bit 19 of the rate controller's saturated level (``rtl/nlc_rate.v`` 90)
19     ``~prefetch_start`` stuck at 1 in the line buffer's read pipe
28     bit 15 of the input stage's next line number stuck at 0
94     lane 0 bank O read flag ``bank_o_pin_enable & ~bank_o_pin_write`` stuck at 1
96     ``lane[1].coder.run_active_s0`` never reset
102    ``registers.settings_request_crossing.capture`` never reset
====== ========================================================================

From a reading of the RTL, not from a run: survivors 10 and 102 change a
synchronizer's first stage, which the clock keeps sampling during a reset,
so only a reset pulse with no clock edge in it would show them. Survivor 28
needs 32,768 lines, and survivor 11 a virtual buffer level above 2^20 bits.
Survivors 19, 94 and 96 have not been looked into.

Correction
----------

The earliest insertion figure above is the FIFO's ``B_CLK``, a ``clk_dl``
pin, which the insertion script of that commit counted among the
``clk_core`` sinks. The script was corrected at commit 7f3ffa5; on the
eco-2 database the earliest ``clk_core`` sink, the FIFO's ``A_CLK``, arrives
at 1.504 ns at the slow corner.
