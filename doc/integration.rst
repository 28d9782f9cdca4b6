Integration notes
=================

``nlc_coder`` is one flat hard block, and the processor carries twelve of
them, one for each focal-plane tap. Each is placed and powered like any other
macro. These notes give what the chip level needs from the block and what
the block expects of the chip.

Figures are labelled with the run that measured them. The release
database is route-3 (runs/route-3.rst), signed off as far as it goes by
signoff-3 (runs/signoff-3.rst, flow of commit 01538a0), and the views and
their checks were built from it. Both are refreshed by ``make signoff
views check-timing-model`` from a later database.

Views
-----

``make views`` writes the hand-off set into build/nlc_coder/views from the
final database (build/nlc_coder/6_final.odb). Every file, with its sha256,
is listed in ``manifest.txt`` beside the commit that built it and whether
the tree had uncommitted changes.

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

Outline and pins
----------------

The block is 2,759.04 x 1,848.42 um, a rectangle with its origin at the
lower left corner. Signal pins sit on three edges, facing the logic they
serve:

======= ======= ======= ========================= =================================================
edge    pins    layer   extent (um)               ports
======= ======= ======= ========================= =================================================
west    18      Metal3  y = 1,085.70 to 1,451.10  ``clk_core``, ``rst_core_n``, pixel port
east    36      Metal3  y = 1,421.70 to 1,451.10  ``clk_dl``, ``rst_dl_n``, downlink port
south   107     Metal2  x = 399.84 to 2,063.52    ``clk_fabric``, AHB-Lite, ``sts_irq``, scan
north   0
======= ======= ======= ========================= =================================================

Pin centres lie on multiples of 0.48 um in x and 0.42 um in y from the
origin, and the outline is a whole number of both. With its origin on the
chip's track grid, every pin stays on a track in each of the four allowed
orientations.

Orientation
-----------

The block's power pins are vertical TopMetal1 stripes, which the chip's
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

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so chip
signals cross the block only on TopMetal2. The block's own cells stop 10 um
inside its edge. We suggest the halos that the block keeps around its own
SRAMs, 10 um on the edge without pins and 20 um on the pin edges, which
leaves room for the pins' escape. On the pixel edge the tap deserializer
abuts the block, as the port budgets assume, and its outputs should line up
with the pixel pins listed above.

Power
-----

VDD and VSS are TopMetal1 stripes, 2.2 um wide at a 75.6 um pitch over the
full height of the block (36 VDD and 37 VSS), and these stripes are its
supply pins. TopMetal2 carries nothing of the block and is left to the chip,
whose straps join the stripes from above with TopVia2. The SRAMs' array
supply is joined to VDD inside the block.

The static IR-drop limit of 3% per rail covers the block and the chip
together, since their drops add. Sign-off measured the block's share with
every TopMetal1 pin shape held at the supply:

=============================== ====================== ======================
figure                          value                  run
=============================== ====================== ======================
worst rail, block only          0.13% (1.58 mV)        signoff-3
power on the workload           70.1 mW per block      signoff-3
left to the chip's grid         2.87% (34.4 mV)        3% less the block's share
=============================== ====================== ======================

The chip's drop is counted to the block's stripes, including the drop along
each stripe between two TopMetal2 straps, so every stripe must be crossed
and the straps must be close enough along it. The twelve blocks draw about
0.84 W together on that workload (typical corner).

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
SRAM clock pin. The project's insertion script measured 1.549 to 2.454 ns,
mean 2.047 ns, at the slow corner with its extracted parasitics (route-3,
the release database), with the 110 pixel-port registers spread over
0.149 ns and none farther than 0.096 ns from their mean. At all three
corners, over all 5,780 ``clk_core`` sinks, from the clock edge at the pin
(min / mean / max, ns):

.. table:: clk_core insertion delay, route-3 database (release 1.0)

   ======= ===================== ===================== ===========================
   corner  ideal edge, no OCV    5% OCV                5% OCV, sg13g2_buf_4 driver
   ======= ===================== ===================== ===========================
   slow    1.327 / 1.801 / 2.188 1.261 / 1.891 / 2.297 1.401 / 2.047 / 2.454
   typical 0.910 / 1.204 / 1.508 0.864 / 1.264 / 1.583 0.943 / 1.352 / 1.671
   fast    0.673 / 0.865 / 1.118 0.640 / 0.909 / 1.174 0.681 / 0.955 / 1.220
   ======= ===================== ===================== ===========================

The last column is the block's own constraint, with the pin driven by an
``sg13g2_buf_4``. The first is what the timing models state as their clock
tree path.

Port budgets
------------

The block is closed against these budgets, counted from the mean clock
arrival at its registers. The chip must meet the same figures from the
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

Each reset may be applied alone, with the effects below, and the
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
and none is inverted between its ports. ``nlc_coder_scan_chains.txt``
lists each chain's flip-flops in shift order.

======== ============ ========= ==============
chain    clock        length    ports
======== ============ ========= ==============
0 to 4   clk_core     962       ``scan_in[0]`` to ``scan_in[4]``
5        clk_core     963       ``scan_in[5]``
6        clk_fabric   166       ``scan_in[6]``
7        clk_dl       146       ``scan_in[7]``
======== ============ ========= ==============

Each ``scan_out[n]`` belongs to ``scan_in[n]``. The SRAMs' built-in
self-test pins are tied inactive inside the block.

Metal fill and density
----------------------

The block is delivered without metal or active fill. Its rows hold filler
cells, but nothing else was added, and no density check was run at block
level (signoff-3's DRC ran the main and extra rules without density). The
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

.. table:: Port timing in ns, route-3 database (release 1.0)

   ===== ========= ============== ============= ========= ========== ======== ============ ============= =========== ========= ========== ========
   mode  interface port           figure        slow flat slow model slow OCV typical flat typical model typical OCV fast flat fast model fast OCV
   ===== ========= ============== ============= ========= ========== ======== ============ ============= =========== ========= ========== ========
   func  pixel     pix_valid      setup         2.616     2.616      2.901    1.442        1.442         1.616       0.755     0.755      0.866
   func  pixel     pix_valid      hold          0.496     0.496      0.632    0.393        0.393         0.479       0.346     0.346      0.405
   func  pixel     pix_data[0]    setup         -0.460    -0.460     -0.326   -0.358       -0.358        -0.271      -0.309    -0.309     -0.249
   func  pixel     pix_data[0]    hold          0.585     0.585      0.718    0.436        0.436         0.522       0.347     0.347      0.407
   func  pixel     pix_data[11]   setup         -0.486    -0.486     -0.353   -0.372       -0.372        -0.286      -0.318    -0.318     -0.258
   func  pixel     pix_data[11]   hold          0.616     0.616      0.748    0.454        0.454         0.539       0.355     0.355      0.415
   func  pixel     pix_eol        setup         0.762     0.762      0.956    0.388        0.388         0.512       0.192     0.192      0.276
   func  pixel     pix_eol        hold          0.831     0.831      0.954    0.575        0.575         0.656       0.439     0.439      0.497
   func  pixel     pix_eof        setup         0.747     0.747      0.940    0.381        0.381         0.503       0.183     0.183      0.266
   func  pixel     pix_eof        hold          0.847     0.847      0.969    0.584        0.584         0.665       0.449     0.449      0.507
   func  pixel     pix_ready      output max    3.161     3.161      3.319    1.982        1.982         2.081       1.326     1.325      1.392
   func  pixel     pix_ready      output min    3.030     3.030      2.879    1.897        1.896         1.802       1.283     1.283      1.219
   func  downlink  dl_ready       setup         2.038     2.038      2.176    1.213        1.213         1.298       0.741     0.741      0.797
   func  downlink  dl_ready       hold          -0.091    -0.091     -0.045   -0.020       -0.020        0.010       0.013     0.013      0.034
   func  downlink  dl_valid       output max    1.234     1.233      1.295    0.798        0.798         0.838       0.554     0.553      0.581
   func  downlink  dl_valid       output min    1.176     1.175      1.117    0.760        0.760         0.722       0.528     0.528      0.502
   func  downlink  dl_data[0]     output max    1.151     1.150      1.208    0.743        0.742         0.780       0.515     0.514      0.541
   func  downlink  dl_data[0]     output min    1.109     1.108      1.053    0.719        0.718         0.683       0.498     0.498      0.474
   func  downlink  dl_data[31]    output max    1.193     1.192      1.252    0.765        0.764         0.803       0.526     0.526      0.553
   func  downlink  dl_data[31]    output min    1.145     1.144      1.087    0.736        0.735         0.699       0.507     0.506      0.482
   func  AHB       ahb_hsel       setup         0.287     0.287      0.353    0.141        0.141         0.183       0.070     0.070      0.100
   func  AHB       ahb_hsel       hold          0.055     0.055      0.111    0.052        0.052         0.087       0.063     0.063      0.087
   func  AHB       ahb_haddr[2]   setup         0.104     0.104      0.161    0.017        0.017         0.053       -0.015    -0.015     0.009
   func  AHB       ahb_haddr[2]   hold          0.120     0.120      0.172    0.095        0.095         0.128       0.096     0.096      0.118
   func  AHB       ahb_htrans[1]  setup         0.284     0.284      0.350    0.138        0.138         0.180       0.068     0.068      0.097
   func  AHB       ahb_htrans[1]  hold          0.058     0.058      0.114    0.054        0.054         0.090       0.065     0.065      0.089
   func  AHB       ahb_hwrite     setup         0.647     0.647      0.731    0.372        0.372         0.426       0.231     0.231      0.268
   func  AHB       ahb_hwrite     hold          -0.449    -0.449     -0.368   -0.260       -0.260        -0.209      -0.149    -0.149     -0.114
   func  AHB       ahb_hwdata[0]  setup         1.779     1.779      1.911    1.015        1.015         1.096       0.598     0.598      0.652
   func  AHB       ahb_hwdata[0]  hold          -0.283    -0.283     -0.205   -0.140       -0.140        -0.090      -0.065    -0.065     -0.030
   func  AHB       ahb_hready     setup         1.534     1.534      1.654    0.875        0.875         0.954       0.536     0.536      0.589
   func  AHB       ahb_hready     hold          0.058     0.058      0.114    0.054        0.054         0.090       0.064     0.064      0.089
   func  AHB       ahb_hresetn    setup         1.559     1.559      1.690    0.903        0.903         0.984       0.520     0.522      0.573
   func  AHB       ahb_hresetn    hold          0.060     0.060      0.117    0.075        0.075         0.111       0.083     0.083      0.108
   func  AHB       ahb_hreadyout  output max    1.355     1.355      1.423    0.861        0.861         0.904       0.589     0.589      0.619
   func  AHB       ahb_hreadyout  output min    1.325     1.325      1.259    0.842        0.841         0.799       0.577     0.576      0.548
   func  AHB       ahb_hresp      output max    1.804     1.803      1.894    1.144        1.143         1.201       0.786     0.785      0.825
   func  AHB       ahb_hresp      output min    1.800     1.799      1.710    1.141        1.140         1.084       0.782     0.782      0.743
   func  AHB       ahb_hrdata[0]  output max    3.379     3.378      3.548    2.037        2.037         2.139       1.315     1.315      1.381
   func  AHB       ahb_hrdata[0]  output min    1.654     3.265      1.571    1.036        1.986         0.984       0.694     1.282      0.659
   func  AHB       ahb_hrdata[15] output max    2.969     2.968      3.117    1.831        1.830         1.922       1.193     1.192      1.252
   func  AHB       ahb_hrdata[15] output min    1.541     2.601      1.464    0.969        1.599         0.920       0.656     1.050      0.623
   func  status    sts_irq        output max    1.784     1.784      1.873    1.133        1.133         1.190       0.779     0.778      0.818
   func  status    sts_irq        output min    1.776     1.776      1.687    1.128        1.128         1.072       0.776     0.776      0.737
   func  clock     clk_core       insertion min 1.327     1.327      1.261    0.910        0.910         0.864       0.673     0.673      0.640
   func  clock     clk_core       insertion max 2.188     2.188      2.297    1.508        1.508         1.583       1.118     1.118      1.174
   shift scan      scan_in[0]     setup         -1.142    -1.142     -1.039   -0.801       -0.801        -0.734      -0.592    -0.592     -0.544
   shift scan      scan_in[0]     hold          1.281     1.281      1.382    0.875        0.875         0.941       0.644     0.644      0.691
   shift scan      scan_in[5]     setup         -0.696    -0.696     -0.573   -0.540       -0.540        -0.458      -0.428    -0.428     -0.370
   shift scan      scan_in[5]     hold          0.856     0.856      0.976    0.625        0.625         0.704       0.484     0.484      0.541
   shift scan      scan_in[6]     setup         -0.182    -0.182     -0.139   -0.143       -0.143        -0.116      -0.119    -0.119     -0.099
   shift scan      scan_in[6]     hold          0.304     0.304      0.347    0.209        0.209         0.237       0.167     0.167      0.186
   shift scan      scan_in[7]     setup         0.838     0.838      0.908    0.511        0.511         0.557       0.337     0.337      0.369
   shift scan      scan_in[7]     hold          -0.661    -0.661     -0.594   -0.418       -0.418        -0.375      -0.275    -0.275     -0.244
   shift scan      scan_out[0]    output max    3.052     3.051      3.204    1.936        1.936         2.033       1.308     1.308      1.374
   shift scan      scan_out[0]    output min    2.913     2.913      2.767    1.847        1.847         1.754       1.256     1.255      1.193
   shift scan      scan_out[5]    output max    3.342     3.342      3.509    2.179        2.179         2.288       1.523     1.523      1.599
   shift scan      scan_out[5]    output min    3.222     3.222      3.061    2.103        2.103         1.998       1.478     1.477      1.404
   shift scan      scan_out[6]    output max    1.725     1.725      1.811    1.087        1.087         1.141       0.734     0.734      0.771
   shift scan      scan_out[6]    output min    1.656     1.656      1.573    1.043        1.042         0.991       0.709     0.709      0.674
   shift scan      scan_out[7]    output max    2.096     2.096      2.201    1.345        1.345         1.412       0.924     0.924      0.970
   shift scan      scan_out[7]    output min    2.018     2.018      1.917    1.298        1.298         1.233       0.894     0.894      0.849
   ===== ========= ============== ============= ========= ========== ======== ============ ============= =========== ========= ========== ========

*flat* is the flat block without derates, which is what
write_timing_model describes. *OCV* is the flat block with the block's 5%
derates, as the block's sign-off times it. Output min is the earliest
output change, which is shown but not compared (see below). The check
writes this table to build/checks/timing_model/table.rst, from which it is
refreshed here.

Known limits of the views
-------------------------

* The models have no OCV derates. The chip's 5% derate on cell delays
  restores the clock-to-output figure, but setup and hold at the inputs
  grow by up to the difference between the *OCV* and *flat* columns above
  (0.29 ns setup at ``pix_valid``, slow), which the chip must add as margin
  or take from a flat run.
* Each output has one clock-to-output arc, the latest path. Where an output
  has a shorter path too, the model overstates its earliest change, by
  1.61 ns at ``ahb_hrdata[0]`` and 1.06 ns at ``ahb_hrdata[15]`` at the
  slow corner, which is optimistic for hold at the receiving register. For hold at such outputs, time the block
  flat with its netlist and SPEF.
* Setup and hold are single values for an ideal input edge. The input
  slew at the block's pins is not modelled, and neither is the clock
  driver, which adds about 0.2 ns to the insertion at the slow corner.
* The functional models have no scan arcs, and the shift models have no
  functional arcs, because each mode's case analysis removes them.
* The abstract carries each pin's gate area, diffusion area and the metal
  and cut area of its net inside the block. It carries no cumulative ratio
  reached inside the block. The 13 unread inputs (``ahb_htrans[0]``,
  ``ahb_hwdata[31:20]``) have no gate behind them.
* The GDS has no metal or active fill and no seal ring.
