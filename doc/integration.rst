Integration notes
=================

The coder is delivered as two flat hard blocks from the same RTL, and the
processor carries twelve of them, one for each focal-plane tap. Each is
placed and powered like any other macro. ``nlc_coder_l3`` has the three
lanes and nine SRAM macros that the requirements plan. ``nlc_coder`` has
two lanes and seven macros and is smaller and cooler. Both have exactly the
same ports, modes, clocks, port budgets, resets and register map, so a chip
can take either without a change to its logic or software. The outline, the
pin positions and the clock arrival differ. These notes
give what the chip level needs from each block and what the blocks expect
of the chip. Where a section gives one figure, it holds for both.

Release 2.2 lays both blocks out from its RTL, and makes ``nlc_coder_l3``'s
revision 2 on that base in metal only. Release 2.3 lays ``nlc_coder`` out
again from the same RTL, with antenna diodes at its SRAM pins. The section "Spare cells and revision
2" below gives the derivative's figures by revision. The sections on
outline, pins, orientation, halos, power grid and port budgets hold for both
revisions, whose outline, pins and supply stripes are the same.

Figures are labelled with the run that measured them. ``nlc_coder``'s
hand-off database is route-7 (runs/route-7.rst), signed off by signoff-11
and by the release run signoff-12. ``nlc_coder_l3``'s base is route-l3-3
(runs/route-l3-3.rst), signed off by signoff-l3-6 and signoff-l3-7, and its
revision 2 is eco1-2 (runs/eco1-2.rst), signed off by signoff-eco1-3 and
signoff-eco1-4. The views of all three were built from these databases with
``make DESIGN=... views check-timing-model``. Sections that name an earlier
run keep that run's figures, where the release 2.2 runs did not measure
them again.

Choosing a block
----------------

=========================================== ============================= =============================
figure                                      ``nlc_coder``                 ``nlc_coder_l3`` revision 2
=========================================== ============================= =============================
candidate lanes (bounds coded a line)       2                             3
SRAM macros                                 7                             9
logic cells (size check)                    34,042                        45,227
block outline (um)                          2,759.04 x 1,848.42           3,110.40 x 2,082.78
block area                                  5.100 mm2                     6.478 mm2
power on the workload, typical              70.4 mW                       101.1 mW
``clk_core`` insertion, slow (min to max)   1.677 to 2.312 ns             1.659 to 2.145 ns
mean ``clk_core`` arrival, slow             2.056 ns                      1.847 ns
smallest setup margin (slow, func)          +0.317 ns                     +0.315 ns
smallest hold margin (fast, shift)          +0.101 ns                     +0.079 ns
smallest hold margin (fast, func)           +0.101 ns                     +0.072 ns
longest scan chain                          963 flip-flops                1,169 flip-flops
throughput                                  a line every 2,816 cycles     a line every 2,816 cycles
sign-off run                                signoff-11                    signoff-eco1-3
=========================================== ============================= =============================

Both code one sample per core cycle and deliver the same stream format.
The third lane gives the rate controller a third bound to choose from on
every line, so the coded size follows the line budget in finer steps. It
costs 44% more power and 27% more area. Insertion delays count
registers and SRAM clock pins, from the clock edge at the pin with its
``sg13g2_buf_4`` driver and 5% OCV.

Spare cells and revision 2
--------------------------

A flight chip is changed after tape-out in metal alone, so
``nlc_coder_l3``'s base layout carries spare cells, and revision 2 is one
functional change made on them. Revision 2 adds STATUS bit 3 (FALLBACK),
its enable in IRQ_ENABLE and a new ID (doc/interface.rst). The coded output
is the same in both revisions. ``nlc_coder`` has no spares.

=============================== ============ ================================== ================
block and revision              ID           database                           sign-off run
=============================== ============ ================================== ================
``nlc_coder``                   0x4E4C4301   route-7                            signoff-11
``nlc_coder_l3`` revision 1     0x4E4C4301   route-l3-3, with spare groups      signoff-l3-6
``nlc_coder_l3`` revision 2     0x4E4C4302   eco1-2, metal only on route-l3-3   signoff-eco1-3
=============================== ============ ================================== ================

A chip takes revision 2. Its outline, pins, supply stripes, port budgets
and resets are revision 1's, and its base layers (every cell and the fill)
are exactly revision 1's, as the sign-off command's [frozen] check shows
(no cell added, removed, moved or resized, 273 nets rerouted). Software tells the revisions apart by ID. ``make
DESIGN=nlc_coder_l3_eco1 views`` builds its hand-off set into
build/nlc_coder_l3_eco1/views, with the files named as the derivative's
(``nlc_coder_l3.gds`` and so on) and the same GDS top cell and netlist top
module, ``nlc_coder_l3``.

=========================================== ================ ================
figure                                      revision 2       revision 1
=========================================== ================ ================
smallest setup margin (slow, func)          +0.315 ns        +0.315 ns
smallest hold margin (fast, func)           +0.072 ns        +0.080 ns
smallest hold margin (fast, shift)          +0.079 ns        +0.080 ns
``clk_core`` insertion, slow (ns)           1.659 to 2.145   1.659 to 2.145
mean ``clk_core`` arrival, slow             1.847 ns         1.847 ns
pixel-port registers, spread                0.072 ns         0.070 ns
power on the workload, typical              101.1 mW         101.1 mW
logic cells (size check)                    45,227           44,957
longest scan chain (flip-flops)             1,169            1,169
=========================================== ================ ================

Revision 2's spare buffers and padded gates leave the base's clock tree
untouched, so its arrivals are the base's.

Spare cells
~~~~~~~~~~~

The spares were created after global placement, in groups of fifteen
cells: two scan flip-flops with reset (``sg13g2_sdfrbpq_1``), two each of
NAND2, NOR2 and inverters, one each of MUX2, XOR2, AOI21, OAI21 and
``buf_4``, and a low and a high tie cell that hold their inputs. Instance
names are ``spare_GROUP_KIND``, where the group names its tile
(``spare_c04_r02_mux2``). A group stands in every 250 um tile of the core
that holds logic, and in the south band, whose registers fill the column
gap between lane 0 and lane 1, on a 125 um grid. That gives 71 groups and
1,065 cells (17,520 um2): 13 in the south band, and the rest over the lane
regions, the lane channel and the shared channel. The picture in
runs/route-l3-2.rst marks them, and ``make DESIGN=nlc_coder_l3
spare-report`` lists every group's place.

Each spare flip-flop is a sink of the clock that most registers of its tile
use, with D tied low and reset held inactive, and sits in a scan chain of
that clock. Each south-band group has one ``clk_core`` and one
``clk_fabric`` flip-flop. Of the 142 spare flip-flops, 123 are on
``clk_core``, 13 on ``clk_fabric`` and 6 on ``clk_dl``. Gates and tie
cells are don't-touch, and every spare was fixed after detailed placement
and checked after each later stage.

Revision 2 used these spares (``make DESIGN=nlc_coder_l3_eco1
spare-report`` on its final database):

====================== ============== ====== ====== ======
kind                   clock          count  used   free
====================== ============== ====== ====== ======
``sg13g2_sdfrbpq_1``   ``clk_core``   123    3      120
``sg13g2_sdfrbpq_1``   ``clk_fabric`` 13     2      11
``sg13g2_sdfrbpq_1``   ``clk_dl``     6      0      6
``sg13g2_nand2_1``                    142    20     122
``sg13g2_nor2_1``                     142    9      133
``sg13g2_inv_1``                      142    14     128
``sg13g2_mux2_1``                     71     4      67
``sg13g2_xor2_1``                     71     2      69
``sg13g2_a21oi_1``                    71     12     59
``sg13g2_o21ai_1``                    71     6      65
``sg13g2_buf_4``                      71     12     59
tie cells                             142    0      142
total                                 1,065  84     981
====================== ============== ====== ====== ======

The five flip-flops hold the decision flag (beside the rate controller),
the pending flag, the payload bit of the status crossing (south band,
``clk_core``), FALLBACK and its enable (south band, ``clk_fabric``). The
payload bit keeps its name, ``spare_s08_r01_flop_a``, and revision 2's
crossing constraints name it beside the held set. Of the 84 spares used, 79
carry the change: 5 flip-flops, 63 gates, and 11 buffers that take over the
loads of base nets with no room left under the fanout limit, since the plan
leaves three loads of every net it touches free for the antenna stage. Five
gates carry no logic: one input of each pads a long net over the antenna
ratio with gate area, because a metal-only change may add no diode, and
their outputs stay open (runs/eco1-2.rst).

Making the next metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later change is made the way revision 2 was, on the routed database of
the revision it follows, and never by editing the frozen RTL or scripts.

1. Write the RTL, model, case and bench change on a copy and keep it as a
   patch in eco/, beside ``nlc_coder_l3_eco1.patch``. Give the new revision
   its own flow folder (as flow/nlc_coder_l3_eco1, with its build folder
   and patch), design file, crossing constraints and sign-off
   configuration, whose [frozen] table starts from the database that the
   change goes on.
2. Run the bench on the patched copy (``make DESIGN=nlc_coder_l3_eco1
   bench`` for revision 2) until it passes.
3. ``make DESIGN=nlc_coder_l3_eco1 build/nlc_coder_l3_eco1/5_eco.odb``
   synthesizes the patched copy and runs the change stage. Its plan lists
   the new registers and the changed register inputs and ports, copies
   their cones onto the nearest free spares, and simulates the base with
   the plan applied against the patched synthesis before it connects
   anything (reports/change_plan.rpt names every spare that it took). The
   ECO route, the antenna stage and the wire-loss check follow.
4. A new register that crosses a clock domain keeps its ``spare_`` name.
   Name it in the revision's crossing constraints and crossing list, as
   revision 2 does for ``spare_s08_r01_flop_a``.
5. ``make DESIGN=nlc_coder_l3_eco1 signoff`` runs the sign-off command,
   the spare check and every own check on the changed block, and ``make
   DESIGN=nlc_coder_l3_eco1 views check-timing-model`` builds and checks
   its hand-off set.

A hold miss on a new path can be mended with a spare ``buf_4`` as a delay
cell. A cone that needs more of one kind than lies near its logic takes
spares from farther groups, and its long nets to small spare gates are the
ones that the antenna stage pads with unused spare inputs.

Views
-----

``make views`` writes the hand-off set into build/nlc_coder/views from the
final database (build/nlc_coder/6_final.odb), and ``make DESIGN=nlc_coder_l3
views`` writes the derivative's into build/nlc_coder_l3/views. Every file,
with its sha256, is listed in ``manifest.txt`` beside the commit that built
it and whether the tree had uncommitted changes. The table names
``nlc_coder``'s files; the derivative's carry its own name in the same
places (``nlc_coder_l3.gds`` and so on), and its GDS top cell and netlist
top module are ``nlc_coder_l3``, so both blocks can sit in one library.

=================================== ============================================================
file                                content
=================================== ============================================================
``nlc_coder.gds``                   layout, a copy of the final stage's GDS
``nlc_coder.lef``                   abstract: outline, pins, obstructions, antenna figures
``nlc_coder.v``                     final netlist, fill cells removed
``nlc_coder_func.sdc``              functional constraints, complete in itself
``nlc_coder_shift.sdc``             scan shift constraints, complete in itself
``nlc_coder_func_CORNER.lib``       timing model in functional mode, at slow_1p08V_125C,
                                    typ_1p20V_25C and fast_1p32V_m40C
``nlc_coder_shift_CORNER.lib``      timing model in scan shift, at the same corners
``nlc_coder_CORNER.spef``           parasitics at slow, typical and fast, as sign-off reads
                                    them
``nlc_coder_scan_chains.txt``       scan chains in shift order, with lengths and clocks
``port_table.tsv``, ``.rst``        sky130 to IHP port table
``nlc_coder_sky130_synthesis.rpt``  sky130 reference synthesis: cells, area, library, corner
``manifest.txt``                    sha256 of every file, commit and state of the tree
=================================== ============================================================

The make variables ``VIEW_GDS`` and ``VIEW_PARASITICS`` name another layout
or another folder of ``6_final_CORNER.spef`` files, and the manifest records
which were used. The scan chains are traced in the database and must agree
with the placement stage's scan report (``VIEW_SCAN_REPORT``) in length,
clock and last flip-flop. The manifest step fails when the layout does not hold the
database's cell instances, so a GDS streamed from an earlier database can't
be handed off by mistake.

The SDC files are the project's constraints as the tool read them on the
final database and wrote them out, so they source nothing from the tool
installation. Their port delays refer to the register nearest the mean
clock arrival (``-reference_pin``), chosen on the slow corner's parasitics.
Read on the eco-2 trial database at the slow corner, each of them gave the same
worst setup and hold slack for every clock as the project's constraint
files. write_abstract_lef leaves out antenna figures, so
scripts/abstract_antenna.py adds them to the abstract from the database and
reads the result back.

The abstracts' antenna figures come from check_antennas, which sees an
SRAM only through its LEF. ``make antenna-gds`` measures the antenna ratio
on the GDS with the SRAMs' own layout, counting a diode or a driver only
on the layers from the one that joins it to the net. ``nlc_coder``'s flow
puts a diode beside every SRAM input and beside every gate that an SRAM
output drives. ``nlc_coder_l3``'s flow has no such diodes. All three
layouts pass that check (runs/route-7.rst and runs/antenna-l3-1.rst).

Outline and pins
----------------

``nlc_coder`` is 2,759.04 x 1,848.42 um, a rectangle with its origin at
the lower left corner. Signal pins sit on three edges, facing the logic
they serve:

======= ======= ======= ========================= =================================================
edge    pins    layer   extent (um)               ports
======= ======= ======= ========================= =================================================
west    18      Metal3  y = 1,085.70 to 1,451.10  ``clk_core``, ``rst_core_n``, pixel port
east    36      Metal3  y = 1,421.70 to 1,451.10  ``clk_dl``, ``rst_dl_n``, downlink port
south   107     Metal2  x = 399.84 to 2,063.52    ``clk_fabric``, AHB-Lite, ``sts_irq``, scan
north   0
======= ======= ======= ========================= =================================================

``nlc_coder_l3`` is 3,110.40 x 2,082.78 um, with its pins on the same
edges and layers, in the same order, but placed for its own floorplan
(pin centres, from its abstract):

======= ======= ======= ========================= =================================================
edge    pins    layer   extent (um)               ports
======= ======= ======= ========================= =================================================
west    18      Metal3  y = 1,278.06 to 1,685.46  ``clk_core``, ``rst_core_n``, pixel port
east    36      Metal3  y = 1,580.46 to 1,663.62  ``clk_dl``, ``rst_dl_n``, downlink port
south   107     Metal2  x = 194.40 to 2,510.88    ``clk_fabric``, AHB-Lite, ``sts_irq``, scan
north   0
======= ======= ======= ========================= =================================================

In both blocks, pin centres lie on multiples of 0.48 um in x and 0.42 um in y from the
origin, and the outline is a whole number of both. With its origin on the
chip's track grid, every pin stays on a track in each of the four allowed
orientations.

Orientation
-----------

The orientations apply to both blocks. The power pins are vertical TopMetal1 stripes, which the chip's
horizontal TopMetal2 straps must cross, so the block is never rotated by 90
degrees. Mirroring keeps the stripes vertical and moves the pin edges:

=========== ================== ================== ====================
orientation pixel port         downlink port      AHB, status, scan
=========== ================== ================== ====================
R0          west               east               south
MY          east               west               south
MX          west               east               north
R180        east               west               north
=========== ================== ================== ====================

A tap whose deserializer lies to the east of the coder takes MY (or R180).
MX reverses the order of the pixel and downlink pins along their edges, and
MY reverses that of the south pins, which matters for the deserializer's own
pin order.

Halos and keep-outs
-------------------

Both blocks are alike here. The abstract obstructs Metal1 to TopMetal1 over the whole outline, so chip
signals cross the block only on TopMetal2. The block's own cells stop 10 um
inside its edge. We suggest the halos that the block keeps around its own
SRAMs, 10 um on the edge without pins and 20 um on the pin edges, which
leaves room for the pins' escape. On the pixel edge the tap deserializer
abuts the block, as the port budgets assume, and its outputs should line up
with the pixel pins listed above.

Power
-----

VDD and VSS are TopMetal1 stripes, 2.2 um wide at a 75.6 um pitch over the
full height of the block, and these stripes are its supply pins. In
``nlc_coder`` there are 36 VDD and 37 VSS stripes, in ``nlc_coder_l3`` 41 of
each. TopMetal2 carries nothing of the block and is left to the chip,
whose straps join the stripes from above with TopVia2. The SRAMs' array
supply is joined to VDD inside the block.

The static IR-drop limit of 3% per rail covers the block and the chip
together, since their drops add. Sign-off measured the block's share with
every TopMetal1 pin shape held at the supply:

=============================== ====================== ====================== ================================
figure                          ``nlc_coder``          ``nlc_coder_l3``       run
=============================== ====================== ====================== ================================
worst rail, block only          0.13% (1.58 mV)        0.17% (2.08 mV)        signoff-6, signoff-l3-2
power on the workload           70.2 mW                99.7 mW                signoff-6, signoff-l3-2
supply current on the workload  58.5 mA                83.1 mA                power at 1.20 V
twelve blocks                   0.84 W                 1.20 W                 twelve times the above
left to the chip's grid         2.87% (34.4 mV)        2.83% (33.9 mV)        3% of 1.20 V less the block's
=============================== ====================== ====================== ================================

Power and drop are at the typical corner (1.20 V, 25 C) with the activity
of the sustained workload. The chip's drop is counted to the block's
stripes, including the drop along each stripe between two TopMetal2 straps,
so every stripe must be crossed and the straps must be close enough along
it.

Clocks and insertion delay
--------------------------

=============== =========== =================================================
port            frequency   source
=============== =========== =================================================
``clk_core``    103 MHz     the tap's clock, shared with its deserializer
``clk_fabric``  50 MHz      the fabric's clock tree
``clk_dl``      80 MHz      the downlink serializer
=============== =========== =================================================

The three clocks are asynchronous to each other, and every crossing inside
the block is synchronized, so the chip needs no constraint between them.

The tap deserializer's clock must arrive as late as the block's registers,
because the pixel port budgets count from the mean ``clk_core`` arrival at
the registers. The limit is 2.7 ns at the slow corner to every register and
SRAM clock pin. The project's insertion script measures each kind of sink
at the slow corner on the final database with its extracted parasitics,
5% OCV and the ``sg13g2_buf_4`` driver at the pin (min / mean / max, ns):

======================= ============================= ===============================
sinks                   ``nlc_coder`` (signoff-6)     ``nlc_coder_l3`` (signoff-l3-2)
======================= ============================= ===============================
SRAM clock pins         1.537 / 1.908 / 2.093 (7)     1.732 / 1.879 / 2.163 (9)
clock gates             1.306 / 1.402 / 1.585 (88)    0.902 / 1.235 / 1.442 (93)
gated registers         1.930 / 2.073 / 2.290 (3,355) 1.657 / 1.850 / 2.037 (3,606)
ungated registers       1.920 / 1.977 / 2.226 (2,308) 1.784 / 1.845 / 2.273 (3,167)
pixel-port registers    1.938 / 1.995 / 2.127 (110)   1.793 / 1.845 / 1.972 (110)
registers and SRAM pins 1.537 / 2.033 / 2.290 (5,780) 1.657 / 1.848 / 2.273 (6,892)
======================= ============================= ===============================

The counts are in parentheses. The deserializer is matched to the
pixel-port registers, whose spread is 0.189 ns in ``nlc_coder`` (none
farther than 0.095 ns from their mean) and 0.178 ns in ``nlc_coder_l3``
(none farther than 0.124 ns). The derivative's tree has fewer and stronger
levels, so its mean arrival is 0.185 ns earlier than ``nlc_coder``'s. A
chip that changes from one block to the other must move its deserializer's
clock by that much.

At all three corners, over the ``clk_core`` registers and SRAM clock pins,
from the clock edge at the pin (min / mean / max, ns, from
``make check-timing-model``; the minimum is the early arrival, derated by
OCV where the column says so):

.. table:: clk_core insertion delay, nlc_coder, route-5 database

   ======= ===================== ===================== ===========================
   corner  ideal edge, no OCV    5% OCV                5% OCV, sg13g2_buf_4 driver
   ======= ===================== ===================== ===========================
   slow    1.316 / 1.787 / 2.033 1.250 / 1.876 / 2.134 1.391 / 2.033 / 2.290
   typical 0.902 / 1.193 / 1.397 0.857 / 1.253 / 1.467 0.935 / 1.340 / 1.554
   fast    0.668 / 0.856 / 1.023 0.634 / 0.899 / 1.074 0.676 / 0.945 / 1.120
   ======= ===================== ===================== ===========================

.. table:: clk_core insertion delay, nlc_coder_l3, route-l3-1 database after its ECO

   ======= ===================== ===================== ===========================
   corner  ideal edge, no OCV    5% OCV                5% OCV, sg13g2_buf_4 driver
   ======= ===================== ===================== ===========================
   slow    1.524 / 1.706 / 2.111 1.448 / 1.791 / 2.216 1.499 / 1.848 / 2.273
   typical 1.022 / 1.147 / 1.477 0.971 / 1.204 / 1.551 1.002 / 1.238 / 1.584
   fast    0.725 / 0.822 / 1.103 0.689 / 0.863 / 1.158 0.707 / 0.883 / 1.178
   ======= ===================== ===================== ===========================

The last column is the block's own constraint, with the pin driven by an
``sg13g2_buf_4``. The first is what the timing models state as their clock
tree path.

Port budgets
------------

Both blocks are closed against these budgets, counted from the mean clock
arrival at their registers. The chip must meet the same figures from the
other side. An input must arrive at the pin no later than its input delay
after the clock edge at the block's registers, and must not change before
that edge.

=========== ============ ============= ============== ==================================
interface   clock        input delay   output delay   note
=========== ============ ============= ============== ==================================
pixel       clk_core     3.9 ns        3.9 ns         the deserializer abuts the block
downlink    clk_dl       5.6 ns        5.6 ns
AHB-Lite    clk_fabric   10 ns         10 ns          the fabric sits across the die
status      clk_fabric                 10 ns          ``sts_irq``
scan        chain's own  10 ns         10 ns          shift only, a quarter of 40 ns
=========== ============ ============= ============== ==================================

The minimum delay is 0 ns at every port. The inputs are driven by an
``sg13g2_buf_4`` and the outputs load 10 fF (pixel and downlink) or 20 fF
(AHB-Lite, status, scan) in the block's constraints. ``rst_core_n`` and
``rst_dl_n`` may assert at any time and are bounded to one core period only.
``ahb_hresetn`` must be released on a ``clk_fabric`` edge, as the AHB-Lite
bus does, because it is timed as a synchronous input.

Resets
------

The two blocks behave alike. Each reset may be applied alone, with the effects below, and the
specification sets no order of release. At power-up all three are held low
until the clocks run, because ``rst_core_n`` and ``rst_dl_n`` are released
through two-flop synchronizers on their own clocks. The block then codes nothing until software has
written the settings and CTRL with ENABLE and APPLY set, which needs
``ahb_hresetn`` released.

=============== ============================================================
reset alone     effect at the chip level
=============== ============================================================
``rst_core_n``  ``pix_ready`` stays low until a settings transfer with
                ENABLE arrives, then the frame in progress is discarded.
                The FIFO is emptied and ``dl_valid`` falls at once. The
                registers send the last applied settings again by
                themselves.
``rst_dl_n``    ``dl_valid`` is low until the read side leaves reset. The
                core keeps coding, words are dropped up to the next restart
                line, whose header carries the loss bit, and OUTPUT_LOSS is
                set.
``ahb_hresetn`` The registers reset, ``sts_irq`` is low and the bus sees
                OKAY. The first transfer after the release is taken. The
                core keeps coding with its last received settings.
=============== ============================================================

doc/interface.rst gives the full behaviour at each port.

Scan
----

In shift, ``scan_en`` and ``scan_mode`` are 1, the resets are held
inactive and all three clock ports carry the same 25 MHz test clock.
Every chain stays inside one clock domain, so no lockup latch is needed,
and none is inverted between its ports. ``nlc_coder_scan_chains.txt`` and
``nlc_coder_l3_scan_chains.txt`` list each chain's flip-flops in shift
order.

======== ============ ================= ==================== ==============
chain    clock        ``nlc_coder``     ``nlc_coder_l3``     ports
======== ============ ================= ==================== ==============
0 to 4   clk_core     962 each          1,147 each           ``scan_in[0]`` to ``scan_in[4]``
5        clk_core     963               1,148                ``scan_in[5]``
6        clk_fabric   166               169                  ``scan_in[6]``
7        clk_dl       146               146                  ``scan_in[7]``
all                   6,085             7,198
======== ============ ================= ==================== ==============

A full load or unload takes as many shift cycles as the longest chain, 963
in ``nlc_coder`` and 1,148 in ``nlc_coder_l3``, which is 38.5 and 45.9 us at
25 MHz. Inside both blocks, shift closes with 6 ns or more of setup margin
at the slow corner but little hold margin at the fast corner (+0.038 ns and
+0.041 ns), because the timing ECO repairs hold with the functional
constraints only.

Each ``scan_out[n]`` belongs to ``scan_in[n]``. The SRAMs' built-in
self-test pins are tied inactive inside the block.

Metal fill and density
----------------------

Both blocks are delivered without metal or active fill. Their rows hold
filler cells, but nothing else was added, and no density check was run at
block level (the DRC of signoff-6 and signoff-l3-2 ran the main and extra
rules without density). The
chip's fill step must cover the block area, and the density rules are met
and checked at the chip level.

Timing models against the flat block
------------------------------------

``make check-timing-model`` times a sample of ports of every interface in
two ways for each corner, one session each: the Liberty model in a wrapper,
and the flat block from the final database with its SPEF. Both read the
hand-off SDC without its port delays, drivers and uncertainty, and count
from the clock edge at the pin. The check fails when a figure is missing or the
model and the flat block differ by more than 10 ps in input setup, input
hold, latest clock-to-output or the clock tree path.
``make check-timing-model-negative`` adds 0.2 ns to one hold figure of a copy
of the fast model and must fail.

The check ran for both blocks at the release commit, with 147 figures
compared for each: ``nlc_coder`` on route-5 (every figure within 10 ps and equal to route-4's) and
``nlc_coder_l3`` on its signed-off database (every figure within 10 ps,
runs/views-l3-1.rst). The negative check failed as it must for both.
At release 2.2 the check passed 147 of 147 figures for ``nlc_coder``
(route-6), ``nlc_coder_l3`` (route-l3-3) and its revision 2 (eco1-2), and
the negative check failed as it must. At release 2.3 it passed 147 of 147
figures for ``nlc_coder`` on route-7. The tables below keep route-5's
figures.

.. table:: Port timing in ns, nlc_coder, route-5 database

   ===== ========= ============== ============= ========= ========== ======== ============ ============= =========== ========= ========== ========
   mode  interface port           figure        slow flat slow model slow OCV typical flat typical model typical OCV fast flat fast model fast OCV
   ===== ========= ============== ============= ========= ========== ======== ============ ============= =========== ========= ========== ========
   func  pixel     pix_valid      setup         3.064     3.064      3.373    1.661        1.661         1.847       0.895     0.895      1.014
   func  pixel     pix_valid      hold          0.495     0.495      0.630    0.390        0.390         0.477       0.343     0.343      0.402
   func  pixel     pix_data[0]    setup         -0.447    -0.447     -0.313   -0.348       -0.348        -0.262      -0.302    -0.302     -0.242
   func  pixel     pix_data[0]    hold          0.571     0.571      0.703    0.426        0.426         0.512       0.340     0.340      0.400
   func  pixel     pix_data[11]   setup         -0.478    -0.478     -0.346   -0.365       -0.365        -0.280      -0.312    -0.312     -0.252
   func  pixel     pix_data[11]   hold          0.608     0.608      0.739    0.448        0.448         0.532       0.350     0.350      0.410
   func  pixel     pix_eol        setup         0.910     0.910      1.110    0.495        0.495         0.623       0.268     0.268      0.355
   func  pixel     pix_eol        hold          0.783     0.783      0.906    0.541        0.541         0.623       0.417     0.417      0.475
   func  pixel     pix_eof        setup         0.903     0.903      1.104    0.497        0.497         0.625       0.277     0.277      0.364
   func  pixel     pix_eof        hold          0.789     0.789      0.912    0.539        0.539         0.621       0.408     0.408      0.467
   func  pixel     pix_ready      output max    3.308     3.307      3.473    2.064        2.063         2.167       1.370     1.370      1.439
   func  pixel     pix_ready      output min    3.158     3.158      3.000    1.961        1.961         1.863       1.318     1.318      1.252
   func  downlink  dl_ready       setup         1.949     1.949      2.090    1.152        1.152         1.240       0.697     0.697      0.755
   func  downlink  dl_ready       hold          -0.007    -0.007     0.043    0.025        0.025         0.057       0.038     0.038      0.060
   func  downlink  dl_valid       output max    1.328     1.327      1.394    0.849        0.849         0.892       0.582     0.581      0.611
   func  downlink  dl_valid       output min    1.266     1.265      1.203    0.809        0.808         0.768       0.556     0.555      0.528
   func  downlink  dl_data[0]     output max    1.234     1.233      1.296    0.788        0.787         0.827       0.539     0.539      0.566
   func  downlink  dl_data[0]     output min    1.190     1.189      1.130    0.762        0.761         0.724       0.522     0.522      0.496
   func  downlink  dl_data[31]    output max    1.250     1.249      1.312    0.797        0.796         0.837       0.545     0.544      0.572
   func  downlink  dl_data[31]    output min    1.203     1.203      1.143    0.769        0.769         0.731       0.527     0.526      0.500
   func  AHB       ahb_hsel       setup         0.298     0.298      0.364    0.152        0.152         0.194       0.083     0.083      0.112
   func  AHB       ahb_hsel       hold          0.043     0.043      0.099    0.040        0.040         0.075       0.050     0.050      0.074
   func  AHB       ahb_haddr[2]   setup         0.125     0.125      0.182    0.035        0.035         0.070       0.001     0.001      0.025
   func  AHB       ahb_haddr[2]   hold          0.101     0.101      0.152    0.079        0.079         0.111       0.080     0.080      0.102
   func  AHB       ahb_htrans[1]  setup         0.295     0.295      0.361    0.150        0.150         0.192       0.081     0.081      0.110
   func  AHB       ahb_htrans[1]  hold          0.046     0.046      0.102    0.042        0.042         0.077       0.052     0.052      0.076
   func  AHB       ahb_hwrite     setup         0.658     0.658      0.743    0.384        0.384         0.437       0.244     0.244      0.281
   func  AHB       ahb_hwrite     hold          -0.461    -0.461     -0.381   -0.272       -0.272        -0.222      -0.162    -0.162     -0.127
   func  AHB       ahb_hwdata[0]  setup         1.793     1.793      1.925    1.028        1.028         1.109       0.612     0.612      0.665
   func  AHB       ahb_hwdata[0]  hold          -0.289    -0.289     -0.211   -0.146       -0.146        -0.096      -0.071    -0.071     -0.036
   func  AHB       ahb_hready     setup         1.546     1.546      1.665    0.873        0.873         0.952       0.535     0.535      0.588
   func  AHB       ahb_hready     hold          0.046     0.046      0.101    0.042        0.042         0.077       0.051     0.051      0.075
   func  AHB       ahb_hresetn    setup         1.589     1.589      1.722    0.919        0.919         1.002       0.530     0.530      0.583
   func  AHB       ahb_hresetn    hold          0.049     0.049      0.105    0.064        0.064         0.099       0.071     0.071      0.095
   func  AHB       ahb_hreadyout  output max    1.344     1.343      1.411    0.849        0.849         0.892       0.576     0.576      0.605
   func  AHB       ahb_hreadyout  output min    1.314     1.313      1.248    0.830        0.829         0.788       0.564     0.563      0.535
   func  AHB       ahb_hresp      output max    1.792     1.791      1.882    1.132        1.131         1.189       0.773     0.772      0.812
   func  AHB       ahb_hresp      output min    1.788     1.787      1.698    1.129        1.129         1.073       0.770     0.769      0.731
   func  AHB       ahb_hrdata[0]  output max    3.388     3.388      3.558    2.036        2.036         2.138       1.309     1.308      1.374
   func  AHB       ahb_hrdata[0]  output min    1.640     3.270      1.558    1.023        1.982         0.972       0.681     1.273      0.647
   func  AHB       ahb_hrdata[15] output max    2.960     2.959      3.108    1.820        1.819         1.911       1.181     1.180      1.240
   func  AHB       ahb_hrdata[15] output min    1.583     2.588      1.504    0.992        1.585         0.943       0.669     1.037      0.635
   func  status    sts_irq        output max    1.772     1.772      1.861    1.121        1.121         1.177       0.766     0.766      0.804
   func  status    sts_irq        output min    1.764     1.764      1.676    1.116        1.116         1.061       0.763     0.763      0.725
   func  clock     clk_core       insertion min 1.316     1.316      1.250    0.902        0.902         0.857       0.668     0.668      0.634
   func  clock     clk_core       insertion max 2.033     2.033      2.134    1.397        1.397         1.467       1.023     1.023      1.074
   shift scan      scan_in[0]     setup         -1.134    -1.134     -1.034   -0.796       -0.796        -0.730      -0.585    -0.585     -0.539
   shift scan      scan_in[0]     hold          1.271     1.271      1.369    0.867        0.867         0.932       0.636     0.636      0.682
   shift scan      scan_in[5]     setup         -0.663    -0.663     -0.539   -0.519       -0.519        -0.437      -0.412    -0.412     -0.354
   shift scan      scan_in[5]     hold          0.826     0.826      0.947    0.604        0.604         0.684       0.469     0.469      0.526
   shift scan      scan_in[6]     setup         -0.171    -0.171     -0.127   -0.132       -0.132        -0.104      -0.107    -0.107     -0.087
   shift scan      scan_in[6]     hold          0.292     0.292      0.335    0.197        0.197         0.224       0.154     0.154      0.173
   shift scan      scan_in[7]     setup         0.783     0.783      0.860    0.476        0.476         0.527       0.313     0.313      0.349
   shift scan      scan_in[7]     hold          -0.605    -0.605     -0.531   -0.383       -0.383        -0.335      -0.251    -0.251     -0.216
   shift scan      scan_out[0]    output max    3.039     3.039      3.192    1.927        1.926         2.023       1.300     1.299      1.365
   shift scan      scan_out[0]    output min    2.898     2.898      2.753    1.835        1.835         1.743       1.245     1.245      1.183
   shift scan      scan_out[5]    output max    3.347     3.347      3.515    2.181        2.181         2.290       1.524     1.524      1.600
   shift scan      scan_out[5]    output min    3.226     3.226      3.065    2.104        2.104         1.999       1.478     1.478      1.404
   shift scan      scan_out[6]    output max    1.715     1.715      1.801    1.081        1.081         1.135       0.730     0.730      0.767
   shift scan      scan_out[6]    output min    1.647     1.647      1.565    1.038        1.038         0.986       0.706     0.706      0.671
   shift scan      scan_out[7]    output max    2.103     2.103      2.208    1.355        1.355         1.423       0.936     0.936      0.983
   shift scan      scan_out[7]    output min    2.026     2.026      1.925    1.312        1.312         1.246       0.909     0.908      0.863
   ===== ========= ============== ============= ========= ========== ======== ============ ============= =========== ========= ========== ========

.. table:: Port timing in ns, nlc_coder_l3, route-l3-1 database after its ECO

   ===== ========= ============== ============= ========= ========== ======== ============ ============= =========== ========= ========== ========
   mode  interface port           figure        slow flat slow model slow OCV typical flat typical model typical OCV fast flat fast model fast OCV
   ===== ========= ============== ============= ========= ========== ======== ============ ============= =========== ========= ========== ========
   func  pixel     pix_valid      setup         1.988     1.988      2.240    1.078        1.078         1.235       0.577     0.577      0.680
   func  pixel     pix_valid      hold          0.611     0.611      0.736    0.456        0.456         0.537       0.371     0.371      0.427
   func  pixel     pix_data[0]    setup         -0.709    -0.709     -0.593   -0.529       -0.529        -0.454      -0.411    -0.411     -0.359
   func  pixel     pix_data[0]    hold          0.838     0.838      0.952    0.595        0.595         0.669       0.454     0.454      0.505
   func  pixel     pix_data[11]   setup         -0.802    -0.802     -0.691   -0.579       -0.579        -0.507      -0.449    -0.449     -0.398
   func  pixel     pix_data[11]   hold          0.923     0.923      1.033    0.644        0.644         0.716       0.488     0.488      0.538
   func  pixel     pix_eol        setup         1.458     1.458      1.684    0.744        0.744         0.884       0.374     0.374      0.467
   func  pixel     pix_eol        hold          0.654     0.654      0.774    0.480        0.480         0.558       0.377     0.377      0.432
   func  pixel     pix_eof        setup         1.292     1.292      1.509    0.655        0.655         0.791       0.323     0.323      0.413
   func  pixel     pix_eof        hold          0.820     0.820      0.933    0.568        0.568         0.642       0.428     0.428      0.480
   func  pixel     pix_ready      output max    3.127     3.127      3.284    1.973        1.972         2.071       1.318     1.318      1.384
   func  pixel     pix_ready      output min    2.965     2.965      2.817    1.863        1.863         1.770       1.262     1.261      1.198
   func  downlink  dl_ready       setup         2.046     2.046      2.184    1.204        1.204         1.289       0.740     0.740      0.794
   func  downlink  dl_ready       hold          -0.121    -0.121     -0.072   -0.045       -0.045        -0.014      -0.011    -0.011     0.011
   func  downlink  dl_valid       output max    1.448     1.448      1.521    0.910        0.909         0.956       0.609     0.608      0.639
   func  downlink  dl_valid       output min    1.356     1.355      1.288    0.847        0.846         0.805       0.572     0.571      0.543
   func  downlink  dl_data[0]     output max    1.197     1.197      1.257    0.754        0.753         0.791       0.506     0.506      0.532
   func  downlink  dl_data[0]     output min    1.147     1.147      1.090    0.723        0.723         0.687       0.486     0.486      0.462
   func  downlink  dl_data[31]    output max    1.211     1.210      1.272    0.769        0.769         0.808       0.523     0.522      0.549
   func  downlink  dl_data[31]    output min    1.161     1.161      1.103    0.739        0.738         0.702       0.503     0.502      0.477
   func  AHB       ahb_hsel       setup         0.790     0.790      0.891    0.460        0.460         0.524       0.284     0.284      0.328
   func  AHB       ahb_hsel       hold          0.152     0.152      0.210    0.113        0.113         0.150       0.105     0.105      0.131
   func  AHB       ahb_haddr[2]   setup         0.449     0.449      0.531    0.252        0.252         0.304       0.149     0.149      0.186
   func  AHB       ahb_haddr[2]   hold          -0.313    -0.313     -0.232   -0.178       -0.178        -0.126      -0.093    -0.093     -0.057
   func  AHB       ahb_htrans[1]  setup         0.795     0.795      0.896    0.462        0.462         0.526       0.285     0.285      0.329
   func  AHB       ahb_htrans[1]  hold          0.148     0.148      0.206    0.111        0.111         0.148       0.105     0.105      0.131
   func  AHB       ahb_hwrite     setup         1.140     1.140      1.258    0.686        0.686         0.761       0.442     0.442      0.494
   func  AHB       ahb_hwrite     hold          -0.966    -0.966     -0.852   -0.580       -0.580        -0.508      -0.359    -0.359     -0.310
   func  AHB       ahb_hwdata[0]  setup         1.110     1.110      1.224    0.645        0.645         0.716       0.377     0.377      0.424
   func  AHB       ahb_hwdata[0]  hold          -0.233    -0.233     -0.161   -0.128       -0.128        -0.082      -0.070    -0.070     -0.039
   func  AHB       ahb_hready     setup         1.936     1.936      2.092    1.147        1.147         1.243       0.724     0.724      0.788
   func  AHB       ahb_hready     hold          -0.565    -0.565     -0.472   -0.324       -0.324        -0.266      -0.189    -0.189     -0.149
   func  AHB       ahb_hresetn    setup         2.159     2.159      2.322    1.277        1.277         1.379       0.785     0.785      0.852
   func  AHB       ahb_hresetn    hold          -0.443    -0.443     -0.356   -0.237       -0.237        -0.182      -0.129    -0.129     -0.091
   func  AHB       ahb_hreadyout  output max    1.396     1.396      1.466    0.891        0.891         0.936       0.615     0.615      0.646
   func  AHB       ahb_hreadyout  output min    1.363     1.362      1.294    0.869        0.868         0.825       0.601     0.601      0.571
   func  AHB       ahb_hresp      output max    1.860     1.860      1.953    1.183        1.183         1.242       0.816     0.816      0.857
   func  AHB       ahb_hresp      output min    1.853     1.853      1.760    1.178        1.178         1.119       0.813     0.813      0.772
   func  AHB       ahb_hrdata[0]  output max    3.160     3.160      3.318    1.944        1.944         2.041       1.269     1.269      1.332
   func  AHB       ahb_hrdata[0]  output min    1.555     3.069      1.477    0.981        1.879         0.932       0.670     1.231      0.636
   func  AHB       ahb_hrdata[15] output max    3.020     3.019      3.171    1.869        1.868         1.963       1.223     1.222      1.285
   func  AHB       ahb_hrdata[15] output min    1.491     2.600      1.417    0.942        1.608         0.895       0.633     1.065      0.601
   func  status    sts_irq        output max    1.316     1.316      1.382    0.838        0.837         0.880       0.579     0.578      0.608
   func  status    sts_irq        output min    1.285     1.284      1.221    0.820        0.820         0.779       0.567     0.566      0.538
   func  clock     clk_core       insertion min 1.524     1.524      1.448    1.022        1.022         0.971       0.725     0.725      0.689
   func  clock     clk_core       insertion max 2.111     2.111      2.216    1.477        1.477         1.551       1.103     1.103      1.158
   shift scan      scan_in[0]     setup         -1.106    -1.106     -1.008   -0.795       -0.795        -0.729      -0.598    -0.598     -0.551
   shift scan      scan_in[0]     hold          1.241     1.241      1.339    0.866        0.866         0.930       0.648     0.648      0.695
   shift scan      scan_in[5]     setup         -0.432    -0.432     -0.313   -0.315       -0.315        -0.236      -0.228    -0.228     -0.171
   shift scan      scan_in[5]     hold          0.613     0.613      0.728    0.405        0.405         0.482       0.290     0.290      0.345
   shift scan      scan_in[6]     setup         -0.227    -0.227     -0.178   -0.176       -0.176        -0.146      -0.145    -0.145     -0.123
   shift scan      scan_in[6]     hold          0.350     0.350      0.398    0.242        0.242         0.273       0.194     0.194      0.215
   shift scan      scan_in[7]     setup         1.023     1.023      1.105    0.623        0.623         0.675       0.414     0.414      0.451
   shift scan      scan_in[7]     hold          -0.820    -0.820     -0.744   -0.520       -0.520        -0.470      -0.348    -0.348     -0.313
   shift scan      scan_out[0]    output max    2.766     2.765      2.904    1.784        1.784         1.873       1.216     1.216      1.277
   shift scan      scan_out[0]    output min    2.645     2.644      2.513    1.703        1.703         1.618       1.173     1.172      1.114
   shift scan      scan_out[5]    output max    3.695     3.694      3.879    2.376        2.376         2.495       1.621     1.621      1.703
   shift scan      scan_out[5]    output min    3.517     3.517      3.341    2.254        2.253         2.141       1.549     1.549      1.472
   shift scan      scan_out[6]    output max    1.913     1.912      2.008    1.181        1.181         1.240       0.778     0.777      0.817
   shift scan      scan_out[6]    output min    1.775     1.775      1.687    1.090        1.090         1.036       0.727     0.727      0.691
   shift scan      scan_out[7]    output max    2.127     2.127      2.234    1.361        1.360         1.429       0.936     0.936      0.983
   shift scan      scan_out[7]    output min    2.045     2.045      1.943    1.312        1.312         1.247       0.906     0.906      0.861
   ===== ========= ============== ============= ========= ========== ======== ============ ============= =========== ========= ========== ========

*flat* is the flat block without derates, which is what
write_timing_model describes. *OCV* is the flat block with the block's 5%
derates, as the block's sign-off times it. Output min is the earliest
output change, which is shown but not compared (see below). The check
writes these tables to build/checks/timing_model/table.rst and
build/checks/nlc_coder_l3/timing_model/table.rst, from which they are
refreshed here.

Known limits of the views
-------------------------

* The models have no OCV derates. The chip's 5% derate on cell delays
  restores the clock-to-output figure, but setup and hold at the inputs
  grow by up to the difference between the *OCV* and *flat* columns above
  (0.31 ns setup at ``pix_valid``, slow, in ``nlc_coder`` and 0.25 ns in
  ``nlc_coder_l3``), which the chip must add as margin or take from a flat
  run.
* Each output has one clock-to-output arc, the latest path. Where an output
  has a shorter path too, the model overstates its earliest change, at
  the slow corner by 1.63 ns at ``ahb_hrdata[0]`` and 1.01 ns at
  ``ahb_hrdata[15]`` in ``nlc_coder``, and by 1.51 and 1.11 ns in
  ``nlc_coder_l3``. That is optimistic for hold at the receiving register,
  so time the block flat with its netlist and SPEF for hold at such
  outputs.
* Setup and hold are single values for an ideal input edge. The input
  slew at the block's pins is not modelled, and neither is the clock
  driver, which adds 0.16 ns to the mean insertion at the slow corner in
  ``nlc_coder`` and 0.06 ns in ``nlc_coder_l3``, whose clock root is a
  stronger buffer.
* The functional models have no scan arcs, and the shift models have no
  functional arcs, because each mode's case analysis removes them.
* The abstract carries each pin's gate area, diffusion area and the metal
  and cut area of its net inside the block. It carries no cumulative ratio
  reached inside the block. In both blocks the 13 unread inputs (``ahb_htrans[0]``,
  ``ahb_hwdata[31:20]``) have no gate behind them.
* The GDS has no metal or active fill and no seal ring.
