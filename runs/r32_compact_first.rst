.. ============================================================================
.. r32_compact_first.rst
.. First run of the compact derivative
.. ============================================================================

============================================
r32: first run of the compact derivative
============================================

Run r32 built ``ersu_rx_compact`` from commit a6d1cbd, the derivative's plan (physical design, section 9.19), with
``make grt LEVEL=ersu_rx_compact THREADS=8`` in a clone of that commit, and then, after the congestion map and the paths by
unit had been read, with ``make final`` in the same clone. The first ECO route stopped on an untouched flop (section 3), and
the ECO stage was run again with the repair route of commit 61b6723. No other stage input changed between the two.

1 Placement and global route
============================

The derivative placed, built its tree and routed globally in 26 minutes on eight threads, without overflow. The main
figures are compared with those of ``ersu_rx`` (r29, whose database the release run r31 rebuilt) below.

=========================================  ===================  ===================
Figure                                     ersu_rx (r29)        ersu_rx_compact
                                                                (r32)
=========================================  ===================  ===================
Utilization at the floorplan               53.97%               60.38%
Movable density, global placement target   57.9%, 0.62          64.9%, 0.69
Wire length after detailed placement       224,288 um           211,085 um
Hold repair after the tree                 +10.0 ps             +10.0 ps
Setup after global route and its repair    -1.52 ps             -1.80 ps
Worst setup endpoint at global route       u_pilot_track        u_pilot_track
                                           ``u_cordic.x[18]``   ``u_cordic.x[18]``
Global route wire length                   397,182 um           396,289 um
Global route overflow                      0                    0
=========================================  ===================  ===================

Global placement gives the derivative 6% less wire, but the global route after the tree and the hold buffers gives the same
length as ``ersu_rx``, as review finding C1 found. The layers' share of their capacity at global route
(``make congestion``, ``flow/congestion_map.py``) is given below.

=====  =========  =========  =================
Layer  r29        r32        Plan (9.19.5)
=====  =========  =========  =================
M2     89.8%      90.8%      About 95%
M3     74.0%      75.5%      About 78%
M4     67.7%      71.4%      About 72%
M5     38.5%      40.8%      About 41%
M6     29.9%      30.7%      About 32%
M7     27.4%      28.1%      About 29%
=====  =========  =========  =================

By unit, in tiles of about 5 um, the densest units are given below as the mean and 95th percentile of the tiles' horizontal
and vertical usage.

==================  ===================  ===================  ===================  ===================
Unit                r29, H               r32, H               r29, V               r32, V
==================  ===================  ===================  ===================  ===================
u_combiner          68%, 78%             69%, 77%             47%, 53%             48%, 55%
u_rotator           65%, 72%             67%, 78%             46%, 53%             47%, 54%
u_viterbi           64%, 72%             68%, 75%             49%, 59%             52%, 64%
u_pilot_track       66%, 70%             67%, 73%             48%, 54%             49%, 54%
u_ring_node         81%, 88%             86%, 91%             65%, 80%             74%, 87%
==================  ===================  ===================  ===================  ===================

The gcells at 90% or more rose from 1,472 to 2,100, and none is over 100% in either run. The maps are
``r29_congestion.png`` and ``r32_congestion.png``: the one hot spot in both is the register ring's node and the packet
counters, south of the ACS array, where the rotator's and the combiner's outputs cross to the demapper and the decoder. The
combiner, the rotator and the ACS array rose by 1 to 4 points, as the plan expected.

The worst setup paths by unit at global route, timed on the global route's wires (``make unit-paths``), were those of
``ersu_rx`` with the same endpoints:

::

    unit                        worst ps endpoints  negative  worst path
    u_pilot_track                   -3.6       114         2  u_pilot_track.u_cordic.term_hot[0][6] -> u_cordic.x[18]
    memory chan_ram                 -1.3        88         1  u_chan_est.measured_q[51] -> chan_ram.u_sram/wd_in[60]
    u_viterbi                       -0.3       535         2  ...g_unit[22].u_acs.metric_one[0] -> ...u_acs.pending[8]
    ersu_rx top level               -0.2        46         1  u_pilot_track.slope_q[2] -> phase_slope[18]
    u_rotator                        0.1        74         0  u_cordic.g_pair[6].x_first[2] -> ...y_half_q[17]
    u_combiner                       0.4       206         0  u_combiner.estimate[2] -> ...u_tree_gain.g_level[0].level_out[88]

r29's database gives -4.2, -1.4, -0.2, +0.3, -0.3 and -0.4 ps for the same units. With no overflow and the worst paths
within 4 ps of those that closed at +17.3 ps in r29, detailed routing was started without a change. The hold checks at FF
ended at +10.0 ps or more in every unit, the repair margin.

2 Detailed route
================

The detailed route took 48 minutes on eight threads (41 minutes on seven for r29) and 21.2 GB. Its violation counts after
each pass were 14,712, 1,513, 1,270, 30, 3, 3 and 0, against 13,707, 1,229, 881, 25, 1, 1 and 0 in r29. The routed wire
length is 291,455 um (r29: 293,130 um) with 622,851 vias (607,836).

3 ECO stage
===========

On extracted parasitics two setup checks missed, both at packet counters of the top level, and one net was over its slew
limit at 25 pins:

::

    eco: 2 endpoint checks miss on extracted parasitics
    eco: 25 pins over their slew limit, 1 drivers to swap
    eco: swap place7978 to BUFx5_ASAP7_75t_SL

``status[122]`` missed by 11.3 ps and ``status[121]`` by 4.4 ps. The path from ``status[117]`` runs through eleven gates of
the counter's saturation compare, mostly OR3x1 in RVT with fanouts of four to six, placed in the hot spot of section 1. At
global route the same path had +40.8 ps. Its data path takes 884 ps on extracted wires against 832 ps on the global route's
estimate, and on the extracted wires the outputs of its OR3x1 gates carry up to 12 fF with slews up to 167 ps. The slow net
is a clk_ring net from the ring's reset synchronizer to the status copy's registers, which ``place7978`` drives to 46 loads
over 27 um of the hot spot.

The ECO stage sized and swapped cells on the two paths, locked every other cell, and routed again. The router ripped up
every net in its first passes, kept the wires of untouched nets, and stopped on an untouched flop after its second pass:

::

    [INFO DRT-0199]   Number of violations = 482.
    [INFO DRT-0199]   Number of violations = 445.
    [ERROR DRT-1231] Pin u_pilot_track.theta_i\[13\]$_SDFF_PP1_/D does not have access point

This is the fault of trial r11e of release 1.0, which the functional ECO avoids by removing every signal wire before its
route (run r14). The ECO stage's repair route now does the same (commit 61b6723), and the stage was run again from the
route stage's database.

In the second attempt the repair resized cells on the two counter paths and added none, and legalization touched four
nets. With every signal wire removed, the router started from the global routes and its counts after each pass equalled the route stage's
(14,712, 1,513, 1,270, 30, 3, 3 and 0). Both setup checks were mended, but the swapped driver still left the clk_ring net
over its slew limit at 9 of its pins, and the stage stopped on its own check:

::

    eco: slow setup         -11.29         16.3
    eco: fast hold            2.71         2.71
    eco: 0 endpoint checks miss and 9 pins are over their slew limit after the ECO, 25 before
    Error: eco.tcl, 596 eco: the repaired database still misses

The timing session mends a slow net only by moving its driver to a faster threshold voltage, and BUFx5 in SLVT was not
enough for 46 loads over 27 um. The repair session now also runs repair_design when pins are still over their slew limit
after the swaps, so that the net is buffered, and then routes as before. The third attempt ran the stage with that change
(commit e4bfb43).

In the third attempt repair_design split the slow net with one buffer, and the repair resized the cells of the two counter
paths. The route again started from the global routes, with counts of 14,661, 1,450, 1,260, 14, 4, 4 and 0. The stage took
51 minutes, and its report passed:

::

    eco: 9 pins over their slew limit after the swaps
    eco: 8 nets touched (new 1 split 1 moved 6), 65625 signal wires removed
    eco: 0 routing violations after the incremental route, 0 after the route stage
    eco: slow setup         -11.29        15.74
    eco: fast hold            2.71         2.45
    eco: cells               68338        68339
    eco: 0 endpoint checks miss and 0 pins are over their slew limit after the ECO, 25 before

4 Sign-off
==========

``make signoff-level LEVEL=ersu_rx_compact THREADS=13 SIGNOFF_ARGS=--record`` then ran the sign-off command, the checks of
the final database and the views. The sign-off command gave ``SIGNOFF PASS ersu_rx_compact: 27 passed``, with the lock check
not applicable in the clone, which was not beside the locked copies:

::

    figures: bench_symbol_cycles=703 bench_acs_units=32 synth_cells=60116 die_area_um2=19607 core_area_um2=18534
      cell_area_um2=9444.6 wire_length_um=2.9144e+05 power_mw=48.163 period_ns=0.941 setup_slack_ns=0.015741
      hold_slack_ns=0.002446 ...
    SIGNOFF PASS ersu_rx_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The main figures are compared with those of ``ersu_rx`` of release 1.4 below.

===============================  ===================  ===================
Figure                           ersu_rx (r29)        ersu_rx_compact
                                                      (r32)
===============================  ===================  ===================
Die                              21,869 um²           19,607 um² (89.7%)
Utilization, floorplan and end   53.97%, 61.29%       60.38%, 68.55%
Cells after synthesis, placed    60,116, 66,342       60,116, 66,300
Cell area at the end             9,444.5 um²          9,444.6 um²
Setup at SS                      +17.3 ps             +15.7 ps
Hold at FF, TT and SS            +3.47, +11.6,        +2.45, +14.0,
                                 +22.3 ps             +28.0 ps
Worst slew at SS                 303.6 ps             286 ps
Power, workload at TT            48.24 mW             48.16 mW
Static drop, worst rail          1.22% (VSS)          1.04% (VSS)
Wire length, vias                293,130 um,          291,443 um,
                                 607,836              622,643
Router violations, DRC markers   0, 0                 0, 0
===============================  ===================  ===================

The static drop by group (``scripts/ir_groups.py``) is 7.29 mV (1.04%) on VSS and 5.60 mV (0.80%) on VDD at the standard
cells, 7.12 mV (1.02%) at the soft-bit banks and 3.05 mV (0.44%) at the traceback banks. The traceback banks rose from
0.46% as review finding C2 expected. The clock port's buffers no longer give the worst point: the tree's root buffer was
placed near the die centre, the port buffer alone draws 6.29 mV, and the worst point lies beside tb_ram2's clock gate at
(155.2, 91.5) um.

5 Project's checks and views
============================

Every check of the final database passed with its self-test: SLVT 9.6% of 66,300 cells, utilization 60.38% at the floorplan
(target 60.4% +/- 0.5) and 68.55% at the end, the floorplan check, the hold and branch-metric net slack at both corners, the
port slack at both corners, and the insertion delay of 297.4 ps with 68.0 ps of skew over 8,032 sinks. The scan shift
simulation passed on the final netlist (16 chains, 8,223 flops, 1,098 clocks, 145 s) and failed on its broken copy as it must.
The saturation bench passed on the final netlist (311 s). The stall run passed on the RTL and on the final netlist with the
figures of ``ersu_rx`` (703 cycles per symbol on the workload, 862.0 and 860.3 on the two stall seeds, 631 s for the six
runs), and its self-test failed on the planted fault as it must. The final database holds 4,425 hold buffers (4,295 in r29),
1,712 clock tree cells (1,726), 2,788 repair buffers (2,953) and the 715 spare cells.

``make views-level`` built every view and read each back (180 signal pins in the LEF and in each Liberty model, the netlist
with both SPEF files). The port slacks at SS and FF are in the integration notes, section 16. The FFT inputs keep 66.1 ps
and ``mac_tready`` 56.9 ps of setup, against 145.4 ps and 114.6 ps in r29, because hold repair put an HB4xp67 delay cell
behind ``fft_valid`` and ``mac_tready``.

The comparison of the derivative's LEF with that of ``ersu_rx`` (``scripts/compare_lef.py --derivative``) failed:

::

    compare_lef: south edge: pin order differs from position 13
    compare_lef: FAIL 1 differences

Every pin keeps its name, direction, layer, width and edge, and the west and east edges keep their order. On the south edge
three pairs of neighbours changed places: ``scan_out[7]`` and ``clk_ring``, ``test_mode`` and ``scan_in[9]``, ``scan_in[0]``
and ``scan_out[9]``. The ring block keeps its 24 um at the middle of a narrower edge, while the chains' strips narrow from
12.218 um to 11.556 um, so the pairs of chains 7 and 9 now straddle its ends. The floorplan now shrinks the south spans with
the core width (``ERSU_SOUTH_PIN_SCALE``, commit d381768), which r32 does not have. A floorplan of the derivative with that
change, built to the floorplan stage only, keeps the order: the abstract written from its database passes the comparison
with r31's LEF. The floorplan of ``ersu_rx`` built with the same scripts is byte for byte that of release 1.4, and both
grades' databases up to the clock tree built from commit e4bfb43 are byte for byte those of commit a4a5d53.

6 Thread count
==============

Run r33 built the same commit with seven threads, the count that ``make signoff`` now pins for every level. Its placed,
repaired and clock-tree databases are byte for byte r32's, and its global route gave the same figures (396,289 um, setup
-1.80 ps, hold +10.01 ps). It was stopped in the first pass of its detailed route, whose running counts equalled r32's,
because two detailed routes at once took 42 of the machine's 47 GB.

7 Not run
=========

The RTL checks of ``make signoff`` (four-state simulation, pilot loop latency, saturation bench on the RTL) did not run in
this make run; the RTL is that of release 1.4, and the CI dry run of commit 61b6723 ran them. The run is not a fresh clone of
one commit: the ECO stage ran with the repair route of commit e4bfb43, and the derivative has not been built with the south
pin spans of commit d381768.
