.. ============================================================================
.. r02_placement.rst
.. Second run, through timing repair after placement
.. ============================================================================

=================================================
r02: placement with 32 ACS units and timing fixes
=================================================

The second run used the RTL of commit fd0b6ff (32 ACS units, registered RL-SIG read-modify-write, one-hot pilot CORDIC selects) and
went through synthesis, floorplan, global and detailed placement, and timing repair at the slow and fast corners. It is the first
run that reached a legal placement.

Results
=======

The figures below come from the flow's logs and from OpenSTA on the saved databases, with wires estimated from placement.

==========================================  ==================
Figure                                      Value
==========================================  ==================
Cells after synthesis                       60,087
SLVT share after synthesis                  11.4 %
Worst slack at the floorplan                -60 ps
Worst slack after repair_design             -139 ps
Worst slack after repair_timing             -88.6 ps
Total negative slack after repair_timing    -3.8 ns
Hold buffers inserted at placement          2,262
Worst hold slack after repair               +21 ps
Design area after repair                    12,073 um2 (59 %)
SLVT share of instances after repair        8.2 %
==========================================  ==================

The flow's repair log shows the setup repair ending short of the target::

    2947* |  14 | 1318 | 128 | 24 | 247 | +0.2% | -88.615 | -3801.8 | -806.1 | 654 | u_pilot_track.u_cordic.y[16]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Grouped by start and end unit, the paths left after repair are listed below.

==========================================================  ===========
Group                                                       Worst slack
==========================================================  ===========
Pilot angle CORDIC, internal                                -91 ps
Pilot angle CORDIC to the loop                              -42 ps
Pilot loop arithmetic                                       -19 ps
Combiner output stage (rounding of the antenna sum)         -15 ps
Rotator CORDIC                                              -5 ps
chan_est to chan_ram, ACS loop                              -3 ps
==========================================================  ===========

Cause and fix
=============

Before repair the rotator CORDIC (-100 ps), fft_valid into fft_ready's register (-44 ps, 15 gates after the port) and the QBPSK
metric accumulate (-51 ps) also failed. The rotator now spreads each paired micro-rotation over two stages, fft_valid only
selects among precomputed ready values, and the metric adds 11-bit halves. The pilot CORDIC and the combiner's output stage are
the remaining paths that repair cannot close, and the next RTL change shortens both.

Not checked
===========

No clock tree or routing was built. The hold figure covers the placement repair only, with ideal clocks.
