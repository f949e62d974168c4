.. ============================================================================
.. runs.rst
.. Table of flow runs
.. ============================================================================

=============
ersu_rx runs
=============

Each flow run of the complete block is listed below with the stage it reached. Slack is at the slow corner. Hold, overflow and
DRC figures need a clock tree and routing, which no run has reached yet. A record of each run that decided something sits beside
this table.

=====  ========  ==================  ========  =========  =======  ========  =====  ==============  ==========================
Run    Commit    Stage reached       WNS (ps)  TNS (ns)   Hold     Overflow  DRC    Cell area um2   Record
=====  ========  ==================  ========  =========  =======  ========  =====  ==============  ==========================
r01    4f3c6b5+  Detailed placement  -204      -28.4      n/a      n/a       n/a    7,866           r01_first_synthesis.rst
                 (failed)
r02    fd0b6ff   Timing repair       -88.6     -3.8       +21 ps   n/a       n/a    8,873           r02_placement.rst
                 after placement
r03    a24a5bb   Timing repair       +1.0      0          +22 ps   n/a       n/a    8,847           r03_placement_met.rst
                 after placement
=====  ========  ==================  ========  =========  =======  ========  =====  ==============  ==========================
