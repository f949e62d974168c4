.. ============================================================================
.. r17_closing.rst
.. Run r17: the closing run of release 1.2
.. ============================================================================

=========================================================
r17: closing run of release 1.2, SIGNOFF PASS at 48.0 mW
=========================================================

How the run was made
--------------------

Run r17 is one ``make signoff THREADS=11 SIGNOFF_ARGS=--record`` in a clean clone of commit e69e96d, with ``build`` a link to
an empty folder and HOME set to an empty folder. The commit holds ECO 1's counters in the RTL and power measure P1, the
clock gate in front of each SRAM (physical design, section 9.13). The make log begins ``START 2026-12-21 16:52:46`` and ends ``MAKE_RC=0`` and ``END 2026-12-21
18:42:57``: 1 h 50 min in all, 1 h 21 min of it to the GDS. Trial r18 (``r18_p2_trial.rst``) ran beside it at four threads up to
its clock tree, and the stall run of the final netlist ran beside the sign-off step.

The clone did not lie beside the locked copies of the bench and limits, so the sign-off command's lock check was not
applicable in r17. It passes on main in CI, and the release run (``release_1_2.rst``) ran it.

Stage times at 11 threads
-------------------------

==========================  =======  ====================================================================================
Step                        Seconds  Notes
==========================  =======  ====================================================================================
1_2_yosys                   224      59,910 cells
2_1 to 2_4 floorplan        124      53.89% utilization at the floorplan
3_3_place_gp                306
3_4 to 3_6 (resize to       392      Placement hold repair: 1,606 hold buffers
repair)
4_1_cts                     362      65 buffers, 885 hold buffers; 36 delay buffers trimmed
5_1_grt                     450      174 buffers, 97 hold buffers; setup -1.04 ps at global route
5_2_route                   2,457    Router violations by pass: 14,098, 1,306, 860, 24, 2, 2, 0
5_3 to 6_1 with the ECO     about    Filler cells, the ECO stage's sessions and the finish (18:06 to 18:14)
stage                       480
==========================  =======  ====================================================================================

ECO stage
---------

The timing session found one hold miss at the fast corner, on a hold buffer in front of chan_ram's write data, and mended it
by moving that buffer to RVT, with no new cell and no routing:

::

   eco: 1 endpoint checks miss on extracted parasitics
   eco: 0 pins over their slew limit, 0 drivers to swap
   eco: hold swap place5112 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, chan_ram.u_sram/wd_in[120] fast -1.99 to 1.19
   eco: 1 cells swapped to a slower threshold voltage for hold, 0 endpoint checks still miss
   eco: corner check worst before  worst after
   eco: slow setup          23.47        23.47
   eco: slow hold           20.22        20.22
   eco: fast setup         236.98       236.98
   eco: fast hold           -1.99         0.89
   eco: cells               67592        67592

Sign-off
--------

The sign-off step's summary, as the command printed it (with its notes on coverage and mutants):

::

   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  bench        15 of 15 items passed, 70 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  crossings    6 of 6 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  macros       15 of 15 items passed, 109 s
   PASS  parasitics   3 of 3 items passed, 117 s
   PASS  electrical   13 of 13 items passed, 118 s
   PASS  slack        36 of 36 items passed, 120 s
   PASS  corners      11 of 11 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  lvs          7 of 7 items passed, 208 s
   PASS  constrained  19 of 19 items passed, 305 s
   PASS  clocks       16 of 16 items passed, 305 s
   PASS  exceptions   3 of 3 items passed, 305 s
   PASS  sdc          21 of 21 items passed, 305 s
   PASS  power        4 of 4 items passed, 347 s
   PASS  gatesim      22 of 22 items passed, 376 s
   PASS  routing      6 of 6 items passed, 455 s
   PASS  ir           2 of 2 items passed, 469 s
   PASS  drc          3 of 3 items passed, 500 s
   PASS  mutants      2 of 2 items passed, 602 s
           note: survivor 7 (all): rtl/pilot_track.sv:127: u_pilot_track.u_cordic.angle_init[1] stuck at 0
           note: survivor 14 (all): rtl/format_ctrl.sv:49: 'rot_info.kind == KIND_SIGA' stuck at 1, in the logic of u_format_ctrl.metric_clear
           note: survivor 101 (control): rtl/tone_in.sv:425: u_tone_in.in_stray stuck at 0 in '~in_stray', in the logic of u_tone_in.pkt_end
   PASS  rtl          7 of 7 items passed, 610 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=703 bench_acs_units=32 synth_cells=59910 die_area_um2=21869 core_area_um2=20734 cell_area_um2=9350.5 wire_length_um=2.8543e+05 power_mw=48.045 period_ns=0.941 setup_slack_ns=0.023471 hold_slack_ns=0.000888 timed_endpoints=34253 exceptions=11 excepted_endpoints=760 max_delays_ns=10.941 symbol_cycles_over_budget=-65
   SIGNOFF PASS ersu_rx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The goals check read ``power_mw`` 48.045 against at most 62.5. Coverage was 100% of lines (1,652 of 1,652) and 99.78% of
branches (893 of 895), with the same two branches uncovered as in release 1.1 (the reset synchronizer's test-mode bypass and
the ``port_busy`` else of ``tone_in``); P1 removed twelve branches of the SRAM wrappers' repeat, so the share fell from
99.7795% to 99.7765%. Mutants: 28 of 30 caught over all modules and 19 of 20 in control logic, as in release 1.1, with the
same three survivors (verification, section 11.8). The static drop read 1.02%, against 2.11% in release 1.1.

The record check wrote the 16 figures into ``runs/signoff.csv``, which until then held those of release 1.0.

Project checks in the same make run
-----------------------------------

::

   check_final: PASS slvt
   check_final: PASS utilization
   check_final: PASS floorplan
   check_final: PASS net_slack_slow
   check_final: PASS net_slack_fast
   check_final: PASS clock_latency
   check_final: PASS port_slack_slow
   check_final: PASS port_slack_fast
   check_slvt: PASS SLVT is 9.9% of 65416 cells, the limit is 32%
   check_utilization: PASS 53.89% at the floorplan (target 54% +/- 0.5), 60.84% at the end (no limit but 100%)
   check_clock_latency: PASS insertion delay 299.5 ps (limit 350), skew 63.0 ps (limit 80) over 7994 sinks

The clock latency at the slow corner, late arrivals on the sign-off SPEF:

::

   slow corner, ps         sinks  minimum  maximum   spread
   late, all sinks          7994    236.5    299.5     63.0
   late, flops              7985    236.5    291.1     54.7
   late, SRAMs                 9    280.7    299.5     18.8
   early, all sinks         7994    202.2    261.0     58.8

The SRAMs are now the latest sinks, since each is clocked through its gate, which hangs from the net above a leaf of the
register tree. The flops alone spread over 54.7 ps, as in release 1.1 (54.6 ps over all sinks), and the SRAMs widen the
spread to 63.0 ps, within the 80 ps cap.

The report of slack on the hold and branch-metric nets (functional mode, sign-off SPEF):

::

   group        corner check      slack ps levels fanout  start -> end (net)
   hold         slow   setup          74.4      7      4  chan_ram.hold$_SDFF_PP0_/QN -> _107160_/ENA (_007378_)
   hold         fast   hold           28.4      0      4  chan_ram.hold$_SDFF_PP0_/QN -> u_combiner.info_narrow[28]$_DFF_P_/SI (_007378_)
   hold         fast   hold_data      43.2      2      4  chan_ram.hold$_SDFF_PP0_/QN -> chan_ram.u_sram/ce_in (_007378_)
   branch       slow   setup         183.3     11     10  u_viterbi.u_acs_array.branch[98]$_DFF_P_/QN -> ...g_unit[24].u_acs.pending[9]$_DFF_P_/D
   branch       fast   hold           16.4      0      2  u_viterbi.u_acs_array.branch[3]$_DFF_P_/QN -> u_viterbi.u_acs_array.branch[24]$_DFF_P_/SI
   branch_delta slow   setup          34.6     19      7  u_viterbi.u_acs_array.delta_sum[9]$_DFF_P_/QN -> ...g_unit[17].u_acs.pending[6]$_DFF_P_/D
   branch_delta fast   hold           13.3      0      5  u_viterbi.u_acs_array.delta_difference[0]$_DFF_P_/QN -> u_rotator.u_cordic.y_q[19]$_DFF_P_/SI

Stall run on the final netlist
------------------------------

``scripts/stall_run.py`` on r17's final netlist, beside the sign-off step, gave the RTL's figures:

::

   test=workload         pass  fft_valid low      -  mac_tready low      -     703 cycles per symbol   101.6 s
   test=stalls,seed=1    pass  fft_valid low  29.7%  mac_tready low  32.9%   862.0 cycles per symbol    96.2 s
   test=stalls,seed=2    pass  fft_valid low  30.6%  mac_tready low  31.1%   860.3 cycles per symbol   104.9 s
   STALL RUN PASS  6 runs, 855 s

Power
-----

``scripts/power_breakdown.py`` split the sign-off power check's instance table of the workload run, and that of the same
check run on r17's database with ``-D 'power_workload=test=stalls,seed=1'`` (``figures: power_mw=42.564``), by group (in
mW). The workload:

::

   Group                                 Cells  Internal Switching   Leakage     Total      %
   --------------------------------------------------------------------------------------------
   clock tree buffers                    1,059     5.445     3.253     0.060     8.758   18.2
   clock gates                              88     0.102     0.053     0.004     0.159    0.3
   registers                             8,231     7.992     0.775     0.022     8.789   18.3
   combinational                        51,368     3.144     2.928     0.060     6.131   12.8
   hold buffers                          4,670     0.070     0.072     0.000     0.143    0.3
   fill and taps                        76,053     0.000     0.000     0.000     0.000    0.0
   SRAMs (kit Liberty)                       9     6.852     0.053     1.160     8.065   16.8
   SRAMs (specification, added)                    0.000    16.000     0.000    16.000   33.3
   --------------------------------------------------------------------------------------------
   total                               141,478    23.606    23.134     1.306    48.045  100.0
   Clock network: tree buffers and gates 8.917 mW, registers' clock pins 6.793 mW (fit), together 15.710 mW

The stall run:

::

   Group                                 Cells  Internal Switching   Leakage     Total      %
   --------------------------------------------------------------------------------------------
   clock tree buffers                    1,059     4.534     2.710     0.062     7.306   17.2
   clock gates                              88     0.096     0.043     0.004     0.143    0.3
   registers                             8,231     6.545     0.631     0.023     7.198   16.9
   combinational                        51,368     2.564     2.398     0.059     5.021   11.8
   hold buffers                          4,670     0.057     0.059     0.000     0.116    0.3
   fill and taps                        76,053     0.000     0.000     0.000     0.000    0.0
   SRAMs (kit Liberty)                       9     5.575     0.043     1.160     6.779   15.9
   SRAMs (specification, added)                    0.000    16.000     0.000    16.000   37.6
   --------------------------------------------------------------------------------------------
   total                               141,478    19.373    21.883     1.308    42.564  100.0
   Clock network: tree buffers and gates 7.449 mW, registers' clock pins 5.550 mW (fit), together 12.999 mW
   _107164_      81.3%       4345      5.347  (mixed)

The kit's SRAM power fell from 27.05 mW to 8.07 mW on the workload and from 27.06 mW to 6.78 mW on the stall run, against
release 1.1 (r16). The hold gate ``_107164_`` still clocks 4,345 registers and is open in every workload cycle.
