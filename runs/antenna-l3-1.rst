nlc_coder_l3 antenna-l3-1: the GDS antenna check on the base and revision 2
============================================================================

``make DESIGN=nlc_coder_l3 antenna-gds`` and ``make
DESIGN=nlc_coder_l3_eco1 antenna-gds`` at commit 0deb424 and ce344db, on
databases that ``make gds`` had rebuilt from synthesis in an empty build
folder. Their stage inputs are release 2.2's, since the SRAM diodes are in
``nlc_coder``'s flow only, and every stage gave route-l3-3's and eco1-2's
slack (-2.357 ns at placement, -0.785 ns at global route, final setup
+0.315 ns and fast hold +0.080 ns for the base and +0.079 ns for revision
2). The check runs a copy of the kit's antenna deck on the GDS, with the
SRAMs' own layout, in which a diode or a driver counts only on the layers
from the one that joins it to the net (16 and 17 minutes at 4 threads):

.. code-block:: text

   nlc_coder_l3:       GDS antenna check: 0 markers at 0 places
   nlc_coder_l3_eco1:  GDS antenna check: 0 markers at 0 places

Both layouts pass as they are. Their flow puts no diode at the SRAM pins,
so a new route of the base can break the ratio on a net into an SRAM, as
route-6's did for ``nlc_coder`` (one net, 253 on Metal4 against 200), and
only this check would show it. Revision 2 is a metal-only change and may
add no diode.
