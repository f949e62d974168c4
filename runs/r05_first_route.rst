.. ============================================================================
.. r05_first_route.rst
.. First complete run through global and detailed route
.. ============================================================================

==========================================
r05: first run through routing
==========================================

The fifth run started from an empty build folder with ``make final`` at commit 495550b plus the clock tree and routing stages
of commit 30df07e, whose RTL is that of commit 1c063e7. Synthesis, floorplan, placement and the clock tree ran once in that
invocation. The routing stages were stopped once and redone from the same clock tree database after the global route layer
adjustments of commit 11e2747 were added, as described below. The second detailed route did not converge and was stopped in its
third pass, so the run wrote no GDS, and the whole sign-off run of this pass is still to be made.

Results
=======

The figures below come from the flow's logs and metrics at the slow corner. Slack after the tree and after global route has
propagated clocks, with wires estimated from placement and from global routing respectively.

==========================================  ===========================================================
Figure                                      r05
==========================================  ===========================================================
Cells after synthesis                       60,571, 11,094 um² with the macros
Utilization at the floorplan                54.2% of a 182.412 x 113.670 um core
Scan                                        8,283 scan flops in 16 chains (242, 14 x 536, 537), 8 kept
                                            out
Stage times                                 synthesis 7 min 29 s, floorplan 2 min, global placement
                                            10 min 26 s, placement repair 12 min 25 s, tree 11 min 10 s,
                                            global route 24 min 11 s
clk_core register latency after the tree    318 to 373 ps, mean 342 ps (placement wires)
Worst setup slack after the tree            +0.2 ps, TNS 0
Worst hold slack after the tree             -9.1 ps at ``chan_ram.u_sram/wd_in[64]``, 143 hold buffers
Global route overflow                       0
Worst setup slack after global route        -5.0 ps, TNS -9.0 ps
Worst hold slack after global route         +0.6 ps (flow metric)
Utilization after global route              62.0% of the core, cells and macros
SLVT share after global route               9.3% of 69,218 cells
Detailed route, first and second pass       37,285 and 10,914 violations, 8,414 of them M3 shorts;
                                            10,674 halfway through the third pass
==========================================  ===========================================================

Detailed route
==============

The first attempt routed with the platform's flat layer adjustment of 0.25. Global routing left M2 at 45% of its capacity, M3 at
32% and M5 to M7 at 5% or less, and the first detailed routing pass took 53 minutes and ended with 42,689 violations::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Recheck             30  11737      0   6302      0    901      0     61
    Short                0   1913     57  11014      7     72      8     12
    eolKeepOut           0   5592      0    543      0    274      0     24

The run was stopped, and the routing stage now derates M2 to M7 by 0.60, 0.50, 0.35 and 0.20 (``flow/grt_pre.tcl``). Global
demand then moved from M2 (212k to 134k) and M3 (167k to 144k) to M4 (106k to 152k), M5 (21k to 47k) and M6 (9k to 39k),
still without overflow. The first detailed routing pass fell to 37,285 violations, but the shorts on M3 stayed at about 10,000::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Recheck             22  10186      0   6057      0   1277      0    155
    Short                0    910     19  10115     12     93     19     45
    eolKeepOut           0   4329      0    229      0    253      0     79

So the M3 shorts do not come from global congestion alone. The second pass brought the count to 10,914, of which 8,414 are
still shorts on M3::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5
    Metal Spacing       36     24    615      0     16      0      7
    Short                0     63   8414      0      2      0      0
    eolKeepOut           0    885     46      0     67      0      1

Halfway through the third pass the count still stood at 10,674, so the run was stopped there as not converging. Each pass took about 35 to 40 minutes on 10 threads. The router writes the
places of its markers only from the fifth pass on, so they have not been read. The power grid's vias are the likely cause. The
grid joins the M2 rails to the M9 straps by via stacks at every crossing, 5,057 of them, and each stack spans the whole 1.5 um
width of its strap on M3 and M4::

    VIA23_1_14_114_114   5057  M2 1.510 x 0.018 um   M3 1.500 x 0.028 um
    VIA34_1_14_114_114   5057  M3 1.510 x 0.034 um   M4 1.522 x 0.024 um

Under each strap of a net, a horizontal M3 bar stands on every second rail, 0.54 um apart, so no vertical M3 wire can cross the
1.6 um strap column, and the straps cover 27% of the core. Global routing does not see this, because its M3 capacity was
reduced only by the layer adjustment. A trial floorplan outside the flow, with ``-max_columns 2`` on the M2 to M9 connection,
narrowed the stacks to two cuts::

    VIA23_1_2_114_114    5153  M2 0.142 x 0.018 um   M3 0.132 x 0.028 um
    VIA34_1_2_114_114    5153  M3 0.142 x 0.034 um   M4 0.154 x 0.024 um

In that trial pdngen also dropped 28 via stacks between M4 and M9 over the macros (PDN-0195), which the grid check and the IR
drop must settle. The next run will narrow the stacks below M5, check the macro connections and compare the DRC markers of the
first passes with the stacks.

Not checked
===========

No GDS was written, so DRC, LVS, extracted timing, power, IR drop, the insertion delay and skew on the final database, and the
whole sign-off run were not run in this pass.
