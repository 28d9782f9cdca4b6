# Seine-NLC coder

Seine-NLC is the four-band near-lossless JPEG-LS coder of one focal-plane tap
in a remote-sensing downlink processor. It takes one 12-bit sample per cycle
at 103 MHz, codes every sample in two candidate lanes at different
near-lossless bounds, lets a rate controller pick one lane before each line,
and sends that lane's codes as 32-bit words behind a line header through a
two-port FIFO into the 80 MHz downlink clock. An AHB-Lite slave on the 50 MHz
fabric clock holds the settings and status. The block is `nlc_coder`,
closed flat on IHP SG13G2 with Metal1 to TopMetal1; the same RTL is
synthesized for sky130 only as a reference.

![routed nlc_coder](runs/nlc_coder_route.png)

The routed block of release 1.0 (run route-3, flow of commit
01538a0). Blue: the seven SRAM macros, the two lanes' context banks in the
lower two tiers (bank O at the bottom, bank E above it) and the line banks
A and B and the output FIFO on top. Orange: scan flip-flops. Grey: other
logic cells. Green: buffers and inverters, including the clock tree and the
repair and hold buffers. Wires, fill and the power grid are not drawn. The
pixel port is on the west edge, the downlink port on the east edge, and the
AHB, status and scan ports on the south edge.

**Status: release 1.0, not signed off.** The RTL was frozen at commit
8a9c103. The release run (signoff-3: `make signoff` at commit 01538a0 on
route-3's database) reached every check in both modes and ended
SIGNOFF FAIL. What still fails is hold at one scan data pin by 0.008 ns at the
fast corner, slew at 10 buffer inputs by up to 0.09 ns and capacitance at
two of the FIFO's read pins (80 fF against 64), each in signoff/pending with
its figure and cause. The verdict is FAIL rather than OPEN because that
commit's pending file also listed a fanout miss that sign-off does not count
(its loads include antenna diodes); the row has since been removed. The
timing ECO that repairs all of these was left out of 1.0 because its
detailed route failed on route-3. The cause was found after the release (an
antenna repair ahead of the route left global-route wires behind), and with
it fixed the ECO took route-3 to setup +0.251 ns, hold +0.097 ns at fast and
no slew or capacitance miss in the flow's final stage, which reads the
corners as sign-off does (runs/eco-4.rst, a scratch run). The ECO runs by
default again after 1.0. No sign-off run has been made on its result yet.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one sample per cycle, a line every 2,816 cycles | line_cycles 2,816, stall_cycles 0 | bench `test=workload` in signoff-3, 01538a0 |
| function, RTL | bit-exact against the reference model | 15 of 15 bench items; coverage 99.9% of lines and 99.7% of branches; mutants 90% of all draws and 90% of control draws caught, 5 survivors explained in runs/mutants-1.rst | signoff-3, 01538a0 |
| function, netlists | the workload passes on both netlists | IHP synthesized and final netlists: gatesim 20 of 20; sky130 reference netlist: workload passes, stall_cycles 0 | signoff-3 (and scripts/sky130_workload), 01538a0 |
| size | about 32,000 cells | 34,298 cells (36,725 with synthesis buffers), LANES 2, seven SRAM macros | `synth`, 8a9c103 |
| setup, slow, 5% OCV | WNS >= 0 | +0.252 ns (clk_core, inside the lanes' four-cycle loop; clk_fabric and clk_dl met) | signoff-3, 01538a0 |
| hold, slow and fast | >= 0 | +0.217 ns slow; -0.008 ns fast at one scan data pin (open) | signoff-3, 01538a0 |
| slew, capacitance, fanout | kit and macro limits | slew 10 pins over at slow (2.594 ns against 2.507); capacitance 2 FIFO read pins over (79.6 fF against 64); fanout clean (open) | signoff-3, 01538a0 |
| core insertion delay | <= 2.7 ns | 1.549 to 2.454 ns at slow, extracted; pixel-port registers within 0.149 ns | signoff-3 (scripts/insertion_delay.tcl), 01538a0 |
| utilization | 54% | 53.8% after routing ((842,762 um2 of cells + 1,847,844 um2 of macros) / 5,000,483 um2 of core) | signoff-3, 01538a0 |
| outline | 3:2 rectangle | core 2,738.88 x 1,825.74 um, die 2,759.04 x 1,848.42 um | floorplan at 8a9c103; goals in signoff-3 |
| edges, layers | as specified | placement check 8 of 8 | signoff-3, 01538a0 |
| static IR drop | <= 3% per rail | 0.13% (1.58 mV) worst rail, fed at the block's TopMetal1 pins (the block's share only) | signoff-3, 01538a0 |
| antennas | no net over the ratio | 0 nets | signoff-3, 01538a0 |
| DRC, LVS | clean | DRC 0 markers (main and extra rules, density not run); LVS 11 of 11 | signoff-3, 01538a0 |
| power | | 70.1 mW on the workload | signoff-3, 01538a0 |
| timing models | agree with the flat block | 147 of 147 figures within 10 ps at three corners | `make check-timing-model` on route-3 |

Runs are listed in runs/runs.csv, each with its record in runs/.

## Release 1.0

Release 1.0 is the flow, RTL and constraints of commit 01538a0, at which
signoff-3 ran, with the records and documents that follow it. It contains:

- the RTL (frozen at 8a9c103), the testbench and its vector files, and the reference model
- constraints for `func` and `shift`, the flow library and the make flow up to GDS, with the timing ECO as an option (`ECO=1`)
- signoff/ with the locked limits and the open items in signoff/pending
- `make views`, which builds the hand-off set (GDS, abstract LEF with antenna figures, netlist, scan chains, Liberty for both modes at three corners, SPEF at three corners, complete SDC for both modes, port table, sky130 synthesis report) with a manifest of checksums and the commit
- doc/integration.rst for placing the twelve instances, with the measured insertion delay, IR share and the models' agreement with the flat block

After 1.0, the line buffer and FIFO read capture also moves the one or two
gates in front of a register under the FIFO's read pins (checked at
placement only), and the ECO is back in the default flow.

Open in 1.0: hold at one endpoint, slew at 10 pins and capacitance at 2
pins (signoff/pending), so the block is not signed off, and
`signoff run --release` was not run. The hand-off views were built from
route-3's database; the manifest names its commit.

## Using the repository

The test command, which CI runs:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks, synthesis, floorplan and placement with
the project's floorplan and scan check, the early sign-off run on the placed
database, the sky130 reference synthesis with the port-table check, and the
four-state reset simulation. It takes about 12 minutes on an idle machine.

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
| `python3 tests/gen_cases.py` | regenerates the bench's vector files from the model |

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
