.. ============================================================================
.. r22_spare_base.rst
.. Run r22: the 1.3 base with spare cells, to the final database
.. ============================================================================

=====================================================================
r22: the 1.3 base with the fixes of r20, through the ECO stage clean
=====================================================================

How the run was made
--------------------

Run r22 is one ``make signoff THREADS=12`` in the working checkout, on the sources of commit 79134ac, which names the tie
nets ``spare_GROUP_low_N`` and buffers to 10% under the slew limit (``runs/r20_spare_base_first.rst``). Every stage ran
again, synthesis too, because the flow settings changed. The machine also ran a clean-clone CI dry run during synthesis and
placement and the two make trials of r21 at three threads during detailed routing.

Stages
------

The table gives each stage's time at twelve threads.

==========================  ========  ==================================================================================
Step                        Time      Notes
==========================  ========  ==================================================================================
1_2_yosys                   6:10      59,919 cells, as in r20
2_1 to 2_4 floorplan        4:13
3_3_place_gp                9:29      594 spare cells and 121 tie cells
3_4 to 3_6                  10:08     2,242 hold buffers in the placement repair
4_1_cts                     8:29      83 hold buffers; worst setup 0 ps, worst hold +4.97 ps on placement estimates
5_1_grt                     12:17     147 hold buffers; no overflow
5_2_route                   65:44     Violations by pass: 13,669, 1,405, 912, 9, 2, 2, 0
5_4 ECO stage               about 5   Nothing to mend; database copied unchanged
==========================  ========  ==================================================================================

ECO stage
---------

The ECO stage's timing session found no endpoint miss and no pin over its slew limit on the extracted database, so the
slew margin cleared the net that stopped r20:

::

   eco: 0 endpoint checks miss on extracted parasitics
   eco: 0 pins over their slew limit, 0 drivers to swap
   eco: corner check worst before  worst after
   eco: slow setup          18.11            -
   eco: slow hold           24.23            -
   eco: fast setup         261.44            -
   eco: fast hold            0.98            -
   eco: 68189 cells, database copied unchanged

Sign-off
--------

The session that ran the stages above ended while the sign-off step ran. A second ``make signoff THREADS=12
SIGNOFF_ARGS=--record`` on the same build folder found every stage's inputs unchanged, so it went straight to the sign-off
step, which gave ``SIGNOFF PASS ersu_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` and
wrote the figures below into ``runs/signoff.csv``. Against release 1.2 (r17):

=============================  ===================  ===================
Figure                         r22 (1.3 base)       r17 (1.2)
=============================  ===================  ===================
Setup, SS                      +18.1 ps             +23.5 ps
Hold, FF                       +0.98 ps             +0.89 ps
Hold, TT and SS                +13.6 ps, +24.2 ps   +11.0 ps, +20.2 ps
Workload power, TT             48.44 mW             48.05 mW
Static drop, VDD and VSS       1.02 %, 1.02 %       1.02 %, 1.05 %
Cell area                      9,426.1 um²          9,350.5 um²
Wire length                    289,617 um           285,431 um
Worst slew, SS                 281.7 ps             288.0 ps
Port register skew, SS         14.4 ps              27.6 ps
Lines, branches                100 %, 99.8 %        100 %, 99.8 %
Mutants, all and control       28 of 30, 19 of 20   28 of 30, 19 of 20
DRC                            0 in 46 of 228       0 in 46 of 228
                               windows              windows
=============================  ===================  ===================

The worst setup path is inside the ACS array (``g_unit[14]``, ``metric_one`` to ``pending``), and the worst hold path at FF
runs into a scan input of the rotator, as in earlier runs.

Project checks
--------------

The same make run then ran the project's checks.

- Four-state simulation, pilot loop latency (20 cycles, limit 22), the saturation bench on the RTL (46 s) and on the final
  netlist (909 s), each with its self-test: pass.
- ``scripts/check_final.sh``: every check passes. SLVT is 9.7 % of 66,013 cells (limit 32 %). Utilization is 53.89 % at the
  floorplan and 61.20 % at the end. Insertion delay is 297.6 ps and skew 62.3 ps over 8,032 sinks at SS, late arrivals
  on the sign-off SPEF (limits 350 and 80 ps); the latest sink is an SRAM clock pin, and the flops alone spread by 38.1 ps.
  The hold and branch-metric nets and every port group keep positive slack at both corners; the smallest port hold margins
  at FF are mac_tready 3.6 ps, the scan inputs of chains 1 to 15 5.3 ps, ring inputs 9.2 ps and FFT inputs 13.3 ps.
- The self-test of ``scripts/check_final.sh`` failed in this run: the copy with 40 % SLVT could not be made, because
  ``swapMaster`` refuses the ``dont_touch`` spare cells (ODB-0368) and the script that writes the bad copies stopped. That
  script now leaves ``dont_touch`` cells out. The self-test run again on r22's database passed: every bad copy failed its
  check.
- Scan shift on the final netlist failed in this run: ``42 scan flops in no chain, for example spare_counters_sdfhx1_0``.
  The spare flops stay out of the chains by design (physical design, section 9.15), and the check had no rule for them. It
  now lets a flop named ``spare_*`` stay out of the chains only while its scan input and scan enable are driven by a tie-low
  cell, and its self-test also connects one spare flop's scan enable to the chain's enable and must see it reported. Run
  again on r22's netlist: ``42 unused spare flops stay out of the chains``, ``SCAN SHIFT PASS  16 chains, 8223 flops, 1098
  clocks``; the self-test passed (268 flops in no chain, among them the spare flop whose enable it untied).
- Views: GDS, LEF abstract with 180 signal pins and VDD and VSS, Liberty with 180 pins and 313 timing groups in the
  functional mode and 311 in the shift mode at SS and FF, netlist with SPEF at SS and FF, each read back: pass. The MAC
  outputs' latest clock to output is 569.0 ps at SS, against 611.8 ps in 1.2.

``scripts/stall_run.py`` on r22's final netlist, beside the sign-off step of ECO 2, gave the RTL's figures:

::

   test=workload         pass  fft_valid low      -  mac_tready low      -     703 cycles per symbol   340.2 s
   test=stalls,seed=1    pass  fft_valid low  29.7%  mac_tready low  32.9%   862.0 cycles per symbol   420.8 s
   test=stalls,seed=2    pass  fft_valid low  30.6%  mac_tready low  31.1%   860.3 cycles per symbol   393.0 s
   STALL RUN PASS  6 runs, 2387 s

The make run itself ended with status 1 because of the two failures above. The two checks were changed and run again on
the same database as listed; no stage and no sign-off step was run again.

