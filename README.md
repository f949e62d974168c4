# ersu_rx

ersu_rx is the 802.11ax extended-range single-user (ER SU) receive path of a four-chain station SoC, hardened flat on ASAP7 at
1.0625 GHz. It takes frequency-domain tones from the FFT, estimates the channel of each of four antennas, combines them, tracks the
pilot phase and slope, demaps BPSK and QPSK with optional DCM, deinterleaves and decodes the BCC code with a 64-state Viterbi
decoder, and sends the decoded bytes to the MAC on an 8-bit AXI4-Stream. Configuration and status use a register ring on its own
100 MHz clock. The specification is `doc/spec.rst`, the ports, framing and registers are in `doc/interface.rst`, and the review
findings with their covering tests are in `doc/design_review.rst`.

**RTL freeze.** The RTL is frozen at commit 15cfaef. Run r06 measured its cell area at the floorplan (8,032 um² in 60,525
cells, with 3,200 um² of macros). At 54% in the core and a die of 1.6:1 with the core inset by whole rows, that gives a die of
187.056 x 116.910 um and a core of 183.276 x 113.130 um (specification, section 1; physical design, section 9.1). An RTL change from now on needs a reason from a report, a review
finding or a failing test.

**Status: signed off.** Run r11 (record `runs/r11_closing.rst`) gives `SIGNOFF PASS` for `ersu_rx` in both modes with nothing on
the pending list. It is one `make signoff THREADS=11 SIGNOFF_ARGS=--record` from a clean checkout of commit e0f3389, which left
the checkout clean: the recorded figures equal those in `runs/signoff.csv`. Setup is met with 22.6 ps to spare at SS, hold with
0.7 ps at FF after the ECO stage moved two launching registers to a slower Vt, the static IR drop is 2.11%, and DRC and LVS are
clean. The project's own checks of the final database and their self-tests pass, and `make views` built and read back every
hand-off view. Release 1.0 is recorded in `runs/release_1_0.rst`. Run r10, made the same way from commit 53c81e3, also signed
off with the same figures, but its build and logs were lost with its machine before its record was written, so r11 stands in its
place. Run r12, the same make run from a clean checkout of the tag `v1.0`, signed off with a final database byte for byte equal
to r11's (`runs/release_1_0.rst`, section 4). The ECO stage's path that inserts cells and routes again does not complete on this
design (trial r11e, physical design, section 9.9); the closing run did not need it.

![Routed layout of run r11](runs/routed.png)

The placement coloured by unit is in `runs/placed_units.png`; the unit of unnamed gates is inferred from their named
neighbours, so the colouring is approximate.

## Targets and results

The table gives each target of the hand-off sheet against its measurement in the closing run r11 and the run that made it.
The r11 figures come from its sign-off run and from the project's checks of its final database in the same make run; the
release run of 1.0 (`signoff run --release` on r11's build, `runs/release_1_0.rst`) gave the same figures. The runs are listed
in `runs/runs.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup, SS | 941 ps with 28 ps uncertainty, met at sign-off | +22.6 ps, TNS 0, extracted, both modes | r11 |
| Hold, SS and FF | 8 ps uncertainty; the SRAMs' own 50 ps | +0.7 ps at FF, +9.2 ps at TT, +21.9 ps at SS, both modes | r11 |
| clk_ring | 10 ns, 300 ps uncertainty | met in both modes at every corner (sign-off slack check) | r11 |
| Throughput | at most 768 cycles per 242-tone MCS 2 symbol with 32 ACS units | 703 cycles (goal figure -65) | bench workload, r11 |
| Stalls | valid and ready dropped about 30% of the time, bit-exact | fft_valid low 29.7% and 30.6%, mac_tready low 32.9% and 31.1%, 862.0 and 860.3 cycles per symbol, bit-exact on the RTL and the final netlist (`scripts/stall_run.py`) | RTL, r11 netlist |
| ACS units | 32 to 64 | 32, chosen as nearest the planned cell count | spec section 7.3, run r01 |
| Pilot loop latency | at most 22 cycles | 20 cycles | `scripts/pilot_latency.py`, r11 |
| Insertion delay, skew | at most 350 ps, 80 ps | 289.3 ps and 54.6 ps, late arrivals at the slow corner on the sign-off SPEF (`scripts/check_clock_latency.tcl`) | r11 |
| Port delays | FFT 330 ps, MAC 470 ps, ring 4.5 ns | constrained in every mode and met at sign-off; port register skew 31.5 ps at SS against 47.05 ps | r11 |
| SLVT share | at most 32 % of cells | 9.3 % of 66,367 cells (`scripts/check_slvt.py`) | r11 |
| Outline | rectangle 1.6:1, 54 % starting utilization | die 187.056 x 116.910 um (1.600:1, 21,869 um²), core 183.276 x 113.130 um; 54.18 % at the floorplan, 61.28 % at the end | r11 |
| Layers | signals M1 to M7, power M8 and M9 | routing M2 to M7, grid M1, M2, M8, M9 (floorplan check on the final database) | r11 |
| Static IR drop | at most 3 % per rail | VDD 2.11 %, VSS 2.07 %, both at soft_ram_e1; 1.08 % and 1.43 % at the standard cells | r11 |
| DRC | no class beyond a stock block's | 0 markers in the judged rules, in the deck's 46 of 228 windows; two more drc runs with `--seed 2` and `--seed 3` on r11's layout drew other windows and found none; markers in about 20 rules that stock blocks also break are not judged by the sign-off | r11 |
| Slew | 320 ps | 304.2 ps worst at SS | r11 |
| Power | no limit | 67.5 mW on the workload at TT | r11 |
| Cells | about 50,000 (limit file: 100,000) | 60,527 after synthesis; 66,367 placed at the end, 4,421 of them named hold* | r11 |
| Bench, coverage | every run bit-exact to the model; 90 % lines and branches | 15 bench items pass; lines 100 %, branches 99.8 %; gate simulation passes on the final netlist | r11 |
| Mutants | 85 % over all modules, 70 % in control | 28 of 30 and 19 of 20 caught; three survivors argued equal in the verification document, section 11.8 | r11 |
| Four-state simulation | no unknown control output after reset | passes | `scripts/fourstate_sim.py`, r11 |
| CI time | about 20 minutes | 1,014 s (16 min 54 s) for CI on commit c1e0e1d; 774 s (12 min 54 s) for `.ci/run` in a clean clone of e0f3389 with an empty HOME, beside the start of r11; 622 s (10 min 22 s) in the same way for 678c77b on an otherwise idle machine | CI, r11 |

## Tools

The project needs the installed sign-off command `signoff`, which is the sign-off: only its `SIGNOFF PASS` counts, and the
project writes no check of its own that it makes. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`)
with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout's Python module for the layout
picture, and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command. Bench, coverage and mutants through `signoff` (8 threads), beside the model and RTL checks and the flow through global placement with its checks and `signoff run --early` (6 threads) |
| `make final` | Synthesis, floorplan, placement, clock tree, routing, the ECO stage and the GDS into `build/ersu_rx`, each stage redone when the content of its inputs changes (`make detail`, `cts`, `route` and `eco` stop earlier) |
| `make signoff` | `make final`, then `signoff run signoff/ersu_rx.toml`, the RTL checks and the checks of the final database (SLVT share, utilization, pins and macros, hold and branch-metric slack, port slack, insertion delay and skew, scan shift), each with its self-test, then `make views`. `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv` |
| `make views` | The hand-off views from the final database into `build/ersu_rx/views`: GDS, LEF abstract, Liberty for each mode at SS and FF, netlists, SPEF, SDC with resolved port budgets and SS/FF timing summaries, each read back once |
| `make pictures` | The routed layout and the placement coloured by unit, into `runs/` |
| `make model-check` | Regenerates the test cases from the reference model and compares them with `tests/cases` |
| `make own-checks` | Four-state simulation and pilot loop latency, each with a planted fault that it must catch |

`build/` may be a link to a folder elsewhere. The CI placement skips the timing- and routability-driven passes of global
placement to save about ten minutes, so its placement is not the one that the run records describe.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, with the SRAM, synchronizer and reset wrappers; `rtl/model/` holds the SRAM models |
| `tb/` | The self-checking top-level bench |
| `model/` | The bit-exact reference model, transmitter, channel and the generator of `tests/cases/` |
| `tests/` | Generated test cases and the unit tests of each unit |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | Synthesis, floorplan, power grid, scan, placement, clock tree and routing scripts for the flow |
| `scripts/` | The project's own checks |
| `signoff/` | The sign-off configuration, the locked limits and the open items (`signoff/pending`) |
| `doc/` | Specification, interface, review, physical design and verification |
| `runs/` | The run table, run records and the layout picture |
