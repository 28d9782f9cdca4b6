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

The picture shows the routed design (run route-1): seven SRAM macros in
three tiers, the two lanes' context banks in the lower two and the line
banks and the FIFO on top, with the logic in the channels between them.

**Status: not signed off.** The RTL was frozen at commit 8a9c103. The first
complete sign-off run (signoff-1, on route-1's database) leaves setup short
by 0.031 ns at one SRAM pin, hold short by up to 0.057 ns, 7 antenna nets,
and slew, capacitance and fanout misses; each stands in signoff/pending
with its figure, and the timing ECO that takes them up has not landed yet.
That run also ended before its DRC had finished the back-end rules.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one sample per cycle, a line every 2,816 cycles | line_cycles 2,816, stall_cycles 0 | bench `test=workload` in signoff-1, 2883517 |
| function, RTL | bit-exact against the reference model | 15 of 15 bench items; coverage (90% lines and branches) and both mutant bars pass | signoff-1; CI run of 2883517 |
| function, netlists | the workload passes on both netlists | IHP synthesized and final netlists: every bench run, gatesim 20 of 20; sky130 reference netlist: workload passes, stall_cycles 0 | signoff-rest; signoff-1 (scripts/sky130_workload) |
| size | about 32,000 cells | 34,298 cells (36,725 with synthesis buffers), LANES 2 | `synth`, 8a9c103 |
| clk_core setup, slow, 5% OCV | WNS >= 0 | -0.031 ns (1 of 12,641 endpoints) | signoff-1 |
| clk_fabric, clk_dl setup | WNS >= 0 | met | signoff-1 |
| hold, slow and fast | >= 0 | -0.053 ns slow, -0.057 ns fast (19 endpoints, line bank A data pins) | signoff-1 |
| core insertion delay | <= 2.7 ns | 0.689 to 2.095 ns, extracted | signoff-1 (scripts/insertion_delay.tcl) |
| utilization | 54% | 53% after routing | route-1 |
| outline | 3:2 rectangle | core 2,738.88 x 1,825.74 um, die 2,759.04 x 1,848.42 um | floorplan at 8a9c103 |
| edges, layers | as specified | placement check 8 of 8 | signoff-1 |
| static IR drop | <= 3% per rail | 0.11% VDD, 0.10% VSS, fed at the block's TopMetal1 pins (the block's share only) | signoff-rest |
| DRC, LVS | clean | LVS 11 of 11; DRC not finished: front-end, well and five of six extra rule sets found nothing before the run ended | signoff-1 |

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
