Sign-off run on the first routed database
=========================================

``make signoff`` on route-1's database: commit 7d4f2b4, with the clock,
route and final scripts and the Makefile's stage targets uncommitted.
``signoff run signoff/nlc_coder.toml -j 4 --out build/signoff/nlc_coder
--record`` ran with the project's own checks beside it.

The first start of this run failed in every check that reads the final
netlist, because each SRAM clock buffer had its output net's name:

.. code-block:: text

   ERROR structure    0 of 1 items passed, 18 s
           error run: yosys exited with 1: .../layout/final.v:198021: ERROR: Cannot add cell
           `\sram_clock_0' because a signal with the same name was already created

It was stopped, the final stage now renames such cells (and the tree stage
names its buffers apart), and the run was started again.

Results
-------

The project's own checks, on the final netlist and database:

=================== ======== ================================================
check               result   figure
=================== ======== ================================================
insertion delay     PASS     0.689 to 2.095 ns, limit 2.7 ns (extracted)
placement check     PASS     8 of 8, on ``3_place.odb``
reset simulation    PASS     4 scenarios on ``6_final.v``
port table          PASS     unmapped 0, other-kit cells 0
sky130 workload     PASS     stall_cycles 0
scan flush          PASS     8 chains, 6,085 scan flops
=================== ======== ================================================

The placement check was first run on ``6_final.odb`` and stopped there
(``Invalid method`` on a routed wire, line 283), so ``make signoff`` now runs
it on the placed database that it is written for.

The sign-off command, in the order that it printed them:

=========== ======== =========================================================
check       result   figure or first item
=========== ======== =========================================================
structure   PASS     5 constant outputs and 13 unread inputs, all listed
equiv       PASS     compared with scan_en = 0, scan_mode = 0
bench       PASS     15 of 15
crossings   PASS     7 of 7
placement   PASS     3 of 3
coverage    PASS     10 of 10
antenna     FAIL     7 nets, worst ratio 299.56 against 200 (Metal5 at _53770_/B)
parasitics  PASS
grid        PASS     7 of 7
electrical  FAIL     slew 20 pins at slow (2.606 ns against 2.507 at a clock
                     gate's GATE), capacitance 20 pins (line banks' A_DOUT up
                     to 90.4 fF against 64), fanout 6 tree roots driving 16
slack       FAIL     setup -0.031 ns at slow (1 endpoint, lane 0 bank O
                     A_DIN[17]); hold -0.053 (slow), -0.046 (typical),
                     -0.057 ns (fast, 19 endpoints), all at line bank A's
                     A_DIN
corners     PASS     12 of 12
routing     PASS     no marker, open or short
power       PASS
clocks      FAIL     clock-pin slew at typical 162.9 ps against 150 at 2 pins
exceptions  PASS
constrained PASS
sdc         PASS
lvs         PASS     11 of 11, SRAMs as black boxes
=========== ======== =========================================================

The run ended before its verdict, 75 minutes in, when the session that
had started it stopped. By then the DRC had finished its front-end tables
(``activ`` to ``thickgateox``, 765 s), the well rules and five of its six
extra rule sets, all with no item, and was in the back-end rules at M1.e.
rtl, gatesim, mutants, macros, ir and record had not started, so there is
no verdict line and no ``runs/signoff.csv``.

Follow-up on the same database
------------------------------

``signoff run signoff/nlc_coder.toml -j 8 --only gatesim,rtl,macros,ir,power,goals
--out build/signoff_rest`` on the same final database and netlist:

=========== ======== =========================================================
check       result   figure or note
=========== ======== =========================================================
macros      PASS     11 of 11
gatesim     PASS     20 of 20: every bench run on the synthesized and the
                     final netlist, from three random starts and all ones
power       PASS     activity from the workload run, without cell delays
ir          PASS     0.11% on VDD and 0.10% on VSS, fed at the block's own
                     108 and 111 TopMetal1 pin shapes (ideal supplies there)
rtl         PASS     7 of 7; 80 of 20,537 compare points rest on 20,000
                     random cycles rather than a proof
goals       ERROR    this run had no bench, so it measured neither
                     bench_line_cycles nor bench_stall_cycles (the bench of
                     signoff-1 gave 2,816 and 0, within both goals)
=========== ======== =========================================================

Power on the workload, at the typical corner without cell delays, is
69.2 mW.

Unchecked: the DRC back-end rules, and mutants, goals and record in a run
of their own on this database (mutants pass in every CI run). The IR figure is the block's share only: it
takes every TopMetal1 pin shape as an ideal supply, while the chip's grid
adds its own drop on top.

Correction
----------

The earliest insertion figure above is the FIFO's ``B_CLK``, a ``clk_dl``
pin, which the insertion script of that commit counted among the
``clk_core`` sinks. The script was corrected at commit 7f3ffa5; on the
eco-2 database the earliest ``clk_core`` sink, the FIFO's ``A_CLK``, arrives
at 1.504 ns at the slow corner.
