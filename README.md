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

The picture shows the routed design (run route-2): seven SRAM macros in
three tiers, the two lanes' context banks in the lower two and the line
banks and the FIFO on top, with the logic in the channels between them.

**Status: not signed off.** The RTL was frozen at commit 8a9c103. The
latest complete sign-off run (signoff-2, commit 92a83f8, route-2's
database) reached every check in both modes and ended SIGNOFF FAIL. What
still fails is hold at one endpoint by 0.000447 ns, slew at 10 pins and
capacitance at 13 line-bank read pins, each in signoff/pending with its
figure. The verdict is FAIL rather than OPEN because that commit's pending
file still listed four misses of signoff-1 that route-2 had fixed (antenna,
setup, fanout and clock slew), and the rows have since been removed. A
timing ECO on route-2 (eco-2) fixed hold and slew but lost 0.27 ns of setup,
so it is not in the default flow.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one sample per cycle, a line every 2,816 cycles | line_cycles 2,816, stall_cycles 0 | bench `test=workload` in signoff-2, 92a83f8 |
| function, RTL | bit-exact against the reference model | 15 of 15 bench items; coverage 99.9% of lines and 99.7% of branches; mutants 86.7% and 85.0% caught, 7 survivors (runs/signoff-2.rst) | signoff-2, 92a83f8 |
| function, netlists | the workload passes on both netlists | IHP synthesized and final netlists: gatesim 20 of 20; sky130 reference netlist: workload passes, stall_cycles 0 | signoff-2 (scripts/sky130_workload), 92a83f8 |
| size | about 32,000 cells | 34,298 cells (36,725 with synthesis buffers), LANES 2 | `synth`, 8a9c103 |
| setup, slow, 5% OCV | WNS >= 0 | +0.058 ns (clk_core; clk_fabric and clk_dl met) | signoff-2, 92a83f8 |
| hold, slow and fast | >= 0 | +0.156 ns slow, -0.000447 ns fast (1 endpoint, lane 1 bank E data pin) | signoff-2, 92a83f8 |
| slew, capacitance, fanout | kit and macro limits | slew 10 pins over (worst 0.756 ns against the SRAM's 0.595), capacitance 13 pins over (81.6 fF against 64), fanout clean | signoff-2, 92a83f8 |
| core insertion delay | <= 2.7 ns | 0.685 to 2.073 ns, extracted; pixel-port registers within 0.058 ns | signoff-2 (scripts/insertion_delay.tcl), 92a83f8 |
| utilization | 54% | 53.5% after routing | signoff-2, 92a83f8 |
| outline | 3:2 rectangle | core 2,738.88 x 1,825.74 um, die 2,759.04 x 1,848.42 um | floorplan at 8a9c103 |
| edges, layers | as specified | placement check 8 of 8 | signoff-2, 92a83f8 |
| static IR drop | <= 3% per rail | 0.105% worst rail, fed at the block's TopMetal1 pins (the block's share only) | signoff-2, 92a83f8 |
| antennas | no net over the ratio | 0 nets | signoff-2, 92a83f8 |
| DRC, LVS | clean | DRC 0 markers (main and extra rules, density not run); LVS 11 of 11 | signoff-2, 92a83f8 |
| power | | 69.4 mW on the workload | signoff-2, 92a83f8 |

Runs are listed in runs/runs.csv, each with its record in runs/.

## Using the repository

The test command, which CI runs:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks, synthesis, floorplan and placement with
the project's floorplan and scan check, the early sign-off run on the placed
database, the sky130 reference synthesis with the port-table check, and the
four-state reset simulation. It takes about 11 minutes on an idle machine.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | flow stages, databases in build/nlc_coder/ |
| `make views` | hand-off views (LEF, netlist, SDC, Liberty at three corners) |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make scan-flush` | shifts a pattern through every scan chain |
| `make check` | floorplan, scan and settings check of the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make function` | lock, design, bench, coverage and mutants |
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
