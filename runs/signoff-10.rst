nlc_coder signoff-10: the first sign-off run of route-7
=======================================================

``make signoff`` at commit ce344db, on route-7's first database (make
found every stage up to date). The project's own checks all passed, the
GDS antenna check among them (0 places over the ratio). The sign-off
command took 2,469 s and failed one group:

.. code-block:: text

   FAIL  electrical   14 of 19 items passed, 109 s
        fail slew/func/slow_1p08V_125C: 4 pins over; worst ANTENNA_54/A 2.51 ns (at most 2.507), fanout18178/A 2.51 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout21917/X 396.9 fF (at most 300)
        fail capacitance/func/typ_1p20V_25C: 1 pins over; worst fanout21917/X 358.1 fF (at most 300)
        fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst fanout21917/X 319.6 fF (at most 300)
        fail slew/shift/slow_1p08V_125C: 4 pins over; worst ANTENNA_54/A 2.51 ns (at most 2.507), fanout18178/A 2.51 ns (at most 2.507)
   SIGNOFF FAIL nlc_coder (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

``fanout21917`` is a ``sg13g2_buf_1`` that the timing ECO's repair_design
put at the root of the commit unit's reset tree (``commit.rst_n``), to
split a net whose loads, with the router's antenna diodes, had gone over
the fanout limit. It was left driving eight ``buf_1`` up to 1 mm away,
2,485 um of wire, and the ECO's antenna round then hung nine diodes on
that net. The ECO repairs against the extracted parasitics of the routed
database, and a net that it creates has none, so the tool priced the new
net at its pin loads alone:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

Fix: the ECO runs repair_design a second time on placement estimates
after its repairs on the extracted parasitics. On this database that pass
found the net at 0.48 pF against 0.30 and the slew of its loads at up to
3.35 ns, and mended it with one resized cell and three buffers on three
nets, leaving no slew, capacitance or fanout violator under that
estimate. The database of the mended ECO is signed off in signoff-11.

Every other figure of this run: slack in ns, extracted, 5% OCV,

====== ============ ========== ========== ==========
mode   check        slow       typical    fast
====== ============ ========== ========== ==========
func   setup        +0.240     +2.767     +3.771
func   hold         +0.248     +0.160     +0.101
shift  setup        +6.259     +7.699     +8.514
shift  hold         +0.248     +0.160     +0.101
====== ============ ========== ========== ==========

Power 70.4 mW, IR drop 0.13% (1.62 mV), 34,042 logic cells, utilization
54.1%, DRC 0 markers with the main and extra rules, LVS 11 of 11, insertion
delay at most 2.312 ns. No record was written, since the run failed.
