.. ============================================================================
.. r16_power_breakdown.rst
.. Run r16: power breakdown of release 1.1 on two activities
.. ============================================================================

==============================================================
r16: power breakdown of release 1.1 on two activities
==============================================================

Purpose
-------

Release 1.2 has a power goal of 62.5 mW, 5 mW below release 1.1. Run r16 breaks release 1.1's sign-off power down by kind
and by group on two activities, so that the measures of the power revision (physical design, section 9.13) follow from it.

How it was run
--------------

The database is release 1.1's final database of run r15, which is byte for byte r14's. The workload figures are those of
r15's own sign-off run. The stall run was measured on the same database with the command's power check alone, with the
workload given as a variable, in a scratch copy of release 1.1's configuration::

   signoff run signoff/ersu_rx_eco1_vars.toml --only power -D 'power_workload=test=stalls,seed=1' --out ... -j 4
   PASS  power        4 of 4 items passed, 166 s
   figures: power_mw=63.668

``scripts/power_breakdown.py`` then added up each run's instance table with the final DEF (about 5 s each). The same
variable, ``power_workload``, is now part of ``signoff/ersu_rx.toml``.

Breakdown
---------

The workload run's breakdown reads as follows (in mW):

::

   Group                                 Cells  Internal Switching   Leakage     Total      %
   --------------------------------------------------------------------------------------------
   clock tree buffers                    1,099     5.712     3.357     0.062     9.131   13.5
   clock gates                              88     0.096     0.025     0.004     0.125    0.2
   registers                             8,291     8.035     0.780     0.022     8.837   13.1
   combinational                        52,526     3.214     3.005     0.058     6.277    9.3
   hold buffers                          4,421     0.060     0.055     0.000     0.115    0.2
   SRAMs (kit Liberty)                       9    25.778     0.113     1.160    27.051   40.1
   SRAMs (specification, added)                    0.000    16.000     0.000    16.000   23.7
   total                               142,596    42.894    23.335     1.307    67.536  100.0

   Clock network: tree buffers and gates 9.256 mW, registers' clock pins 6.794 mW (fit), together 16.050 mW

   Gate        Enabled  Registers    Reg. mW  Registers behind
   _108295_     100.0%       4345      6.568  (mixed)
   _108298_      35.9%        680      0.534  u_viterbi
   _108291_      71.7%        168      0.347  u_viterbi.u_acs_array

The stall run's reads 63.668 mW in all, with 7.66 mW in tree buffers, 7.32 mW in registers, 5.43 mW of combinational logic
and 27.06 mW of kit SRAM power. Its hold gate is open in 81.3% of cycles, and the SRAMs are enabled in 41% to 47% of
cycles, 18.7% of which are held cycles that repeat the last read.

Findings
--------

1. Of the 51.5 mW that the cells draw, 27.05 mW is the kit's Liberty power of the SRAMs, nearly all of it the 1.345 pJ that
   each macro's view charges on every clock edge, with or without ``ce_in``. Only 24.5 mW is logic.
2. The hold gate is open in every workload cycle and clocks 4,345 registers, whose clock pins and the 413 tree buffers below
   the gate (5.88 mW) make up most of the clock network's 16 mW. A tone enters the tone path in 31% of workload cycles.
3. Hold buffers (0.12 mW), clock gates (0.13 mW) and registers on the free clock (0.12 mW) are too small to act on.

The breakdown script fails on an instance table that does not add up to the run's power figure (seen on a table cut to
60,000 lines) and on a line with a wrong field count.

Not done
--------

The register clock-pin figure is a least-squares fit (4% rms error), since the instance table gives each register's internal
power as a whole. Glitch power is left out by the command, and the SRAM figures rest on the kit's views.
