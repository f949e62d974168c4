.. ============================================================================
.. r37_release_attempt.rst
.. Record of run r37, the first attempt at the release run of release 1.5
.. ============================================================================

==========================================
r37: first attempt at release 1.5's run
==========================================

Release 1.5 adds the compact derivative ``ersu_rx_compact`` and mends six defects of the receive path (README; physical
design, sections 9.19 to 9.21). Its closing runs r34 to r36 wrote the three levels' figures into ``runs/signoff.csv``.
Run r37 was to be the release run: one fresh clone of commit 9822f89, beside the locked copies of the bench, cases and
limits, with ``build`` a link to an empty folder and HOME set to an empty folder, on a machine with no earlier build
folder. ``ersu_rx`` and ``ersu_rx_compact`` passed every step. ``ersu_rx_1g2`` stopped in its route stage on a fault of the
project's Makefile, so release 1.5 is not made. Built again alone, the grade repeated r35 (section 3.1).

1 What ran
==========

In the clone, which stayed at 9822f89 and clean (``git status`` printed nothing), ran::

   make signoff THREADS=7
   signoff run signoff/ersu_rx.toml --release --out build/release -j 7
   signoff run signoff/ersu_rx_compact.toml --release --out build/release_compact -j 7

``make signoff`` started at 03:39:51 on 2026-12-24 and built ``ersu_rx`` and ``ersu_rx_compact`` side by side, seven
threads each. ``ersu_rx_1g2`` started at 06:04, when ``ersu_rx`` had ended. Each release run started once its level's part
of ``make signoff`` had passed, beside the build of ``ersu_rx_1g2``: 06:05:02 to 06:21:21 (``ersu_rx``) and 07:03:13 to
07:16:41 (``ersu_rx_compact``).

2 ersu_rx and ersu_rx_compact
=============================

The router's counts after each pass equal those of r34 and r36:

=====================  ===========================================
Level                  Violations after each pass, r37
=====================  ===========================================
``ersu_rx``            14,344, 1,363, 968, 10, 4, 4, 0 (as r34)
``ersu_rx_compact``    15,358, 1,698, 1,319, 20, 5, 5, 0 (as r36)
=====================  ===========================================

The ECO stage did what it did in r34 and r36. In ``ersu_rx`` it found no miss on extracted parasitics (``eco: 0 endpoint
checks miss on extracted parasitics``). In ``ersu_rx_compact`` it repaired ``u_combiner.antenna_gain[121]`` from -8.20 to
+10.96 ps at SS, swapped two cells for the scan hold path of ``u_viterbi.u_reverse.stack[60]`` at FF (-6.02 to +4.34 ps),
and routed again with no violation.

The sign-off steps in ``make signoff`` printed, as closing lines:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_symbol_cycles=703 bench_acs_units=32 synth_cells=60989 die_area_um2=21869 core_area_um2=20734 cell_area_um2=9492.4 wire_length_um=2.9614e+05 power_mw=48.623 period_ns=0.941 setup_slack_ns=0.027983 hold_slack_ns=0.002024 timed_endpoints=34365 exceptions=11 excepted_endpoints=760 max_delays_ns=10.941 symbol_cycles_over_budget=-65
   SIGNOFF PASS ersu_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_symbol_cycles=703 bench_acs_units=32 synth_cells=60989 die_area_um2=19607 core_area_um2=18534 cell_area_um2=9477 wire_length_um=2.9924e+05 power_mw=48.359 period_ns=0.941 setup_slack_ns=0.010963 hold_slack_ns=0.00153 timed_endpoints=34365 exceptions=11 excepted_endpoints=760 max_delays_ns=10.941 symbol_cycles_over_budget=-65
   SIGNOFF PASS ersu_rx_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared each level with the row that r34 or r36 wrote and passed, and the lock check compared the
project's limits, bench and cases with the locked copies beside the clone and passed. Setup is +28.0 and +11.0 ps at SS,
hold +2.02 and +1.53 ps at FF, and power 48.62 and 48.36 mW, as in r34 and r36. The release runs printed the same
``figures:`` lines and ``SIGNOFF PASS ersu_rx: 29 passed`` and ``SIGNOFF PASS ersu_rx_compact: 29 passed``. In the
release runs the mutant check caught 28 of 30 in the whole draw and 18 of 20 in the control draw, and coverage was
99.472% of lines and 99.354% of branches.

The checks of each final database in the same make run printed:

==========================================  ==========================================  ==========================================
Check                                       ``ersu_rx``                                 ``ersu_rx_compact``
==========================================  ==========================================  ==========================================
SLVT share (limit 32%)                      10.5% of 66,601 cells                       10.5% of 66,432 cells
Utilization at the floorplan, at the end    54.46%, 61.52% (target 54% +/- 0.5)         60.93%, 68.72% (target 60.9% +/- 0.5)
Insertion delay and skew at SS              308.7 ps and 75.2 ps over 8,059 sinks       298.8 ps and 64.0 ps over 8,059 sinks
Floorplan, net and port slack at SS and FF  pass                                        pass
Saturation bench on the final netlist       ``COUNTER SATURATION PASS  350 s``          ``COUNTER SATURATION PASS  443 s``
Stall run, RTL and final netlist            ``STALL RUN PASS  6 runs, 1113 s``          ``STALL RUN PASS  6 runs, 978 s``
Scan shift at 100 MHz                       ``SCAN SHIFT PASS``, 16 chains, 8,250       ``SCAN SHIFT PASS``, 16 chains, 8,250
                                            flops, 1,100 clocks, 232 s                  flops, 1,100 clocks, 218 s
Views read back                             ``views_readback: PASS``, netlist with      ``views_readback: PASS``, netlist with
                                            SS and FF parasitics pass                   SS and FF parasitics pass
==========================================  ==========================================  ==========================================

Each printed ``check_final: PASS``, and each self-test failed on its planted faults as it must and printed ``SELFTEST
PASS`` or ``check_final: selftest PASS``. The stall runs gave the RTL's figures on both netlists, bit-exact: 703 cycles
per symbol on the workload; fft_valid low 29.1% and 30.3%, mac_tready low 33.0% and 31.5%, and 867.7 and 869.7 cycles
per symbol on the two stall seeds.

The pictures that ``flow/picture.py`` and ``flow/unit_picture.py`` draw from the two DEF files are byte for byte the
committed ``runs/routed.png``, ``runs/routed_compact.png``, ``runs/placed_units.png`` and
``runs/placed_units_compact.png`` of r34 and r36. The first 16 hex digits of each output's SHA-256 are:

==============================  ================  ===================
File                            ``ersu_rx``       ``ersu_rx_compact``
==============================  ================  ===================
``results/6_final.def``         eee156ea20b862f5  01aa1774f4ed0827
``results/6_final.v``           73af7484b619f50b  778c50781aa1a129
``results/6_final.odb``         e4f86f03e40fb3d1  0c57be157f02b73b
``results/6_final.gds``         eb6b18c095c64ba1  872131881dec49fc
``views/ersu_rx.lef``           3075761f8d90b0b8  fd637c7dd039b1ac
==============================  ================  ===================

The databases of r34 and r36 were not on this machine, so the outputs were compared with them through the record
check's figures, the final-database checks, the router's counts and the pictures, not byte for byte.

3 Where ersu_rx_1g2 stopped
===========================

``ersu_rx_1g2``'s synthesis, floorplan, placement, tree and global route ran while ``ersu_rx_compact`` was still being
checked. Its detailed route started at 06:32 and ended at 07:19 with the router's counts of r35 (12,174, 1,154,
778, 15, 1, 1, 0). But at 07:09, when ``ersu_rx_compact``'s views were written, the fill step had started beside it, found no ``5_2_route.odb`` and failed
(``[ERROR ORD-0007] .../5_2_route.odb does not exist``), and ``make signoff`` ended at 07:20:58 with ``MAKE_RC=2``;
``make views-compare`` then failed for want of the grade's views. The RTL's own checks at the end of ``make signoff``
passed (``FOURSTATE PASS``, ``PILOT LATENCY PASS``, ``COUNTER SATURATION PASS``, ``SEQUENCE PASS  13 of 13 passed``).

The cause is in the project's Makefile. The rule of the route stage calls the flow once with three steps,
``do-5_2_route do-5_3_fillcell do-5_route.sdc``. These are phony targets with no order among them, and the call ran under
the jobserver of ``make signoff``'s ``-j 2``. While two levels ran, each held one of the two job slots. Once
``ersu_rx_compact`` had ended, a slot was free, and the flow's make started the fill step as a second job. The rules of
synthesis, placement and the final stage call the flow with several steps in the same way. In release 1.4's run each of
the two grades held its slot until after the other's last call of the flow, so no slot was free while one ran.

The same fault was shown on a smaller case: in a fresh clone of 9822f89, ``make -j 3 synth LEVEL=ersu_rx`` failed at
once (``File `.../1_1_yosys_canonicalize.rtlil' not found``), because ``do-yosys`` started beside
``do-yosys-canonicalize``. With the mended Makefile, which gives each call of the flow ``-j 1``, the same command ran its
steps one after the other. The Makefile is no input of any stage, so the mend leaves every stage's stamp, and thus every
database, as it was.

3.1 ersu_rx_1g2 finished alone
------------------------------

In the same clone, still at 9822f89, ``make signoff-ersu_rx_1g2 THREADS=7`` then ran alone, without ``-j``, so that no
step could start beside another (07:56:39 on). The rule of the route stage routed again from the global route of 06:31.
The detailed route took 41 minutes and gave the counts of r35 again. The ECO stage made r35's two hold swaps
(``u_ring_node.read_address[2]`` from -2.53 to +0.56 ps and ``read_address[1]`` from -0.47 to +2.40 ps at FF). The
sign-off step printed ``PASS  lock``, ``PASS  record  18 of 18 items passed`` and::

   figures: bench_symbol_cycles=703 bench_acs_units=32 synth_cells=56096 die_area_um2=21869 core_area_um2=20734 cell_area_um2=9181.5 wire_length_um=2.7546e+05 power_mw=51.843 period_ns=0.833 setup_slack_ns=0.04138 hold_slack_ns=0.00058 timed_endpoints=34366 exceptions=11 excepted_endpoints=762 max_delays_ns=10.833 symbol_cycles_over_budget=-65
   SIGNOFF PASS ersu_rx_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

These are r35's figures: setup +41.4 ps at SS, hold +0.58 ps at FF and 51.84 mW. The final-database checks printed
``check_final: PASS``, with SLVT 14.5% of 61,921 cells, 53.63% and 60.02% utilization, and insertion delay 306.3 ps
and skew 68.9 ps over 8,059 sinks. Also ``COUNTER SATURATION PASS  519 s``, ``STALL RUN PASS  6 runs, 813 s`` with the
figures of section 2, ``SCAN SHIFT PASS  16 chains, 8250 flops, 1100 clocks, 188 s``, and each self-test printed
``SELFTEST PASS`` or ``check_final: selftest PASS``. ``signoff run signoff/ersu_rx_1g2.toml --release --out
build/release_1g2 -j 7`` ran from 09:04:26 to 09:19:00, beside those checks, and printed ``SIGNOFF PASS ersu_rx_1g2: 29
passed``. The first 16 hex digits of the SHA-256 of the grade's ``6_final.def``, ``.v``, ``.odb`` and ``.gds`` are
49fa5e36b41e12c6, e9d074df0f8b7840, e5677ef5a791c5e9 and a9aac76ea445771e.
Its views were written and read back (``views_readback: PASS``; the netlist with the SS and FF parasitics passes), and
``make views-compare`` then passed for the grade's and the derivative's abstracts against those of ``ersu_rx``, with
both self-tests.

So every level of 9822f89 repeats its closing run in a fresh clone. But the grade was built by a second, hand-started
command after ``make signoff`` had failed, not by the one ``make signoff`` that a release asks for.

4 What follows
==============

Release 1.5 is to be made from one fresh clone of the commit with the mended Makefile, by ``make signoff`` and the three
release runs. What the levels leave open is listed in ``runs/r34_mended_rtl.rst`` and integration notes, section 17; the
setup margins of 38.1 ps on ``fft_valid`` and 29.5 ps on ``mac_tready`` in ``ersu_rx`` were read on r37's final
database and are explained there.
