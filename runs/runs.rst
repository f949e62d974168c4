.. ============================================================================
.. runs.rst
.. Table of flow runs
.. ============================================================================

=============
ersu_rx runs
=============

Each flow run of the complete block is listed below with the stage it reached. Slack is at the slow corner, with the parasitics
of the stage reached (placement estimates up to the clock tree, global route after it, extracted wires from r06 on, where the
figures are the sign-off run's and hold is at the fast corner). The DRC column gives the detailed
router's violation count where routing ran. A record of each run that decided something sits beside this table.
``signoff.csv`` holds the main sign-off figures written by ``signoff run --record``; r09, r10 and r11 wrote the same file,
and the sign-off run's record check compares each later run with it. Run r17 wrote the figures of release 1.2 into it. The
``ersu_rx_eco1`` rows that r14 wrote for ECO 1 left it when release 1.2 took the change into the RTL, and
``r14_eco1.rst`` quotes them. Runs r22 and r23 wrote the figures of release 1.3, the base as ``ersu_rx`` and ECO 2 as
``ersu_rx_eco2``, and the release run r25 compared with them. The ``ersu_rx_eco2`` rows left the file when release 1.4 took
ECO 2 into the RTL, and r29 and r30 wrote the figures of release 1.4's two grades, ``ersu_rx`` and ``ersu_rx_1g2``,
with which the release run r31 compared. Run r32 wrote those of the compact derivative, ``ersu_rx_compact``. Runs r34 to r36 rewrote
the rows of all three levels with the figures of the mended RTL of release 1.5, with which the first attempt at its release run, r37, compared.

=====  ========  ==================  ========  =========  =======  ========  =======  ==============  ==========================
Run    Commit    Stage reached       WNS (ps)  TNS (ns)   Hold     Overflow  DRC      Cell area um2   Record
=====  ========  ==================  ========  =========  =======  ========  =======  ==============  ==========================
r01    4f3c6b5+  Detailed placement  -204      -28.4      n/a      n/a       n/a      7,866           r01_first_synthesis.rst
                 (failed)
r02    fd0b6ff   Timing repair       -88.6     -3.8       +21 ps   n/a       n/a      8,873           r02_placement.rst
                 after placement
r03    a24a5bb   Timing repair       +1.0      0          +22 ps   n/a       n/a      8,847           r03_placement_met.rst
                 after placement
r04    495550b+  Clock tree, on the  -30       -0.17      -78 ps   n/a       n/a      n/a             r04_clock_tree.rst
                 placement of r03
r05    11e2747   Detailed route,     -5.0      -0.009     +0.6 ps  0         10,914   9,661           r05_first_route.rst
                 second pass
                 (stopped, not
                 converging)
r06    15cfaef   GDS and the whole   +13.6     0          -7.9 ps  0         2        9,673           r06_first_signoff.rst
                 sign-off run
r07    b74f7a6   GDS and the whole   +12.3     0          -2.0 ps  0         0        9,464           r07_clock_tree.rst
                 sign-off run
r07t1  b74f7a6+  Clock tree, on the  -0.18     -0.00028   +9.7 ps  n/a       n/a      n/a             r07t_hold_trials.rst
                 placement of r07,
                 no placement hold
                 repair
r07t2  b74f7a6+  Clock tree, on the  -0.63     -0.0012    +4.0 ps  n/a       n/a      n/a             r07t_hold_trials.rst
                 placement of r07,
                 hold-delay cells
r08    bc0e273,  GDS and the whole   +22.2     0          +6.1 ps  0         0        9,435           r08_closure.rst
       829df4e,  sign-off run (tree
       a55266c,  from 829df4e, ECO
       05913f2   and checks from
                 a55266c and
                 05913f2)
r09    c1e0e1d,  GDS and the whole   +22.6     0          +0.7 ps  0         0        9,443           r09_hold_swap.rst
       53c81e3   sign-off run (ECO
                 and checks from
                 53c81e3; drc
                 failed only on its
                 pending row)
r10    53c81e3   GDS, the whole      +22.6     0          +0.7 ps  0         0        9,443           none: build and logs
       (e0f3389  sign-off run, own                                                                    lost with the machine
       from the  checks and views;                                                                    before the record was
       sign-off  SIGNOFF PASS                                                                         written
       step)
r11    e0f3389   GDS, the whole      +22.6     0          +0.7 ps  0         0        9,443           r11_closing.rst
                 sign-off run, own
                 checks and views;
                 SIGNOFF PASS;
                 release run
r12    23b90c3   GDS, the whole      +22.6     0          +0.7 ps  0         0        9,443           release_1_0.rst,
       (1.0)     sign-off run, own                                                                    section 4
                 checks and views;
                 SIGNOFF PASS;
                 database equal to
                 r11's
r11e   e0f3389+  ECO stage with the  +22.6     0          -6.8 ps  n/a       1,771    n/a             r11e_eco_route_trial.rst
                 hold swaps off, on                                          stopped
                 r11's database:
                 DRT-1231 three
                 times, stopped
r13    89093d9   GDS, the whole      +22.6     0          +0.7 ps  0         0        9,443           release_1_1.rst,
       (1.0      sign-off run, own                                                                    section 1
       inputs)   checks and views;
                 SIGNOFF PASS;
                 database equal to
                 r11's
r14    19b3d54   ECO 1 on r11's      +16.3     0          +0.6 ps  n/a       0        9,448           r14_eco1.rst
                 database: GDS, its
                 sign-off run, own
                 checks and views;
                 SIGNOFF PASS
r15    a7baf2b,  ECO 1 on r13's      +16.3     0          +0.6 ps  n/a       0        9,448           release_1_1.rst,
       d30b0c4   database: GDS, its                                                                   sections 2 to 4
                 sign-off run, own
                 checks, views and
                 release run;
                 SIGNOFF PASS;
                 database equal to
                 r14's
r16    d30b0c4   Power breakdown of  n/a       n/a        n/a      n/a       n/a      n/a             r16_power_breakdown.rst
                 r15's final
                 database on the
                 workload and the
                 stall run; no flow
                 stage
r17    e69e96d   GDS, the whole      +23.5     0          +0.9 ps  n/a       0        9,350.5         r17_closing.rst
                 sign-off run, own
                 checks and views
                 (release 1.2, P1);
                 SIGNOFF PASS at
                 48.0 mW
r18    e69e96d+  Clock tree with P1  -0.36     n/a        +9.85    n/a       n/a      9,257           r18_p2_trial.rst
                 and P2; power                            ps
                 estimate; P2 not
                 taken
r19    e27af2e   Release 1.2: fresh  +23.5     0          +0.9 ps  n/a       0        9,350.5         release_1_2.rst
                 clone, make
                 signoff and the
                 release run;
                 SIGNOFF PASS;
                 database equal to
                 r17's
r20    808f858+  ECO stage after     +17.6     0          +0.5 ps  0         0        n/a             r20_spare_base_first.rst
                 detailed route
                 (failed: five pins
                 0.07 to 0.34 ps
                 over the slew
                 limit; incremental
                 route of a sized-
                 up driver stopped,
                 not converging)
r21    d1300a2   Trial of ECO 2's    n/a       n/a        n/a      n/a       0        n/a             r21_metal_eco_trial.rst
                 metal-only route
                 on r20's routed
                 database: 111 nets
                 routed clean,
                 frozen check
                 passed on copies
                 with tie nets
                 renamed
r22    79134ac   SIGNOFF PASS (1.3   +18.1     0          +0.98    0         0        9,426           r22_spare_base.rst
                 base with spare                          ps
                 cells)
r23a   b568803   ECO 2 in metal:     +18.1     0          +0.98    n/a       29       9,426           r23_eco2.rst
                 SIGNOFF FAIL on 41                       ps
                 corner-spacing
                 violations (held
                 line ends read 9
                 nm long)
r23    b568803+  ECO 2 in metal:     +18.1     0          +0.98    n/a       0        9,426           r23_eco2.rst
                 SIGNOFF PASS                             ps
                 (frozen, 0 cells
                 changed, 118 nets)
r24    49a70e7+  Trial: ECO 2 by     +18.6     0          +0.58    n/a       0        9,472.6         r24_functional_eco_trial.rst
                 the functional                           ps
                 path on r25 base;
                 repair route
                 stopped on
                 DRT-1231; with
                 hold repaired
                 before the route,
                 clean; sign-off
                 all but record
r25    63c9825   Release 1.3: fresh  +18.1     0          +0.98    0         0        9,426           release_1_3.rst
                 clone, make                              ps
                 signoff, make
                 eco2-signoff and
                 both release runs;
                 SIGNOFF PASS for
                 the base and ECO
                 2; figures equal
                 to r22 and r23
r26    63c9825   Analysis: the 1.3   -89.9     -53.5      n/a      n/a       n/a      9,426           r26_1g2_paths_of_1_3.rst
                 base (r25) timed
                 at 833 ps, no
                 layout
r27    103f26f   ersu_rx_1g2 trial:  -26.4     -0.85      n/a      n/a       n/a      n/a             r27_1g2_placement_trial.rst
                 repair after
                 placement; pilot
                 CORDIC SLVT end to
                 end and short;
                 stopped
r28    103f26f+  ersu_rx_1g2         0         0          n/a      n/a       n/a      7,749 (depth    r28_1g2_synthesis.rst
                 synthesis trials:                                                    script)
                 ABC scripts and a
                 unit mapped apart,
                 timed without
                 wires
r29    103f26f   ersu_rx of 1.4      +17.3     0          +3.47    0         0        9,445           r29_1_4_base.rst
                 (ECO 2 in the                            ps
                 RTL): make final,
                 then sign-off with
                 --record, final
                 checks and views
                 on its build;
                 SIGNOFF PASS
r30    6ecd5b3   ersu_rx_1g2         +38.3     0          +1.85    0         0        9,150           r30_1g2_closing.rst
                 closed: depth                            ps
                 script, 20 ps
                 setup margin; make
                 signoff-level,
                 sign-off again
                 with the workload
                 at 833 ps; SIGNOFF
                 PASS
r31    a4a5d53   Release 1.4: fresh  +17.3 /   0          +3.47 /  0         0        9,445 / 9,150   release_1_4.rst
                 clone, make         +38.3                +1.85
                 signoff of both                          ps
                 grades and both
                 release runs;
                 SIGNOFF PASS for
                 ersu_rx and
                 ersu_rx_1g2;
                 figures equal to
                 r29 and r30
r32    a6d1cbd,  ersu_rx_compact,    +15.7     0          +2.45    0         0        9,445           r32_compact_first.rst
       e4bfb43   first run: no                            ps
                 overflow, route 0
                 after 7 passes;
                 ECO route stopped
                 on DRT-1231, then
                 on a slew net;
                 mended with all
                 wires removed and
                 repair_design;
                 SIGNOFF PASS
r33    2636970   ersu_rx_compact at  -1.80     0.0033     +10.0    0         n/a      9,413 (tree)    r32_compact_first.rst
                 7 threads: byte-    (GRT)                ps
                 equal to r32                             (GRT)
                 through the clock
                 tree, equal global
                 route; stopped in
                 detailed route
r34    bd873c8,  ersu_rx from the    +28.0     0          +2.02    0         0        9,492           r34_mended_rtl.rst
       506c166   mended RTL:
                 SIGNOFF PASS
r35    bd873c8,  ersu_rx_1g2 from    +41.4     0          +0.58    0         0        9,182           r34_mended_rtl.rst
       506c166   the mended RTL:
                 SIGNOFF PASS
r36    bd873c8,  ersu_rx_compact     +11.0     0          +1.53    0         0        9,477           r34_mended_rtl.rst
       506c166   from the mended
                 RTL: ECO stage
                 mended one setup
                 path; SIGNOFF
                 PASS
r37    9822f89   First attempt at    +28.0 /   0          +2.02 /  0         0        9,492 /         r37_release_attempt.rst
                 release 1.5: fresh  +41.4 /              +0.58 /                     9,182 /
                 clone, make         +11.0                +1.53                       9,477
                 signoff; ersu_rx                         ps
                 and
                 ersu_rx_compact
                 SIGNOFF PASS with
                 r34 and r36
                 figures and
                 release runs
                 SIGNOFF PASS;
                 ersu_rx_1g2
                 stopped (fill step
                 beside the
                 detailed route),
                 then built alone
                 with r35 figures,
                 SIGNOFF PASS and
                 release run
                 SIGNOFF PASS
=====  ========  ==================  ========  =========  =======  ========  =======  ==============  ==========================
