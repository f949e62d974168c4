.. ============================================================================
.. r14_eco1.rst
.. Run r14: ECO 1 on release 1.0's database, first complete run
.. ============================================================================

=====================================================================
r14: ECO 1, saturating packet counters, on release 1.0's database
=====================================================================

Purpose
-------

ECO 1 makes the four packet counters saturate at 0xFFFF (interface, section 7) by a functional ECO on the released final
database, without running the flow's placement, tree or route stages again (physical design, section 9.12). Run r14 is its
first complete run. It decided the route method and gave the figures recorded in ``runs/signoff.csv`` under ``ersu_rx_eco1``.

How it was run
--------------

In the work tree at commit 19b3d54, ``make eco1 THREADS=4 ECO1_START=...`` on the final database of r11, which is byte for
byte release 1.0's (r12 and r13 built the same files). The patched RTL had been synthesized before by the same stage. The make
log begins at 10:29:53 and ends with ``MAKE_RC=0`` at 12:17:41 (1 h 48 min from 1.0's database to the ECO's GDS), with run
r13's route stage and sign-off run beside it on the other eleven cores, so its times are long. ``make eco1-signoff
THREADS=11 SIGNOFF_ARGS=--record`` followed at 12:22, with the Makefile change that commit a7baf2b holds.

Patch
-----

The patched netlist keeps every one of the 88 clock gates and 8,291 registers of 1.0. The cones of the 64 counter bits hold
234 cells back to the counters themselves, the core reset synchronizer and the ports ``rst_core_n`` and ``test_mode``:

::

   eco_cones: 64 registers, 234 cone cells, 67 leaves
   eco: 234 cells added, 64 register inputs moved to them
   eco: 176 cells removed as dead logic
   eco: 66191 unchanged cells locked for legalization
   eco: placement estimate slow setup -0.09 ps, hold 24.05 ps
   eco: 66020 signal wires removed, 66390 nets

No cell of 1.0 moved in legalization (the stage fails otherwise). The placement estimates are those of the whole block on
placement parasitics and are not comparable with sign-off; on the 64 counter inputs alone they gave +54.2 ps of setup at SS
and +35.5 ps of hold at FF.

Route
-----

The trial r11e (``r11e_eco_route_trial.rst``) had kept 1.0's wires and stopped three times on DRT-1231 at scan inputs that the
ECO did not touch. The router's strategy table rips up and routes again every net of each window in its first three passes
(RipUpMode::ALL), so a call on a routed database is never limited to the changed nets, and with the old wires loaded as initial
routes it lost the access of pins it had reached before. Why the access is lost was not traced further. r14 removed every
signal wire and kept the global routes, which are 1.0's for every net whose connections did not change. The router then ran as
in a first route, and its violation counts follow the route stage's pass for pass:

=====  ====================  ====================
Pass   r14 (ECO 1)           r11 (route stage)
=====  ====================  ====================
0      13,673                13,361
1      1,348                 1,359
2      841                   811
3      5                     10
4      1                     2
5      1                     2
6      0                     0
=====  ====================  ====================

No DRT-1231 occurred. The detailed route took 5,879 s at four threads with r13's route beside it. Antenna repair found nothing,
and filler cells closed every row.

Timing stage
------------

The ECO stage of ``make final`` on the extracted result found one hold miss, on a counter bit that feeds the ring's status
snapshot, and mended it by moving the counter flop to RVT, with no new cell:

::

   eco: 1 endpoint checks miss on extracted parasitics
   eco: hold swap status\[92\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, u_ring_node.status_snapshot[92]$_DFF_P_/D fast -6.54 to 0.56
   eco: 0 endpoint checks miss and 0 pins are over their slew limit after the ECO, 0 before

Sign-off
--------

``signoff run signoff/ersu_rx_eco1.toml`` gave, as printed:

::

   figures: bench_symbol_cycles=703 bench_acs_units=32 synth_cells=60265 die_area_um2=21869 core_area_um2=20734 cell_area_um2=9448.1 wire_length_um=2.8703e+05 power_mw=67.536 period_ns=0.941 setup_slack_ns=0.016307 hold_slack_ns=0.000562 timed_endpoints=34494 exceptions=11 excepted_endpoints=762 max_delays_ns=10.941 symbol_cycles_over_budget=-65
   SIGNOFF PASS ersu_rx_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not applicable because this run wrote the figures (``--record``). Among its notes: equivalence proved all
8,291 registers' next states, clocks and resets against the patched RTL's synthesis, and the frozen check passed on ports,
pins, pin order, outline, clock tree and placement with the 176 removed cells listed. The figures of the frozen check and the
goals were:

===============  =======  =================================================================
Figure           Value    Goal
===============  =======  =================================================================
cells_added      234      at most 234, the cone cells of the patched synthesis
cells_removed    176      recorded
cells_resized    1        the hold swap of ``status[92]``
cells_moved      0        at most 0
nets_rerouted    21,292   recorded; the nets whose wires differ from 1.0's after the route
===============  =======  =================================================================

The main figures before and after, from the sign-off runs of r11 and r14:

==================================  ====================  ====================
Figure                              1.0 (r11)             1.1 (r14)
==================================  ====================  ====================
Setup, SS                           +22.6 ps              +16.3 ps
Hold, SS                            +21.9 ps              +22.1 ps
Hold, FF                            +0.7 ps               +0.56 ps
Hold, TT                            +9.2 ps               +9.1 ps
Insertion delay at the ports, SS    236.5 ps mean         236.4 ps mean
Port register skew, SS              31.5 ps               31.2 ps
Static IR drop, VDD                 2.11%                 2.11%
Power on the workload, TT           67.53 mW              67.54 mW
Cell area                           9,443.4 um2           9,448.1 um2
Placed cells                        66,367                66,425
Router violations                   0                     0
==================================  ====================  ====================

The worst setup path at SS is now a counter path, ``status[69]`` to ``status[73]``, through the new cone's compare. The worst
hold path at FF is the swapped counter bit into the ring snapshot. Both are met.

Not done in this run
--------------------

- The run started from r11's files, not from a ``make final`` in the same checkout. The release run r15 of 1.1
  (``release_1_1.rst``) repeated the ECO from its own 1.0 build at eight threads and wrote the same database, byte for byte.
- The route is not metal-incremental: every signal net was routed again from its global route, and 21,292 nets differ from
  1.0. A route of the changed nets alone (by making the held nets special in a scratch session) was not tried.
- The patch session's own guard, which stops the stage if legalization moved a cell of 1.0, was never seen to fail, because no
  cell moved. The sign-off run's frozen check judges the same placement and passed.
