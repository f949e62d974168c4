.. ============================================================================
.. r01_first_synthesis.rst
.. First full synthesis, floorplan and global placement
.. ============================================================================

==================================
r01: first synthesis and placement
==================================

The first full-size synthesis ran on the RTL of commit 4f3c6b5 with the reworked combiner and the flow settings of that hour,
through floorplan, global placement and the first resizer pass. Detailed placement stopped with DPL-0033 on 733 edge and tap
cells outside rows, so the run ended there. Timing is at the slow corner with ideal clocks.

Results
=======

The figures below are read from the flow's reports of this run.

==========================================  ==================
Figure                                      Value
==========================================  ==================
Cells after synthesis                       61,996
Flops / clock gates                         7,219 / 84
SLVT share of cells after synthesis         12.6 %
Cell and macro area after synthesis         11,066 um2
Core outline at 54 % and 1.6:1              182.2 x 113.7 um
Worst slack at the floorplan                -191 ps
Worst slack after global placement          -185 ps
Worst slack after the resizer               -204 ps
==========================================  ==================

The worst paths at the floorplan were grouped by start and end unit. The register-to-register groups are listed below.

==========================================================  ===========
Group                                                       Worst slack
==========================================================  ===========
chan_ram read data through the RL-SIG average to its write  -191 ps
Pilot angle CORDIC                                          -116 ps
Combiner antenna sum                                        -78 ps
Pilot loop arithmetic                                       -70 ps
Rotator CORDIC                                              -21 ps
ACS loop                                                    -15 ps
DCM demapper, format control                                -10 ps
==========================================================  ===========

Cause and fix
=============

The RL-SIG read-modify-write took the macro's 240 ps read, an average and a rounding into the macro's write data in one cycle.
Its read data is now registered, and an RL-SIG tone takes three cycles. The pilot CORDIC selected its shifts through a binary
counter and barrel shifters, and now uses one-hot selects with a copy of the select register per term. The combiner's antenna
sum reduces one row fewer before its carry-propagate add. Each fix kept the values bit-exact, and the bench passed after each.
Paths from ``scan_en`` dominated the count of failing endpoints, because the net is not yet buffered at the floorplan.

Not checked
===========

No clock tree, routing or sign-off run was made. Detailed placement did not complete.
