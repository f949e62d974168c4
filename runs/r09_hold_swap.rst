.. ============================================================================
.. r09_hold_swap.rst
.. Run r09: four-column SRAM stacks, hold misses after routing, Vt swaps
.. ============================================================================

=====================================================================
r09: four-column SRAM stacks, hold mended by threshold-voltage swaps
=====================================================================

Run r09 started as the closing run: ``make signoff THREADS=11 SIGNOFF_ARGS=--record`` from a clean clone of commit c1e0e1d,
the first routed run with four cut columns in the SRAM stacks (physical design, section 9.5). The stages up to the filler
cells ran as planned. The ECO stage found two hold misses and took its path with new cells and an incremental route, which was
stopped by hand during the router's third pass. The stage was then changed (commit 53c81e3), and a second
``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran in the same checkout, where only the ECO stage, the finish and the checks
ran again. r09 is therefore no single make run; the closing run from one clean checkout is r11 (``r11_closing.rst``).

Stage times at 11 threads
-------------------------

Taken from the flow's stage table in the make log, in seconds of wall time for the last step of each stage.

==========================  =======  ====================================================================================
Step                        Seconds  Notes
==========================  =======  ====================================================================================
3_3_place_gp                382
3_4 to 3_6 (resize to       433      Placement hold repair inserted 2,249 hold buffers
repair)
4_1_cts                     402      912 hold buffers
5_1_grt                     782      239 hold buffers; setup -1.95 ps on global-route parasitics after repair
5_2_route                   3,169    Router violations by pass: 13,361, 1,359, 811, 10, 2, 2, 0
==========================  =======  ====================================================================================

Hold after routing
------------------

The ECO stage's first session extracts the routed database. It found two hold misses at the fast corner, both on scan inputs:

::

   eco: 2 endpoint checks miss on extracted parasitics
   ring_out_data[6]$_SDFF_PP0_/SI                                             fast hold  -6.80 ps
   u_viterbi.u_acs_array.g_shared.g_unit[13].u_acs.metric_zero[2]$_DFF_P_/SI  fast hold  -0.28 ps

The first is a clk_ring path, which carries 300 ps of hold uncertainty. It runs from ``status_copy[90]`` (SDFHx1, LVT)
through six HB4xp67 hold cells in RVT to the output register's scan input; the last cell drives two scan inputs with 4.9 fF
and a 53 ps slew. The route stage's repair had left every hold endpoint at 10 ps or more on global-route parasitics, so the
extracted wires of this chain cost about 17 ps against that estimate. The second path is a scan connection between two
neighbouring registers of the Viterbi decoder without any cell between them.

The path with new cells
-----------------------

The stage inserted 168 hold buffers for the 167 endpoints under its 10 ps margin and legalized them. The router then started
over the whole design, as in the trial on r07 (physical design, section 9.9):

::

   eco: 348 nets touched (new 168 split 167 moved 13), 0 wires removed
   [INFO DRT-0199]   Number of violations = 694.
   [INFO DRT-0267] cpu time = 02:05:57, elapsed time = 00:12:41, memory = 21246.50 (MB), peak = 23457.73 (MB)
   [INFO DRT-0199]   Number of violations = 546.
   Metal Spacing      190    339      0        (M1, M2, M3)

The M1 and M2 spacing markers barely moved between the passes. In r07's trial the same pattern ended with DRT-1231 in the
third pass. The run was stopped in the third pass.

Cause and fix
-------------

Neither miss needs a new cell. The stage's timing session now tries, for each hold miss, the cells of the failing path from
the endpoint back to the launching register, without clock cells, and moves each to the next slower threshold voltage of the
same footprint. A swap stays only if the endpoint gains, no setup check falls below 0 ps or below its start, no other hold
check worsens and no pin goes over its slew limit. The routed wires stay as they are. The six hold cells were already RVT, so in
both paths only the launching register moved:

::

   eco: hold swap u_viterbi.u_acs_array.delta_difference\[18\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, ... fast -0.28 to 7.42
   eco: hold swap u_ring_node.u_ring_regs.status_copy\[90\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, ring_out_data[6]$_SDFF_PP0_/SI fast -6.80 to 0.70
   eco: 2 cells swapped to a slower threshold voltage for hold, 0 endpoint checks still miss
   eco: slow setup          22.62        22.62
   eco: fast hold           -6.80          0.7

The same change looks register names up through the timer, because the database escapes brackets and the slew swap of r08
would have failed on a bracketed name. The whole ECO stage took about four minutes.

Sign-off
--------

The second make run's sign-off run (commit 53c81e3) passed every check but drc, whose only failing item was the pending row
of M5.W.3:

::

   FAIL  drc          3 of 4 items passed, 1470 s
   pending/rule/M5.W.3  nothing fails under the pending row ersu_rx:drc:rule/M5.W.3: remove the row
   SIGNOFF FAIL ersu_rx (not signed off): 26 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The four-column stacks thus clear M5.W.3 in the deck's windows of this run (46 of 228; the deck's note), and commit 204d517
empties the pending list. The main figures: setup +22.6 ps at SS, hold +0.7 ps at FF (+9.2 ps at TT), IR drop 2.11%
(14.7 mV; section 9.5 expected about 2.1%), power 67.5 mW, cell area 9,443.4 um², 66,367 placed cells, wire length 285,233 um.
