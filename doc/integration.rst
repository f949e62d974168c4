.. ============================================================================
.. integration.rst
.. Placement, connection and timing of the block at the top
.. ============================================================================

==========================
ersu_rx integration notes
==========================

1 Design
========

ersu_rx is the ER SU receive path of the station SoC. It sits between the FFT on its west side and the MAC receive interface on
its east side, on the same baseband clock, and joins the register ring on its south side. It is hardened flat on ASAP7 as one
level with nine SRAM macros and is handed over as GDS, LEF abstract, Liberty, netlist, SPEF and SDC. The functions, ports and
registers are given in the ersu_rx specification and the ersu_rx interface document.

The figures in this document come from run r11, the closing run, which signs off (section 10). Timing figures are in the
functional mode with the sign-off run's extracted parasitics,
at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold, with 5% OCV, unless a table says
otherwise.

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle with an aspect ratio of 1.6:1. In r11 the die is 187.056 x 116.910 um and the core 183.276 x 113.130 um,
with its lower-left corner at (1.890, 1.890) um. The block uses every routing layer from M1 to M9 (signals on M2 to M7, the power
grid on M1, M2, M8 and M9), so the top should route no signal across it.

2.2 Signal pins
---------------

Every signal pin is a rectangle 0.2 um deep on the die edge, as wide as its layer's wire (0.032 um on M6 and M7, 0.024 um on M5).
Positions are pin centres along the edge, measured from the south-west corner of the die, and a bus runs from its lowest bit to
its highest. clk_core and rst_core_n sit between fft_data[55] and fft_data[56]. The pins of r11 are listed below. The table is
generated from the final database by ``scripts/pin_table.py`` (section 11). Exact shapes come from the LEF abstract.

====================  ======  ====  =====  =====  =================  ==========
Port                  Dir     Bits  Edge   Layer  Position (um)      Pitch (um)
====================  ======  ====  =====  =====  =================  ==========
fft_data[0..95]       input   96    West   M6     17.744 to 86.928   0.704
clk_core              input   1     West   M6     57.680
rst_core_n            input   1     West   M6     58.384
fft_index[0..7]       input   8     West   M6     87.632 to 92.624   0.704
fft_first             input   1     West   M6     93.328
fft_last              input   1     West   M6     94.096
fft_ready             output  1     West   M6     94.800
fft_valid             input   1     West   M6     95.504
fft_fmt_drop          output  1     West   M6     96.208
fft_fmt_gi_ltf[0..1]  output  2     West   M6     96.912 to 97.616   0.704
fft_fmt_ru106         output  1     West   M6     98.320
fft_fmt_valid         output  1     West   M6     99.088
mac_tdata[0..7]       output  8     East   M6     50.384 to 61.584   1.600
mac_tlast             output  1     East   M6     63.184
mac_tready            input   1     East   M6     64.784
mac_tvalid            output  1     East   M6     66.384
scan_in[1..15]        input   15    South  M7     7.504 to 178.576   12.224
scan_out[1..15]       output  15    South  M7     8.528 to 179.536   12.224
clk_ring              input   1     South  M5     82.092
rst_ring_n            input   1     South  M5     83.148
ring_in_data[0..7]    input   8     South  M5     84.252 to 91.884   1.104
ring_in_valid         input   1     South  M5     92.988
ring_out_data[0..7]   output  8     South  M5     94.092 to 101.724  1.104
ring_out_valid        output  1     South  M5     102.780
scan_en               input   1     South  M5     103.884
test_mode             input   1     South  M5     104.988
scan_in[0]            input   1     South  M5     106.044
scan_out[0]           output  1     South  M5     107.004
====================  ======  ====  =====  =====  =================  ==========

The west pins lie in front of the channel memory and the east pins in front of the middle traceback memory. These macros block
M1 to M4 behind the pins, so the top should reach them on M6 and keep its own wires to them short (section 3.2).

3 Clocks
========

3.1 Insertion delay and skew
----------------------------

clk_core enters on the west edge and drives about 8,050 flops and the nine SRAM clock pins through a tree balanced from the pin.
The FFT and MAC blocks must be balanced to the same insertion delay, because the port budgets of section 4 count from the mean
clock arrival at the block's registers. The figures below are latencies of the rising edge from the clk_core pin, including the
delay of the assumed port driver. The first four rows come from the project's latency check on late arrivals (5% derate), the
others from the sign-off's clocks check.

===========================================  ==========  ==========  =========
Figure (clk_core, r11)                       SS          FF          Limit
===========================================  ==========  ==========  =========
Insertion delay, latest sink                 289.3 ps    202.7 ps    350 ps
Skew over all 8,054 sinks                    54.6 ps     45.4 ps     80 ps
Earliest sink                                234.7 ps    157.3 ps
SRAM clock pins                              269.4 to    181.4 to
                                             279.7 ps    191.1 ps
Mean arrival, to which the budgets refer     236.5 ps    160.7 ps
Skew at the 211 port registers               31.5 ps     27.1 ps     47.05 ps
===========================================  ==========  ==========  =========

clk_ring enters on the south edge and clocks the ring node and scan chain 0. Its mean arrival is 145.4 ps at SS and 92.8 ps at
FF. It is asynchronous to clk_core. The paths between the two clocks lie inside the block and are bounded by its own
constraints (one core period, no hold check), so a top that times the block flat must keep these exceptions.

3.2 Drivers and loads
---------------------

The constraints drive every input, the clocks included, from a BUFx4_ASAP7_75t_R and load every output with 4 fF. That load is
one such buffer's input and about 15 um of wire across the abutment. A longer wire or a weaker driver at the top spends the
slack of section 4, and the clock driver's delay is part of the insertion delay above.

4 Port budgets and slack
========================

The port budgets of the hand-off sheet are written in ``constraints/ersu_rx.sdc``. Each is the external part of a path, counted
from the mean clock arrival of section 3.1, and every input and output also has a minimum delay of 0. The constraints take that
arrival from the sign-off installation's ``sdc.tcl``, so ``make views`` also writes each mode's constraints with the budgets
resolved to numbers, referenced to a register clock pin at the mean arrival (``views/timing/ersu_rx_MODE_CORNER.sdc``). The
table gives each port group's budget and the worst slack measured inside the block in r11, setup at SS and hold at FF.

===================================  ==========  ========  ==========  =========  ===============================================
Ports                                Clock       Budget    Setup, SS   Hold, FF   Worst path
===================================  ==========  ========  ==========  =========  ===============================================
fft_valid, fft_data, fft_index,      clk_core    330 ps    52.8 ps     16.2 ps    Setup fft_first to an input register, hold
fft_first, fft_last                                                               fft_data[94] to its input register
fft_ready, fft_fmt_*                 clk_core    330 ps    169.5 ps    60.3 ps    Setup from the core reset synchronizer to
                                                                                  fft_fmt_valid
mac_tready                           clk_core    470 ps    42.2 ps     53.3 ps    Setup to a clock gate enable, hold to its
                                                                                  input register
mac_tdata, mac_tvalid, mac_tlast     clk_core    470 ps    168.5 ps    58.2 ps    Setup from the core reset synchronizer to
                                                                                  mac_tvalid
ring_in_valid, ring_in_data          clk_ring    4,500 ps  4,127.5 ps  8.0 ps     Into the ring node's address register
ring_out_valid, ring_out_data        clk_ring    4,500 ps  3,968.8 ps  81.0 ps    Setup from the ring reset synchronizer to
                                                                                  ring_out_valid, hold from an output register
scan_in[0], scan_out[0]              clk_ring    4,500 ps  4,134.7 ps  21.8 ps    Setup to the scan input of a ring output
                                                                                  register, hold from one to scan_out[0]
scan_in[1..15], scan_out[1..15]      clk_core    330 ps    292.9 ps    9.4 ps     Setup to a scan input in the decoder, hold to
                                                                                  the scan input of a combiner flop
===================================  ==========  ========  ==========  =========  ===============================================

The outputs fft_ready, fft_fmt_valid, fft_fmt_drop, mac_tvalid and ring_out_valid are also gated by their domain's synchronized
reset, which is why the worst output setup paths start at a reset synchronizer. mac_tready has the smallest setup slack of
the stream inputs, because its path ends at the enable of a clock gate. The hold figures are small because the minimum external
delay is 0, so the top must deliver at least that much delay on every input after the block's mean clock arrival (section 10).

5 Power
=======

5.1 Supply pins and straps
--------------------------

The block's supply pins are its M9 straps, which run vertically over the full height of the core. Inside the block they feed
horizontal M8 straps (1.62 um wide on an 11.88 um pitch of each net), the M1 and M2 rails of every row through via stacks, and the
M4 supply stripes of the macros. The grid is given in the physical design, section 9.5. The pins of r11 are listed below,
generated by ``scripts/pin_table.py`` with the signal pins. Offsets are strap centres from the west die edge, and extents are from
the south die edge.

===  =====  =========  ======  ==========  ==========  =================  ================
Net  Layer  Direction  Straps  Width (um)  Pitch (um)  First centre (um)  Extent (um)
===  =====  =========  ======  ==========  ==========  =================  ================
VDD  M9     Vertical   23      1.600       8.000       8.890              1.881 to 115.060
VSS  M9     Vertical   23      1.600       8.000       4.890              1.850 to 115.029
===  =====  =========  ======  ==========  ==========  =================  ================

The block's static analysis takes every M9 pin shape as an ideal supply over its whole length, so the top must connect to every
strap, not only at the ends.

5.2 Static drop and current
---------------------------

The limit of 3% of the supply (21 mV at 0.7 V) holds for the sum of the drops of the top and the block, so the top must keep its
own drop at the block's straps within what the block leaves. The block's figures in r11 are listed below. They come from the
sign-off's power and IR checks on the sustained workload at the typical corner, with the SRAM powers of the specification (4 mW,
2 mW and 1 mW for the three macro sizes).

===========================================  ==================  ==================
Figure (r11)                                 VDD                 VSS
===========================================  ==================  ==================
Power, workload at TT                        67.5 mW             67.5 mW
Mean current (power over 0.7 V)              96 mA               96 mA
Worst drop                                   14.7 mV (2.11%),    14.5 mV (2.07%),
                                             soft_ram_e1         soft_ram_e1
Worst drop at a standard cell                7.6 mV (1.08%)      10.0 mV (1.43%)
Mean drop over every supply terminal         0.56 mV             0.55 mV
===========================================  ==================  ==================

The worst drop lies at the soft-bit banks, whose columns are each centred on a VDD strap and fed through via stacks with four
cut columns. There the block uses 2.11%, which leaves 0.89% (6.2 mV) to the top. At the standard cells it uses at most 1.43%,
which leaves 1.57% (11.0 mV). The other macros drop at most 5.2 mV (0.74%); the figures of every macro are in the record of
r11. The SRAM share of these figures is an estimate (section 8).

6 Resets, format outputs and the ring
=====================================

6.1 Resets
----------

rst_core_n and rst_ring_n are asserted low and may assert and release asynchronously. Each passes through a two-stage
synchronizer of its own domain, so a domain is in reset from the second rising edge of its clock after the input falls until the
second rising edge after it rises, and its clock must run during the reset. While the core is in reset, fft_ready and
mac_tvalid are low, and while the ring side is in reset, ring_out_valid is low. Either domain can be reset alone while the other
runs. A core reset loses the packet in progress and keeps fft_ready low until the first configuration transfer from the ring has
been applied. A ring reset returns the registers to their defaults and loses the ring frames that pass through the node. The
full behaviour of each side is given in the ersu_rx interface document, section 2.

6.2 Format outputs to the FFT
-----------------------------

The FFT needs the allocation and HE-LTF size of a packet before it places the HE-LTF and data windows. The block decodes HE-SIG-A
and raises fft_fmt_valid with fft_fmt_ru106 and fft_fmt_gi_ltf, or fft_fmt_drop, before it takes the first HE-LTF tone. The FFT
must wait for one of them (ersu_rx interface, section 3). These outputs are registered, and fft_fmt_valid and fft_fmt_drop are
also gated by the synchronized core reset. They sit on the west edge with the stream and carry its 330 ps budget.

6.3 Register ring
-----------------

The block is one node of the daisy-chained register ring on clk_ring. ring_in_* connects to the output of the previous node and
ring_out_* to the input of the next, and a beat leaves two ring cycles after it arrives. A frame is executed by this node when its
hop count, which the sender sets to the number of nodes between itself and this one, has counted down to 0, so the node's place in
the chain fixes that count. The frame format and the registers are given in the ersu_rx interface document, sections 6 and 7.

7 Scan
======

The block has 16 scan chains, stitched after placement, and shifts with both clocks at 10 ns (100 MHz). scan_en selects the
shift path at every scan flop and is also the test enable of every clock gate. test_mode bypasses the reset synchronizers, so
the tester controls the resets directly, and both resets must be held inactive while the chains shift. In functional operation
scan_en and test_mode must be held low. Every stage inverts, because the scan flop has only an inverted output. The chains of
r11 are listed below, with the lengths that the floorplan check counted in its final database.

==================  ==================  ==========  ======  =======
Chain               Ports               Clock       Flops   Parity
==================  ==================  ==========  ======  =======
0                   scan_in[0],         clk_ring    242     Even
                    scan_out[0]
1 to 14             scan_in[k],         clk_core    536     Even
                    scan_out[k]
15                  scan_in[15],        clk_core    537     Odd
                    scan_out[15]
==================  ==================  ==========  ======  =======

A full load takes 537 shift cycles, 5.37 us at 100 MHz. Eight synchronizer flops are not scanned (physical design, section
9.8). The scan ports of chain 0 carry the ring's budget and the others the FFT stream's budget (section 4).

8 SRAM views
============

The nine macros are the ASAP7 flow's fake SRAMs (fakeram_256x128, fakeram7_128x64 and fakeram7_64x28). Each has a typical view
only, which the constraints derate by 10% and use at the slow and the fast corner. Every figure that rests on these views is
therefore an estimate: the timing of paths into and out of the SRAMs, their hold at the SRAM inputs, and the SRAM share of the
power and of the IR drop of section 5. The top should keep the same derate on these macros until characterized views exist.

9 Hold and branch-metric nets
=============================

Two sets of nets carry the block's main timing risks. The registered pipeline hold (hold_q, which the flat netlist names
``chan_ram.hold$_SDFF_PP0_``) must reach every flop, SRAM enable and path metric in the next cycle. The branch metric copies and
their sums and differences fan out to the 32 ACS units of the decoder every cycle. The worst path through each group's register
outputs in r11 is listed below, as ``scripts/report_net_slack.tcl`` reports it on the final database with the sign-off run's
parasitics. Logic levels count every cell between the launching register and the endpoint, buffers included. Fanout is the load
count of the register's own output net on the path. In the branch rows, register names leave out the common prefix
``u_viterbi.u_acs_array``.

============  ===========  ========  ======  ======  =================================  ====================================
Group         Check        Slack     Levels  Fanout  Start                              End
============  ===========  ========  ======  ======  =================================  ====================================
hold          Setup, SS    60.1 ps   9       3       chan_ram.hold (QN)                 tb_ram1.u_sram (addr_in[1])
hold          Hold, FF     29.8 ps   2       3       chan_ram.hold (QN)                 chan_ram.u_sram (we_in)
hold          Hold, FF, D  29.8 ps   2       3       chan_ram.hold (QN)                 chan_ram.u_sram (we_in)
branch        Setup, SS    168.2 ps  11      10      branch[70] (QN)                    g_unit[22].u_acs.pending[9] (D)
branch        Hold, FF     17.7 ps   0       10      branch[28] (QN)                    g_unit[14].u_acs.metric_zero[0] (SI)
branch        Hold, FF, D  44.1 ps   1       10      branch[9] (QN)                     branch[16] (D)
branch_delta  Setup, SS    40.0 ps   19      3       delta_sum[9] (QN)                  g_unit[23].u_acs.pending[2] (D)
branch_delta  Hold, FF     2.0 ps    0       3       delta_sum[4] (QN)                  g_unit[13].u_acs.metric_odd[4] (SI)
branch_delta  Hold, FF, D  25.8 ps   2       5       g_branch[3].u_branch.force_q (QN)  g_unit[29].u_acs.decision_odd (D)
============  ===========  ========  ======  ======  =================================  ====================================

Every group meets setup and hold in r11. The worst hold of the branch groups ends on the scan input of a neighbouring flop in
its chain, which keeps its hold check in the functional mode, so the rows marked D give the worst hold into a functional data
or SRAM pin. The hold register's worst hold, functional or not, ends on an SRAM write enable, where the slack rests on the
SRAM's typical view (section 8). The ``branch_delta`` paths carry the smallest setup slack, 40.0 ps over 19 levels, because
they pass through the add, compare and select of an ACS unit. The same script also gives hold at SS and setup at FF, which are larger in every group. No timing
exception touches either group.

10 Margins for the top level
============================

The block leaves the following margins, which the top should keep when it places the block in a larger design.

======================  ===========================================================================================
Margin                  What the top should keep
======================  ===========================================================================================
Clock balance           The clocks of the FFT and MAC port registers close to the block's mean arrival (236.5 ps at
                        SS, 160.7 ps at FF). A neighbour's clock that arrives early spends the hold slack of
                        section 4, and one that arrives late spends the setup budget.
Hold at the ports       At least the 0 ps minimum delay on every input after the mean arrival, plus the top's own
                        clock uncertainty and OCV beyond the block's 8 ps and 5%. The ring inputs have 8.0 ps, the
                        scan inputs of chains 1 to 15 have 9.4 ps, the FFT inputs 16.2 ps and mac_tready 53.3 ps.
Hold inside the block   0.7 ps at FF over the whole block, on the clk_ring scan path from a status register into
                        the scan input of ring_out_data[6], and 2.0 ps from a branch-metric sum into a scan input.
                        Flat timing in a larger design can read hold inside a block a few ps worse than the block
                        alone, so a top that times the block flat, or adds clock uncertainty or OCV to its own
                        analysis, must repair hold inside the block first.
Setup                   22.6 ps at SS over the whole block and 42.2 ps at mac_tready, which leaves little for a
                        larger derate.
Insertion delay         60.7 ps up to the 350 ps limit at SS.
Static IR drop          0.89% at the soft-bit banks and 1.57% at the standard cells (section 5.2).
Driver and load         A BUFx4_ASAP7_75t_R or stronger on every input and at most 4 fF on every output.
======================  ===========================================================================================

In the r11 sign-off run every check passes and the verdict is SIGNOFF PASS, with nothing on the pending list. The thinnest
margin is hold at FF: the route stage left two scan paths at -6.8 ps and -0.3 ps on extracted parasitics, and the ECO stage
moved their launching registers to RVT, which gives +0.7 ps and +7.4 ps without routing again (physical design, section
9.9). Hold at TT is 9.2 ps.

11 Sources of the figures
=========================

Each figure of this document comes from one of the commands below, run on r11's final database
(``build/ersu_rx/results/6_final.odb``) and the sign-off run's parasitics (``build/signoff/ersu_rx/parasitics/SS.spef`` and
``FF.spef``).

======================  ==========================================================================================
Figures                 Command
======================  ==========================================================================================
Pins, supply straps     ``openroad -python -no_splash -exit scripts/pin_table.py build/ersu_rx/results/6_final.odb``
Latency, slack, chains  ``scripts/check_final.sh build/ersu_rx/results build/ersu_rx/final_checks``
                        ``build/signoff/ersu_rx/parasitics``
Arrival, skew, power    ``signoff run signoff/ersu_rx.toml`` (clocks, power and IR checks)
Drop of each macro      ``python3 scripts/ir_groups.py build/signoff/ersu_rx/ir`` on the IR check's voltage files
======================  ==========================================================================================

The timing scripts read the functional constraints with one corner in each OpenROAD session. Given the folder of the sign-off
parasitics, ``scripts/check_final.sh`` passes each session the SPEF of its corner (``ERSU_PARASITICS``) in place of its own
extraction. It runs ``check_clock_latency.tcl`` at the slow corner and ``report_port_slack.tcl`` and ``report_net_slack.tcl`` at
both. The fast-corner latency of section 3.1 was measured with the same latency script in a session of its own.

12 Release 1.1
==============

Release 1.1 is release 1.0 with ECO 1, by which the four packet counters saturate at 0xFFFF (ersu_rx interface document,
section 7). The ECO added 234 cells and removed 176 near the counters, moved no cell of 1.0, and kept the ports, pins, pin
order, outline and clock tree, which the sign-off run's frozen check confirms (physical design, section 9.12). The ECO routed
the block again from 1.0's global routes, so the wires of many nets differ from 1.0 although their cells and connections do
not.

For the top level, 1.1 changes no port, pin or timing arc. The views of the ECO's run r14 were compared with those of r11 as
listed below.

===========================  ================================================================================
View                         Difference from 1.0
===========================  ================================================================================
LEF abstract                 None: the file is byte for byte that of 1.0, because its obstructions cover whole
                             layers over the core
Liberty, each mode and       The same 180 pins and the same timing groups (313 in the functional mode, 311 in
corner                       the shift mode)
Port timing (section 4)      Within 8.7 ps. The largest change is the MAC outputs' clock to output, 529.4 to
                             538.1 ps at SS in the functional mode; insertion delay fell 0.6 ps
===========================  ================================================================================

The sign-off figures that the margins of section 10 rest on changed as follows: setup at SS from 22.6 ps to 16.3 ps, now on a
counter path through the new compare, and hold at FF from 0.7 ps to 0.56 ps, now from a counter bit into the ring's status
snapshot. The port register skew (31.2 ps), the insertion delay (236.4 ps mean at the port registers at SS), the static drop
(2.11%) and the workload power (67.5 mW) are as in 1.0. A top built against the 1.0 views needs no change for 1.1, but its
timing should be run again with the 1.1 views because of the thinner setup margin.

13 Release 1.2
==============

Release 1.2 is a new base revision. ECO 1's saturating counters are part of the RTL, and a clock gate in front of each SRAM
stops the macro's clock in every cycle without an access (physical design, section 9.13). The block behaves at its ports and
in its ring registers as release 1.1 does, and the top sees the same pins, outline and port budgets. The figures below come
from the closing run r17, its sign-off run, the project's checks of its final database and its views, and are compared with
the figures of this document (r11, release 1.0) and of section 12 (release 1.1).

===========================  ================================================================================
View                         Difference from 1.0 and 1.1
===========================  ================================================================================
LEF abstract                 The same 180 signal pins and the supply pins VDD and VSS, read back. The pin
                             table generated from r17's final database equals the table of section 2.2 row for
                             row, and the supply straps equal those of section 5.1. The LEF files of 1.0 and 1.1
                             are not on the machine that built 1.2, so no byte comparison was made
Liberty, each mode and       The same 180 pins and the same timing groups (313 in the functional mode, 311 in
corner                       the shift mode)
Port timing                  Changed by up to 84 ps, within the budgets of section 4; see below
===========================  ================================================================================

For the top level, what changes is the following.

- **Power.** The sustained workload draws 48.0 mW at TT (sign-off power check of r17), against 67.5 mW in 1.0 and 1.1, of
  which 16 mW is the SRAM power of the specification in every release. On the stall run (``test=stalls,seed=1``) it draws
  42.6 mW, against 63.7 mW. The static drop at sign-off is 1.02% on VDD and 1.05% on VSS, against 2.11% and 2.07%.
- **Clock.** The latest sink is now an SRAM clock pin, reached through its gate: insertion delay 299.5 ps at SS (289.3 ps in
  1.0), skew 63.0 ps over all sinks and 54.7 ps over the flops. The SRAM clock pins arrive at 280.7 to 299.5 ps at SS. The mean
  arrival at the port registers, to which the budgets refer, is 235.7 ps at SS and 160.4 ps at FF (236.5 and 160.7 ps in
  1.0), and the skew at the 211 port registers is 27.6 ps at SS against the limit of 47.05 ps (31.5 ps in 1.0).
- **Port slack.** The worst slacks measured inside the block, setup at SS and hold at FF (1.0's in brackets): FFT inputs
  102.2 ps (52.8) and 6.9 ps (16.2), FFT outputs 145.9 ps (169.5) and 65.3 ps (60.3), mac_tready 55.5 ps (42.2) and 27.4 ps
  (53.3), MAC outputs 84.8 ps (168.5) and 51.4 ps (58.2), ring inputs 4,151.6 ps and 8.1 ps (8.0), scan inputs of chains 1
  to 15 298.8 ps and 9.6 ps (9.4). The MAC outputs leave later than in 1.0 and 1.1 (611.8 ps latest clock to output at
  SS in the timing summary of the views, against 538.1 ps in 1.1), on the path from ``head_valid`` to mac_tvalid, and keep
  84.8 ps of their 470 ps budget. The hold margin of the FFT inputs is now the smallest of the stream inputs: the top must
  still deliver at least the 0 ps minimum delay after the mean arrival, plus its own uncertainty (section 10).
- **Margins inside the block.** Setup 23.5 ps at SS, on a combiner path; hold 0.89 ps at FF, from an input register into
  chan_ram's write data, after the ECO stage moved one hold buffer to RVT. Hold at TT is 11.0 ps.

A top built against the 1.0 or 1.1 views needs no change of floorplan or wiring for 1.2, but its timing should be run again
with the 1.2 views, because the port times and the block's clock latency have moved by a few tens of ps.

14 Release 1.3
==============

Release 1.3 is ECO 2 on a new base revision. The base carries 594 spare cells and their 121 tie cells (physical design,
section 9.15) and behaves at every port and register as release 1.2 does. ECO 2 is made on that base in metal only
(section 9.16). It changes two ring registers (ersu_rx interface document, section 7):

- ID (0x00) reads 0xE502, against 0xE501 in releases 1.0 to 1.2 and the 1.3 base, so that software can tell this
  stepping.
- CTRL (0x01) bit 15 is read-only and reads 1 while any of the four packet counters (0x10 to 0x13) would read 0xFFFF,
  and 0 otherwise. A write to bit 15 has no effect; bit 0 behaves as before. Software that wrote CTRL with bit 15 set
  loses nothing, and software that reads CTRL and compares the whole word sees bit 15 set while a counter is full.

The figures below come from the base's closing run r22 and ECO 2's run r23, their sign-off runs, the project's checks of
their final databases and their views, and are compared with release 1.2 (section 13). The release run r25 built both
databases and their views again from a fresh clone: the same sign-off figures, and every view written and read back.

===========================  ================================================================================
View                         Difference from 1.2
===========================  ================================================================================
LEF abstract                 The same 180 signal pins and the supply pins VDD and VSS, read back. ECO 2's LEF
                             holds the same lines as the base's, in another order: the DEF round trip of the
                             metal-only route puts the supply pins first. The pin table of r22's final
                             database equals section 2.2 row for row
Liberty, each mode and       The same 180 pins and the same timing groups (313 in the functional mode, 311 in
corner                       the shift mode), on the base and on ECO 2
Port timing                  Within the budgets of section 4. The MAC outputs' latest clock to output is
                             569.0 ps at SS, against 611.8 ps in 1.2. Between the base and ECO 2 the port
                             figures of the timing summaries differ by at most 1.2 ps
===========================  ================================================================================

For the top level, what changes is the following.

- **Power.** The workload draws 48.44 mW at TT on the base and on ECO 2 (sign-off power checks of r22 and r23),
  against 48.0 mW in 1.2. The spare cells do not toggle, and the 42 spare flops add 42 clock pins. The static drop is
  1.02 % on VDD and on VSS.
- **Clock.** Insertion delay 297.6 ps at SS, skew 62.3 ps over all 8,032 sinks and 38.1 ps over the flops, on the base
  and on ECO 2 (299.5, 63.0 and 54.7 ps in 1.2). The port register skew is 14.5 ps at SS (27.6 ps in 1.2), and the mean
  arrival at the port registers 232.7 ps at SS and 157.8 ps at FF (235.7 and 160.4 ps in 1.2).
- **Port slack.** The worst slacks measured inside the block on ECO 2, setup at SS and hold at FF (1.2's in brackets):
  FFT inputs 97.8 ps (102.2) and 12.8 ps (6.9), FFT outputs 160.1 ps (145.9) and 60.8 ps (65.3), mac_tready 150.6 ps
  (55.5) and 3.1 ps (27.4), MAC outputs 124.8 ps (84.8) and 51.8 ps (51.4), ring inputs 4,165.5 ps and 9.5 ps (8.1),
  scan inputs of chains 1 to 15 298.1 ps and 4.8 ps (9.6). The hold margin of mac_tready inside the block is now the
  smallest of the stream inputs: the top must still deliver at least the 0 ps minimum delay after the mean arrival,
  plus its own uncertainty (section 10). The scan output of chain 0 ends at a status copy flop that ECO 2 loads with a
  spare input, and its slack at SS moves from 4,299.6 ps on the base to 4,239.5 ps, on the ring's 4.5 ns budget.
- **Margins inside the block.** Setup +18.1 ps at SS, on an ACS path; hold +0.98 ps at FF, into dcm_ram's write enable;
  +13.6 ps at TT. ECO 2 leaves these to the last digit. The hold slack of the paths that ECO 2 adds into the ring's read
  value is 132.2 ps at FF and 583.1 ps at SS, with the ring's 300 ps hold uncertainty already taken (``make eco2-slack`` in run
  r23).
- **Pins and outline.** Unchanged: the pin table generated from r22's final database equals the table of section 2.2
  row for row, and ECO 2's frozen check found no change of ports, pins, pin order or outline.

A top built against the 1.2 views needs no change of floorplan or wiring for 1.3. Its timing should be run again with
the 1.3 views, because the clock latency at the port registers moved by 3 ps and mac_tready's hold margin inside the
block fell to 3.1 ps at FF.

15 Release 1.4
==============

Release 1.4 comes in two speed grades of the same top module ``ersu_rx``: ``ersu_rx``, with clk_core at 941 ps (1.0625 GHz),
and ``ersu_rx_1g2``, with clk_core at 833 ps (1.2 GHz). Both are built from the same RTL into the same outline with the same
pins, so the top can place either grade in the same slot. The figures below come from run r29 (``ersu_rx``) and run r30
(``ersu_rx_1g2``), from their sign-off runs, the project's checks of their final databases and their views. The release
run r31 of commit a4a5d53 rebuilt both grades and their views with the same figures and port tables (``runs/release_1_4.rst``).

- **Registers.** ID (0x00) reads 0xE502 and CTRL (0x01) bit 15 flags a packet counter at 0xFFFF, as in release 1.3, now
  from the RTL in both grades (ersu_rx interface document, section 7). Software written for release 1.3 needs no change.
- **Views.** Each grade's views are in ``build/LEVEL/views``: GDS, LEF, Liberty for each mode at SS and FF, netlists,
  SPEF and SDC with SS/FF timing summaries. The grade's SDC files are ``ersu_rx_1g2.sdc`` and its two mode files, which set
  the period and read ``ersu_rx.sdc`` beside them. The Liberty models of ``ersu_rx_1g2`` are timed at 833 ps.
- **LEF.** The abstracts of both grades have the same size, 180 signal pins and the supply pins VDD and VSS, each read
  back, and ``make views-compare`` (``scripts/compare_lef.py``) found their size, pins and all 226 pin shapes equal.
- **Clock.** Insertion delay 303.1 ps and skew 66.8 ps at SS in ``ersu_rx``, 306.1 ps and 72.9 ps in ``ersu_rx_1g2``, over
  all 8,032 sinks. A top balanced for one grade is within 3 ps of the other's insertion delay.
- **Power.** On the workload at TT ``ersu_rx`` draws 48.24 mW at 1.0625 GHz and ``ersu_rx_1g2`` 51.60 mW at 1.2 GHz, against
  the goal of 62.5 mW. The static drop is 1.22% in ``ersu_rx`` and 1.07% in ``ersu_rx_1g2``.
- **Margins inside the block.** Setup +17.3 ps at SS and hold +3.47 ps at FF in ``ersu_rx``, +38.3 ps and +1.85 ps in
  ``ersu_rx_1g2``.

The worst port slacks measured inside the block are listed below in ps, setup at SS and hold at FF, for each grade.

==========================  =================  =================
Ports                       ersu_rx            ersu_rx_1g2
==========================  =================  =================
FFT inputs                  145.4, 7.6         52.3, 15.7
FFT outputs                 164.3, 54.3        136.3, 59.4
mac_tready                  114.6, 13.4        87.0, 16.6
MAC outputs                 168.4, 46.6        75.0, 53.1
Ring inputs                 4,132.4, 3.5       4,129.9, 4.1
Ring outputs                4,016.5, 90.1      4,024.5, 88.1
Scan inputs, chains 1-15    377.1, 8.3         153.1, 17.6
Scan outputs, chains 1-15   367.8, 38.0        274.7, 38.9
==========================  =================  =================

The FFT and MAC budgets are the same absolute times in both grades, so at 1.2 GHz the block keeps less of each period
inside: the FFT inputs 52.3 ps and the MAC outputs 75.0 ps. A top that runs the grade must meet the same 330 ps and 470 ps
outside the block at 833 ps.

16 Release 1.5: the compact derivative
======================================

Release 1.5 adds ``ersu_rx_compact``, the block at 1.0625 GHz in a die of 19,607 um², 89.7% of the area of ``ersu_rx``,
for a slot of at most 90%. It is built from the same RTL and constraints and has the same ports, registers, pin layers,
widths, edges and order, so a top changes only the slot and the pin positions. The figures below come from its first run
r32 (``runs/r32_compact_first.rst``), from its sign-off run, the project's checks of its final database and its views.

- **Outline.** Die 177.120 x 110.700 um (1.6:1), core 173.340 x 106.920 um inset by 1.89 um on every side. The supply pins
  are 22 VSS and 21 VDD straps of 1.6 um on M9, at 8 um per net with VSS centred 4.89 um and VDD 8.89 um from the die's
  west edge, as in ``ersu_rx``.
- **Pins.** The west pins span y 14.344 to 96.344 um (17.416 to 99.416 um in ``ersu_rx``) at the same 0.71 um pitch on M6,
  the MAC pins y 46.544 to 64.144 um at 1.6 um on M6, the ring and test pins x 76.56 to 102.56 um on M5 at the middle of
  the south edge, and each scan chain's pair at the middle of its strip of 11.556 um on M7. The views' comparison
  (``make views-compare``, ``scripts/compare_lef.py --derivative``) checks the names, directions, layers, widths, edges and
  order against ``ersu_rx``. In r32 the south edge failed it: three pairs of neighbouring pins changed places
  (``scan_out[7]`` and ``clk_ring``, ``test_mode`` and ``scan_in[9]``, ``scan_in[0]`` and ``scan_out[9]``). From r36 on the
  south spans shrink with the core width, which puts the ring and test pins with chain 0's pair at x 77.71 to 101.35 um in r36 (section 17), so a top
  should take the south pin positions from r36's LEF, which passes the comparison.
- **Views.** ``build/ersu_rx_compact/views`` holds GDS, LEF, Liberty for each mode at SS and FF, netlists, SPEF and the
  SDC of ``ersu_rx``, which the derivative shares, with SS/FF timing summaries.
- **Clock.** Insertion delay 297.4 ps and skew 68.0 ps at SS over all 8,032 sinks, within 6 ps of ``ersu_rx``. The port
  registers' skew is 28.7 ps (11.2 ps in ``ersu_rx``).
- **Power.** 48.16 mW on the workload at TT, against the goal of 62.5 mW. The static drop is 1.04% on VSS and 0.80% on
  VDD, within the block, so the top keeps about 2% of the 3%.
- **Margins inside the block.** Setup +15.7 ps at SS and hold +2.45 ps at FF (+14.0 ps at TT).

The worst port slacks measured inside the block are listed below in ps, setup at SS and hold at FF, against ``ersu_rx``.

==========================  =================  =================
Ports                       ersu_rx (r29)      ersu_rx_compact
                                               (r32)
==========================  =================  =================
FFT inputs                  145.4, 7.6         66.1, 14.0
FFT outputs                 164.3, 54.3        97.4, 63.0
mac_tready                  114.6, 13.4        56.9, 22.2
MAC outputs                 168.4, 46.6        162.6, 50.4
Ring inputs                 4,132.4, 3.5       4,134.5, 10.7
Ring outputs                4,016.5, 90.1      3,988.4, 93.1
Scan inputs, chains 1-15    377.1, 8.3         299.1, 7.9
Scan outputs, chains 1-15   367.8, 38.0        404.3, 43.3
==========================  =================  =================

The derivative's input ports keep less setup margin than those of ``ersu_rx``: hold repair put a delay cell (HB4xp67, 108 to
136 ps at SS) behind ``fft_valid`` and ``mac_tready``, where ``ersu_rx`` has no hold cell and a BUFx2. Both still meet the
330 ps and 470 ps budgets with 66.1 ps and 56.9 ps to spare, and a top that meets the budgets outside needs no change.

17 Release 1.5: the mended receive path
=======================================

Release 1.5 also mends the receive path, with the same ports and registers. A MAC and an FFT that follow the interface
document see the changes below (interface, sections 3 to 5).

- **Bytes per packet.** A packet gives ``floor(((N_SYM - 1) x N_DBPS + N_DBPS,LAST - 22) / 8)`` bytes, where N_DBPS,LAST
  follows the pre-FEC padding factor of HE-SIG-A2. Releases up to 1.4 gave ``floor((N_SYM x N_DBPS - 22) / 8)`` bytes, and
  the extra bytes came from the padding. Packets with the standard's data pilots now decode from data symbol 1 on.
- **Restart.** A packet given up by ``fft_first`` inside HE-SIG-A or a data symbol no longer stalls the next packet. Its
  bytes that already left end with ``mac_tlast`` on its last byte, which leaves once the next packet's HE-SIG-A has been
  decoded, so the MAC must accept a frame that ends that late.
- **Flags and readiness.** ``fft_fmt_valid`` and ``fft_fmt_drop`` are low from the third cycle after the ``fft_last``
  transfer also under a MAC stall, and ``fft_ready`` stays high at a packet's first tone after a drain or a restart.

All three levels were built again from the mended RTL (runs r34 to r36, ``runs/r34_mended_rtl.rst``) into the outlines and
pin positions of sections 15 and 16. The main figures are listed below.

============================  =====================  =====================  =====================
Figure                        ersu_rx (r34)          ersu_rx_1g2 (r35)      ersu_rx_compact (r36)
============================  =====================  =====================  =====================
Setup at SS, hold at FF       +28.0 ps, +2.02 ps     +41.4 ps, +0.58 ps     +11.0 ps, +1.53 ps
Insertion delay, skew (SS)    308.7 ps, 75.2 ps      306.3 ps, 68.9 ps      298.8 ps, 64.0 ps
Port register skew            26.4 ps                16.1 ps                32.3 ps
Power, workload at TT         48.62 mW               51.84 mW               48.36 mW
Static drop, worst rail       1.03%                  1.11%                  1.03%
============================  =====================  =====================  =====================

The clock sinks are 8,059 in every level, 27 more than in release 1.4, so a top balanced for release 1.4 must be balanced
again. The worst port slacks measured inside the block are listed below in ps, setup at SS and hold at FF.

==========================  =================  =================  =================
Ports                       ersu_rx (r34)      ersu_rx_1g2 (r35)  ersu_rx_compact
                                                                  (r36)
==========================  =================  =================  =================
FFT inputs                  38.1, 12.2         92.2, 12.8         98.3, 2.6
FFT outputs                 171.7, 57.0        120.6, 58.7        204.0, 63.1
mac_tready                  29.5, 43.7         86.4, 20.4         151.8, 7.1
MAC outputs                 172.8, 51.0        97.8, 52.6         161.2, 49.6
Ring inputs                 4,142.5, 9.5       4,133.1, 0.6       4,140.9, 10.0
Ring outputs                3,837.7, 110.8     3,966.5, 96.3      3,841.8, 104.8
Scan inputs, chains 1-15    297.9, 13.3        184.7, 16.0        305.5, 5.1
Scan outputs, chains 1-15   362.2, 35.8        260.1, 41.3        368.9, 44.7
==========================  =================  =================  =================

Every budget is met, but ``ersu_rx`` keeps only 38.1 ps of setup on its FFT inputs and 29.5 ps on ``mac_tready`` inside the
block, and ``ersu_rx_1g2`` 0.6 ps of hold on its ring inputs at FF. A top that meets the budgets outside needs no change.

The two short setup margins of ``ersu_rx`` were read on the final database of the release run r37, which gives the same
slacks as r34. Each port's net passes a hold-delay cell (HB4xp67) that the tree stage's hold repair put ahead of the
input buffer. At SS it takes 139.7 ps of the path from ``fft_valid`` to ``u_tone_in.ready_q`` and 125.5 ps of the path
from ``mac_tready`` to a clock gate's enable. The input delays count from the clock's mean sink arrival, 250.9 ps, while
``ready_q`` is clocked at 221.4 ps and the clock gate at 156.3 ps. At FF the cell gives 49.2 ps of the 63.7 ps of hold
that ``fft_valid`` keeps, so that path would keep about 14 ps without it, and about 50 ps of the 43.7 ps that
``mac_tready`` keeps, which would be negative without it.
