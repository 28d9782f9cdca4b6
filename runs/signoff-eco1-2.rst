nlc_coder_l3 revision 2, release run 1
======================================

``signoff run signoff/nlc_coder_l3_eco1.toml --release -j 8 --out
build/signoff/nlc_coder_l3_eco1_release`` at commit 05596d8 with a clean
tree, on revision 2's database (eco1-1), beside revision 2's ``make
signoff``, the base's ``make signoff`` and a CI run. After 2,119 s the
kernel's out-of-memory killer stopped it (its main process held 7.9 GB of
the machine's 47 GB, with four sign-off runs' DRC decks loaded), so it gave
no verdict. Of the checks that had ended, 26 passed and one failed:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 421 s
        fail fanout/func/slow_1p08V_125C: 11 pins over; worst place19111/X 11 (at most 8), place19436/X 11 (at most 8)
        fail fanout/shift/slow_1p08V_125C: 7 pins over; worst place19111/X 11 (at most 8), place19436/X 11 (at most 8)
   PASS  frozen       9 of 9 items passed, 778 s
   PASS  equiv        6 of 6 items passed, 457 s
   PASS  crossings    7 of 7 items passed, 244 s
   PASS  parasitics   3 of 3 items passed, 419 s

The fanout misses are the same at the typical and fast corners. The change
plan picks, among the base nets equal to a cone input, the one whose driver
lies nearest the spare that reads it, and the antenna stage puts up to
three spare inputs on a net, and neither counts the net's fanout. The fix
is to take fanout into both, rebuild the change and sign it off again.

What passed:

- [frozen], on build/nlc_coder_l3/6_final.odb: ports, placement, base
  layers (cells and fill), pins, pin order, outline, clock tree, and the
  chip's TopVia2 and TopMetal2, 9 of 9 unchanged, with 0 cells added,
  removed, moved or resized and 291 nets rerouted (figures of the same
  check run alone at this commit).
- equiv against the patched RTL's own synthesis (6 of 6, compared with
  scan off), crossings (7 of 7, with ``spare_s08_r02_flop_a`` taken as part
  of the held set), slack (36 of 36, below), exceptions, constrained, sdc,
  clocks, corners, parasitics, routing, antenna, grid, macros, placement,
  structure, size, bench (17 of 17), coverage, mutants, gatesim (24 of 24),
  power (101.2 mW) and IR drop (0.18%, 2.19 mV on VSS, 0.12% on VDD).

Not run before the stop: rtl, lvs, drc, goals and record. Revision 2's
``make signoff`` (signoff-eco1-1) ran the same checks and passed LVS (11 of
11), but had not ended rtl, drc, goals or record when the session ended.

Slack in ns, extracted, 5% OCV, from the pre-record run at the same
database (the bench, size, placement, slack, exceptions, power, frozen and
antenna checks), whose slack check this run passed again:

====== ============ ========== ========== ==========
mode   check        slow       typical    fast
====== ============ ========== ========== ==========
func   setup        +0.299063  +2.988235  +3.930809
func   hold         +0.310972  +0.188613  +0.081543
shift  setup        +2.680065  +5.743103  +7.410130
shift  hold         +0.310942  +0.188577  +0.081538
====== ============ ========== ========== ==========

Against the base (signoff-l3-5), setup in func mode and hold in both modes
moved by at most 0.009 ns, and setup in shift mode fell from +6.250 ns to
+2.680 ns at the slow corner, on a path that the change made. That path was
not read in this session.
