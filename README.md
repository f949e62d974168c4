# ersu_rx

ersu_rx is the 802.11ax extended-range single-user (ER SU) receive path of a four-chain station SoC, hardened flat on ASAP7.
It takes frequency-domain tones from the FFT, estimates the channel of each of four antennas, combines them, tracks the
pilot phase and slope, demaps BPSK and QPSK with optional DCM, deinterleaves and decodes the BCC code with a 64-state
Viterbi decoder, and sends the decoded bytes to the MAC on an 8-bit AXI4-Stream. Configuration and status use a register
ring on its own 100 MHz clock. The block comes in two speed grades from the same RTL, in the same outline and with the same
pins: `ersu_rx` runs clk_core at 1.0625 GHz and `ersu_rx_1g2` at 1.2 GHz. Release 1.5 adds `ersu_rx_compact`, which runs at
1.0625 GHz in a die of 90% of the area with the same pins (physical design, section 9.19). The specification is
`doc/spec.rst`, the ports, framing and registers are in `doc/interface.rst`, the physical design is in `doc/physical.rst`
and the review findings with their covering tests are in `doc/design_review.rst`.

![Routed layout of ersu_rx_1g2, run r35](runs/routed_1g2.png)

Main builds release 1.5, which is not yet released. Besides the derivative, release 1.5 mends six defects of the receive
path: the data pilots' pattern now shifts per symbol, the decoder ends the codeword at the pre-FEC padding boundary that
HE-SIG-A2 gives, a packet given up by `fft_first` is cleared from every unit, the configuration's idle count and the
FFT-side format flags ignore the hold, and `fft_ready` stays high after a drain or a restart (specification, sections 3.3,
4.2 and 7.5; interface, sections 3 to 5). All three levels were built again from that RTL and each gave `SIGNOFF PASS`
with the project's checks of its final database (runs r34 to r36, `runs/r34_mended_rtl.rst`), but release 1.5's own run
(`make signoff` in one fresh clone, then `signoff run --release` for each level) has not been completed. Its first attempt,
run r37 on commit 9822f89 (`runs/r37_release_attempt.rst`), repeated every figure of `ersu_rx` and `ersu_rx_compact`
with `SIGNOFF PASS` in `make signoff` and in `signoff run --release`, and stopped in `ersu_rx_1g2`, whose fill step
started beside its detailed route once it was the only level left. Built again alone in that clone, the grade repeated
r35 with `SIGNOFF PASS` in both. Each call of the flow now runs its steps one at a time. The last release is
1.4 at commit a4a5d53 (`runs/release_1_4.rst`), which `make signoff` rebuilds from that commit: one fresh clone of that
commit, beside the locked copies of its time and with an empty build folder and HOME, gave `SIGNOFF PASS` for both grades
in `make signoff` and in `signoff run --release` (run r31). Release 1.4 takes ECO 2's change into the RTL, so that ID reads
0xE502 and CTRL bit 15 flags a saturated packet counter (interface, section 7), and adds the grade `ersu_rx_1g2` (physical
design, sections 9.17 and 9.18).

## Targets and results

The table gives each target of the hand-off sheet against the three levels of release 1.5, built from the mended RTL in
runs r34 (`ersu_rx`), r35 (`ersu_rx_1g2`) and r36 (`ersu_rx_compact`), each from its sign-off run and the project's checks of
its final database (`runs/runs.rst`). The grades share the RTL, outline and pins, and differ in the functional clk_core
period and in the grade's synthesis script and setup repair margin (physical design, section 9.18). The derivative runs
the RTL and constraints of `ersu_rx` in a die of 90% of the area (physical design, sections 9.19 to 9.21).

| Target | Limit | `ersu_rx` (r34) | `ersu_rx_1g2` (r35) | `ersu_rx_compact` (r36) |
|---|---|---|---|---|
| clk_core setup, SS | 941 ps (`ersu_rx`, `ersu_rx_compact`) or 833 ps (`ersu_rx_1g2`), 28 ps uncertainty, 5% OCV | +28.0 ps, TNS 0, extracted, both modes | +41.4 ps, TNS 0, extracted, both modes | +11.0 ps, TNS 0, extracted, both modes |
| Hold, SS, TT and FF | 8 ps uncertainty; the SRAMs' own 50 ps | +21.1, +12.5 and +2.02 ps, both modes | +25.2, +13.8 and +0.58 ps, both modes | +26.1, +14.3 and +1.53 ps, both modes |
| clk_ring | 10 ns, 300 ps uncertainty | met in both modes at every corner | met in both modes at every corner | met in both modes at every corner |
| Throughput | at most 768 cycles per 242-tone MCS 2 symbol with 32 ACS units | 703 cycles, bench workload | 703 cycles, bench workload | 703 cycles, bench workload |
| Stalls | valid and ready dropped about 30% of the time, bit-exact | bit-exact on the RTL and the final netlist: fft_valid low 29.1% and 30.3%, mac_tready low 33.0% and 31.5%, 867.7 and 869.7 cycles per symbol | the same figures, bit-exact on the RTL and the final netlist | the same figures, bit-exact on the RTL and the final netlist |
| Pilot loop latency | at most 22 cycles | 20 cycles | 20 cycles (same RTL) | 20 cycles (same RTL) |
| Insertion delay, skew | at most 350 ps, 80 ps | 308.7 ps, 75.2 ps at SS | 306.3 ps, 68.9 ps at SS | 298.8 ps, 64.0 ps at SS |
| Port delays | FFT 330 ps, MAC 470 ps, ring 4.5 ns | met at sign-off in every mode; port register skew 26.4 ps | met at sign-off in every mode; port register skew 16.1 ps | met at sign-off in every mode; port register skew 32.3 ps |
| SLVT share | at most 32% of cells | 10.5% of 66,601 cells | 14.5% of 61,921 cells | 10.5% of 66,432 cells |
| Outline | rectangle 1.6:1; 54% starting utilization (the derivative: die of 19,480 to 19,680 um²) | die 187.056 x 116.910 um, core 183.276 x 113.130 um; 54.46% at the floorplan, 61.52% at the end | the same die and core; 53.63% at the floorplan, 60.02% at the end | die 177.120 x 110.700 um (19,607 um²), core 173.340 x 106.920 um; 60.93% at the floorplan, 68.72% at the end |
| Layers | signals M1 to M7, power M8 and M9 | routing M2 to M7, grid M1, M2, M8, M9 | the same | the same |
| Static IR drop | at most 3% per rail | VDD 1.03%, VSS 1.01% | VDD 1.08%, VSS 1.11% | VDD 1.03%, VSS 1.01% |
| DRC, LVS | no class beyond a stock block's | 0 markers in the deck's 46 of 228 windows; LVS clean | 0 markers in the deck's 46 of 228 windows; LVS clean | 0 markers in the deck's 44 of 216 windows; LVS clean |
| Slew | 320 ps | 309.3 ps worst at SS | 266.8 ps worst at SS | 315.5 ps worst at SS |
| Power | goal of at most 62.5 mW on the workload at TT | 48.62 mW | 51.84 mW at 1.2 GHz | 48.36 mW |
| Cells | about 50,000 (limit file: 100,000) | 60,998 after synthesis, 66,601 placed | 56,105 after synthesis, 61,921 placed | 60,998 after synthesis, 66,432 placed |
| Bench, coverage | every run bit-exact to the model; 90% lines and branches | 15 bench items pass; lines 99.5%, branches 99.4%; gate simulation passes on the final netlist | 15 bench items pass on the RTL; gate simulation passes on the final netlist | 15 bench items pass; lines 99.5%, branches 99.4%; gate simulation passes on the final netlist |
| Mutants | 85% over all modules, 70% in control | 28 of 30 and 18 of 20 caught; the sequence testbench catches the control survivor that the restart mend brought (verification, section 11.8) | the same RTL and bench | 28 of 30 and 18 of 20 caught |
| Four-state simulation | no unknown control output after reset | passes on the RTL (`scripts/fourstate_sim.py`) | the same RTL | the same RTL |
| Scan shift | every chain shifts at 100 MHz | 16 chains, 8,250 flops, on the final netlist | 16 chains, 8,250 flops, on the final netlist | 16 chains, 8,250 flops, on the final netlist |
| ID, CTRL bit 15, saturation | interface, section 7 | saturation bench on the RTL and the final netlist (323 s) | saturation bench on the final netlist (352 s) | saturation bench on the final netlist (325 s) |
| CI time | about 20 minutes | 591 s (9 min 51 s) for `.ci/run` in a clean clone of 3e3b1af with an empty HOME, with the flows of all three levels and the sequence testbench | the same run | the same run |

## Releases

Releases are named by their commit on main. Each has a record in `runs/` with the runs that built and signed it off, what it
leaves open and its CI times. Releases up to 1.4 are rebuilt from their commit. Beside the locked copies, which hold the
test cases of release 1.5, such a rebuild fails the lock check, because its cases were drawn by the model before the mends
of release 1.5, and up to 1.3 also because its testbench reads ID 0xE501. No such rebuild was run against these copies.

| Release | Commit | Content | Rebuild | Record |
|---|---|---|---|---|
| 1.0 | 23b90c3 | The block as specified | `make signoff` | `runs/release_1_0.rst` |
| 1.1 | d30b0c4 | ECO 1 on 1.0's database: the packet counters saturate at 0xFFFF | `make signoff`, then `make eco1-signoff` | `runs/release_1_1.rst` |
| 1.2 | e27af2e | ECO 1 in the RTL and a clock gate in front of each SRAM (48.0 mW against 67.5 mW) | `make signoff` | `runs/release_1_2.rst` |
| 1.3 | 63c9825 | A base with 594 spare cells and ECO 2 on it in metal only: ID 0xE502 and CTRL bit 15 | `make signoff`, then `make eco2-signoff` | `runs/release_1_3.rst` |
| 1.4 | a4a5d53 | ECO 2 in the RTL, and the 1.2 GHz grade `ersu_rx_1g2` at 833 ps | `make signoff` (both grades) | `runs/release_1_4.rst` |
| 1.5 | in progress on main | The compact derivative `ersu_rx_compact` in 90% of the area, and the mends of the data pilot pattern, the pre-FEC padding, the restart by `fft_first`, the configuration count and format flags under a hold, and `fft_ready` after a drain | `make signoff` (all three levels) | not yet made (closing runs r34 to r36; first attempt r37 stopped in `ersu_rx_1g2`) |

`runs/signoff.csv` holds the recorded sign-off figures of the three levels from the mended RTL (r34, r35, r36)
(`SIGNOFF_ARGS=--record`), and the record check of each later sign-off run compares with them.

## Tools

The project needs the installed sign-off command `signoff`, which is the sign-off: only its `SIGNOFF PASS` counts, and the
project writes no check of its own that it makes. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`)
with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout's Python module for the layout
pictures, Python 3 with NumPy, and GNU patch for the sources of a functional ECO.

## Use

`LEVEL` selects the level (`ersu_rx` by default, `ersu_rx_1g2` or `ersu_rx_compact`), and each builds into `build/LEVEL`. `build/` may be a
link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make ci` | The test command. Bench, coverage and mutants through `signoff` (4 threads), beside the model and RTL checks and the unit tests, the flow of each of the three levels through global placement with its checks and `signoff run --early` (3 threads each), the saturation bench on the RTL with its self-test (1 thread), and the sequence testbench on the RTL (1 thread) |
| `make final` | Synthesis, floorplan, placement, clock tree, routing, the ECO stage and the GDS of the level `LEVEL` into `build/LEVEL`, each stage redone when the content of its inputs changes (`make detail`, `cts`, `grt`, `route` and `eco` stop earlier) |
| `make congestion` | The global route's usage by layer and by unit, and its congestion map, into `build/LEVEL/reports` |
| `make unit-paths` | The worst setup and hold paths by unit of a stage's database (`PATHS_STAGE`, by default `5_1_grt`), with that stage's wires |
| `make signoff` | For every level, two at a time with `SIGNOFF_THREADS` threads each, 7 by default (a detailed route takes about 21 GB): `make final`, `signoff run signoff/LEVEL.toml`, the checks of the final database (SLVT share, utilization, pins and macros, hold and branch-metric slack, port slack, insertion delay and skew, scan shift, saturation bench and stall run on the final netlist), each with its self-test, and the level's views; then the comparison of the abstracts, the RTL checks, and the saturation and sequence testbenches on the RTL. `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv` |
| `make views` | The hand-off views of every level from its final database into `build/LEVEL/views`: GDS, LEF abstract, Liberty for each mode at SS and FF, netlists, SPEF, SDC with resolved port budgets and SS/FF timing summaries, each read back once; then the grades' abstracts are compared for size, pins and pin shapes, and the derivative's for pin names, directions, layers, widths, edges and order (`make views-level LEVEL=...` builds one level's) |
| `make pictures` | The routed layout and the placement coloured by unit, into `runs/` (with the suffix `_1g2` for the grade) |
| `make model-check` | The model's own checks, then the test cases regenerated from the reference model and compared with `tests/cases` |
| `make own-checks` | Four-state simulation and pilot loop latency, each with a planted fault that it must catch |
| `make unit-tests` | The unit tests of the tone path, tracking, demapper, decoder and control units (about two minutes) |
| `make sequence` | Packet restarts by `fft_first` in every symbol, drains and stray tones, and MAC stalls at packet ends, with and without configuration writes, played by the sequence testbench on the RTL with packets that the reference model writes into the build folder (about 30 s) |
| `make saturation` | The saturation bench on the RTL from a preset, the coverage of its lines and its self-test with two mutants of the saturation |
| `make saturation-netlist` | The saturation bench on a gate netlist (`SATURATION_NETLIST`, by default the final netlist) |
| `make saturation-count` | The saturation bench on the RTL in Verilator, each counter counted from zero over 65,537 real packets with no preset (about 8 minutes) |
| `make functional-eco ECO_NAME=NAME` | A late functional change as an ECO on the released final database, with `functional-eco-signoff` and the other targets of physical design, section 9.12 |
| `make metal-eco ECO_NAME=NAME` | A metal-only change on the base's final database: `eco/NAME_rewire.tcl` rewires spare cells, only the changed nets are routed again with every other wire held, and the flow's final stages write the database and GDS into `build/ersu_rx_NAME` (physical design, section 9.16) |
| `make stall-run` | The stall runs of the testbench on the RTL and on the level's final netlist, then its self-test |
| `make spare-picture` | The spare cells of the base by group and kind, into `runs/spares.png` |
