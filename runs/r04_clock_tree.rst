.. ============================================================================
.. r04_clock_tree.rst
.. First clock tree, on the placement of r03
.. ============================================================================

==========================================
r04: first clock tree
==========================================

The fourth run built the first clock tree on the repaired placement of r03 (RTL of commit a24a5bb) and stopped after the tree
stage. It used the flow's tree builder with the clock wires modelled on M5 and SLVT buffers. The SRAM clock pins were taken off
the clock net before the tree and joined to the nearest ungated register leaf afterwards, and the constraints were read again
before timing repair.

Results
=======

The latencies below come from OpenSTA on the saved database at the slow corner, with wires estimated from placement.

================================================  ====================================
Figure                                            r04
================================================  ====================================
clk_core latency at the registers                 322 to 445 ps, mean 350 ps
Registers behind the hold gate (4,345)            322 to 355 ps
Registers behind small gates                      up to 427 ps
Ungated registers and SRAMs                       339 to 484 ps
Delay buffers added by the tree builder           65
Worst setup slack after repair                    -30 ps (210 endpoints before repair)
Worst hold slack after repair                     -78 ps, 1,236 hold buffers
================================================  ====================================

Diagnosis
=========

Nearly every register hangs from a clock gate. The tree builder treats the 81 gates on the root net as sinks with an insertion
delay of their own and balances their subtrees with chains of delay buffers. It overshot: one chain of seven delay buffers on
half of the root tree and shorter chains elsewhere put the registers behind small gates up to 90 ps after the 4,345 registers of
the hold gate. The ungated registers got a chain of 14 delay buffers (250 ps) ahead of their own small tree.

The SRAM clock pins, hung on leaves of that small tree 32 to 51 um away, loaded one leaf with 80 fF and gave its registers a
225 ps clock slew. The hold misses that repair could not mend lay on scan paths between registers of different branches, for
example::

    u_deinterleaver.data_started$_SDFFCE_PP0P_/SI   hold -78.5 ps

Fix
===

Two steps were added after the tree builder (``flow/cts_post.tcl``, ``flow/clock_trim.tcl``). Each SRAM now gets a clock buffer
of its own beside its pin, driven from the nearest ungated leaf. Every chain of delay buffers is shortened by as many buffers as the
earliest register below it can lose without arriving before the 5th percentile of all registers, root first, with the latencies
measured again between rounds. Applied to the r04 database, the trim removed 22 delay buffers and brought every gated register
into 315 to 358 ps.

The next run (r05) built its tree with both steps. Its registers came out at 318 to 373 ps (mean 342 ps) at the same stage, and
the repair after the tree met setup with 143 hold buffers instead of 1,236.
