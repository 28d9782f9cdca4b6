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

![placed nlc_coder](runs/nlc_coder_place.png)

The picture shows the placed design (run `place-2`): seven SRAM macros in
three tiers, the two lanes' context banks below and the line banks and the
FIFO on top, with the logic in the channels between them.

**Status: not signed off.** The design has been placed; routing and the full
sign-off run are open items (signoff/pending).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one sample per cycle, line every 2,816 cycles | line_cycles 2,816, stall_cycles 0 | bench `test=workload`, 649e593 |
| function | bit-exact against the reference model | 10 of 10 bench runs pass | signoff bench, 649e593 |
| size | about 32,000 cells | 33,658 cells (36,087 with synthesis buffers), LANES 2 | `synth`, 230638d |
| clk_core setup, slow corner | WNS >= 0 | -0.369 ns at placement (39 endpoints) | `place-2`, 230638d |
| clk_fabric, clk_dl setup | WNS >= 0 | +6.533 ns, +3.220 ns at placement | `place-2`, 230638d |
| hold, slow and fast | >= 0 | not measured after routing | open |
| core insertion delay | <= 2.7 ns | 4.11 ns with the stock tree | `cts-1`, 230638d |
| utilization | 54% | 51.7% placed, 54.5% after the stock tree | `place-2`, `cts-1` |
| outline | 3:2 rectangle | core 2727.36 x 1818.18 um | `floorplan`, 230638d |
| static IR drop | <= 3% per rail | not measured | open |
| DRC, LVS | clean | not run | open |

Runs are listed in runs/README.rst with their records.

## Using the repository

The test command, which CI runs:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks, synthesis, floorplan and placement with
the project's floorplan and scan check, the early sign-off run on the placed
database, the sky130 reference synthesis with the port-table check, and the
four-state reset simulation. It takes about 15 minutes on 4 threads.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, databases in build/nlc_coder/ |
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
- doc/port_table.rst: sky130 cells and their IHP replacements
