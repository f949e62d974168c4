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
finding or a failing test. Release 1.1 changes the RTL only through the ECO's patch `eco/eco1_rtl.patch`, applied to a copy.

## Releases

Releases are named by their commit on main. Each is recorded in `runs/` with the runs that built and signed it off.

| Release | Commit | Content | Record |
|---|---|---|---|
| 1.0 | 23b90c3 | The block as specified, signed off by run r11 from a clean checkout of e0f3389, whose stage inputs 23b90c3 leaves unchanged | `runs/release_1_0.rst` |
| 1.1 | built from d30b0c4 | ECO 1 on 1.0's final database: the four packet counters saturate at 0xFFFF instead of wrapping (interface, section 7) | `runs/release_1_1.rst` |

**Release 1.0: signed off.** Run r11 (record `runs/r11_closing.rst`) gives `SIGNOFF PASS` for `ersu_rx` in both modes with
nothing on the pending list. It is one `make signoff THREADS=11 SIGNOFF_ARGS=--record` from a clean checkout of commit e0f3389,
which left the checkout clean: the recorded figures equal those in `runs/signoff.csv`. Setup is met with 22.6 ps to spare at
SS, hold with 0.7 ps at FF after the ECO stage moved two launching registers to a slower Vt, the static IR drop is 2.11%, and
DRC and LVS are clean. The project's own checks of the final database and their self-tests pass, and `make views` built and
read back every hand-off view. Run r12, the same make run from a clean checkout of 23b90c3, signed off with a final database
byte for byte equal to r11's (`runs/release_1_0.rst`, section 4). Run r10, made the same way from commit 53c81e3, also signed
off with the same figures, but its build and logs were lost with its machine before its record was written.

**Release 1.1: ECO 1, signed off.** The counters' change is an ECO on 1.0's final database (physical design, section 9.12).
The RTL, model and bench changes are patches in `eco/` that make applies to a copy in `build/eco1`, so `rtl/`, `model/`, `tb/`
and the 1.0 flow and configuration are those of 1.0 and `make signoff` still builds and signs off 1.0. `make eco1` synthesizes
the patched RTL, brings the 64 counter bits' fan-in cones (234 cells) into 1.0's routed database, removes the 176 gates that no
longer drive anything, places the new cells with every other cell locked, routes, and runs the timing and finish stages of
`make final` into `build/ersu_rx_eco1`. Its sign-off configuration `signoff/ersu_rx_eco1.toml` has the same locked limits, the
patched RTL's synthesis as `files.synth`, and a `[frozen]` table that keeps ports, pins, pin order, outline, clock tree and the
place of every cell of 1.0 but the removed ones. Run r14 (`runs/r14_eco1.rst`) gives `SIGNOFF PASS` for `ersu_rx_eco1` with
29 checks passed: equivalence proves every register against the patched RTL's synthesis, no cell of 1.0 moved, setup is met
with 16.3 ps at SS and hold with 0.56 ps at FF. The saturation bench passes on the patched RTL and on the ECO's netlist, the
final-database checks and the scan shift pass, and `make eco1-views` built and read back every view: the LEF equals 1.0's and
the Liberty pins and arcs are unchanged (integration notes, section 12). The release of 1.1 (`runs/release_1_1.rst`) was built in one clone of main, run r13 for 1.0 and r15 for the ECO from that
clone's own 1.0 database: r15's final database is byte for byte r14's, `make signoff` and `make eco1-signoff` passed at
d30b0c4, and `signoff run --release` gave `SIGNOFF PASS` on `signoff/ersu_rx.toml` (29 passed) and on
`signoff/ersu_rx_eco1.toml` (30 passed). From 1.0's database to the ECO's GDS took 58 min at 8 threads in r15.

Release 1.1 closes the counters' wrap and, for a functional ECO, the insert-and-route path that stopped in trial r11e. It
leaves the rest of 1.0's list open, as the table below gives. The ECO stage inside `make final` still routes its own repairs
with 1.0's wires in place, because changing it would change an input of the 1.0 flow.

What each release leaves open:

| Item | 1.0 | 1.1 |
|---|---|---|
| Hold at FF | 0.7 ps, on a clk_ring scan path | 0.56 ps, from a counter bit into the ring's status snapshot |
| Setup at SS | 22.6 ps | 16.3 ps, on a counter path through the new compare |
| ECO route | The insert-and-route path stopped on DRT-1231 (trial r11e) | Completes by routing every signal net again from the kept global routes (21,292 nets differ from 1.0); a route of the changed nets alone was not tried |
| Counter saturation test | not applicable | The bench presets each counter to 0xFFFD through a force inside the design, which the sign-off bench may not do, so it runs as an own check (`make eco1-saturation`, also on the ECO netlist). A count from zero over 65,537 real packets of each kind, with no preset, runs on the RTL alone (`make eco1-saturation-count`, 501 s, outside CI) |
| SRAM views | typical only, so SS and FF figures that rest on them are estimates | the same |
| DRC | 46 of 228 windows per draw | the same |
| Cells | 66,367 placed against the 50,000 of the plan | 66,425 |


![Routed layout of run r11](runs/routed.png)

The placement coloured by unit is in `runs/placed_units.png`; the unit of unnamed gates is inferred from their named
neighbours, so the colouring is approximate. The 234 cells that ECO 1 added are marked on the die in `runs/eco1_cells.png` (run r14,
`make eco1-picture`).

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
| CI time | about 20 minutes | 1,014 s (16 min 54 s) for CI on commit c1e0e1d; 774 s (12 min 54 s) for `.ci/run` in a clean clone of e0f3389 with an empty HOME, beside the start of r11; 622 s (10 min 22 s) in the same way for 678c77b on an otherwise idle machine; 585 s (9 min 45 s) in the same way for 19b3d54 with ECO 1's CI job, beside the ECO run r14; 600 s (10 min) for b7137f7 and 488 s (8 min 8 s) for 9a7a094, on an otherwise idle machine | CI, r11, r14 |

### Release 1.1

The table gives the figures of release 1.1 that differ from 1.0 or that the ECO adds, from the ECO's sign-off run r14
(`runs/r14_eco1.rst`), which the release run r15 repeated to the last digit. Every other row of the table above holds for 1.1
with the same figure.

| Target | Limit | 1.0 (r11) | 1.1 (r14) |
|---|---|---|---|
| clk_core setup, SS | met at sign-off | +22.6 ps | +16.3 ps, on a counter path |
| Hold, FF | met at sign-off | +0.7 ps | +0.56 ps, counter bit into the ring's status snapshot |
| Cells added by the ECO | at most 234, the cones of the patched synthesis | - | 234 |
| Cells of 1.0 moved | 0 | - | 0; 176 removed as dead logic, 1 swapped to RVT for hold |
| Nets routed again | recorded | - | 21,292 nets with other wires than in 1.0 |
| Frozen ports, pins, pin order, outline, clock tree | unchanged | - | unchanged (sign-off frozen check) |
| Equivalence with the patched RTL's synthesis | every register | - | 8,291 of 8,291 registers proved |
| Counter saturation | each counter stops at 0xFFFF until a core reset | wraps | passes on the patched RTL and the ECO netlist from a preset (`make eco1-saturation`, `eco1-saturation-netlist`), and on the RTL from zero (`make eco1-saturation-count`) |
| Insertion delay, skew, port skew | 350 ps, 80 ps, 47.05 ps | 289.3 ps, 54.6 ps, 31.5 ps | 288.7 ps, 54.3 ps, 31.2 ps |
| SLVT share, utilization | 32 %; 54 % at the start | 9.3 %; 61.28 % at the end | 9.3 %; 61.31 % at the end |
| Static IR drop, power | 3 % | 2.11 %, 67.5 mW | 2.11 %, 67.5 mW |
| Cells | limit file 100,000 | 66,367 placed | 66,425 placed |

## Tools

The project needs the installed sign-off command `signoff`, which is the sign-off: only its `SIGNOFF PASS` counts, and the
project writes no check of its own that it makes. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`)
with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout's Python module for the layout
picture, Python 3 with NumPy, and GNU patch for the ECO's sources.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command. Bench, coverage and mutants through `signoff` (7 threads), beside the model and RTL checks, the flow through global placement with its checks and `signoff run --early` (6 threads), and ECO 1's model check, saturation bench on RTL with its self-test and `signoff run signoff/ersu_rx_eco1.toml --only design,bench` (1 thread) |
| `make final` | Synthesis, floorplan, placement, clock tree, routing, the ECO stage and the GDS into `build/ersu_rx`, each stage redone when the content of its inputs changes (`make detail`, `cts`, `route` and `eco` stop earlier) |
| `make signoff` | `make final`, then `signoff run signoff/ersu_rx.toml`, the RTL checks and the checks of the final database (SLVT share, utilization, pins and macros, hold and branch-metric slack, port slack, insertion delay and skew, scan shift), each with its self-test, then `make views`. `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv` |
| `make views` | The hand-off views from the final database into `build/ersu_rx/views`: GDS, LEF abstract, Liberty for each mode at SS and FF, netlists, SPEF, SDC with resolved port budgets and SS/FF timing summaries, each read back once |
| `make pictures` | The routed layout and the placement coloured by unit, into `runs/` |
| `make model-check` | Regenerates the test cases from the reference model and compares them with `tests/cases` |
| `make own-checks` | Four-state simulation and pilot loop latency, each with a planted fault that it must catch |
| `make eco1` | ECO 1 from release 1.0's final database (`ECO1_START`, default `build/ersu_rx/results`, which `make final` builds): patched synthesis, cones, patch, placement, route, timing and finish into `build/ersu_rx_eco1` |
| `make eco1-signoff` | `make eco1`, the check of the committed `[frozen]` table against the patch log, `signoff run signoff/ersu_rx_eco1.toml`, the final-database checks and scan shift on the ECO, the saturation bench on the patched RTL (with its mutant self-test) and on the ECO netlist, then `make eco1-views` |
| `make eco1-saturation` | The saturation bench on the patched RTL, its self-test with two mutants of the saturation, and the coverage of the changed lines |
| `make eco1-saturation-count` | The saturation bench on the patched RTL in Verilator, each counter counted from zero over 65,537 real packets with no preset (about 8 minutes) |
| `make eco1-source` | The patched copy of the sources in `build/eco1` |

`build/` may be a link to a folder elsewhere. The CI placement skips the timing- and routability-driven passes of global
placement to save about ten minutes, so its placement is not the one that the run records describe.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, with the SRAM, synchronizer and reset wrappers; `rtl/model/` holds the SRAM models |
| `tb/` | The self-checking top-level bench |
| `eco/` | The patches of ECO 1 (RTL, model and bench), which make applies to a copy |
| `model/` | The bit-exact reference model, transmitter, channel and the generator of `tests/cases/` |
| `tests/` | Generated test cases and the unit tests of each unit |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | Synthesis, floorplan, power grid, scan, placement, clock tree and routing scripts for the flow |
| `scripts/` | The project's own checks |
| `signoff/` | The sign-off configurations of 1.0 and ECO 1, the locked limits and the open items (`signoff/pending`) |
| `doc/` | Specification, interface, review, physical design and verification |
| `runs/` | The run table, run records and the layout picture |
