.. ============================================================================
.. units_first_synthesis.rst
.. Cell count of each unit at the first synthesis
.. ============================================================================

=======================================
Unit cell counts at the first synthesis
=======================================

The units were counted in a hierarchical synthesis of commit 87351d3 (Yosys with read_slang and its hierarchy kept, the flow's
Kogge-Stone adder map and speed script, ASAP7 LVT cells at SS, clock gates inferred). A hierarchical count does not optimize
across unit boundaries, so its total (80,824) is above the flat synthesis of the same RTL by the flow (about 62,000). The counts
are estimates.

==============  ===========  ===========
Unit            Planned      Counted
==============  ===========  ===========
tone_in         2,000        945
chan_est        2,500        2,959
combiner        16,000       25,544
pilot_track     5,000        11,053
rotator         5,000        11,190
dcm_demap       2,500        1,740
deinterleaver   2,000        1,844
depuncture      500          83
viterbi         11,000       22,365
format_ctrl     1,500        1,238
out_stream      500          187
hold_ctrl       50           4
ring_node       2,500        1,426
SRAM wrappers                258
==============  ===========  ===========

The combiner, both CORDIC units and the decoder are over their planned sizes. The decoder's 64 ACS units take about 17,300 cells
of its count and its eight branch-metric copies about 2,500.
