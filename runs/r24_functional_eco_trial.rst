.. ============================================================================
.. r24_functional_eco_trial.rst
.. Run r24: the functional-ECO path of release 1.1 on the 1.3 base
.. ============================================================================

======================================================================
r24: ECO 2's change by the functional-ECO path, on the 1.3 base
======================================================================

Why the run was made
--------------------

Release 1.3 makes ECO 2 in metal on spare cells. The functional-ECO path by which release 1.1 made ECO 1 (physical design,
section 9.12) is to stay usable on the new base, for a change that the spares cannot carry. Its make targets had not run
since ECO 1. This trial runs them on the 1.3 base with the same change as ECO 2, so that the two paths can be compared on
one change. It is a trial in a scratch build folder, not a release: its sign-off configuration is a run-time copy, outside
the repository.

How the run was made
--------------------

The base is the final database of the release run r25 (``runs/release_1_3.rst``), read from the release clone's build
folder; the trial wrote only into its own. ``eco/eco2.mk`` gives the functional path the registers whose data inputs change,
read value bits 0 and 1 (the ID) and 15 (the flag), and the reason for the removed cells. The commands, in the working
checkout at 49a70e7::

   make functional-eco-synth ECO_NAME=eco2 ECO_BUILD=build/ersu_rx_eco2f THREADS=3
   make functional-eco ECO_NAME=eco2 ECO_BUILD=build/ersu_rx_eco2f \
     ECO_START=<release clone>/build/ersu_rx/results THREADS=8

``ECO_BUILD`` keeps the trial out of ``build/ersu_rx_eco2``, which the metal-only ECO owns. The trial ran in four steps:

==========  ========  ===================================================================================================
Step        Threads   What it did
==========  ========  ===================================================================================================
r24a        3         A run-time copy of ``flow/eco_patch.tcl`` that stopped after the incremental global route: patch and
                      locked legalization on the new base in a minute
r24b        3         ``make functional-eco``, beside the release; stopped by hand in the router's second pass (13,934
                      violations after the first) to start again at eight threads once the release's heavy stages had passed
r24c        8         ``make functional-eco``: the patch's route ended clean, the ECO stage's repair route stopped on
                      DRT-1231 and was stopped by hand in its second attempt (sections below)
r24d        12        ``make functional-eco`` with the hold repair moved into the patch session (section Fix)
==========  ========  ===================================================================================================

Patch (r24c)
------------

``flow/eco_cones.py`` took 107 cone cells with 92 leaves for the three registers. The patch session added them, moved the
three data inputs, and removed 47 cells of the old cones that no longer drove anything, 17 of them the hold buffers that the
base's flow had put into the read value's paths (``hold7552`` and others). The placer legalized the 107 new cells with every
one of the base's cells locked (max displacement 9.4 um) and no base cell moved. The ring's 300 ps hold uncertainty then
showed at once: with placement parasitics, hold into read value bits 15, 0 and 1 missed by 197.1, 175.0 and 157.7 ps at
SS and by up to 253.5 ps at FF, because the new cones carry no hold buffers.

``flow/eco_frozen.py`` wrote the frozen table from the patch log: ports, pins, pin order, outline, clock tree and the
placement of every base cell but the 47 removed.

Route (r24c)
------------

The patch session removed every one of the 65,156 signal wires and routed from the global routes, as the path does since
r14. Violations by pass: 13,934, 1,406, 899, 13, 1, 1, 0, against the base's 13,669, 1,405, 912, 9, 2, 2, 0 (r25). The
route took 56 min at eight threads beside the release run's last steps and a CI dry run.

ECO stage (r24c)
----------------

The timing session on extracted parasitics found 6 endpoint checks missing, all hold into the three read value bits. Vt
swaps on their paths (the status copy flops and two new OR gates) mended 13 to 29 ps each, not enough: 6 checks still
missed, so the repair session ran. ``repair_timing`` found 199 endpoints under the hold margin and inserted 151 hold
buffers; 558 nets changed (316 new, 242 split), and the stage routed them by the older method, with the other wires in
place.

The router started from the database with its wires and stopped in its first attempt, after passes with 1,013 and 510
violations, on ``[ERROR DRT-1231] Pin u_combiner.narrow_sample_sum\[0\]\[11\]$_DFF_P_/D does not have access point``, a
pin that the ECO did not touch. The stage removed that net's wire and started again, as it is written to, at most three
times. The second attempt's first pass ended with 1,523 violations, more than the first attempt's 1,013, the same drift
as in r11e on release 1.0 (677, 1,222 and 1,771). It was stopped by hand in its second pass as not converging.

Fix (r24d)
----------

The hold misses are known before the route: the patch removed the base's hold buffers with the old cones. The patch
session now runs the flow's hold repair on placement parasitics after the new cells are placed and before they are
legalized with every base cell locked, so that the buffers are routed in the patch's one detailed route from the global
routes, the method that ended clean in r14 and in r24c. The ECO stage then has only what the extracted parasitics still
find.

Result (r24d)
-------------

The patch session added the 107 cone cells, removed the same 47 cells, and the hold repair on placement parasitics found
463 endpoints under the hold margin and inserted 572 hold buffers. Every base cell stayed in place with its master, and the
placement estimate then read hold +29.4 ps at SS and +10.0 ps at FF. 64,696 signal wires were removed, and the route from
the global routes ended clean in 37 min at twelve threads: 14,009, 1,446, 1,021, 31, 4, 4 and 0 violations by pass. The ECO
stage found no miss on extracted parasitics and copied the database unchanged (setup +18.56 ps at SS, hold +0.58 ps at FF;
68,821 cells). The final stages wrote the GDS at 19:38:41 (``FECO_RC=0``).

``signoff run`` on the run-time configuration (the locked limits, the patched RTL's synthesis as ``files.synth``, the frozen
table generated from the patch log, and goals that bound ``cells_moved`` to 0 and record the rest):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  frozen       7 of 7 items passed, 224 s
   PASS  lvs          7 of 7 items passed, 328 s
   PASS  routing      6 of 6 items passed, 523 s
   PASS  drc          3 of 3 items passed, 592 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ersu_rx_eco2f: run once with --record, and commit it
   figures: bench_symbol_cycles=703 bench_acs_units=32 synth_cells=60116 die_area_um2=21869 core_area_um2=20734 cell_area_um2=9472.6 wire_length_um=2.9161e+05 power_mw=48.475 period_ns=0.941 setup_slack_ns=0.01856 hold_slack_ns=0.000577 timed_endpoints=34253 exceptions=11 excepted_endpoints=760 max_delays_ns=10.941 symbol_cycles_over_budget=-65
   SIGNOFF FAIL ersu_rx_eco2f (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but the record passed, equivalence with the patched RTL among them. The record check fails because a trial
writes no row into ``runs/signoff.csv``, so the trial is not signed off. Its report gives 679 cells added (107 cone cells
and 572 hold buffers), 47 removed, 0 moved, 0 resized and 23,756 nets routed again. The project's own checks of the final
database, its views and the saturation bench on its netlist were not run on the trial.

What the trial shows
--------------------

- The functional path is usable on the 1.3 base once the patch session repairs hold before its route: the change routed
  clean, met timing at sign-off (setup +18.56 ps at SS, hold +0.58 ps at FF, against +18.11 and +0.98 on the base) and
  proved equivalent to the patched RTL.
- The ECO stage's repair route, which keeps the other wires, stopped on DRT-1231 at an untouched pin on the 1.3 base as
  on 1.0 (r11e). The make final ECO stage of the base uses the same code; it had nothing to mend in r22 and r25, but a hold
  miss there that Vt swaps cannot mend would meet the same stop.
- Against the metal-only ECO 2 of the same change (r23, r25), the functional path added 679 cells and routed 23,756 nets
  again, where ECO 2 added none and routed 118. Most of the 572 hold buffers went to base endpoints that read under the hold
  margin only with placement parasitics; a repair bound to the changed registers' paths would add far fewer. That was not
  tried.
- The patch's route from the global routes reached 0 violations in both full runs (r24c, r24d), with counts by pass close
  to the base's own first route.
