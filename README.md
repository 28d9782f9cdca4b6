# Seine-NLC coder

Seine-NLC is the four-band near-lossless JPEG-LS coder of one focal-plane tap
in a remote-sensing downlink processor. It takes one 12-bit sample per cycle
at 103 MHz, codes every sample in two candidate lanes at different
near-lossless bounds, lets a rate controller pick one lane before each line,
and sends that lane's codes as 32-bit words behind a line header through a
two-port FIFO into the 80 MHz downlink clock. An AHB-Lite slave on the 50 MHz
fabric clock holds the settings and status. The block is `nlc_coder`,
closed flat on IHP SG13G2 with Metal1 to TopMetal1; the same RTL is
synthesized for sky130 only as a reference. A second block from the same
RTL, `nlc_coder_l3`, has the three lanes and nine SRAMs of the plan (see
"Three-lane derivative" below).

![routed nlc_coder](runs/nlc_coder_route.png)

The routed block of route-4 (flow of commit d9882d7), the database that
signoff-4 signed off. Blue: the seven SRAM macros, the two lanes' context
banks in the lower two tiers (bank O at the bottom, bank E above it) and
the line banks A and B and the output FIFO on top. Orange: scan
flip-flops. Grey: other logic cells. Green: buffers and inverters,
including the clock tree and the repair and hold buffers. Wires, fill and
the power grid are not drawn. The pixel port is on the west edge, the
downlink port on the east edge, and the AHB, status and scan ports on the
south edge.

**Status: signed off, release 1.1.** The RTL was frozen at commit 8a9c103.
`make signoff` at commit 4c5fb39 (signoff-4) rebuilt the block from
placement onward with the timing ECO and ended SIGNOFF PASS, with 29 checks
passed and every one of the project's own checks passing. The release run
`signoff run --release` at commit 1c43bfe (signoff-5, same design and flow)
also ended SIGNOFF PASS. signoff/pending is empty. The smallest margins are
setup +0.212 ns at the slow corner and hold +0.038 ns at the fast corner in
shift mode.

## Targets and results

Figures from signoff-4 are from `make signoff` at commit 4c5fb39, whose
database the flow built at commit d9882d7 (route-4).

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one sample per cycle, a line every 2,816 cycles | line_cycles 2,816, stall_cycles 0 | bench `test=workload` in signoff-4, 4c5fb39 |
| function, RTL | bit-exact against the reference model | 15 of 15 bench items; coverage 99.9% of lines and 99.7% of branches; mutants 90% of all draws and 90% of control draws caught, 5 survivors explained in runs/mutants-1.rst | signoff-4, 4c5fb39 |
| function, netlists | the workload passes on both netlists | IHP synthesized and final netlists: gatesim 20 of 20; sky130 reference netlist: workload passes, stall_cycles 0 | signoff-4 (and scripts/sky130_workload), 4c5fb39 |
| size | about 32,000 cells | 34,295 logic cells (36,718 with synthesis buffers), LANES 2, seven SRAM macros | signoff-4 `size`, 4c5fb39 |
| setup, slow, 5% OCV | WNS >= 0 | +0.212 ns func (clk_core, lanes' four-cycle loop and the input stage's line number); shift +6.049 ns | signoff-4, 4c5fb39 |
| hold, slow and fast | >= 0 | func +0.354 ns slow, +0.101 ns fast; shift +0.158 ns slow, +0.038 ns fast | signoff-4, 4c5fb39 |
| slew, capacitance, fanout | kit and macro limits | no miss at any corner (19 of 19) | signoff-4, 4c5fb39 |
| core insertion delay | <= 2.7 ns | 1.537 to 2.290 ns at slow, extracted; pixel-port registers within 0.189 ns | signoff-4 (scripts/insertion_delay.tcl), 4c5fb39 |
| clock tree | | clock slew 65.5 ps, skew 0.352 ns, port skew 0.124 ns | signoff-4, 4c5fb39 |
| utilization | 54% | 53.8% after routing ((843,602 um2 of cells + 1,847,844 um2 of macros) / 5,000,483 um2 of core) | signoff-4, 4c5fb39 |
| outline | 3:2 rectangle | core 2,738.88 x 1,825.74 um (aspect 1.500), die 2,759.04 x 1,848.42 um | floorplan at 8a9c103; goals in signoff-4 |
| edges, layers | as specified | placement check passes | signoff-4, 4c5fb39 |
| static IR drop | <= 3% per rail | 0.13% (1.58 mV) worst rail, fed at the block's TopMetal1 pins (the block's share only) | signoff-4, 4c5fb39 |
| antennas | no net over the ratio | 0 nets | signoff-4, 4c5fb39 |
| DRC, LVS | clean | DRC 0 markers (main and extra rules, density not run); LVS 11 of 11 | signoff-4, 4c5fb39 |
| power | | 70.2 mW on the workload | signoff-4, 4c5fb39 |
| timing models | agree with the flat block | 147 of 147 figures within 10 ps at three corners | `make check-timing-model` on route-4, 4c5fb39 |

Runs are listed in runs/runs.csv, each with its record in runs/.

## Releases

Release 1.1 is the design, flow and constraints of commit 4c5fb39, on
route-4's database, signed off by signoff-4 (`make signoff`) and by the
release run signoff-5 at commit 1c43bfe, with the records and documents
that follow. Its DRC in the release run checked the main rules only, as the
command does for a release of this size. signoff-4 checked the extra rules
too. Neither checked density (runs/signoff-5.rst).

Release 1.0 (commit 5fd82aa, flow of commit 01538a0, route-3) was not
signed off: signoff-3 ended SIGNOFF FAIL with hold at one scan data pin,
slew at 10 pins and capacitance at two FIFO read pins (runs/signoff-3.rst).

After 1.0, the line buffer and FIFO read capture also moves the one or two
gates in front of a register under the FIFO's read pins, and the timing
ECO is back in the default flow, with its detailed route in a session of
its own (runs/eco-4.rst). Route-4 and signoff-4 were built with these.

`make views` ran at commit 4c5fb39 with a clean tree on route-4's database
(the manifest names its commit and the database's sha256). The hand-off set
is GDS, abstract LEF with antenna figures, netlist, scan chains, Liberty for
both modes at three corners, SPEF at three corners, complete SDC for both
modes, port table and the sky130 synthesis report. doc/integration.rst
gives the figures that the chip level needs from route-4.

## Three-lane derivative nlc_coder_l3

`nlc_coder_l3` is the same frozen RTL at `LANES` = 3, the configuration
that the requirements plan, hardened as a second block with exactly
`nlc_coder`'s ports, modes and clocks and nine SRAM macros. Its top only
instantiates `nlc_coder` at three lanes. The specification's section
"Three-lane derivative" gives its floorplan, lane regions and clock trunk.

![routed nlc_coder_l3](runs/nlc_coder_l3_route.png)

The routed block after the timing ECO (flow of commit c4079d5), the
database of signoff-l3-1. Blue: the nine SRAM macros, the three lanes'
bank O in the bottom tier and bank E in the middle tier, and the line banks
A and B and the output FIFO in the top tier. Orange: scan flip-flops. Grey:
other logic cells. Green: buffers and inverters, including the clock tree
and the repair and hold buffers. Wires, fill and the power grid are not
drawn. The pins sit on the same edges as `nlc_coder`'s. The placed picture
and its caption are in runs/placement-l3-1.rst.

**Status: SIGNOFF PASS (signoff-l3-1), not yet released.** `make
DESIGN=nlc_coder_l3 signoff` at commit c4079d5 (signoff-l3-1) rebuilt the
final stage and GDS after the timing ECO and ended SIGNOFF PASS, with 29
checks passed and every one of the project's own checks passing. Its
placement missed the bar set for it (below). Its views and a release come
next. The smallest margins are setup +0.197 ns at the slow corner and hold
+0.041 ns at the fast corner in shift mode.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | a line every 2,816 cycles, no stall | line_cycles 2,816, stall_cycles 0 | bench in signoff-l3-1, c4079d5 |
| function, RTL | bit-exact against the model, lane 2 included | 15 of 15 bench items on tests/cases/l3; coverage 99.92% of lines and 99.67% of branches; mutants 93% of all draws and 95% of control draws caught | signoff-l3-1, c4079d5; runs/mutants-l3-1.rst |
| function, netlists | the workload passes on both netlists | IHP synthesized and final netlists: gatesim 20 of 20; sky130 reference netlist: workload passes | signoff-l3-1 (and scripts/sky130_workload), c4079d5 |
| size | at most 64,000 cells | 45,051 logic cells (48,265 with synthesis buffers), 802,162 um2 | runs/sizing-l3.rst, 76c073a; size in signoff-l3-1 |
| outline | 3:2, 54% utilization | core 3,090.24 x 2,060.10 um (aspect 1.500), die 3,110.40 x 2,082.78 um (6,478,279 um2); utilization 53.7% after routing | runs/sizing-l3.rst; signoff-l3-1, c4079d5 |
| placement | accepted when its worst setup is no worse than `nlc_coder`'s -0.303 ns | **missed**: -1.363 ns (TNS -97.1 ns, 215 endpoints) with the lanes in their regions | runs/placement-l3-1.rst, 76c073a |
| setup, slow, 5% OCV | WNS >= 0 | +0.197 ns func (lane 1's bound register to its bank O's write data); shift +6.235 ns | signoff-l3-1, c4079d5 |
| hold, slow and fast | >= 0 | func +0.278 ns slow, +0.094 ns fast; shift +0.248 ns slow, +0.041 ns fast | signoff-l3-1, c4079d5 |
| core insertion delay | <= 2.7 ns; tree estimate <= 2.5 ns | estimate 2.066 ns at the tree stage; 0.902 to 2.273 ns routed, extracted (SRAM clock pins 1.732 to 2.163 ns) | runs/cts-l3-1.rst; signoff-l3-1, c4079d5 |
| clock tree | | clock slew 47.9 ps, skew 0.587 ns, port skew 0.118 ns | signoff-l3-1, c4079d5 |
| static IR drop | <= 3% per rail | 0.17% (2.08 mV) worst rail, fed at the block's TopMetal1 pins | signoff-l3-1, c4079d5 |
| DRC, LVS | clean | DRC 0 markers (main and extra rules, density not run); LVS 11 of 11, 0 opens, 0 shorts | signoff-l3-1, c4079d5 |
| power | | 99.7 mW on the workload | signoff-l3-1, c4079d5 |

The placement bar is not met. The lanes' loop paths from each lane's bound
register to its banks' write data read -1.363 ns at placement, where the
tree stage's repair then reaches +0.211 ns (`nlc_coder` +0.320 ns). Twelve
placements were tried (runs/placement-l3-1.rst). The first timing ECO's
router cut the clk_core trunk open without reporting it. The ECO now routes
every net under a non-default rule afresh and checks that no other net lost
wire (runs/route-l3-1.rst). Hand-off views of the derivative are not built
yet.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds` | flow stages, databases in build/nlc_coder/ (the timing ECO runs by default; `ECO=0` leaves it out) |
| `make signoff` | the whole flow, the sign-off run and the project's own checks |
| `make views` | the hand-off set in build/nlc_coder/views, with its manifest |
| `make check-timing-model` | the views' timing models against the flat block |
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
