.. ============================================================================
.. r03_placement_met.rst
.. Third run, setup met after placement repair
.. ============================================================================

============================================
r03: setup met at placement
============================================

The third run used the RTL of commit a24a5bb with the flow of commit 4654d83. Its RTL carries the timing changes that followed
r02: the rotator's paired micro-rotations over two stages, fft_valid selecting among precomputed ready values, the QBPSK metric in
halves, the combiner's rounding bias in its carry-save tree and the pilot tracker's carry-save products. Commit 1c063e7 later
rewrote the CORDIC angle table as a function without changing any logic. The run went through synthesis, floorplan, global and
detailed placement, and timing repair at the slow and fast corners.

Results
=======

The figures below come from the flow's logs and from OpenSTA on the saved databases at the slow corner, with wires estimated from
placement and ideal clocks. The r02 figures are beside them.

==========================================  ==================  ==================
Figure                                      r02                 r03
==========================================  ==================  ==================
Cells after synthesis                       60,087              60,367
SLVT share after synthesis                  11.4 %              13.1 %
Core area at 54 % and 1.6:1                 20,313 um2          20,716 um2
Worst slack at the floorplan                -60 ps              0 ps
Worst slack after detailed placement        -139 ps             -31 ps
Worst slack after repair_timing             -88.6 ps            +1.0 ps
Total negative slack after repair_timing    -3.8 ns             0
Hold buffers inserted at placement          2,262               2,247
Worst hold slack after repair (flow log)    +21 ps              +22 ps
Design area after repair                    12,073 um2 (59 %)   12,047 um2 (58 %)
SLVT share of instances after repair        8.2 %               7.7 %
==========================================  ==================  ==================

The flow's repair log shows setup closing in ten iterations::

       0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -31.015 | -31.7 | -89.0 | 7 | u_rotator.u_cordic.g_pa...
      10* |  0 |  3 | 0 | 0 | 0 | +0.0% |   2.929 |   0.0 |   0.0 | 7 | u_viterbi.u_acs_array.g...

Before repair only two groups failed: the rotator CORDIC (-31 ps) and the ACS loop (-0.7 ps). The worst path after repair runs
from the pilot CORDIC's one-hot select copy to the pilot error register, with 1 ps of slack.

Not checked
===========

No clock tree or routing was built, so the slack above has ideal clocks and estimated wires. The hold repair worked on the scan
shift paths with ideal clocks. Insertion delay, skew, IR drop, DRC and LVS have not been measured.
