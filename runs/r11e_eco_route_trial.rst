.. ============================================================================
.. r11e_eco_route_trial.rst
.. Trial of the ECO stage's path with new cells on r11's routed database
.. ============================================================================

=====================================================================
r11e: the ECO stage's insert-and-route path on r11's routed database
=====================================================================

Purpose
-------

The closing run r11 needed only threshold-voltage swaps in its ECO stage. The stage's other path, which inserts cells,
legalizes them with every unchanged cell locked, routes incrementally and runs the router again after a pin access stop
(DRT-1231), had never run to its end: in r09 it ran without the locking and the retry and was stopped after two passes. This
trial runs that path on r11's database, to learn whether it can serve as the fallback that the flow describes.

How it was run
--------------

A copy of r11's build folder (after ``5_3_fillcell``), in a clone of e0f3389 whose ``flow/eco.tcl`` had one line changed for
the trial: the hold swaps were switched off (``set hold_swapped [dict create]``), so that the two hold misses of r11 went to
the path with new cells, as they did in r09. The three sessions ran by the flow's own ``make`` call of each
(``ECO_STEP=timing``, ``repair``), with NUM_CORES pinned. The change was never committed. The timing session ran once at four
threads; the repair session ran first at four threads and was stopped during the router's second pass when the closing run no
longer needed the cores, then again from the same timing results at 14 threads.

What happened
-------------

The repair and legalization did as intended: no unchanged cell moved.

::

   [INFO RSZ-0046] Found 167 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 168 hold buffers.
   eco: 66367 unchanged cells locked for legalization
   eco: 335 nets touched (new 168 split 167 moved 0), 0 wires removed

In r09 the same repair moved 13 neighbours; here none moved. The router then started over the whole design, and the retry
stopped three times on a scan input without an access point in ``u_pilot_track``, each time on another pin, with more
violations after each restart:

::

   attempt 1  [INFO DRT-0199]   Number of violations = 677.     (0th iteration, 7 min 2 s)
              [INFO DRT-0199]   Number of violations = 545.     (1st iteration, 6 min 20 s)
              [ERROR DRT-1231] Pin u_pilot_track.running_b\[3\]$_DFF_P_/SI does not have access point
              eco: attempt 1 stopped on u_pilot_track.running_b\[3\]$_DFF_P_/SI; wire of _001597_ removed
   attempt 2  [INFO DRT-0199]   Number of violations = 1222.    (0th iteration, 8 min 0 s)
              [INFO DRT-0199]   Number of violations = 1090.    (1st iteration, 7 min 13 s)
              [ERROR DRT-1231] Pin u_pilot_track.slope_p\[10\]$_SDFF_PP1_/SI does not have access point
              eco: attempt 2 stopped on u_pilot_track.slope_p\[10\]$_SDFF_PP1_/SI; wire of _007511_ removed
   attempt 3  [INFO DRT-0199]   Number of violations = 1771.    (0th iteration)
              1,746 violations at 30% of the 1st iteration: stopped by hand, not converging

The run at four threads had reached 677 after its 0th iteration as well (21 min 51 s). The first attempt repeats r09's
pattern (694 and 546 there). The stop in the second iteration is the one that r07's trial met.

Reading
-------

- Locking the unchanged cells is not enough. The router still starts over every net and meets a pin without an access point
  in its second iteration, on scan inputs of ``u_pilot_track`` flops whose nets the ECO did not touch.
- Removing the named pin's wire and running the router again makes things worse: each attempt starts from the wires that the
  previous one left, and the count grows (677, 1222, 1771 after the 0th iteration).
- A probe session repeated the repair and legalization and listed the cells around the two flops named by DRT-1231: no
  cell of the same row lies within 0.2 um of either (the fillers are out at that point), and the cells of the rows above and
  below are the route stage's own (``input121``, XOR and XNOR gates, tap cells and neighbouring ``slope_p`` flops), none of
  them new or moved. The lost access is therefore not caused by a new cell beside the pin; why the router loses it on
  untouched scan inputs was not found.

The path therefore does not work on this design. Candidate fixes, none tried: destroy every signal wire and keep the guides,
which the flow's tool notes report as routing clean on a smaller block; give the new cells a site of padding on each side and
keep them off the rows of the scan flops' pins; or route only the touched nets in a scratch session from the DEF and splice
their wires back. Until one of them completes on this design, a hold miss that the swaps cannot mend stops the ECO stage
(its report session fails), and the block would need a new route-stage run with a larger hold margin.

The functional ECO of release 1.1 (``r14_eco1.rst``) took the first candidate: with every signal wire removed and the global
routes kept, its route completed with no DRT-1231.
