nlc_coder route-6: the two-lane block on the mended RTL
======================================================

``make gds`` with the stage inputs of commit 781c443 (the mended packer and
input unit), from an empty build folder with 8 threads, beside
``nlc_coder_l3``'s build at 12 threads. Release 2.0's flow (route-5) on the
new netlist. Stage times: synthesis 51 s, floorplan 7 s, placement 166 s,
tree 125 s, route 3,842 s, extraction 19 s, first ECO 62 s and its route
1,248 s.

================================ ============ =========== =========== ==================================
stage                            setup, slow  hold, slow  hold, fast  other
================================ ============ =========== =========== ==================================
synthesis                                                             34,044 cells without mapping buffers
placement (ideal clocks)         -0.130 ns                            6 endpoints
tree, after repair               +0.289 ns    +0.378 ns   +0.117 ns
global route                     -0.783 ns    +0.185 ns   +0.006 ns   0 overflow
routed, extracted, before ECO    +0.351 ns    +0.094 ns   -0.035 ns   0 router violations, 0 antennas
final, after the first ECO       +0.315 ns    +0.323 ns   +0.102 ns
================================ ============ =========== =========== ==================================

Its first sign-off run (stopped once the result below was read) failed one
item:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.023327 ns (at least 0), scan_in[0] to lane[0].coder.bank_o_data[5]_reg/SCD; 1 of 12418 endpoints miss, by 0.02333 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.046384 ns (at least 0), scan_in[0] to lane[0].coder.bank_o_data[5]_reg/SCD; 1 of 12418 endpoints miss, by 0.04638 ns in all

This is the miss that route-l3-2 had at its chain 0 head: the scan input
reaches the first flop through its port buffer alone, against the full
clock insertion, and the timing ECO repairs hold with the functional
constraints only. ``nlc_coder``'s timing ECO now puts a delay cell
(``sg13g2_dlygate4sd3_1``) in front of every chain head, as
``nlc_coder_l3``'s does. The ECO and its route ran again (74 s and
1,897 s, final 47 s), with eight delay cells, and the final stage read
setup +0.325 ns, hold +0.323 ns at slow and +0.102 ns at fast. The sign-off
run of this database is signoff-8.
