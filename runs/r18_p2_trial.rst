.. ============================================================================
.. r18_p2_trial.rst
.. Run r18: clock-tree trial of power measure P2
.. ============================================================================

=====================================================
r18: clock-tree trial of power measure P2 (not taken)
=====================================================

Purpose
-------

Measure P2 of the power plan (physical design, section 9.13) gives the data registers of the combiner and the rotation CORDIC
enables from the valid bit of the stage before them, so that synthesis gives each stage a clock gate of its own and the
stages stay shut between tones. The design review (design review, section 5, W2) expected it to spread the register clock
arrivals, since the tightest setup paths then run between gated branches. Run r18 judges P2 after the clock tree, against the
clock tree of the closing run r17, which has measure P1 alone.

How it was run
--------------

The trial is r17's commit e69e96d with P2's RTL change on top (the enable table of design review W6) and the tracking unit
test's new packet with empty slots. Before the trial, the combiner's unit test (seeds 1 to 3), the tracking unit test and the
command's design and bench checks passed on that RTL::

   signoff run signoff/ersu_rx.toml --only design,bench --out build/signoff/p2.bench -j 3
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   figures: bench_symbol_cycles=703 bench_acs_units=32

``make cts THREADS=4`` then ran from synthesis to the clock tree (16:53 to 17:19). The power of both clock-tree databases was
estimated with ``flow/power_estimate.tcl`` on the activity of the command's own power check, run on the clock-tree netlist
with ``--only power`` (which then stops at extraction, as a clock-tree database has no wires), once with the workload and
once with ``-D 'power_workload=test=stalls,seed=1'``. ``scripts/power_breakdown.py`` broke each estimate down.

Results
-------

Both after the clock tree, with placement parasitics; the latency spread is the range of register clock arrivals that
``flow/clock_trim.tcl`` reports after its last round, at the slow corner.

=========================================  ==================  ==================
Figure                                     r17 (P1)            r18 (P1 and P2)
=========================================  ==================  ==================
Power estimate, workload                   48.30 mW            42.74 mW
Power estimate, stall run                  42.78 mW            38.27 mW
Clock tree buffers, workload               9.01 mW, 1,059      6.61 mW, 1,166
Registers' clock pins, workload (fit)      6.79 mW             4.01 mW
Combinational logic, workload              6.16 mW             5.80 mW
Clock gates                                88                  112
Register clock arrivals                    237.2 to 296.4 ps   196.1 to 298.8 ps
Spread of the arrivals                     59.2 ps             102.7 ps
Hold buffers added at the clock tree       885                 2,787
Standard cells after the clock tree        64,949              65,656
Setup WNS after the tree's repair, SS      0.00 ps             -0.36 ps
Hold worst slack after the repair          +9.59 ps            +9.85 ps
=========================================  ==================  ==================

The hold gate of the pipeline clocks 1,263 registers with P2 instead of 4,345, and its registers' clock power on the stall
run falls from 5.36 mW to 1.44 mW. P2 saves 5.56 mW on the workload and 4.51 mW on the stall run, as the plan expected
(5.1 and 4.1 mW).

Decision
--------

P2 is not taken into release 1.2. Its 24 new gates each open on their own enable, and the tree builder balances their
branches only coarsely: the register arrivals spread over 102.7 ps, against the specification's skew cap of 80 ps, and the
tree's hold repair needed three times the buffers. The block meets the power goal with P1 alone (r17). A later revision
can take P2 once the stage gates hang from a branch balanced with the hold gate's, for example from the hold gate's own
output net in ``flow/cts_post.tcl``, and a new clock-tree trial shows the spread within the cap. The tracking unit test's
packet with empty slots stays on main, since it also passes on the RTL without P2.

Not done
--------

P2's mutants and coverage were not run, since it was not taken. The trial did not go on to global routing, so its setup at
route and its skew on extracted wires are not known.
