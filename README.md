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
  three lanes and nine SRAM macros (see "The two blocks" below).
- `nlc_coder` is the two-lane block with seven SRAM macros, released first
  (1.0 and 1.1).

Release 2.0 hands off both, each signed off at the same commit (see
"Release 2.0").

![routed nlc_coder_l3](runs/nlc_coder_l3_route.png)

The routed `nlc_coder_l3`, the database of release 2.0 (route-l3-1 after its
timing ECO, flow of commit c4079d5). Blue: the nine SRAM macros, the three
lanes' bank O in the bottom tier and bank E in the middle tier, and the line
banks A and B and the output FIFO in the top tier. Orange: scan flip-flops.
Grey: other logic cells. Green: buffers and inverters, including the clock
tree and the repair and hold buffers. Wires, fill and the power grid are not
drawn. The pixel port is on the west edge, the downlink port on the east
edge, and the AHB, status and scan ports on the south edge. The two-lane
`nlc_coder` is drawn the same way in runs/nlc_coder_route.png.

**Status: both blocks signed off, release 2.0.** At commit ebcc1e0, with a
clean tree, `make signoff` ended SIGNOFF PASS with every one of the
project's own checks passing for `nlc_coder_l3` (signoff-l3-2) and for
`nlc_coder` (signoff-6, on a database rebuilt from synthesis), and
`signoff run --release` ended SIGNOFF PASS for both (signoff-l3-3 and
signoff-7). signoff/pending is empty. The RTL was frozen at commit 8a9c103.
What stays open is listed under "Release 2.0".

## Targets and results

Both blocks are measured against the same targets, except the cell count and
outline, which each block's locked limits give. Every figure is from the
release runs at commit ebcc1e0: signoff-l3-2 and signoff-6 (`make
signoff`), whose figures signoff-l3-3 and signoff-7 (`signoff run
--release`) repeated, unless the row names another run.

| target | specification | `nlc_coder_l3` (3 lanes) | `nlc_coder` (2 lanes) |
|---|---|---|---|
| throughput | one sample per cycle, a line every 2,816 cycles | line_cycles 2,816, stall_cycles 0 | line_cycles 2,816, stall_cycles 0 |
| function, RTL | bit-exact against the reference model | 15 of 15 bench items on tests/cases/l3, lane 2 chosen and copied from; coverage 99.92% of lines, 99.67% of branches; mutants 93.3% of all draws and 95% of control draws caught (runs/mutants-l3-1.rst) | 15 of 15 bench items; coverage 99.92% of lines, 99.67% of branches; mutants 90% of all draws and 90% of control draws caught (runs/mutants-1.rst) |
| function, netlists | the workload passes on both netlists | gatesim 20 of 20 on the synthesized and final IHP netlists; workload passes on the sky130 reference netlist | the same |
| size | at most 64,000 cells (32,000 estimated) | 45,048 logic cells, 7,198 registers (45,051 and 48,265 with synthesis buffers in runs/sizing-l3.rst) | 34,295 logic cells, 6,085 registers (36,718 with synthesis buffers) |
| outline | 3:2, 54% utilization | core 3,090.24 x 2,060.10 um, die 3,110.40 x 2,082.78 um (6,478,279 um2, goal 6,477,500 to 6,479,000); 53.7% after routing | core 2,738.88 x 1,825.74 um, die 2,759.04 x 1,848.42 um; 53.8% after routing |
| placement | worst setup no worse than `nlc_coder`'s -0.303 ns | **missed**: -1.363 ns (runs/placement-l3-1.rst) | -0.303 ns (route-5, as route-4) |
| setup, slow, 5% OCV | WNS >= 0 | func +0.197 ns, shift +6.235 ns | func +0.212 ns, shift +6.049 ns |
| hold, slow and fast | >= 0 | func +0.278 ns slow, +0.094 ns fast; shift +0.248 ns slow, +0.041 ns fast | func +0.354 ns slow, +0.101 ns fast; shift +0.158 ns slow, +0.038 ns fast |
| slew, capacitance, fanout | kit and macro limits | no miss (19 of 19) | no miss (19 of 19) |
| core insertion delay | <= 2.7 ns at slow | 1.657 to 2.273 ns, mean 1.848 ns (clock gates from 0.902 ns); tree estimate 2.066 ns (runs/cts-l3-1.rst) | 1.537 to 2.290 ns, mean 2.033 ns (clock gates from 1.306 ns) |
| clock tree | | clock slew 47.9 ps, skew 0.587 ns, port skew 0.118 ns | clock slew 65.5 ps, skew 0.352 ns, port skew 0.124 ns |
| edges, layers | as specified | placement check passes | placement check passes |
| static IR drop | <= 3% per rail | 0.17% (2.08 mV) worst rail | 0.13% (1.58 mV) worst rail |
| antennas | no net over the ratio | 0 nets | 0 nets |
| DRC, LVS | clean | DRC 0 markers (main and extra rules, density not run); LVS 11 of 11 | DRC 0 markers (main and extra rules, density not run); LVS 11 of 11 |
| power | | 99.7 mW on the workload | 70.2 mW on the workload |
| timing models | agree with the flat block within 10 ps | 147 of 147 figures at three corners (runs/views-l3-1.rst) | 147 of 147 figures at three corners, equal to route-4's (doc/integration.rst) |

Runs are listed in runs/runs.csv, each with its record in runs/.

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
port-table check, and the four-state reset simulation. Each block's log is
build/ci_DESIGN.log.

Every make target below works on `nlc_coder` by default and on the
three-lane derivative with `DESIGN=nlc_coder_l3` (databases in
build/nlc_coder_l3/, stage scripts in flow/nlc_coder_l3/).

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
| `python3 tests/gen_cases.py` | regenerates the bench's vector files from the model (`--lanes 3`: tests/cases/l3 for `nlc_coder_l3`) |
| `make insertion-cts` | insertion delay on the tree stage's database, with estimated wires |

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
