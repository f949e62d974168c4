# ersu_rx

ersu_rx is the 802.11ax extended-range single-user (ER SU) receive path of a four-chain station SoC, hardened flat on ASAP7 at
1.0625 GHz. It takes frequency-domain tones from the FFT, estimates the channel of each of four antennas, combines them, tracks the
pilot phase and slope, demaps BPSK and QPSK with optional DCM, deinterleaves and decodes the BCC code with a 64-state Viterbi
decoder, and sends the decoded bytes to the MAC on an 8-bit AXI4-Stream. Configuration and status use a register ring on its own
100 MHz clock. The specification is `doc/spec.rst`, the ports, framing and registers are in `doc/interface.rst`, and the review
findings with their covering tests are in `doc/design_review.rst`.

![Placed layout of run r03](runs/placed.png)

**Status: not signed off.** The flow reaches detailed placement with timing repair. There is no clock tree, routing, GDS or
whole sign-off run yet, so the sign-off checks of timing with parasitics, layout, power, IR drop, DRC and LVS have not run.

## Targets and results

The table gives each target of the hand-off sheet against the latest measurement and the run that made it. Runs r01 to r03 are
recorded in `runs/`. Sign-off figures come from `signoff run signoff/ersu_rx.toml --only lock,design,bench,coverage,mutants`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup, SS | 941 ps with 28 ps uncertainty, met at sign-off; at placement the aim is a worst slack of -47 ps or better | +1.0 ps after placement repair, ideal clocks, wires estimated from placement | r03 |
| Hold, after placement repair | 8 ps uncertainty, SS and FF | +22 ps after 2,247 hold buffers, ideal clocks (flow log) | r03 |
| clk_ring | 10 ns, 300 ps uncertainty | no failing ring path after repair | r03 |
| Throughput | at most 768 cycles per 242-tone MCS 2 symbol with 32 ACS units | 703 cycles (goal figure -65) | bench workload, commit 935cd8c |
| ACS units | 32 to 64 | 32, chosen as nearest the planned cell count | spec section 7.3, run r01 |
| Pilot loop latency | at most 22 cycles | 20 cycles | `scripts/pilot_latency.py`, commit 935cd8c |
| Insertion delay, skew | at most 350 ps, 80 ps | not measured, no clock tree yet | |
| Port delays | FFT 330 ps, MAC 470 ps, ring 4.5 ns | constrained in every mode; sign-off timing not run | |
| SLVT share | at most 32 % of cells | 7.7 % of instances after placement repair | r03 |
| Outline | rectangle 1.6:1, 54 % starting utilization | 20,716 um2 core at 1.6:1, 54 % at the floorplan, 58 % after placement repair | r03 |
| Layers | signals M1 to M7, power M8 and M9 | routing M2 to M7, grid M1, M2, M8, M9 (floorplan check) | `make check-floorplan` |
| Static IR drop | at most 3 % per rail | not measured | |
| Cells | about 50,000 (limit file: 100,000) | 60,367 after synthesis | r03 |
| Bench, coverage | every run bit-exact to the model; 90 % lines and branches | 10 runs pass; coverage passes | signoff, commit 935cd8c |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30, 17 of 20 | signoff, commit 935cd8c |
| Four-state simulation | no unknown control output after reset | passes | `scripts/fourstate_sim.py`, commit 935cd8c |

## Tools

The project needs the installed sign-off command `signoff`, which is the sign-off: only its `SIGNOFF PASS` counts, and the
project writes no check of its own that it makes. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`)
with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout's Python module for the layout
picture, and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command. Bench, coverage and mutants through `signoff`, the model and RTL checks, then the flow through global placement with its checks and `signoff run --early` |
| `make detail` | Synthesis, floorplan, placement and timing repair into `build/ersu_rx`, each stage redone when the content of its inputs changes |
| `make model-check` | Regenerates the test cases from the reference model and compares them with `tests/cases` |
| `make own-checks` | Four-state simulation and pilot loop latency, each with a planted fault that it must catch |

`build/` may be a link to a folder elsewhere. The CI placement skips the timing- and routability-driven passes of global
placement to save about ten minutes, so its placement is not the one that the run records describe.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, with the SRAM, synchronizer and reset wrappers; `rtl/model/` holds the SRAM models |
| `tb/` | The self-checking top-level bench and its open items (`tb/pending`) |
| `model/` | The bit-exact reference model, transmitter, channel and the generator of `tests/cases/` |
| `tests/` | Generated test cases and the unit tests of each unit |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | Synthesis, floorplan, power grid, scan and placement scripts for the flow |
| `scripts/` | The project's own checks |
| `signoff/` | The sign-off configuration and the locked limits |
| `doc/` | Specification, interface, review, physical design and verification |
| `runs/` | The run table, run records and the layout picture |
