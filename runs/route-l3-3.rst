nlc_coder_l3 route-3: the base on the mended RTL
================================================

``make DESIGN=nlc_coder_l3 gds`` with the stage inputs of commit 781c443,
the first commit with the mended packer, input unit and sky130 FIFO wrapper
(committed a minute after the start, with the same content), from an empty build
folder with 12 threads, beside ``nlc_coder``'s build at 8 threads. Only the
two IHP RTL files changed among the stage inputs, so this is release 2.1's
flow on the new netlist. Stage times: synthesis 77 s, floorplan 10 s,
placement 235 s, tree 266 s, route 3,005 s, extraction 27 s, ECO 91 s, ECO
route 1,002 s, wire-loss check 4 s, final 59 s, GDS 10 s, about 1 h 20 min.

================================ ============ =========== =========== ==================================
stage                            setup, slow  hold, slow  hold, fast  other
================================ ============ =========== =========== ==================================
synthesis                                                             44,959 cells without mapping buffers
placement (ideal clocks)         -2.357 ns                            174 endpoints
tree, after repair               +0.232 ns    +0.304 ns   +0.147 ns
global route                     -0.785 ns    +0.026 ns   -0.002 ns   0 overflow
routed, extracted, before ECO    +0.322 ns    -0.074 ns   -0.032 ns   0 router violations, 0 antennas
final, after ECO                 +0.315 ns    +0.307 ns   +0.080 ns
================================ ============ =========== =========== ==================================

The spare check passed after every stage (1,065 spares, unmoved since
detailed placement). Release 2.1's base (route-l3-2) read -1.369 ns at
placement and +0.301 ns at the final stage. The worst path at placement is
the same lane loop as in every earlier build, 45 cells from lane 1's bound
register (``bias_divide.divisor``) to the write data of its bank O, and the
tree stage's repair closes it. The placement bar (no worse than
``nlc_coder``'s placement) stays missed, now by more: ``nlc_coder`` read
-0.130 ns on the same RTL (route-6).

The sign-off run of this database is signoff-l3-6.
