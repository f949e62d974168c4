.. ============================================================================
.. r34_mended_rtl.rst
.. Rebuild of the three levels from the mended receive path
.. ============================================================================

===========================================================
r34, r35 and r36: the three levels from the mended RTL
===========================================================

The receive path changed in six places (the data pilots' pattern shifts per symbol, the decoder ends the codeword at the
pre-FEC padding boundary, a restart by ``fft_first`` clears every unit behind the input, the configuration's idle count
and the FFT-side format flags ignore the hold, and ``fft_ready`` no longer applies the RL-SIG and 2x HE-LTF rule to
first, stray and drained tones). Every level was therefore built again from synthesis: r34 is ``ersu_rx``, r35
``ersu_rx_1g2`` and r36 ``ersu_rx_compact``. The build inputs are those of commit 506c166, which differs from the
commit at which the builds started (bd873c8) only in the sequence testbench, documents and the ``make signoff`` recipe.

The three levels ran in one clone with ``make grt LEVEL=... THREADS=5`` side by side and then ``make final LEVEL=...
THREADS=7``, two detailed routes at a time. Each sign-off step ran with ``-j 7 --record``. Those of ``ersu_rx_1g2`` and
``ersu_rx_compact`` ran with the ``signoff`` command in clones of their own whose ``build`` folder linked to the level's
build, so that the three runs did not wait for one another's turn on ``runs/signoff.csv``. The checks of each final
database and its views then ran with ``make final-checks`` and ``make views-level`` in the building clone. This is not
``make signoff`` from a fresh clone, and no release run was made.

1 Synthesis and floorplan
=========================

The mends add 882 cells, mostly the deinterleaver's restart and padding logic. The derivative's utilization target rose
to the 60.93% that its fixed die now gives (``flow/ersu_rx_compact.mk``); its first attempt at 60.4% stopped at the
floorplan check.

=========================================  ===================  ===================  ===================
Figure                                     ``ersu_rx`` (r34)    ``ersu_rx_1g2``      ``ersu_rx_compact``
                                                                (r35)                (r36)
=========================================  ===================  ===================  ===================
Cells after synthesis (Yosys)              60,998 (60,116)      56,105 (55,838)      60,998 (60,116)
Standard-cell area after synthesis         8,091.9 um²          7,920.4 um²          8,091.9 um²
Utilization at the floorplan               54.46% (53.97%)      53.63% (53.53%)      60.93% (60.38%)
Setup after global route and repair        -0.43 ps             +20.71 ps            -0.87 ps
Global route wire length, overflow         400,646 um, 0        374,724 um, 0        404,608 um, 0
=========================================  ===================  ===================  ===================

The figures in parentheses are those of r29, r30 and r32. The derivative's global route has the ring node as its only
hot spot, as in r32 (89% mean horizontal usage in its tiles, against 86%).

2 Detailed route and ECO stage
==============================

The detailed routes took 57 to 58 minutes on seven threads, two at a time, with a peak of 21.5 GB each, and ended with no
violation. The router's counts after each pass are given below.

=====================  ===========================================
Level                  Violations after each pass
=====================  ===========================================
``ersu_rx``            14,344, 1,363, 968, 10, 4, 4, 0
``ersu_rx_1g2``        12,174, 1,154, 778, 15, 1, 1, 0
``ersu_rx_compact``    15,358, 1,698, 1,319, 20, 5, 5, 0
=====================  ===========================================

The ECO stage found nothing to mend in ``ersu_rx`` (``eco: 0 endpoint checks miss on extracted parasitics``). In
``ersu_rx_1g2`` it swapped two ring input buffers to the slower threshold voltage for hold at FF
(``u_ring_node.read_address[2]`` from -2.53 to +0.56 ps, ``read_address[1]`` from -0.47 to +2.40 ps) with no new route.
In ``ersu_rx_compact`` one setup path of the combiner missed on extracted wires and one scan hold path at FF::

   eco: u_combiner.antenna_gain[121]$_DFF_P_/D                                   slow  setup      -8.20      10.96
   eco: hold swap rebuffer8709 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, u_viterbi.u_reverse.stack[60]$_DFF_P_/SI fast -6.02 to -1.86
   eco: 0 routing violations after the incremental route, 0 after the route stage

The stage repaired the setup path with three cells, routed again from the global routes in one attempt and ended clean,
in about 70 minutes. The counter paths of r32's ECO did not miss this time.

3 Sign-off
==========

Each level's sign-off run gave ``SIGNOFF PASS`` with 28 checks passed (the record check is not applicable in a run that
writes the record). The figures that the runs wrote into ``runs/signoff.csv`` are listed below with the previous ones in
parentheses.

==============================  ========================  ========================  ========================
Figure                          ``ersu_rx`` (r34)         ``ersu_rx_1g2`` (r35)     ``ersu_rx_compact`` (r36)
==============================  ========================  ========================  ========================
Setup at SS                     +28.0 ps (+17.3)          +41.4 ps (+38.3)          +11.0 ps (+15.7)
Hold at SS, TT and FF           +21.1, +12.5, +2.02 ps    +25.2, +13.8, +0.58 ps    +26.1, +14.3, +1.53 ps
                                (+3.47 at FF)             (+1.85 at FF)             (+2.45 at FF)
Power, workload at TT           48.62 mW (48.24)          51.84 mW (51.60)          48.36 mW (48.16)
Static drop, VDD and VSS        1.03%, 1.01%              1.08%, 1.11%              1.03%, 1.01%
Wire length                     296,138 um (293,130)      275,460 um (274,010)      299,240 um (291,443)
Cell area                       9,492.4 um² (9,444.5)     9,181.5 um² (9,150)       9,477 um² (9,445)
Worst slew at SS                309.3 ps                  266.8 ps                  315.5 ps
Port register skew, clk_core    26.4 ps                   16.1 ps                   32.3 ps
Mutants, all and control        28 of 30, 18 of 20        28 of 30, 18 of 20        28 of 30, 18 of 20
Coverage, lines and branches    99.5%, 99.4%              99.5%, 99.4%              99.5%, 99.4%
==============================  ========================  ========================  ========================

The bench gave ``symbol_cycles`` 703 with 32 ACS units in every run, as before the mends. DRC ran on the deck's 46 windows
for the grades and 44 for the derivative with no marker in a judged rule, and LVS found no short and no open.

4 Checks of the final databases
===============================

========================================  ========================  ========================  ========================
Check                                     ``ersu_rx``               ``ersu_rx_1g2``           ``ersu_rx_compact``
========================================  ========================  ========================  ========================
SLVT share (limit 32%)                    10.5% of 66,601 cells     14.5% of 61,921 cells     10.5% of 66,432 cells
Utilization at the floorplan, at the end  54.46%, 61.52%            53.63%, 60.02%            60.93%, 68.72%
Insertion delay and skew at SS            308.7 ps, 75.2 ps         306.3 ps, 68.9 ps         298.8 ps, 64.0 ps
FFT and MAC input port setup at SS        38.1 ps, 29.5 ps          92.2 ps, 86.4 ps          98.3 ps, 151.8 ps
Floorplan, net and port slack checks      pass                      pass                      pass
Saturation bench, final netlist           pass, 323 s               pass, 352 s               pass, 325 s
Stall run, RTL and final netlist          pass, 6 runs              pass, 6 runs              pass, 6 runs
Scan shift at 100 MHz                     pass, 16 chains, 8,250    pass, 16 chains, 8,250    pass, 16 chains, 8,250
                                          flops                     flops                     flops
Views with read-back                      pass                      pass                      pass
========================================  ========================  ========================  ========================

5 What changed and what stays open
==================================

Setup at SS improved in every level. Hold at FF is thinner than before in all three: the worst ``ersu_rx`` path is
``chan_ram``'s write data at +2.02 ps, and that of ``ersu_rx_1g2`` a ring input at +0.58 ps after the ECO stage's swap.
The setup margins of the FFT and MAC inputs fell in ``ersu_rx`` from 145.4 and 114.6 ps (r29) to 38.1 and 29.5 ps, on
the paths from ``fft_valid`` to ``u_tone_in.ready_q`` and from ``mac_tready`` to a clock gate's enable. The budgets of 330
and 470 ps are met. The paths were read later, on the release run r37: a hold-delay cell on each port's net takes 139.7
and 125.5 ps of them at SS (integration notes, section 17).

``make views-compare`` then passed: the grades' abstracts have equal size, 182 pins and 226 pin shapes, and the
derivative's keeps the names, directions, layers, widths, edges and order of ``ersu_rx``. The pin-order miss of r32 is
therefore closed, and ``signoff/pending`` is empty and removed.

The pictures ``runs/routed*.png`` and ``runs/placed_units*.png`` are now drawn from the DEFs of r34 to r36 (``make
pictures``), and ``runs/r36_congestion.png`` is the derivative's congestion map at global route (``make congestion``).

Not run: ``make signoff`` from a fresh clone and the release runs of release 1.5; the sequence testbench on the final
netlists (it ran on the RTL only); more DRC windows than the deck's sample.
