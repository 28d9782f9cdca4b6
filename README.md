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
  three lanes and nine SRAM macros (see "The two blocks" below). Since
  release 2.1 its layout holds 71 spare groups, and its revision 2
  (`nlc_coder_l3_eco1`), made on them in metal only, adds the FALLBACK
  status bit. A chip takes revision 2 once it is signed off.
- `nlc_coder` is the two-lane block with seven SRAM macros, released first
  (1.0 and 1.1) and unchanged since release 2.0.

![routed nlc_coder_l3](runs/nlc_coder_l3_route.png)

The routed `nlc_coder_l3` base of release 2.1 (route-l3-2). Blue: the nine
SRAM macros, the three lanes' bank O in the bottom tier and bank E in the
middle tier, and the line banks A and B and the output FIFO in the top
tier. Orange: scan flip-flops. Grey: other logic cells. Green: buffers and
inverters, including the clock tree and the repair and hold buffers. Red:
the spare groups, drawn 8 um larger than they are, thirteen of them in the
column gap of the south band where the registers lie. Wires, fill and the
power grid are not drawn. The pixel port is on the west edge, the downlink
port on the east edge, and the AHB, status and scan ports on the south
edge. The two-lane `nlc_coder` is drawn the same way in
runs/nlc_coder_route.png.

**Status: release 2.1, not signed off.** It gives `nlc_coder_l3` a base
layout with spare groups (revision 1) and makes revision 2 on it in metal only:
the sign-off command's [frozen] check shows no cell added, removed, moved
or resized, and its equivalence check proves the changed layout against the
patched RTL's own synthesis. Each revision misses one check. Revision 1's
release run failed only the extracted parasitics of one spare tie net,
which the same run's routing and LVS checks find whole (a 'tool:' row in
signoff/pending). Revision 2's release run missed the fanout limit at 11
pins, and was stopped by the out-of-memory killer before its rtl, LVS and
DRC checks. The four runs, the misses and what stays open are under "Release
2.1". Release 2.0 (commit ebcc1e0) stays the last signed-off release of
both blocks, and signoff/pending holds the two rows.

## Targets and results

Both blocks are measured against the same targets, except the cell count and
outline, which each block's locked limits give. The `nlc_coder_l3` columns
are release 2.1's runs (signoff-eco1-1 and signoff-eco1-2 for revision 2,
signoff-l3-4 and signoff-l3-5 for the base), and the `nlc_coder` column is
release 2.0's (signoff-6 and signoff-7 at commit ebcc1e0), unless a row
names another run.

| target | specification | `nlc_coder_l3` revision 2 | `nlc_coder_l3` revision 1 | `nlc_coder` (release 2.0) |
|---|---|---|---|---|
| throughput | one sample per cycle, a line every 2,816 cycles | line_cycles 2,816, stall_cycles 0 | line_cycles 2,816, stall_cycles 0 | line_cycles 2,816, stall_cycles 0 |
| function, RTL | bit-exact against the reference model | 17 of 17 bench items, the FALLBACK cases among them (runs/function-eco1-1.rst); coverage 1,256 of 1,257 lines and 597 of 599 branches, mutants 28 of 30 and 19 of 20 caught (runs/function-eco1-1.rst); coverage and mutants passed again in signoff-eco1-2 | 15 of 15 bench items; coverage 99.92% of lines, 99.67% of branches; mutants 93.3% and 95% caught | 15 of 15 bench items; coverage 99.92% of lines, 99.67% of branches; mutants 90% and 90% caught (runs/mutants-1.rst) |
| function, netlists | the workload passes on both netlists | gatesim 24 of 24; workload passes on revision 2's sky130 netlist | gatesim 20 of 20; workload passes on the sky130 netlist | the same |
| metal-only change | [frozen]: base layers, placement, pins, outline, clock tree | 9 of 9 unchanged; 0 cells added, removed, moved or resized; 291 nets rerouted; equivalence with the patched RTL's synthesis 6 of 6 | | |
| size | at most 64,000 cells (32,000 estimated) | 44,996 logic cells, 7,203 registers (patched synthesis) | 45,048 logic cells, 7,198 registers; 1,065 spare cells beside them | 34,295 logic cells, 6,085 registers |
| outline | 3:2, 54% utilization | as revision 1 | core 3,090.24 x 2,060.10 um, die 3,110.40 x 2,082.78 um (6,478,279 um2, within its goal); 54.0% after routing | core 2,738.88 x 1,825.74 um; 53.8% after routing |
| placement | worst setup no worse than `nlc_coder`'s -0.303 ns | as revision 1 | **missed**: -1.369 ns (runs/route-l3-2.rst) | -0.303 ns |
| setup, slow, 5% OCV | WNS >= 0 | func +0.299 ns, shift +2.680 ns | func +0.301 ns, shift +6.250 ns | func +0.212 ns, shift +6.049 ns |
| hold, slow and fast | >= 0 | func +0.311 / +0.082 ns; shift +0.311 / +0.082 ns | func +0.306 / +0.090 ns; shift +0.306 / +0.090 ns | func +0.354 / +0.101 ns; shift +0.158 / +0.038 ns |
| slew, capacitance, fanout | kit and macro limits | **missed**: fanout over 8 at 11 pins (worst 11) | no miss (19 of 19) | no miss (19 of 19) |
| parasitics | every loaded net extracted | 3 of 3 | **failed**: one spare tie net read in two parts, whole to routing and LVS ('tool:' row) | 3 of 3 |
| core insertion delay | <= 2.7 ns at slow | 1.691 to 2.176 ns, mean 1.933 ns | 1.688 to 2.176 ns, mean 1.931 ns | 1.537 to 2.290 ns, mean 2.033 ns |
| clock tree | | clocks check passed (22 of 22) | clock slew 57.8 ps, skew 0.465 ns, port skew 0.172 ns | clock slew 65.5 ps, skew 0.352 ns, port skew 0.124 ns |
| edges, layers | as specified | placement check passes (on the base's placed database) | placement check passes | placement check passes |
| static IR drop | <= 3% per rail | 0.18% (2.19 mV) worst rail | 0.18% (2.19 mV) worst rail | 0.13% (1.58 mV) worst rail |
| antennas | no net over the ratio | 0 nets (four padded with spare gate inputs) | 0 nets | 0 nets |
| DRC, LVS | clean | LVS 11 of 11 (signoff-eco1-1); DRC **not run**, both runs were stopped before it ended | DRC 0 markers (main rules; the extra rules did not finish in signoff-l3-4), LVS 11 of 11 | DRC 0 markers (main and extra rules, density not run); LVS 11 of 11 |
| power | | 101.2 mW on the workload | 101.2 mW on the workload | 70.2 mW on the workload |
| spare cells | | 72 used, 993 free | 1,065 in 71 groups (17,520 um2) | none |
| timing models | agree with the flat block within 10 ps | not built | not built in release 2.1 | 147 of 147 figures at three corners |

Runs are listed in runs/runs.csv, each with its record in runs/.

## Release 2.1

Release 2.1 is `nlc_coder_l3` with 71 spare groups (revision 1, the base)
and its revision 2, `nlc_coder_l3_eco1`, which adds STATUS bit 3 (FALLBACK),
its interrupt enable and ID 0x4E4C4302 (doc/interface.rst) on the base's
spares in metal only. `nlc_coder` stays as released in 2.0: none of its
stage inputs changed, and `make gds` found every stage up to date.

A chip integrator takes revision 2 once it is signed off. Its GDS top cell
and netlist top module are `nlc_coder_l3`, and its outline, pins, ports,
clocks and port budgets are the base's. Until then the last signed-off
layout of the derivative is release 2.0's.

The runs:

| run | revision | command | commit | verdict | wall time | record |
|---|---|---|---|---|---|---|
| signoff-l3-4 | 1 (base) | `make DESIGN=nlc_coder_l3 signoff` | c3e1664 | no verdict: every own check passed; the command passed 26 checks and failed parasitics, and its extra-rule DRC was stopped with the session | stopped after about 6,610 s | runs/signoff-l3-4.rst |
| signoff-l3-5 | 1 (base) | `signoff run signoff/nlc_coder_l3.toml --release` | c3e1664 | SIGNOFF FAIL: 29 passed, the record among them; parasitics failed | 2,993 s | runs/signoff-l3-5.rst |
| signoff-eco1-1 | 2 | `make DESIGN=nlc_coder_l3_eco1 signoff` | 05596d8 | no verdict: own checks passed but the placement check, which read the wrong database; the command failed electrical (fanout), passed LVS (11 of 11) and the other 25 checks that ended, and had not ended rtl, drc and record when stopped with the session | stopped after about 3,610 s | runs/signoff-eco1-1.rst |
| signoff-eco1-2 | 2 | `signoff run signoff/nlc_coder_l3_eco1.toml --release` | 05596d8 | no verdict: stopped by the out-of-memory killer after 26 checks; electrical failed (fanout), frozen, equiv and crossings passed | 2,119 s | runs/signoff-eco1-2.rst |

The base's runs ran at c3e1664. Revision 2's ran at 05596d8, which changes
only revision 2's sign-off configuration (its [frozen] layers now name the
chip's TopVia2 and TopMetal2, where the first version named the layers the
change may use) and adds revision 2's recorded figures to
runs/signoff.csv. make found every stage of the base up to date at
05596d8. The base's figures in runs/signoff.csv were written at c3e1664 by
a run of the bench, size, placement, slack, exceptions and power checks on
the same database, so that the release runs could compare with them.

Slack in ns, extracted, 5% OCV, slow / typical / fast:

| block | func setup | func hold | shift setup | shift hold |
|---|---|---|---|---|
| `nlc_coder_l3` revision 2 | +0.299 / +2.988 / +3.931 | +0.311 / +0.189 / +0.082 | +2.680 / +5.743 / +7.410 | +0.311 / +0.189 / +0.082 |
| `nlc_coder_l3` revision 1 | +0.301 / +2.994 / +3.937 | +0.306 / +0.184 / +0.090 | +6.250 / +7.713 / +8.531 | +0.306 / +0.184 / +0.090 |
| `nlc_coder` (release 2.0) | +0.212 / +2.391 / +3.589 | +0.354 / +0.191 / +0.101 | +6.049 / +7.647 / +8.511 | +0.158 / +0.080 / +0.038 |

Revision 2 used 72 of the 1,065 spares: 5 flip-flops (3 on `clk_core`, 2
on `clk_fabric`) and 63 gates carry the change, and the inputs of 4 unused
gates pad long nets that were over the antenna ratio. 993 remain
(doc/integration.rst gives them by kind, where they lie and how the next
change is made).

What stays open:

- Revision 2 misses the fanout limit of 8 at 11 pins in func mode (7 in
  shift), worst 11 at `place19111/X` and `place19436/X`. The change plan
  picks, among the base nets equal to a cone's input, the one nearest its
  spare, and the antenna stage adds up to three inputs to a net, neither
  counting the net's fanout. The fix is to choose candidate nets by fanout
  and to count it in the antenna stage, then rebuild the change (about
  45 minutes) and sign it off again (runs/signoff-eco1-2.rst).
- Revision 1's parasitics item fails on one net, `spare_s07_r00_lo`, whose
  extracted resistor network is in two parts while the same run's routing
  check and LVS find it whole. It stands in signoff/pending as a 'tool:'
  row. No own check stands in for it yet (runs/signoff-l3-5.rst).
- Revision 2's hand-off views were not built, so its timing models were
  not checked.
- Neither revision has a complete sign-off run: revision 2's release run
  was stopped by the out-of-memory killer with four runs side by side, and
  both `make signoff` runs were stopped with the session. Revision 2's rtl,
  drc, goals and record checks, and the base's extra-rule DRC, have
  not run on these databases. The runs must be repeated two at a time.
- The derivative's placement bar is still missed: -1.369 ns at placement
  against `nlc_coder`'s -0.303 ns, on the same lane-loop path as in release
  2.0 (runs/route-l3-2.rst).
- The change copies the read multiplexer's cones whole (36 NAND2 gates),
  since no inner net of the patched synthesis equals one of the base's, so
  some of its gates sit in the lane channel up to about 500 um from the
  registers they serve.
- From release 2.0: `nlc_coder`'s thin hold in shift mode at the fast
  corner (+0.038 ns; the base of `nlc_coder_l3` now has +0.090 ns), density
  not checked in any DRC, SRAMs black boxes to DRC and LVS, crossings not
  searched in shift mode, and the mutant survivors listed in
  runs/mutants-l3-1.rst and runs/mutants-1.rst (revision 2's draw left the
  base's survivors 8, 21 and 102, runs/function-eco1-1.rst).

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
(runs/cts-l3-1.rst), and routed it is 2.273 ns. The first timing ECO's router cut
the clk_core trunk open without reporting it, so the ECO now routes every
net under a non-default rule afresh and checks that no other net lost wire
(runs/route-l3-1.rst).

## Using the repository

The test command, which CI runs:

    make ci

For each block, `nlc_coder` and `nlc_coder_l3` side by side, it runs the
reference model's tests at the block's lane count, the sign-off command's
lock, design, bench, coverage and mutant checks, synthesis, floorplan and
placement with the project's floorplan and scan check, the early sign-off
run on the placed database, the sky130 reference synthesis with the
port-table check, and the four-state reset simulation, and for
`nlc_coder_l3` also the spare check of its placed database with its
negative test. Beside them it applies revision 2's patch to a copy and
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
