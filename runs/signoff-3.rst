Sign-off run of release 1.0
===========================

``make signoff`` at commit 01538a0 on route-3's database (runs/route-3.rst),
``signoff run signoff/nlc_coder.toml -j 8 --out build/signoff/nlc_coder
--record`` with the project's own checks beside it. It reached every check
in both modes and ended with

.. code-block:: text

   SIGNOFF FAIL nlc_coder (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, rebuilt, levels, faults, record

The three real misses are in signoff/pending with their figures: hold at
one scan data pin, slew at 10 buffer inputs and capacitance at two of the
FIFO's read pins. The verdict is FAIL rather than OPEN because of a fourth
pending row, a fanout miss at ``place16073/X`` (13 loads), which the
project's own reading counted with its antenna diodes. Sign-off counts
diodes as capacitance and not as fanout, finds no fanout miss and fails the
row that has nothing under it:

.. code-block:: text

   fail pending/fanout/*: nothing fails under the pending row nlc_coder:electrical:fanout/*: remove the row

The row was removed after the run.

Results
-------

The project's own checks:

=================== ======== ================================================
check               result   figure
=================== ======== ================================================
insertion delay     PASS     1.549 to 2.454 ns, limit 2.7 ns (slow, extracted)
placement check     PASS     8 of 8, on ``3_place.odb``
reset simulation    PASS     on ``6_final.v``
port table          PASS     unmapped 0, other-kit cells 0
sky130 workload     PASS     stall_cycles 0
scan flush          PASS     8 chains, 6,085 scan flops, 113 s
=================== ======== ================================================

The sign-off command:

=========== ======== ======================================================================
check       result   figure or first item
=========== ======== ======================================================================
lock        PASS
design      PASS     14 of 14
size        PASS
structure   PASS     7 of 7, the listed constant outputs and unread inputs
bench       PASS     15 of 15, line_cycles 2,816, stall_cycles 0
crossings   PASS     7 of 7
placement   PASS     3 of 3
equiv       PASS     6 of 6, compared with scan_en = 0, scan_mode = 0
parasitics  PASS     3 of 3
antenna     PASS     no net over the ratio
electrical  FAIL     slew 10 pins at slow (``_53555_/A`` 2.594 ns against 2.507);
                     capacitance 2 pins at slow, 1 at typical (FIFO ``B_DOUT[9]`` 79.6 and
                     71.7 fF against 64); the stale fanout row
grid        PASS     7 of 7
slack       OPEN     setup +0.252 ns (slow); hold -0.008355 ns at fast in both modes, 1
                     endpoint (``packer.skid.entry[46].word[0]_reg/SCD``)
corners     PASS     12 of 12
coverage    PASS     lines 99.9%, branches 99.7%
macros      PASS     11 of 11
clocks      PASS     clock slew 79.8 ps, skew 0.496 ns, port skew 0.133 ns
constrained PASS     19 of 19
exceptions  PASS     3 of 3
sdc         PASS     22 of 22
gatesim     PASS     20 of 20
power       PASS     70.1 mW on the workload
routing     PASS     0 router violations
mutants     PASS     90% of all draws and 90% of control draws caught
ir          PASS     0.13% (1.58 mV), fed at the TopMetal1 pins
lvs         PASS     11 of 11, SRAMs as black boxes
rtl         PASS     7 of 7
drc         PASS     0 markers, main and extra rules, 4,668 s
goals       PASS     6 of 6
=========== ======== ======================================================================

Compared with signoff-2
-----------------------

========================= =================== ===================
figure                    signoff-2 (route-2) signoff-3 (route-3)
========================= =================== ===================
setup WNS, slow           +0.058 ns           +0.252 ns
hold WNS, slow            +0.156 ns           +0.217 ns
hold WNS, fast            -0.000447 ns (1)    -0.008355 ns (1)
slew pins over, slow      10                  10
capacitance pins, slow    13 (line bank B)    2 (FIFO read)
fanout over 8             0                   0
antenna nets              0                   0
flow's setup, slow        +0.446 ns           +0.252 ns
power                     69.4 mW             70.1 mW
IR drop, worst rail       0.105%              0.13%
DRC                       0 markers           0 markers
utilization               53.5%               53.8%
========================= =================== ===================

The flow's own final report now reads what sign-off reads: +0.252 ns of
setup at slow and -0.008 ns of hold at fast, the same to the picosecond
(runs/correlation-1.rst gives the cause of the old 0.39 ns gap). Moving the
line banks' capture registers under their pins cleared the 13 capacitance
misses on line bank B. The FIFO's two misses remain because its read data
pass two gates before their register. The hold miss is the scan path from
``packer.skid.entry[50].word[4]_reg/Q`` to
``packer.skid.entry[46].word[0]_reg/SCD``, and it shows in both modes
because the scan data pin's hold check stands in ``func`` too.

What was not done
-----------------

The timing ECO, which repairs all three misses on this database (+0.103 ns
of hold), is out of the default flow because its detailed route failed
(runs/route-3.rst). ``signoff run --release`` was not run, since the
verdict is not PASS. The 20 worst setup paths are read in runs/route-3.rst
and none was changed. Mutant survivors 11, 19, 28, 94 and 96 stand as
runs/mutants-1.rst explains.
