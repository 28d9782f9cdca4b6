# Seine-NLC coder

Seine-NLC is the four-band near-lossless JPEG-LS coder of one focal-plane
tap in a remote-sensing downlink processor. It takes one 12-bit sample per
cycle at 103 MHz, codes every sample in several candidate lanes at
different near-lossless bounds, lets a rate controller pick one lane before
each line, and sends that lane's codes as 32-bit words behind a line header
through a two-port FIFO into the 80 MHz downlink clock. An AHB-Lite slave on
the 50 MHz fabric clock holds the settings and status. The same RTL is
closed flat on IHP SG13G2 with Metal1 to TopMetal1 as two blocks with
identical ports, and is synthesized for sky130 only as a reference:

- `nlc_coder_l3` carries the configuration that the requirements plan:
  three lanes and nine SRAM macros (see "The two blocks" below). Its
  layout holds 71 spare groups, and its revision 2 (`nlc_coder_l3_eco1`),
  made on them in metal only, adds the FALLBACK status bit. A chip takes
  revision 2.
- `nlc_coder` is the two-lane block with seven SRAM macros.

![routed nlc_coder_l3](runs/nlc_coder_l3_route.png)

The routed `nlc_coder_l3` base of release 2.2 (route-l3-3). Blue: the nine
SRAM macros, the three lanes' bank O in the bottom tier and bank E in the
middle tier, and the line banks A and B and the output FIFO in the top
tier. Orange: scan flip-flops. Grey: other logic cells. Green: buffers and
inverters, including the clock tree and the repair and hold buffers. Red:
the spare groups, drawn 8 um larger than they are, thirteen of them in the
column gap of the south band where the registers lie. Wires, fill and the
power grid are not drawn. The pixel port is on the west edge, the downlink
port on the east edge, and the AHB, status and scan ports on the south
edge. The two-lane `nlc_coder` (route-7) is drawn the same way in
runs/nlc_coder_route.png.

**Status: release 2.3, signed off.** Release 2.3 lays `nlc_coder` out
again with an antenna diode beside every SRAM input and every gate that an
SRAM output drives (route-7), and adds the project's GDS antenna check,
which reads the SRAMs' own layout where the sign-off command reads only
their LEF. `nlc_coder` was signed off by `make signoff` (signoff-11) and
by a release run (signoff-12), section "Release 2.3". `nlc_coder_l3` and
its revision 2 keep release 2.2's RTL, layouts and sign-off (section
"Release 2.2"), and pass the GDS antenna check as they are.

## Targets and results

Both blocks are measured against the same targets, except the cell count and
outline, which each block's locked limits give. The figures come from the
`make signoff` runs signoff-eco1-3 (revision 2, commit 0b1fa31),
signoff-l3-6 (revision 1, the base, commit b03234d) and signoff-11
(`nlc_coder`, commit 1f76d3f), unless a row names another run. The
release runs signoff-eco1-4 and signoff-l3-7 (commit 8643939) and
signoff-12 (commit 543ac2d) gave the same figures in every row that the
sign-off command measures, with the kit's main DRC rules only. The
placement, insertion delay, edges, GDS antenna and timing model rows come
from the project's own scripts.

| target | specification | `nlc_coder_l3` revision 2 | `nlc_coder_l3` revision 1 | `nlc_coder` |
|---|---|---|---|---|
| throughput | one sample per cycle, a line every 2,816 cycles | line_cycles 2,816, stall_cycles 0 | line_cycles 2,816, stall_cycles 0 | line_cycles 2,816, stall_cycles 0 |
| function, RTL | bit-exact against the reference model | 17 of 17 bench items in 12 runs, `downlink` and `resync` among them; coverage 99.92% of lines, 99.67% of branches; mutants 93.3% and 95% caught | 17 of 17 bench items in 12 runs; coverage 99.92% of lines, 99.67% of branches; mutants 93.3% and 95% caught | 17 of 17 bench items in 12 runs; coverage 99.92% of lines, 99.67% of branches; mutants 90% and 90% caught |
| function, netlists | the workload passes on both netlists | gatesim 24 of 24; workload passes on revision 2's sky130 netlist | gatesim 24 of 24; workload passes on the sky130 netlist | gatesim 24 of 24; workload passes on the sky130 netlist |
| metal-only change | [frozen]: base layers, placement, pins, outline, clock tree | 9 of 9 unchanged; 0 cells added, removed, moved or resized; 273 nets rerouted; equivalence with the patched RTL's synthesis 6 of 6 | | |
| size | at most 64,000 cells (32,000 estimated) | 45,227 logic cells, 7,206 registers (patched synthesis) | 44,957 logic cells, 7,201 registers; 1,065 spare cells beside them | 34,042 logic cells, 6,088 registers |
| outline | 3:2, 54% utilization | as revision 1 | core 3,090.24 x 2,060.10 um, die 3,110.40 x 2,082.78 um; 54.0% after routing | core 2,738.88 x 1,825.74 um; 54.1% after routing |
| placement | worst setup no worse than `nlc_coder`'s | as revision 1 | **missed**: -2.357 ns against -0.130 ns (runs/route-l3-3.rst) | -0.130 ns (runs/route-7.rst) |
| setup, slow, 5% OCV | WNS >= 0 | func +0.315 ns, shift +4.131 ns | func +0.315 ns, shift +6.506 ns | func +0.317 ns, shift +6.259 ns |
| hold, slow and fast | >= 0 | func +0.260 / +0.072 ns; shift +0.309 / +0.079 ns | func +0.307 / +0.080 ns; shift +0.307 / +0.080 ns | func +0.248 / +0.101 ns; shift +0.248 / +0.101 ns |
| slew, capacitance, fanout | kit and macro limits | no miss (19 of 19) | no miss (19 of 19) | no miss (19 of 19) |
| parasitics | every loaded net extracted | 3 of 3 | 3 of 3 | 3 of 3 |
| core insertion delay | <= 2.7 ns at slow | 1.659 to 2.145 ns, mean 1.847 ns | 1.659 to 2.145 ns, mean 1.847 ns | 1.677 to 2.312 ns, mean 2.056 ns |
| clock tree | | clock slew 64.1 ps, skew 0.463 ns, port skew 0.090 ns | clock slew 57.2 ps, skew 0.463 ns, port skew 0.090 ns | clock slew 53.0 ps, skew 0.371 ns, port skew 0.240 ns |
| edges, layers | as specified | placement check passes (on the base's placed database) | placement check passes | placement check passes |
| static IR drop | <= 3% per rail | 0.17% (2.03 mV) worst rail | 0.17% (2.03 mV) worst rail | 0.13% (1.62 mV) worst rail |
| antennas | no net over the ratio | 0 nets (five padded with spare gate inputs) | 0 nets | 0 nets |
| antennas, GDS with the SRAMs' layout | no place over the ratio | 0 places (runs/antenna-l3-1.rst) | 0 places (runs/antenna-l3-1.rst) | 0 places, with 2,330 diodes at the SRAMs |
| DRC, LVS | clean | DRC 0 markers (main and extra rules, density not run), LVS 11 of 11 | DRC 0 markers (main and extra rules, density not run), LVS 11 of 11 | DRC 0 markers (main and extra rules, density not run), LVS 11 of 11 |
| power | | 101.1 mW on the workload | 101.1 mW on the workload | 70.4 mW on the workload |
| spare cells | | 84 used, 981 free | 1,065 in 71 groups (17,520 um2) | none |
| timing models | agree with the flat block within 10 ps | 147 of 147 figures at three corners | 147 of 147 figures at three corners | 147 of 147 figures at three corners |

Runs are listed in runs/runs.csv, each with its record in runs/.

## Release 2.3

Release 2.3 changes `nlc_coder`'s layout only. The sign-off command checks
antennas with check_antennas, which sees an SRAM only through its LEF,
whose figures leave out most of the macro's own wire and gates. A net into
an SRAM can therefore pass that check and still break the ratio in the
GDS. `nlc_coder`'s flow now puts an antenna diode beside every SRAM input
and beside every gate that an SRAM output drives (2,330 diodes), and the
project's GDS antenna check stands in where the command can't see
(`make antenna-gds`, run by `make signoff`). It runs a copy of the kit's
antenna deck on the final GDS, with the SRAMs' layout, in which a diode or
a driver counts only on the layers from the one that joins it to the net,
and fails on any ratio over the limit. Metal ratios over 200 and up to
220 would be listed and stand, as the command's closing notes allow for
this deck. `make antenna-gds-negative`, which CI runs, draws a gate that
a long Metal2 wire joins to its driver only through Metal4: the check
fails on it, and passes once a Metal1 diode serves the gate. The timing
ECO now repairs slew, capacitance and fanout a second time on placement
estimates, since the nets that its repair creates have no extracted
parasitics (runs/signoff-10.rst).

The runs:

| run | block | command | commit | verdict | wall time | record |
|---|---|---|---|---|---|---|
| route-7 | `nlc_coder` | `make gds` | 0deb424, ECO again at 1f76d3f | 0 router violations; GDS antenna check 0 places over the ratio | route 1,844 s; mended ECO and its route 1,655 s | runs/route-7.rst |
| signoff-10 | `nlc_coder` | `make signoff` | ce344db | SIGNOFF FAIL: capacitance at one pin (396.9 fF against 300), slew at four; own checks passed | about 2,500 s | runs/signoff-10.rst |
| signoff-11 | `nlc_coder` | `make signoff` | 1f76d3f | SIGNOFF PASS, every own check passed | about 2,600 s | runs/signoff-11.rst |
| signoff-12 | `nlc_coder` | `signoff run signoff/nlc_coder.toml --release` | 543ac2d | SIGNOFF PASS, 30 passed (record included) | about 1,380 s | runs/signoff-12.rst |
| antenna-l3-1 | `nlc_coder_l3` revisions 1 and 2 | `make antenna-gds` | 0deb424, ce344db | 0 places over the ratio each | 16 and 17 minutes | runs/antenna-l3-1.rst |

`nlc_coder`'s slack in ns, extracted, 5% OCV, slow / typical / fast
(signoff-11):

| block | func setup | func hold | shift setup | shift hold |
|---|---|---|---|---|
| `nlc_coder` | +0.317 / +2.768 / +3.772 | +0.248 / +0.160 / +0.101 | +6.259 / +7.699 / +8.514 | +0.248 / +0.160 / +0.101 |

The hand-off views of `nlc_coder` were built again from route-7 with
`make views`, and `make check-timing-model` passed 147 of 147 figures.
`nlc_coder_l3`'s layouts were rebuilt here from their unchanged stage
inputs, every stage giving route-l3-3's and eco1-2's slack, and the GDS
antenna check ran on both, since their `make signoff` runs of release 2.2
came before it.

What stays open:

- The sign-off command's antenna item reads an SRAM from its LEF only, so
  the project's GDS antenna check stands in for the SRAM nets. It runs on
  each block's final GDS in `make signoff`, 13 to 17 minutes at 4 threads.
- `nlc_coder_l3`'s flow has no diodes at the SRAM pins. Its layouts pass
  the GDS antenna check as routed, but a new route of the base could break
  the ratio on a net into an SRAM, and revision 2, a metal-only change, may
  add no diode.
- On ordinary nets, which the router's own repair protects by the LEF's
  rules, the GDS antenna check leaves little margin: a probe at half the
  limit found route-7's highest ratio at 198.7 against 200, at a standard
  cell's gate, while the highest at a gate inside an SRAM was 114.0
  (runs/route-7.rst).
- `nlc_coder_l3`'s placement bar is missed: -2.357 ns at placement against
  `nlc_coder`'s -0.130 ns on the same RTL, on the same lane loop as in
  every earlier build, from the bound register (`bias_divide.divisor`) to
  the write data of its bank O. The tree stage's repair closes it
  (runs/route-l3-3.rst).
- Density rules were not run in any DRC, and the SRAMs are black boxes to
  DRC and LVS.
- The bench sees only the ports, so a hold of `clk_dl` lands on an edge
  with a FIFO read behind it only while the FIFO is full, and the sky130
  runs use a latch model of the clock gate, not the kit's
  (runs/ports-1.rst). In revision 2's bench a second vector file of a run
  starts after a full reset but keeps the SRAM contents of the first. The
  loss rule's two limits around a core reset (a downlink reset just after
  the core reset ends, and one that a core reset follows) have no bench
  run of their own.
- The cause of release 2.1's split extraction of one spare tie net was not
  traced. The item passes on the new base.
- Mutant survivors, listed with their reasons in runs/mutants-l3-1.rst and
  runs/mutants-1.rst.

## Release 2.2

Release 2.2's RTL follows these rules at the ports (runs/ports-1.rst):

- A downlink reset makes the packer drop words up to the next restart
  line, whose header carries the loss bit, and sets OUTPUT_LOSS, also when
  it comes within a loss in progress. Close to a core reset the
  specification's rule applies (Output FIFO and downlink port).
- After a frame that ends in a marker error with ENABLE = 0 captured, the
  core enters IDLE when the resync ends.
- The sky130 FIFO wrapper reads its macro on the inverted `clk_dl` and
  holds the word in a falling-edge register, so a write does not replace
  the word being read while `clk_dl` is slow or stopped high.

The bench runs `downlink` and `resync` test the first two at both lane
counts, and `make sky130-bench` runs `downlink` on the RTL with the sky130
wrappers. Both IHP blocks were laid out from synthesis on this RTL
(route-6 and route-l3-3), and revision 2 was made on the new base in metal
only (eco1-2). The sky130 reference synthesis, port table check and
workload run were made for all three. `nlc_coder`'s timing ECO puts a
delay cell before every scan chain head, as `nlc_coder_l3`'s does.
Revision 2's change plan keeps every net within the fanout limit of 8,
leaves room on the nets it touches for the antenna stage, and reaches
ports only through their port buffers. Every ECO and metal-only script in
the tree runs in this release's builds.

The runs:

| run | block | command | commit | verdict | wall time | record |
|---|---|---|---|---|---|---|
| signoff-8 | `nlc_coder` | `make signoff` | 9fda08e | SIGNOFF PASS, every own check passed | about 5,500 s, with the timing ECO run again | runs/signoff-8.rst |
| signoff-l3-6 | `nlc_coder_l3` revision 1 | `make DESIGN=nlc_coder_l3 signoff` | b03234d | SIGNOFF PASS, every own check passed | about 5,300 s | runs/signoff-l3-6.rst |
| signoff-eco1-3 | `nlc_coder_l3` revision 2 | `make DESIGN=nlc_coder_l3_eco1 signoff` | 0b1fa31 | SIGNOFF PASS, every own check passed | about 4,900 s | runs/signoff-eco1-3.rst |
| signoff-9 | `nlc_coder` | `signoff run signoff/nlc_coder.toml --release` | 8643939 | SIGNOFF PASS, 30 passed (record included) | about 1,760 s, after `make gds` from synthesis | runs/signoff-9.rst |
| signoff-l3-7 | `nlc_coder_l3` revision 1 | `signoff run signoff/nlc_coder_l3.toml --release` | 8643939 | SIGNOFF PASS, 30 passed (record included) | about 2,150 s, after `make gds` from synthesis | runs/signoff-l3-7.rst |
| signoff-eco1-4 | `nlc_coder_l3` revision 2 | `signoff run signoff/nlc_coder_l3_eco1.toml --release` | 8643939 | SIGNOFF PASS, 31 passed (record included) | about 2,000 s, after `make gds` | runs/signoff-eco1-4.rst |

Each `make signoff` run ran on a database that make found up to date at
its commit: route-6 (`nlc_coder`, after its timing ECO ran again),
route-l3-3 and eco1-2. The release runs were made at commit 8643939 with a
clean tree, on databases that `make gds` had rebuilt from synthesis in an
empty build folder. Those builds gave the slack of route-6, route-l3-3 and
eco1-2 at every stage that reports it, and each release run's record check
found its 18 recorded figures equal. A release run of this size runs the
kit's main DRC rules only. The hand-off views of all three were built with
`make views`, and `make check-timing-model` passed 147 of 147 figures for
each. Its figure script takes the least slack over every path group that a
port reaches. The negative check failed as it must.

Slack in ns, extracted, 5% OCV, slow / typical / fast:

| block | func setup | func hold | shift setup | shift hold |
|---|---|---|---|---|
| `nlc_coder_l3` revision 2 | +0.315 / +3.023 / +3.908 | +0.260 / +0.133 / +0.072 | +4.131 / +6.553 / +7.888 | +0.309 / +0.171 / +0.079 |
| `nlc_coder_l3` revision 1 | +0.315 / +3.023 / +3.908 | +0.307 / +0.170 / +0.080 | +6.506 / +7.824 / +8.536 | +0.307 / +0.170 / +0.080 |
| `nlc_coder` | +0.325 / +2.745 / +3.762 | +0.323 / +0.184 / +0.102 | +6.255 / +7.699 / +8.515 | +0.323 / +0.184 / +0.102 |

## Release 2.0

Release 2.0 is commit ebcc1e0, with the records and documents that follow
it. It hands off both blocks, and `nlc_coder_l3` is the one that carries
the planned configuration. Each block was signed off twice at that commit
with a clean tree:

| run | block | command | verdict | wall time | record |
|---|---|---|---|---|---|
| signoff-l3-2 | `nlc_coder_l3` | `make DESIGN=nlc_coder_l3 signoff` | SIGNOFF PASS, every own check passed | 5,390 s | runs/signoff-l3-2.rst |
| signoff-l3-3 | `nlc_coder_l3` | `signoff run signoff/nlc_coder_l3.toml --release` | SIGNOFF PASS, 30 passed (record included) | 2,470 s | runs/signoff-l3-3.rst |
| signoff-6 | `nlc_coder` | `make signoff` | SIGNOFF PASS, every own check passed | 4,192 s (on route-5, whose build took 6,370 s) | runs/signoff-6.rst |
| signoff-7 | `nlc_coder` | `signoff run signoff/nlc_coder.toml --release` | SIGNOFF PASS, 30 passed (record included) | 1,788 s | runs/signoff-7.rst |

`nlc_coder_l3`'s database was built with the same stage inputs at commit
c4079d5 and taken from the build folder, since make found no input changed.
`nlc_coder`'s bench, case generator, model tests and own-check scripts had
changed since its signed-off commit 4c5fb39, so it was signed off again.
Its build folder was empty on this machine, so `make gds` rebuilt it from
synthesis (route-5, started at d0c7d0a, whose stage inputs equal
ebcc1e0's), and `make signoff` at ebcc1e0 then found every stage up to
date. Every stage of route-5 gave route-4's figures. The hand-off views of both blocks were built at
ebcc1e0 from those databases with `make views`, and their timing models
passed `make check-timing-model` (doc/integration.rst).

Slack in ns, extracted, 5% OCV, slow / typical / fast:

| block | func setup | func hold | shift setup | shift hold |
|---|---|---|---|---|
| `nlc_coder_l3` | +0.197 / +3.057 / +3.962 | +0.278 / +0.164 / +0.094 | +6.235 / +7.694 / +8.506 | +0.248 / +0.119 / +0.041 |
| `nlc_coder` | +0.212 / +2.391 / +3.589 | +0.354 / +0.191 / +0.101 | +6.049 / +7.647 / +8.511 | +0.158 / +0.080 / +0.038 |

What stays open:

- `nlc_coder_l3`'s placement bar is missed: -1.363 ns at placement against
  `nlc_coder`'s -0.303 ns. The limiting path runs 45 cells deep inside one
  lane's region, from the bound register (`bias_divide.divisor`) to the
  write data of its context bank; the tree stage's repair brings it to
  +0.211 ns and sign-off reads +0.197 ns (runs/placement-l3-1.rst).
- Hold in shift mode at the fast corner is thin on both blocks (+0.041 ns
  and +0.038 ns), because the timing ECO reads the functional constraints
  only.
- The ECO check of `nlc_coder_l3` compares wire lengths only, so an open
  under 2 um on a net the ECO did not route, or any open on a net routed
  afresh, is left to LVS (runs/route-l3-1.rst).
- Density rules were not run in any DRC, and the SRAMs are black boxes to
  DRC and LVS.
- Mutant survivors: three for `nlc_coder_l3` (8, 21 and 102,
  runs/mutants-l3-1.rst) and five for `nlc_coder` (11, 19, 28, 94 and 96,
  runs/mutants-1.rst), each traced in simulation and found equivalent or
  out of reach of any input, with its reason there.

## Earlier releases

Release 2.1 (commit aedf8d7) gave `nlc_coder_l3` its spare groups and
made revision 2 on them in metal only, and was not signed off: the base
failed the extracted parasitics of one spare tie net, and revision 2
missed the fanout limit at 11 pins (runs/signoff-l3-5.rst,
runs/signoff-eco1-2.rst). Release 2.2's layouts replace both.

Release 1.1 is `nlc_coder` alone, the design, flow and constraints of
commit 4c5fb39 on route-4's database, signed off by signoff-4 (`make
signoff`) and by the release run signoff-5 at commit 1c43bfe. Neither
checked density (runs/signoff-5.rst).

Release 1.0 (commit 5fd82aa, flow of commit 01538a0, route-3) was not
signed off: signoff-3 ended SIGNOFF FAIL with hold at one scan data pin,
slew at 10 pins and capacitance at two FIFO read pins (runs/signoff-3.rst).

## The two blocks

`nlc_coder_l3` is the same frozen RTL at `LANES` = 3, with exactly
`nlc_coder`'s ports, modes and clocks and nine SRAM macros. Its top only
instantiates `nlc_coder` at three lanes. The specification's section
"Three-lane derivative" gives its floorplan, lane regions and clock trunk,
and doc/integration.rst compares what each block costs and gives.

The derivative's floorplan puts each lane's logic in its own region under
its banks. Twelve placements were tried (runs/placement-l3-1.rst). Its
clock tree uses fewer and stronger levels with a trunk under a non-default
rule. At the tree stage its insertion estimate was 2.066 ns against
2.566 ns for `nlc_coder`'s tree on the same floorplan
(runs/cts-l3-1.rst), and routed it is 2.273 ns. The timing ECO routes
every net under a non-default rule afresh and checks that no other net lost
wire, because the incremental router can cut the clk_core trunk open
without reporting it (runs/route-l3-1.rst).

## Using the repository

The test command, which CI runs:

    make ci

For each block, `nlc_coder` and `nlc_coder_l3` side by side, it runs the
reference model's tests at the block's lane count, the sign-off command's
lock, design, bench, coverage and mutant checks, synthesis, floorplan and
placement with the project's floorplan and scan check, the early sign-off
run on the placed database, the sky130 reference synthesis with the
port-table check, the four-state reset simulation and the `downlink`
bench run on the RTL with the sky130 wrappers, for `nlc_coder` also
the negative test of the GDS antenna check, and for `nlc_coder_l3` the
spare check of its placed database with its negative test. Beside them it applies revision 2's patch to a copy and
runs the model's tests and the lock, design and bench checks on it. Each
log is build/ci_DESIGN.log.

Every make target below works on `nlc_coder` by default, on the
three-lane derivative with `DESIGN=nlc_coder_l3` (databases in
build/nlc_coder_l3/, stage scripts in flow/nlc_coder_l3/), and where it
applies on its revision 2 with `DESIGN=nlc_coder_l3_eco1` (the patch in
eco/, stage scripts in flow/nlc_coder_l3_eco1/).

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds` | flow stages, databases in build/DESIGN/ (the timing ECO runs by default; `ECO=0` leaves it out) |
| `make signoff` | the whole flow, the sign-off run and the project's own checks |
| `make views` | the hand-off set in build/DESIGN/views, with its manifest |
| `make check-timing-model` | the views' timing models against the flat block (`check-timing-model-negative`: a doctored model must fail) |
| `make scan-flush` | shifts a pattern through every scan chain |
| `make antenna-gds` | antenna ratios on the final GDS with the SRAMs' layout, report in build/DESIGN/reports/antenna_gds.rpt (`antenna-gds-negative`: a drawn case without a diode must fail, and pass with one) |
| `make check` | floorplan, scan and settings check of the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make function` | lock, design, bench, coverage and mutants |
| `make insertion` | clk_core insertion delay and skew by kind of sink |
| `make sky130` | sky130 reference synthesis |
| `make check-port-table` | port table against both netlists |
| `make reset-sim` | four-state reset simulation |
| `make sky130-workload` | the workload run on the sky130 netlist |
| `make sky130-bench` | the `downlink` bench run on the RTL with the sky130 wrappers (`SKY130_BENCH_TESTS` for other runs) |
| `python3 tests/gen_cases.py` | regenerates the bench's vector files from the model (`--lanes 3`: tests/cases/l3 for `nlc_coder_l3`) |
| `make insertion-cts` | insertion delay on the tree stage's database, with estimated wires |
| `make DESIGN=nlc_coder_l3 spares`, `spare-report` | the spare check on every stage's database, and the spare report (`check-spares-negative`: a doctored list must fail) |
| `make DESIGN=nlc_coder_l3_eco1 eco1-source` | revision 2's patch applied to a copy of rtl, tb, model and tests in build/nlc_coder_l3_eco1/src |
| `make DESIGN=nlc_coder_l3_eco1 gds`, `signoff`, `views` | revision 2: the patched synthesis, the change on the base's routed database, its sign-off run and hand-off set (`change-plan-negative`: a doctored plan must fail) |

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog 13, KLayout, Python 3, and the IHP
SG13G2 and sky130 kits under `$PDK_ROOT`.

## Documents

- doc/specification.rst: the design, its algorithm, timing, floorplan and clocking
- doc/interface.rst: ports, registers, word format and resets
- doc/design_review.rst: review findings and the tests that cover them
- doc/integration.rst: views, placement, clocks and bring-up at the chip level
- doc/port_table.rst: sky130 cells and their IHP replacements
