.. ============================================================================
.. r11_closing.rst
.. Run r11: the closing run, one make signoff from a clean checkout
.. ============================================================================

=======================================================
r11: closing run, SIGNOFF PASS from one clean checkout
=======================================================

How the run was made
--------------------

Run r11 is one ``make signoff THREADS=11 SIGNOFF_ARGS=--record`` in a clean clone of commit e0f3389, with ``build`` a link to
an empty folder and HOME set to an empty folder. Nothing else ran in that checkout before the release run
(``release_1_0.rst``). The make log begins ``START 2026-12-21 02:23:59`` and ends ``MAKE_RC=0`` and ``END 2026-12-21
04:03:33``: 1 h 40 min in all, 1 h 16 min of it to the GDS. A CI dry run of the same commit (``.ci/run`` in another clean clone
with an empty HOME) ran beside the first 13 minutes and passed in 774 s.

Run r10 was made the same way from commit 53c81e3, whose stage inputs are those of e0f3389, and signed off with the same
figures, but its build and logs were lost with its machine before its record was written. r11 stands in its place. The
sign-off step's ``--record`` wrote ``runs/signoff.csv`` again and left the checkout clean, so the 16 recorded figures equal
those of r09 and r10 to the last digit.

Stage times at 11 threads
-------------------------

Wall time of each step, from the ``Elapsed time`` line of its log. The machine was new and otherwise idle apart from the CI
dry run, so these times are shorter than r09's (``r09_hold_swap.rst``), which ran beside other work.

==========================  =======  ====================================================================================
Step                        Seconds  Notes
==========================  =======  ====================================================================================
1_2_yosys                   266      60,527 cells
2_1 to 2_4 floorplan        148      Power grid in 45 s
3_3_place_gp                307      Input and output buffers, 977 buffers in 254 nets
3_4 to 3_6 (resize to       343      Placement hold repair: 641 endpoints, 2,249 hold buffers
repair)
4_1_cts                     310      97 buffers; 1,963 hold endpoints, 912 hold buffers
5_1_grt                     519      249 buffers; 212 hold endpoints, 239 hold buffers
5_2_route                   2,132    Router violations by pass: 13,361, 1,359, 811, 10, 2, 2, 0
5_3_fillcell to 6_1         about    Filler cells, the ECO stage's three sessions and the finish, from the times of their
                            240      databases (03:33 to 03:37)
6_report                    223
==========================  =======  ====================================================================================

The router's violation counts are those of r09 pass for pass.

ECO stage
---------

The timing session found the same two hold misses as r09 and mended both by moving the launching register to RVT, with no
new cell and no routing:

::

   eco: 2 endpoint checks miss on extracted parasitics
   eco: 0 pins over their slew limit, 0 drivers to swap
   eco: hold swap u_viterbi.u_acs_array.delta_difference\[18\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, u_viterbi.u_acs_array.g_shared.g_unit[13].u_acs.metric_zero[2]$_DFF_P_/SI fast -0.28 to 7.42
   eco: hold swap u_ring_node.u_ring_regs.status_copy\[90\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, ring_out_data[6]$_SDFF_PP0_/SI fast -6.80 to 0.70
   eco: 2 cells swapped to a slower threshold voltage for hold, 0 endpoint checks still miss
   eco: 2 drivers swapped, no net routed again
   eco: corner check worst before  worst after
   eco: slow setup          22.62        22.62
   eco: slow hold           17.91        21.94
   eco: fast setup         243.78       243.78
   eco: fast hold           -6.80          0.7
   eco: cells               68543        68543
   eco: 0 endpoint checks miss and 0 pins are over their slew limit after the ECO, 0 before

Sign-off
--------

The sign-off step's summary, as the command printed it (notes shortened to the first of each check):

::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 11 s
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  structure    6 of 6 items passed, 41 s
   PASS  crossings    6 of 6 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  parasitics   3 of 3 items passed, 113 s
   PASS  electrical   13 of 13 items passed, 113 s
   PASS  slack        36 of 36 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 118 s
   PASS  corners      11 of 11 items passed, 118 s
   PASS  macros       15 of 15 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 210 s
   PASS  constrained  19 of 19 items passed, 280 s
   PASS  clocks       16 of 16 items passed, 280 s
   PASS  exceptions   3 of 3 items passed, 280 s
   PASS  sdc          21 of 21 items passed, 281 s
   PASS  power        4 of 4 items passed, 358 s
   PASS  routing      6 of 6 items passed, 393 s
   PASS  gatesim      22 of 22 items passed, 456 s
   PASS  rtl          7 of 7 items passed, 492 s
   PASS  ir           2 of 2 items passed, 502 s
   PASS  drc          3 of 3 items passed, 520 s
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
           note: 19744 markers lie in 21 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 590 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ersu_rx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable because the clone has no locked-limit folder beside it; CI's checkout is judged the same way. The
mutants check names three survivors (7, 14 and 102), which the verification document argues equal in section 11.8.

Figures
-------

From the sign-off run's items (``build/signoff/ersu_rx/report.json``) and the project's checks of the final database:

==============================  ==================================================================================
Figure                          r11
==============================  ==================================================================================
Setup, func SS                  +22.6 ps, u_pilot_track.theta_q[1] to phase_theta[14]
Hold, func FF                   +0.704 ps, status_copy[90] to the scan input of ring_out_data[6] (shift FF the same)
Hold, func TT and SS            +9.2 ps and +21.9 ps
Port register skew, SS          31.5 ps on clk_core (limit 47.05 ps), 5.4 ps on clk_ring
Insertion delay, skew           289.3 ps and 54.6 ps over 8,054 sinks (``check_clock_latency``)
Slew, capacitance               304.2 ps worst at SS (limit 320 ps); 13.09 fF worst at SS
Static IR drop                  VDD 2.11% (14.7 mV), VSS 2.07% (14.5 mV), both at soft_ram_e1
Power                           67.53 mW on the workload at TT
Cells                           60,527 after synthesis; 66,367 placed at the end (SLVT 9.3%)
Cell area, utilization          9,443.4 um² (sign-off), 54.18% at the floorplan, 61.28% at the end
Wire length                     285,233 um
DRC, LVS                        0 judged markers in 46 of 228 windows; 0 shorts, 0 of 66,332 nets open
==============================  ==================================================================================

The drop of each macro group, from ``python3 scripts/ir_groups.py build/signoff/ersu_rx/ir``:

::

   group              VDD mV  VDD %   VSS mV  VSS %
   chan_ram             1.67   0.24     1.78   0.25
   dcm_ram              5.14   0.73     3.26   0.47
   soft_ram_e0         14.74   2.11    14.46   2.07
   soft_ram_e1         14.74   2.11    14.46   2.07
   soft_ram_o0         14.73   2.10    14.45   2.06
   soft_ram_o1         14.73   2.10    14.45   2.06
   standard cells       7.55   1.08    10.03   1.43
   tb_ram0              3.15   0.45     5.20   0.74
   tb_ram1              3.14   0.45     5.19   0.74
   tb_ram2              3.16   0.45     5.21   0.74
   mean, all            0.56   0.08     0.55   0.08

Own checks
----------

The RTL checks and the checks of the final database ran in the same make run, each with its self-test:

::

   FOURSTATE PASS
   SELFTEST PASS
   PILOT LATENCY PASS
   SELFTEST PASS
   check_final: PASS slvt
   check_final: PASS utilization
   check_final: PASS floorplan
   check_final: PASS net_slack_slow
   check_final: PASS net_slack_fast
   check_final: PASS clock_latency
   check_final: PASS port_slack_slow
   check_final: PASS port_slack_fast
   check_final: PASS
   check_final: selftest PASS
   SCAN SHIFT PASS  16 chains, 8283 flops, 1106 clocks, 197 s
   SCAN SHIFT FAIL  16 chains, 8014 flops, 1106 clocks, 193 s
   SELFTEST PASS

The second scan line is the self-test's planted fault, which must fail. The worst slack of the hold and branch-metric groups
(``report_net_slack.tcl``):

::

   branch       slow   setup         168.2     11     10  branch[70] -> g_unit[22].u_acs.pending[9]
   branch_delta slow   setup          40.0     19      3  delta_sum[9] -> g_unit[23].u_acs.pending[2]
   hold         slow   setup          60.1      9      3  chan_ram.hold -> tb_ram1.u_sram/addr_in[1]
   branch       fast   hold           17.7      0     10  branch[28] -> g_unit[14].u_acs.metric_zero[0]/SI
   branch_delta fast   hold            2.0      0      3  delta_sum[4] -> g_unit[13].u_acs.metric_odd[4]/SI
   hold         fast   hold           29.8      2      3  chan_ram.hold -> chan_ram.u_sram/we_in

The stall run on r11's final netlist (``scripts/stall_run.py``, run beside the sign-off step) passed with the RTL's figures:

::

   test=workload         pass  fft_valid low      -  mac_tready low      -     703 cycles per symbol
   test=stalls,seed=1    pass  fft_valid low  29.7%  mac_tready low  32.9%   862.0 cycles per symbol
   test=stalls,seed=2    pass  fft_valid low  30.6%  mac_tready low  31.1%   860.3 cycles per symbol
   STALL RUN PASS  6 runs, 903 s

Views
-----

``make views`` built every view and read them back:

::

   views_readback: ersu_rx.lef has 180 signal pins and the supply pins VSS VDD
   views_readback: ersu_rx_func_FF.lib has the cell ersu_rx with 180 pins
   views_readback: ersu_rx_func_SS.lib has the cell ersu_rx with 180 pins
   views_readback: ersu_rx_shift_FF.lib has the cell ersu_rx with 180 pins
   views_readback: ersu_rx_shift_SS.lib has the cell ersu_rx with 180 pins
   views_readback: PASS
   views_netlist: 66330 nets, 0 loaded nets and 720 unloaded drivers without parasitics
   views_netlist: PASS ersu_rx.v with ersu_rx_SS.spef
   views_netlist: PASS ersu_rx.v with ersu_rx_FF.spef

The functional part of the port table (``flow/views_table.tcl``), in ps:

::

   func                                        SS Lib  SS block    FF Lib  FF block
   clk_core insertion delay, late               261.2     289.3     186.8     202.7
   clk_core insertion, early                    200.0         -     137.6         -
   fft inputs, setup                            248.8     303.2      88.5     130.0
   fft inputs, hold                             117.0     147.6     109.7     132.5
   fft outputs, clock to output max             617.1     668.5     376.6     404.7
   fft outputs, clock to output min             348.9     341.0     224.8     216.9
   mac inputs, setup                            125.3     173.9      16.0      55.9
   mac inputs, hold                              49.0      81.5      72.3      95.3
   mac outputs, clock to output max             482.6     529.4     287.6     312.4
   mac outputs, clock to output min             349.0     337.4     224.5     214.8

Extra DRC windows
-----------------

The sign-off run's deck runs on 46 of the die's 228 windows. Two more runs of the drc check alone on r11's GDS, with
``signoff run signoff/ersu_rx.toml --only drc --seed 2`` and ``--seed 3`` (each with its own ``--out``, two threads, beside
the release run), drew other windows:

::

   seed 2: PASS  drc          3 of 3 items passed, 1097 s
           note: 20957 markers lie in 20 rules that stock blocks break too, and are not judged
   seed 3: PASS  drc          3 of 3 items passed, 1062 s
           note: 18532 markers lie in 19 rules that stock blocks break too, and are not judged

How far the three draws overlap was not counted, so at most 138 of the 228 windows have been checked.

What was not run or not judged
------------------------------

- The DRC deck ran on a sample of windows, not the whole die; the markers in the 21 rules that stock blocks also break are not
  judged by the sign-off.
- The SRAM views are typical-only, so the SS and FF timing of the SRAM pins, and the SRAM share of power and IR drop, are
  estimates.
- The ECO stage's path that inserts cells and routes again was not needed, and it is not proven on this design (physical
  design, section 9.9).
- The pictures in ``runs/`` were drawn again from r11's final DEF (``flow/picture.py``, ``flow/unit_picture.py``); both
  files came out byte for byte equal to the committed ones, which were drawn from r09's DEF.
