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

Still running when this record was written (75 minutes in): drc (the
kit's main deck in tiles, and two of the six extra rule sets; sets 1, 2
and 5 ended with 0 errors), then rtl, gatesim, mutants, macros, ir and
record. The verdict line and ``runs/signoff.csv`` (``--record``) come at
the end of ``build/nlc_coder/logs/signoff.log``.

Unchecked here: the KLayout DRC result of the main deck, gate simulation of
the final netlist, static IR drop.
