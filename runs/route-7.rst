nlc_coder route-7: antenna diodes at the SRAMs
==============================================

The layout of release 2.2 (route-6) passed the sign-off command's antenna
check and still broke the ratio in the GDS on one net into an SRAM. A copy
of the kit's antenna deck that counts a diode or a driver only on the
layers from the one that joins it to the net, and that reads the macros'
own layout, gave:

.. code-block:: text

   lane[0].coder.bank_o.macro/A_ADDR[4] (net net14963): 253 on Metal4, against 200

check_antennas sees an SRAM only through its LEF, whose figures leave out
most of the macro's own wire and gates, so the router's repair never saw
this net as a risk. The flow now puts an ``sg13g2_antennanp`` beside each
SRAM input, in the first three rows past the 20 um pin-edge keep-out at the
pin's x, and one beside each gate that an SRAM output drives
(flow/nlc_coder/macro_diodes.tcl). They go in before global routing, and
again after the repair on the routed estimate and after the timing ECO's
repair for any pin that a repair moved to a net without its diode. Each
diode names its pin in a database property. ``make antenna-gds`` runs the
stricter deck on the final GDS, and ``make signoff`` runs it with the other
project checks.

``make gds`` with the stage inputs of commit 0deb424, 8 threads, from an
empty build folder. Synthesis, floorplan, placement and tree gave
route-6's slack. Stage times: route 1,844 s,
extraction 17 s, ECO 69 s and its route 959 s, final 49 s. Its sign-off
run, signoff-10, failed slew and capacitance on a net that the ECO had
created, so the ECO now repairs slew, capacitance and fanout a second time
on placement estimates. ``make gds`` at commit 1f76d3f ran the ECO again
on the same routed database (ECO 76 s, its route 1,579 s, final 46 s).

================================ ============ =========== =========== ==================================
stage                            setup, slow  hold, slow  hold, fast  other
================================ ============ =========== =========== ==================================
placement (ideal clocks)         -0.130 ns                            as route-6
tree, after repair               +0.289 ns    +0.378 ns   +0.117 ns   as route-6
global route                     -0.781 ns    +0.183 ns   +0.014 ns   0 overflow (route-6: -0.783 ns)
routed, extracted, before ECO    +0.316 ns    +0.020 ns   -0.063 ns   0 router violations, 0 antennas
final, after the first ECO       +0.240 ns    +0.248 ns   +0.101 ns   route-6: +0.325, +0.323, +0.102 ns
final, after the mended ECO      +0.317 ns    +0.248 ns   +0.101 ns   signed off in signoff-11
================================ ============ =========== =========== ==================================

Diodes (reports/route.diodes.rpt): 2,330 in all, 2,032 SRAM inputs and 288
gates on SRAM outputs, and 10 more for pins whose net the repair on the
routed estimate changed. The ECO added none. Legalization moved 141 of them
more than 60 um (Manhattan) from their pins, the farthest 91.9 um: 103 at
line bank B's inputs, 37 at the FIFO's and one at a read register of line
bank B, where the read registers sit under the pins. The router's own
repair added 23 diodes after global routing.
After the first ECO the worst setup path was a reset to a clock gate in
lane 1 (``core_reset.stable_reg`` to
``lane[1].coder.coder.code_gate.gate_cell``), +0.240 ns, with the lane
loop to bank O next at +0.317 ns. After the mended ECO the lane loop is
the worst path, at +0.317 ns. The mended ECO's antenna repair added 17
diodes in two rounds (8 nets, then 1), and the router's checker ended
with 0 violations.

The stricter deck on the first ECO's GDS (13 minutes at 4 threads), and
again in signoff-11 on the mended one:

.. code-block:: text

   GDS antenna check: 0 markers at 0 places
   antenna_markers: PASS, 0 places over the limit

The same deck with the metal limit set to 100, as a one-off probe, marked
546 places. The highest ratio was 198.7 on Metal3, at a standard cell's
gate, and the highest at a gate inside an SRAM was 114.0 on Metal2
(``lane[1].coder.bank_o.macro``). So the SRAM nets now keep a wide margin,
while the ordinary nets that the router's repair judges keep little.
