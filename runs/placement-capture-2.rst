Read capture gates at the FIFO's pins
=====================================

signoff-3 left two capacitance misses on the FIFO's read pins
(``B_DOUT[9]`` at 79.6 fF against 64). Each read pin feeds a NOR gate, then
an AOI gate, then the read data register (the load enable of
``read_data``), so the placement step that moves the line banks' capture
registers under their pins did not reach them. The step now follows up to
two gates with a single load from each read pin to a register and places
the chain under the pin, one row per cell.

A placement in a scratch folder from route-3's floorplan (4 threads) moved
192 cells (the 96 line-bank registers as before, and 32 chains of three at
the FIFO) and gave:

=========== ==================== ====================
clock       route-3, placement   with the gates moved
=========== ==================== ====================
clk_core    -0.303 ns            -0.303 ns
clk_dl      +3.125 ns            +3.747 ns
clk_fabric  +6.219 ns            +6.219 ns
=========== ==================== ====================

It was judged at placement only. Routing and sign-off have not run with it.
