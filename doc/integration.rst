Integration notes
=================

``nlc_coder`` is one flat hard block, and the processor carries twelve of
them, one for each focal-plane tap. Each is placed and powered like any other
macro. These notes give what the chip level needs from the block and what
the block expects of the chip.

Figures are labelled with the run that measured them. Those from the
sign-off runs (runs/signoff-2.rst, commit 92a83f8, route-2's database) are
the latest complete ones. Figures marked *eco-2* were measured for these
notes on the eco-2 database (runs/eco-2.rst), which is a trial database and
not a release, with its extraction read at 1.12, 1.0 and 0.88 times the
capacitance for the slow, typical and fast corners. They are refreshed from
the release database by ``make views check-timing-model``.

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
Read on the eco-2 database at the slow corner, each of them gives the same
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
worst rail, block only          0.105% (1.26 mV)       signoff-2
power on the workload           69.4 mW per block      signoff-2
left to the chip's grid         2.895% (34.7 mV)       3% less the block's share
=============================== ====================== ======================

The chip's drop is counted to the block's stripes, including the drop along
each stripe between two TopMetal2 straps, so every stripe must be crossed
and the straps must be close enough along it. The twelve blocks draw about
0.83 W together on that workload (typical corner).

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
SRAM clock pin. Sign-off's insertion script measured 0.685 to 2.073 ns, mean
1.853 ns, at the slow corner (signoff-2, nominal capacitance), with the 110
pixel-port registers within 0.058 ns of each other. At all three corners, on
the eco-2 database, over all 5,780 ``clk_core`` sinks, from the clock edge
at the pin (min / mean / max, ns):

.. table:: clk_core insertion delay, eco-2

   ======= ===================== ===================== ===========================
   corner  ideal edge, no OCV    5% OCV                5% OCV, sg13g2_buf_4 driver
   ======= ===================== ===================== ===========================
   slow    1.234 / 1.617 / 1.834 1.172 / 1.698 / 1.926 1.361 / 1.907 / 2.134
   typical 0.848 / 1.082 / 1.238 0.805 / 1.136 / 1.300 0.906 / 1.248 / 1.412
   fast    0.625 / 0.776 / 0.903 0.594 / 0.815 / 0.948 0.649 / 0.875 / 1.009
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
level (signoff-2's DRC ran the main and extra rules without density). The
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

.. table:: Port timing in ns, eco-2 database

   ===== ========= ============== ============= ========= ========== ======== ============ ============= =========== ========= ========== ========
   mode  interface port           figure        slow flat slow model slow OCV typical flat typical model typical OCV fast flat fast model fast OCV
   ===== ========= ============== ============= ========= ========== ======== ============ ============= =========== ========= ========== ========
   func  pixel     pix_valid      setup         2.358     2.358      2.615    1.267        1.267         1.425       0.711     0.711      0.814
   func  pixel     pix_valid      hold          0.279     0.279      0.410    0.254        0.254         0.338       0.246     0.246      0.304
   func  pixel     pix_data[0]    setup         -0.338    -0.338     -0.213   -0.283       -0.283        -0.202      -0.261    -0.261     -0.204
   func  pixel     pix_data[0]    hold          0.474     0.474      0.597    0.368        0.368         0.448       0.299     0.299      0.356
   func  pixel     pix_data[11]   setup         -0.333    -0.333     -0.209   -0.280       -0.280        -0.199      -0.258    -0.258     -0.201
   func  pixel     pix_data[11]   hold          0.464     0.464      0.587    0.362        0.362         0.443       0.295     0.295      0.353
   func  pixel     pix_eol        setup         1.173     1.173      1.372    0.614        0.614         0.737       0.319     0.319      0.402
   func  pixel     pix_eol        hold          0.638     0.638      0.753    0.458        0.458         0.534       0.369     0.369      0.424
   func  pixel     pix_eof        setup         1.240     1.240      1.443    0.650        0.650         0.775       0.343     0.343      0.427
   func  pixel     pix_eof        hold          0.615     0.615      0.726    0.440        0.440         0.513       0.346     0.346      0.401
   func  pixel     pix_ready      output max    2.748     2.748      2.886    1.758        1.757         1.846       1.207     1.207      1.268
   func  pixel     pix_ready      output min    2.656     2.656      2.523    1.701        1.700         1.615       1.176     1.175      1.117
   func  downlink  dl_ready       setup         1.707     1.707      1.828    1.019        1.019         1.095       0.631     0.631      0.682
   func  downlink  dl_ready       hold          -0.079    -0.079     -0.035   -0.021       -0.021        0.007       0.005     0.005      0.025
   func  downlink  dl_valid       output max    1.222     1.221      1.283    0.783        0.783         0.823       0.539     0.538      0.566
   func  downlink  dl_valid       output min    1.164     1.163      1.105    0.745        0.745         0.708       0.514     0.513      0.488
   func  downlink  dl_data[0]     output max    1.626     1.625      1.707    1.041        1.040         1.093       0.720     0.720      0.756
   func  downlink  dl_data[0]     output min    1.623     1.623      1.542    1.039        1.038         0.987       0.717     0.716      0.681
   func  downlink  dl_data[31]    output max    1.153     1.153      1.211    0.737        0.736         0.773       0.506     0.505      0.531
   func  downlink  dl_data[31]    output min    1.109     1.108      1.054    0.711        0.710         0.675       0.489     0.488      0.464
   func  AHB       ahb_hsel       setup         0.288     0.288      0.354    0.141        0.141         0.183       0.071     0.071      0.100
   func  AHB       ahb_hsel       hold          0.031     0.031      0.087    0.039        0.039         0.075       0.056     0.056      0.080
   func  AHB       ahb_haddr[2]   setup         0.009     0.009      0.059    -0.034       -0.034        -0.001      -0.046    -0.046     -0.024
   func  AHB       ahb_haddr[2]   hold          0.166     0.166      0.214    0.123        0.123         0.153       0.108     0.108      0.129
   func  AHB       ahb_htrans[1]  setup         0.286     0.286      0.352    0.140        0.140         0.181       0.070     0.070      0.099
   func  AHB       ahb_htrans[1]  hold          0.033     0.033      0.089    0.040        0.040         0.076       0.057     0.057      0.081
   func  AHB       ahb_hwrite     setup         0.655     0.655      0.739    0.377        0.377         0.430       0.235     0.235      0.272
   func  AHB       ahb_hwrite     hold          -0.459    -0.459     -0.379   -0.266       -0.266        -0.215      -0.153    -0.153     -0.118
   func  AHB       ahb_hwdata[0]  setup         1.192     1.192      1.302    0.700        0.700         0.768       0.418     0.418      0.464
   func  AHB       ahb_hwdata[0]  hold          -0.294    -0.294     -0.217   -0.155       -0.155        -0.106      -0.082    -0.082     -0.049
   func  AHB       ahb_hready     setup         1.391     1.391      1.465    0.785        0.785         0.858       0.483     0.483      0.532
   func  AHB       ahb_hready     hold          0.028     0.028      0.084    0.038        0.038         0.073       0.055     0.055      0.080
   func  AHB       ahb_hresetn    setup         2.177     2.177      2.337    1.294        1.294         1.393       0.789     0.789      0.854
   func  AHB       ahb_hresetn    hold          -0.298    -0.298     -0.225   -0.157       -0.157        -0.111      -0.089    -0.089     -0.057
   func  AHB       ahb_hreadyout  output max    1.448     1.448      1.521    0.912        0.911         0.957       0.618     0.617      0.649
   func  AHB       ahb_hreadyout  output min    1.431     1.430      1.359    0.901        0.900         0.856       0.610     0.609      0.579
   func  AHB       ahb_hresp      output max    1.784     1.784      1.873    1.133        1.133         1.190       0.779     0.778      0.818
   func  AHB       ahb_hresp      output min    1.778     1.778      1.689    1.130        1.129         1.073       0.776     0.775      0.737
   func  AHB       ahb_hrdata[0]  output max    2.850     2.850      2.993    1.733        1.733         1.820       1.132     1.132      1.189
   func  AHB       ahb_hrdata[0]  output min    1.613     2.693      1.532    1.012        1.662         0.962       0.679     1.089      0.645
   func  AHB       ahb_hrdata[15] output max    3.154     3.154      3.312    1.950        1.950         2.048       1.269     1.269      1.333
   func  AHB       ahb_hrdata[15] output min    1.606     2.806      1.525    1.003        1.726         0.953       0.674     1.130      0.640
   func  status    sts_irq        output max    1.343     1.343      1.410    0.849        0.849         0.891       0.577     0.576      0.606
   func  status    sts_irq        output min    1.297     1.297      1.232    0.822        0.822         0.781       0.558     0.558      0.531
   func  clock     clk_core       insertion min 1.234     1.234      1.172    0.848        0.847         0.805       0.625     0.625      0.594
   func  clock     clk_core       insertion max 1.834     1.834      1.926    1.238        1.238         1.300       0.903     0.903      0.948
   shift scan      scan_in[0]     setup         -1.119    -1.119     -1.030   -0.767       -0.767        -0.709      -0.555    -0.555     -0.514
   shift scan      scan_in[0]     hold          1.238     1.238      1.327    0.833        0.833         0.891       0.602     0.602      0.643
   shift scan      scan_in[5]     setup         -0.513    -0.513     -0.394   -0.407       -0.407        -0.328      -0.324    -0.324     -0.269
   shift scan      scan_in[5]     hold          0.679     0.679      0.795    0.494        0.494         0.571       0.382     0.382      0.436
   shift scan      scan_in[6]     setup         -0.169    -0.169     -0.126   -0.137       -0.137        -0.109      -0.115    -0.115     -0.095
   shift scan      scan_in[6]     hold          0.291     0.291      0.334    0.202        0.202         0.230       0.162     0.162      0.182
   shift scan      scan_in[7]     setup         0.884     0.884      0.958    0.532        0.532         0.580       0.345     0.345      0.378
   shift scan      scan_in[7]     hold          -0.698    -0.698     -0.628   -0.435       -0.435        -0.389      -0.281    -0.281     -0.249
   shift scan      scan_out[0]    output max    3.646     3.646      3.828    2.265        2.265         2.379       1.470     1.470      1.544
   shift scan      scan_out[0]    output min    3.352     3.352      3.184    2.058        2.058         1.955       1.360     1.359      1.292
   shift scan      scan_out[5]    output max    3.004     3.004      3.155    1.952        1.951         2.049       1.347     1.347      1.415
   shift scan      scan_out[5]    output min    2.914     2.914      2.768    1.893        1.893         1.798       1.313     1.313      1.248
   shift scan      scan_out[6]    output max    1.966     1.965      2.064    1.212        1.211         1.272       0.791     0.791      0.831
   shift scan      scan_out[6]    output min    1.811     1.810      1.720    1.104        1.104         1.049       0.732     0.731      0.695
   shift scan      scan_out[7]    output max    1.936     1.935      2.032    1.262        1.262         1.325       0.876     0.875      0.919
   shift scan      scan_out[7]    output min    1.875     1.874      1.781    1.232        1.231         1.170       0.852     0.851      0.809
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
  (0.26 ns setup at ``pix_valid``, slow), which the chip must add as margin
  or take from a flat run.
* Each output has one clock-to-output arc, the latest path. Where an output
  has a shorter path too, the model overstates its earliest change, by
  1.08 ns at ``ahb_hrdata[0]`` and 1.20 ns at ``ahb_hrdata[15]`` at the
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
