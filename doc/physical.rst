.. ============================================================================
.. physical.rst
.. Floorplan, power grid, clocking and constraints
.. ============================================================================

9 Physical design
=================

The block is hardened flat with the OpenROAD flow scripts on the ASAP7 platform, driven by the top-level ``Makefile``. The data
flow runs from the FFT port on the west edge to the MAC port on the east edge, and the floorplan follows it: the channel memory
lies against the west edge behind the FFT pins, the traceback memories against the east edge behind the MAC pins, and the DCM
and soft-bit memories on the north edge between the rotator and the Viterbi decoder. The register ring and all test ports use
the south edge. The scripts find every macro, port and flop by name pattern, so they need no coordinates from a previous run.

9.1 Outline
-----------

The outline is the block's boundary as the top level places it, so the die is the rectangle of 1.6:1. It is sized for 54%
utilization of cells and macros in the core at the floorplan, and the core is inset by whole rows on every side, so that the
rows, the sites and the supply rails all start on the core's edge. The cell area is that of the synthesized netlist as the
floorplan reads it, before scan insertion. The table below gives the derivation from run r06, the first run of the frozen RTL.

==============================  ===============================================  ==================
Quantity                        Derivation                                       Value
==============================  ===============================================  ==================
Cell area A_c                   Netlist at the floorplan, 60,525 cells           8,032 um²
Macro area A_m                  1 x 16.72 x 84.0 + 4 x 16.72 x 21.6 +            3,200 um²
                                4 x 14.63 x 6.0
Die area                        Die of r06, whose core held 54.2%                22,002 um²
Die height                      sqrt(22,002 / 1.6), less the inset of 2 x 7      116.91 um
                                rows, rounded to 419 rows, plus the inset
Die width                       1.6 x die height                                 187.056 um
Core inset                      7 rows of 0.27 um, which is also 35 sites        1.89 um
Core                            3,394 sites x 419 rows                           183.276 x 113.130 um
                                                                                 (20,734 um²)
Utilization at the floorplan    (A_c + A_m) / core area                          54.2%
==============================  ===============================================  ==================

The die is 21,869 um², inside the specification's die area of 21,780 to 22,010 um². The flow sets ``DIE_AREA`` and
``CORE_AREA`` to these figures, and the floorplan check in CI holds the die at 1.6:1 within 0.5% and the inset at whole rows.
Scan insertion then replaces every functional flop by a scan flop, which adds about 0.07 um² a flop, and placement and timing
repair add buffers.

9.2 Macros
----------

Each macro is placed against a core edge with its pins, which all lie on its left edge on M4, facing the logic that uses them.
A macro's y coordinate is a multiple of the 0.048 um M4 pitch, so that its pins lie on M4 tracks. The placement is listed below.

=====================  ================  ===========  ==================================================================
Instance               Macro             Orientation  Place
=====================  ================  ===========  ==================================================================
chan_ram               fakeram_256x128   MY           West edge, centred vertically, pins facing east
tb_ram0, 1, 2          fakeram7_128x64   R0           East edge, a centred stack with 4.03 um between banks, pins facing
                                                      west
soft_ram_e0, _o0,      fakeram7_64x28    MY, R0       North edge, a 2 x 2 group centred at 60% of the core width. The
soft_ram_e1, _o1                                      even banks are mirrored, so all pins face the 17 um channel between
                                                      the columns, which opens south towards the deinterleaver
dcm_ram                fakeram7_128x64   R0           North edge, west of the soft-bit group with the halos touching
=====================  ================  ===========  ==================================================================

The lower soft-bit banks sit six M4 tracks (0.288 um) below the upper ones. The lowest pin of an upper bank lies 0.048 um
above its edge, and in r06, with the banks abutted, its wire broke the M4 spacing to the bank below. The gaps between the
traceback banks and between the DCM memory and the soft-bit group lie inside the halos, so they carry
routing and no rows. Each soft-bit column is centred on a VDD strap (section 9.5), and the channel between the columns leaves
about 13 um of rows.

9.3 Keep-outs
-------------

Every macro keeps a halo of 2 um without cells, made by the rows that the tapcell step cuts there. In front of each pin edge,
beyond the halo, a soft placement blockage 5 um deep keeps the placer's logic out and leaves the strip to the buffers that timing
repair inserts. The fake SRAMs need 50 ps of hold on every input at every corner, which takes about five buffers an input next to
the pins (chan_ram alone has 138 inputs). The channel between the soft-bit columns is kept in the same way. A blockage at 50%
density was tried first, but the detailed placement check then counts the end caps and taps inside it as off their rows
(DPL-0004, 733 cells in the first run of the complete RTL).

9.4 Pins
--------

The pins of each interface sit on the edge that faces its neighbour. In front of chan_ram and the traceback stack the macros
obstruct M1 to M4, so the west and east pins use M6 only. The ring and test control use M5 on the south edge, and the scan
chains of clk_core use M7. The pin plan is given below.

==========  ==============================================  =====  =====  ==============================================
Edge        Ports                                           Count  Layer  Span and pitch
==========  ==============================================  =====  =====  ==============================================
West        fft_*, with clk_core and rst_core_n in the      115    M6     The height of chan_ram less 1 um at each end,
            middle of the bus                                             82 um, at a pitch of 0.71 um (11 M6 tracks)
East        mac_*                                           11     M6     The middle traceback bank less 2 um at each
                                                                          end, 17.6 um, at 1.6 um
South       clk_ring, rst_ring_n, ring_*, scan_en,          22     M5     24 um at the middle of the edge, at 1.09 um
            test_mode
South       scan_in[0], scan_out[0]                         2      M5     Beside the ring pins
South       scan_in[1..15], scan_out[1..15]                 30     M7     The foot of each chain's strip of the core
==========  ==============================================  =====  =====  ==============================================

clk_core enters in the middle of the west edge, where the clock tree's trunk to the die centre is shortest.

9.5 Power grid
--------------

The grid uses M1 and M2 rails under every row and straps on M8 and M9, and the block's supply pins are its M9 straps. Signals
keep M2 to M7. The layers are listed below. Offsets are measured from the core's south-west corner.

=====  ===================  =========================  ============================  ==========  ==================================
Layer  Use                  Width                      Pitch of each net             Direction   Connection
=====  ===================  =========================  ============================  ==========  ==================================
M1     Rails                0.018 um                   0.54 um                       Horizontal  To M2 along the rails
M2     Rails                0.018 um                   0.54 um                       Horizontal  Stacks to M9 at every crossing
M8     Straps               1.62 um (6 rows)           11.88 um (44 rows), centre    Horizontal  To M9 at every crossing of its net
                                                       of the first at 8.5 rows
                                                       + 0.81 um
M9     Straps, supply pins  1.6 um                     8 um, VSS centre at 3 um,     Vertical    Stacks to the M4 supply stripes of
                                                       VDD at 7 um                               the macros
=====  ===================  =========================  ============================  ==========  ==================================

pdngen builds the rails and the M9 straps as one grid and the M8 straps as a second one. With M8 in the rail grid, pdngen takes
the rows between two M8 straps for channels that it must fill with M8 and stops (PDN-0179). The rail grid then cannot see the
M8 straps, so its rail-to-M9 stacks would pass through the M8 straps of the other net: runs r06 and r07 had 1,806 such overlaps
and a VDD to VSS short on M8. A step after pdngen (``pdn_openings.tcl``) therefore opens each M8 strap 0.4 um clear of every M9
strap of the other net, removes the stacks' V8 cuts inside a strap of their own net, whose M8 to M9 arrays already join the two
layers, and stops the flow if any other supply shape touches a strap. Both edges of an M8 strap lie halfway between two rails,
so every stack pad on M8 lies inside a strap or 0.115 um clear of it, against the kit's M8 spacing of 0.04 um.

All stacks use a cut pitch of 0.114 um, because pdngen's default arrays break the V6 and V8 spacing rules of the kit's deck. The
cuts of each stack are given below. The kit's M5 to M6 via rule takes a single cut at the 0.024 um M5 width, so every stack has
one V5 cut, and that cut sets most of a stack's resistance.

===================  ==============================  ====================================================================
Stack                Cuts                            Resistance with the kit's cut values
===================  ==============================  ====================================================================
Rail to M9           2 on V2 to V4, 1 on V5, 2 on    17.2 / 2 x 2 + 11.8 / 2 + 11.8 + 8.2 / 2 x 2 + 6.3 / 2 = 46 ohm
                     V6 to V8
SRAM stripe to M9    4 on V4, 1 on V5, 4 on V6 to    11.8 / 4 + 11.8 + 8.2 / 4 + 8.2 / 4 + 6.3 / 4 = 20.4 ohm (r08: five
                     V8                              columns, 18.7 ohm)
===================  ==============================  ====================================================================

Two columns keep the rail stacks' pads on M3 to M7 at 0.13 to 0.17 um. Stacks as wide as the strap put a 1.5 um bar on M3 at
every second rail, which no vertical M3 wire can cross, and r05's detailed route failed on them. The SRAM stacks have four
columns, so their M5 pads are 0.366 um wide. Run r08 had five columns, and its 0.480 um pads, an even multiple of the 0.024 um
M5 width, broke the deck's rule M5.W.3. Stacks as wide as the strap broke the 0.64 um width limit on M7 in r06 and r07. The
SRAM grid keeps a vertical halo of only 0.1 um, so that the grids of the stacked soft-bit banks, 0.288 um apart, do not overlap
and pdngen does not drop their stacks.

The static IR drop is limited to 3% of the supply, 21 mV at 0.7 V. The M9 straps are fed over their whole length by the block
pins, so the drop lies in the stacks, the rails and the macros' own stripes. A rail is at most 4 um from a strap of its net, and
the logic's drop stays well under 1%. A macro draws its current at the middle of each of its M4 supply stripes, which is how the
ir check models it, so the smallest macros are the worst: r06 and r07 read 4.99% at a soft-bit bank, whose eight VDD stripes
were each fed by one stack about 3 um from the middle. A trial of the 12 um grid on r07's database put 0.71 mA on each stripe
and about 11 mV on those 3.1 um of stripe, about 5 ohm/um. The grid is therefore designed around the soft-bit banks:

- The M9 pitch of each net is 8 um. Each soft-bit column is centred on a VDD strap, so each VDD stripe is fed at its middle by
  one stack, 0.71 mA x 18.7 ohm = 13 mV (1.9%) with five columns, 14.5 mV (2.1%) with four.
- Each VSS stripe is fed by two stacks 4 um to either side of its middle, two paths of 18.7 + 4 x 5 = 39 ohm in parallel,
  0.71 mA x 19.4 ohm = 14 mV (2.0%) with five columns, 14.3 mV (2.0%) with four.
- The larger memories have two or more straps of each net and draw less current per stripe.

The expected drop at the soft-bit banks is therefore about 2%, which leaves about 1% to the level above. Run r08, with five
columns, measured 13.8 mV (1.97%) on VDD and 13.9 mV (1.99%) on VSS, both at soft_ram_e1. Run r11, with four, measured
14.7 mV (2.11%) on VDD and 14.5 mV (2.07%) on VSS there, against 14.5 mV and 14.3 mV expected; every macro group's figure
is in its record (``scripts/ir_groups.py``).

9.6 Clocking
------------

clk_core enters on the west edge and clk_ring on the south edge. The clock gates are ICGx1_ASAP7_75t_R cells inferred by Yosys
from the register enables, one for each enable that serves at least four flops. A register whose synchronous reset overrides its
enable is first rewritten so that its enable also covers the reset, which lets it be gated too. Nine more gates of the same
cell are instantiated in the SRAM wrappers, one in front of each macro (section 9.13). The test enable of every clock gate is
connected to scan_en at synthesis. The specification limits the clk_core tree to 350 ps of insertion delay and 80 ps of
skew at the slow corner.

The tree is built after placement by the flow's tree builder from the west pin. Its root buffer (BUFx16f_ASAP7_75t_SL) drives a
trunk to the centre of the sinks, and BUFx12_ASAP7_75t_SL buffers form the branches. The clock wires are modelled on M5 while the
tree is built, because the platform's default estimate of 51 ohm/um is nearly three times the resistance of M5. Most of the block
hangs from one clock gate, the one enabled by the pipeline's hold, which drives about 4,300 flops. In release 1.2 the other 78
inferred gates drive from 4 to about 700 flops each, the nine SRAM gates one macro each, and 120 flops have no gate (89 of
them clocked at the full rate; run r17). Up to release 1.1 there were 88 inferred gates and no SRAM gate.

The clock gates are swapped to ICGx4_ASAP7_75t_SL before the tree is built (``flow/cts_pre.tcl``). The dont-use list keeps the
tools from resizing them, and the x1 RVT gate cost each gated branch about 15 ps. Five steps follow the builder, in
``flow/cts_post.tcl`` and ``flow/clock_trim.tcl``:

1. The builder treats every clock gate as a sink of the root tree and puts two buffer levels above each. The hold gate, which
   clocks about half the block, therefore had the deepest tree, and every other branch was padded with delay buffers to match
   it. It is moved onto the root buffer's net, since both stand near the centre of the block.
2. A BUFx16f_ASAP7_75t_SL at the clk_core port drives the trunk to the root buffer, which the port's driving cell would
   otherwise carry.
3. The SRAMs' clock gates are taken off the clock net before the tree is built, each with its macro behind it, because the
   builder gives macros a tree of their own and balances it against the registers only coarsely. Afterwards each gate is placed
   beside its macro's clock pin, where it takes the place of a leaf buffer, and is driven from the net above the nearest leaf of
   the ungated register tree. Up to release 1.1 each SRAM had a BUFx12_ASAP7_75t_SL of its own there.
4. The builder balances the subtrees of the clock gates with chains of delay buffers and overshoots. Each chain is shortened by
   as many buffers as the earliest register below it can lose without arriving before the body of the tree (the 5th percentile
   of all register latencies). Chains are trimmed from the root outwards, with the latencies measured again between rounds.
5. The constraints are read again with ``clock_tree_built`` set, so that the port budgets refer to a register near the mean clock
   arrival, and setup and hold are repaired at both corners.

On the placement of run r06, with placement wires, the project's latency check read 433.7 ps and 89.8 ps of skew with the tree of
that run, and 297.8 ps and 43.2 ps with these steps. The gate swap alone was worth about 30 ps and 1,150 hold buffers. Run r07, the
first run of the block with them, measured 303.3 ps and 66.2 ps of skew on its final, extracted database.

9.7 Constraints
---------------

The constraints are written in ps and fF and are arranged by clock and interface in ``constraints/ersu_rx.sdc``. The mode is
chosen by the files ``constraints/ersu_rx_func.sdc`` and ``constraints/ersu_rx_shift.sdc``, which the sign-off configuration
reads. The flow reads ``constraints/ersu_rx.sdc`` alone, which gives the functional clocks and leaves scan_en free, so that
placement and repair also see the shift paths. The clocks are listed below.

=========  ============  ============  =============  ============  ===========
Clock      Period func   Period shift  Setup uncert.  Hold uncert.  Port
=========  ============  ============  =============  ============  ===========
clk_core   941 ps        10,000 ps     28 ps          8 ps          clk_core
clk_ring   10,000 ps     10,000 ps     300 ps         300 ps        clk_ring
=========  ============  ============  =============  ============  ===========

Cells and nets are derated by 5% early and late. The fake SRAMs have a typical view only and are derated by 10%. The port budgets
of the hand-off sheet count from the mean clock arrival at the registers (``at_mean_arrival``), and every input and output has
a minimum delay of 0. They are listed below.

=====================================  ==========  ======================  ================================================
Ports                                  Clock       Input and output delay  Reason
=====================================  ==========  ======================  ================================================
fft_*                                  clk_core    330 ps                  FFT stream, hand-off sheet
mac_*                                  clk_core    470 ps                  MAC stream, hand-off sheet
ring_*                                 clk_ring    4,500 ps                Register ring, hand-off sheet
scan_in[0], scan_out[0]                clk_ring    4,500 ps                clk_ring chain, the ring's budget
scan_in[1..15], scan_out[1..15]        clk_core    330 ps                  clk_core chains, the FFT stream's budget
=====================================  ==========  ======================  ================================================

Every port, the clocks included, is driven by a BUFx4_ASAP7_75t_R, the port buffer of the neighbouring block, and every output
drives 4 fF. That load is the 0.51 fF input of such a buffer plus about 15 um of M4 or M6 across the abutment at 0.19 fF/um,
rounded up.

Each exception carries its reason in the file. They are summarized below. None touches the hold register's fan-out or the ACS
loop.

=====================================================  ==========  ================================================================
Exception                                              Modes       Reason
=====================================================  ==========  ================================================================
Case analysis test_mode = 0                            flow, func  Test mode is off in functional operation
Case analysis scan_en = 0                              func        Functional operation
Case analysis scan_en = 1, test_mode = 1, resets = 1   shift       Shift path selected, synchronizers bypassed, resets inactive
Max delay of one core period from rst_core_n,          flow, func  Asynchronous inputs into their synchronizers
rst_ring_n, no hold check
Max delay of one core period from scan_en, no hold     flow        Static in every signed-off mode
check
Max delay of one core period between clk_ring and      all         Synchronized requests and acknowledges, and the snapshot words
clk_core, both ways, no hold check                                 that they qualify
=====================================================  ==========  ================================================================

The bound between the clocks keeps every snapshot bit ahead of its request, since the core copies the snapshot two cycles after
it sees the synchronized request. After the clock tree is built, the flow sets ``clock_tree_built`` and reads the constraints
again, so that the port budgets take a reference register near the mean clock arrival.

9.8 Scan
--------

After the floorplan every functional DFFHQN flop is replaced by the SDFH scan flop of the same drive and threshold voltage, with
its scan enable on scan_en. After global placement the flops are stitched into 16 chains. Chain 0 holds the clk_ring flops. The
clk_core flops are split by x into 15 chains of equal length, one for each strip of the core, and each chain runs up the west half
of its strip and down the east half, so that both ends lie near its pins on the south edge. SDFH has only an inverted output, so
every stage of a chain inverts. Each chain ends through a buffer on its scan_out port.

Eight functional flops are not scanned, and from release 1.3 on neither are the 42 spare flops (section 9.15). They are
listed below.

==================================================  ==========  ===========================================================
Flop                                                Clock       Reason
==================================================  ==========  ===========================================================
u_core_reset_sync.first_stage, .second_stage        clk_core    Reset synchronizer. In test mode the reset input bypasses
                                                                it, and shifting data through it would reset the block
u_ring_reset_sync.first_stage, .second_stage        clk_ring    As above, for the ring domain
u_ring_node.u_cfg_request_sync.first_stage          clk_core    First stage of a bit synchronizer. It samples an
                                                                asynchronous signal and may go metastable, so it must not
                                                                feed a scan path or end a chain
u_ring_node.u_cfg_acknowledge_sync.first_stage      clk_ring    As above
u_ring_node.u_status_request_sync.first_stage       clk_ring    As above
u_ring_node.u_status_acknowledge_sync.first_stage   clk_core    As above
spare_*_sdfhx1_* (42, release 1.3)                  clk_core,   Spare flops with data, scan input and scan enable tied
                                                    clk_ring    low, placed after the chains are stitched. A change that
                                                                uses one also decides whether to rewire a chain through it
==================================================  ==========  ===========================================================

The second stages of the bit synchronizers are scanned. A shift through every chain is simulated on the final netlist by
``scripts/scan_shift.py`` (section 12).

9.9 Flow
--------

The flow runs in stages, each of which saves its database. A stage is redone when the content of its inputs changes: the
``Makefile`` keeps a SHA-256 stamp of each stage's inputs in ``build/ersu_rx/stamps`` and rewrites it only when the hash changes,
so a new date alone does not start a stage again. The settings are listed below by stage.

===================  =============================================================================================
Stage                Settings
===================  =============================================================================================
Synthesis            Slow corner libraries (CORNER = WC). Threshold voltages LVT, RVT and SLVT, with LVT for the flops
                     and clock buffers. No adder map file, Yosys without its own ABC pass (``-noabc``), then ABC with
                     the flow's speed script at 941 ps. DFFHQx4 is not used, because it has no scan twin. Clock gates as
                     in section 9.6
Floorplan            DIE_AREA and CORE_AREA of section 9.1, macros, keep-outs and pins by ``flow/floorplan.tcl``, taps
                     every 25 um, power grid by ``flow/pdn.tcl`` and ``flow/pdn_openings.tcl``, scan flops by
                     ``flow/scan_replace.tcl``
Global placement     Density 0.62, timing- and routability-driven, chains stitched by ``flow/scan_stitch.tcl``
Detailed placement   Buffering and sizing for slew and capacitance, to 10% under the slew limit (``SLEW_MARGIN``, from
                     r20 on), legalization, then setup and hold repair at both
                     corners with a hold margin of 10 ps, and legalization again
Clock tree           From the repaired placement. Clock wires modelled on M5, root buffer BUFx16f_ASAP7_75t_SL,
                     branch buffers BUFx12_ASAP7_75t_SL, sink clustering. SRAM clock buffers, delay trim, constraints
                     read again and setup and hold repair at both corners as in section 9.6, with the kit's hold-delay
                     cells HB1xp67 to HB4xp67 allowed, then legalization
Global route         Signals on M2 to M7, clocks on M4 to M7, the platform's layer adjustment of 0.25. Buffering and
                     sizing with the same slew margin, setup and hold repair with global-route parasitics, incremental
                     global route, antenna check
Detailed route       Up to 64 iterations, then up to five rounds of antenna repair each followed by detailed route,
                     filler cells
ECO                  ``flow/eco.tcl`` in three sessions. The first extracts the routed database with the platform's
                     rules, lists the endpoints that miss setup (0 ps) or hold (0 ps) at either corner, and mends what
                     it can by swapping cells to another threshold voltage of the same footprint, which needs no
                     routing. The driver of a pin over its slew limit moves to a faster Vt (used in r08). The cells of a
                     failing hold path, from the endpoint back to the launching register and without clock cells, move
                     one by one to a slower Vt; a swap stays only if the endpoint gains, no setup check falls below 0 ps
                     or below its start, no other hold check worsens and no pin goes over its slew limit (used in r09
                     and r11). With no miss and no swap it copies the database unchanged. The second session applies the
                     swaps. For misses that remain, or pins still over their slew limit, it buffers slow nets
                     (repair_design) and repairs with new cells (setup margin 0 ps, hold margin 10 ps), legalizes with
                     the unchanged cells locked, removes every signal wire, routes again from the global routes, runs
                     the router again after a pin access stop (DRT-1231) with that pin's wire removed, and fails on any
                     router violation. The third extracts the result, logs each endpoint under the flow's margins with
                     its slack before and after, and fails if any check misses or any pin is over its slew limit. The
                     session that routes never extracts, because extraction drops the router's patches. Until release
                     1.5 the route kept the wires of untouched nets, and it never completed: on r07's database it
                     stopped on DRT-1231 in the router's third pass, in r09 it was stopped after two passes with 694
                     and 546 router violations, in the trial r11e it stopped on DRT-1231 at untouched scan inputs three
                     times (``runs/r11e_eco_route_trial.rst``), and in r32 on an untouched flop after passes of 482
                     and 445 violations. With every signal wire removed, r32's route followed the route stage's
                     counts and ended clean, in a stage of 51 minutes (``runs/r32_compact_first.rst``)
Finish               The M8 and M9 straps get the extraction rules' resistance (8.4e-3 and 8.9e-3 ohm/um), because the
                     platform gives them none and the power grid analysis stops without it. Extraction, reports and
                     the GDS
===================  =============================================================================================

The platform has no metal fill rules for ASAP7, so the fill step adds no shapes. Filler cells close every row.

Timing is repaired at the slow and the fast corner together. The fake SRAMs' typical view serves both.

9.10 Checks in CI
-----------------

CI runs the flow of each level through global placement and then three checks on each placed database. CI places without the timing- and
routability-driven passes, which take about ten minutes and change nothing that these checks judge.

==============================  ==========================================================================================
Check                           Fails when
==============================  ==========================================================================================
``flow/check_flow.tcl``         A constraint matches nothing, check_setup reports anything (unconstrained endpoints, unclocked
                                registers, loops), a macro is unfixed, outside the core, off the grid, rotated or overlapping,
                                a cell is unplaced, a supply pin stays unconnected, or a supply net fails its grid check
Early sign-off                  The sign-off command's constraint, exception and tap checks fail in either mode
``scripts/check_floorplan.py``  The settings or the placed design miss a target of this section: utilization at the floorplan
                                (the level's ``ERSU_UTILIZATION`` ± 1%), aspect ratio, halos, pin blockages, pin edges and
                                layers, macro orientation and edge, the 16 chains (ports, clocks, balance, synchronizers left
                                out), supply pins on M9, no signal above M7, straps only on M1, M2, M8 and M9
==============================  ==========================================================================================

``make check-floorplan-test`` runs the floorplan check on a copy of the settings with a die of 1.58:1 and passes only if the
check fails.

9.11 Results
------------

The closing run of the block is r11, one make run from a clean checkout of commit e0f3389 (record
``runs/r11_closing.rst``). It has the same die and grid as r08 but four cut columns in the SRAM stacks and the ECO stage's
hold swaps. It signs off. Run r09 built the same database up to the filler cells and is recorded in
``runs/r09_hold_swap.rst``. Run r10, one make run from commit 53c81e3 with the same stage inputs, signed off with the same
figures, but its build and logs were lost with its machine before its record was written. The main figures of r08 and r11 are
listed below, at the slow corner unless noted. Cell counts leave out taps, fillers and decaps.

================================  =======================================  =======================================
Figure                            r08                                      r11
================================  =======================================  =======================================
Die                               187.056 x 116.910 um                     187.056 x 116.910 um
Utilization                       54.2% at the floorplan, 61.3% at the     54.2% at the floorplan, 61.3% at the
                                  end                                      end
Scan                              8,283 scan flops in 16 chains            8,283 scan flops in 16 chains
Clock tree                        Insertion delay 301.4 ps, skew 63.8 ps   Insertion delay 289.3 ps, skew 54.6 ps
Hold buffers                      4,347 (2,261 at placement, 1,896 in the  4,421 cells named hold*, 4,173 of them
                                  tree stage, 190 at global route)         HB4xp67; the repair logs report 2,249 at
                                                                           placement, 912 in the tree stage and 239
                                                                           at global route
Detailed route                    0 after the sixth pass                   0 after the seventh pass, 35.5 min
ECO stage                         One hold buffer to LVT for slew          Two launching registers to RVT for hold
Sign-off timing                   Setup +22.2 ps, hold +6.1 ps at FF       Setup +22.6 ps, hold +0.7 ps at FF
Power, IR drop                    67.5 mW; 1.97% VDD, 1.99% VSS            67.5 mW; 2.11% VDD, 2.07% VSS
DRC, LVS                          M5.W.3 on the SRAM stacks' M5 pads; LVS  Clean; LVS clean
                                  clean
Verdict                           SIGNOFF OPEN                             SIGNOFF PASS
================================  =======================================  =======================================

The IR drop at the soft-bit banks rose from 1.97% to 2.11%, as section 9.5 expected for four cut columns instead of five.

9.12 Functional ECO
-------------------

A late functional change can be made as an ECO on a released final database, so that the release's sources, flow and
database stay as they are and ``make signoff`` still builds and signs off the release. Release 1.1 was built this way, with
ECO 1 (the saturating packet counters, interface section 7) on release 1.0's database in run r14 (``runs/r14_eco1.rst``).
Release 1.2 takes that change into the RTL, and the method stays in place for the next late change. Release 1.1 is the last
release made on this path. Its last run is the trial r24 of release 1.3 on the 1.3 base, described at the end of this
section. In release 1.4 both grades' bases carry the spare cells of section 9.15, and ``eco/`` holds no ECO, so
``make functional-eco`` needs a new ``eco/NAME.mk`` and its patches.

The ECO's RTL, model and bench changes are patches in ``eco/`` that ``scripts/eco_apply.py`` applies to a copy of the sources
in ``build/NAME``, where NAME is the ECO's name. The ECO's stages write ``build/ersu_rx_NAME`` and keep their own content
stamps, and ``make functional-eco ECO_NAME=NAME`` runs them in order from the release's database (``ECO_START``, by default
``build/ersu_rx/results``).

===================  =============================================================================================
Stage                Work
===================  =============================================================================================
Synthesis            The patched RTL through the flow's own synthesis script and settings. Its netlist is the ECO's
                     ``files.synth``, so that the equivalence check proves the change
Cones                ``flow/eco_cones.py`` takes the combinational fan-in of each changed register's data input in
                     that netlist back to registers, macros and ports. Register and port names are kept through
                     the flow, so each leaf is found in the database by instance and pin, while the gates and their
                     nets get new names with the ECO's prefix (``NAME_*``)
Patch                ``flow/eco_patch.tcl`` on the release's ``6_final.odb``: fillers removed, the cone's cells
                     created and connected, the registers' data inputs moved to them, and every gate of the old
                     cones that no longer drives anything removed back to the first gate that still has a load.
                     Registers, macros and clock cells are never removed
Placement            Each new cell starts at the mean place of the cells that share a net with it. Every cell of the
                     release is locked while the placer legalizes, and the stage fails if any of them moved
Route                Incremental global route of the changed nets, then a detailed route from the global routes with
                     every signal wire removed first (below), antenna repair as in the route stage, filler cells
Timing               The ECO stage of ``make final`` (section 9.9) on extracted parasitics, then the finish stage and
                     the GDS
===================  =============================================================================================

The clock tree is kept, so the change must leave every clock gate and its enable as they are and reach only data inputs.
ECO 1 changed the 64 counter bits (``status[60]`` to ``status[123]``). It kept each counter's enable as its packet event and
took the step as the counter compared with 0xFFFF, so its clock gates and tree were those of 1.0.

The detailed router rips up and routes again every net of each window in its first three passes (RipUpMode::ALL in the stock
strategy), whatever wires the database holds, so an incremental call still routes the whole block. Started with the wires of
1.0 in place, as in the trial r11e, it stopped three times on DRT-1231 at scan inputs that the ECO did not touch, with more
violations after each restart. Started from the global routes with no signal wire, as the route stage itself starts, it has
the pin access of a first route. The ECO therefore removes every signal wire and keeps the guides: every net whose connections
did not change keeps the global route of the release, and the router's result is judged by its violation count after each
pass against the route stage's. In run r14 they were 13,673, 1,348, 841, 5, 1, 1 and 0 against the route stage's 13,361,
1,359, 811, 10, 2, 2 and 0, with no DRT-1231. The cost is that the wires of 21,292 nets differed from 1.0's, although their
cells and connections did not, and that setup at SS fell from 22.6 ps to 16.3 ps, then on a counter path. The ECO stage of
``make final`` still routes its own repairs by the older method with the wires in place, because changing it would change an
input of the release's flow.

``make functional-eco-signoff ECO_NAME=NAME`` compares the committed ``[frozen]`` table with the patch log, then runs
``signoff run signoff/ersu_rx_NAME.toml``, the checks of the final database (the scan shift and the saturation bench on the
ECO's netlist among them) and the ECO's views. The ``[frozen]`` table is generated from the patch log by
``flow/eco_frozen.py`` into ``signoff/ersu_rx_NAME_frozen.toml``. It keeps the ports, pins, pin order, outline, clock tree and
the placement of every cell of the release except those that the patch removed. ``make functional-eco-frozen`` regenerates
the table and fails unless the committed copy equals it. For ECO 1 that check failed, as it must, on a copy with one removed
cell left out, and the generator fails on a log whose count of removed cells differs from its list. ECO 1's configuration
took the locked limits of 1.0 and bounded the cells added by the 234 cells of the patched netlist's cones and the cells moved
by 0, and recorded the cells removed and the nets routed again.

A next functional ECO is made in the steps below.

1. The change is written as patches against the release's sources (``patch -p1`` from the project root) in ``eco/``, with a
   settings file ``eco/NAME.mk`` that sets ``ECO_PATCHES``, ``ECO_REGISTERS`` (regular expressions, quoted for the shell,
   that match the changed registers' instance names in the synthesized netlist) and ``ECO_REASON`` (the reason for the
   removed cells, quoted for the shell).
2. ``signoff/ersu_rx_NAME.toml`` is written from ``signoff/ersu_rx.toml``, with the design ``build/NAME/design.json``, the
   files of ``build/ersu_rx_NAME/results``, the frozen table among its includes, and goals on ``cells_added`` (the cone cells
   that ``flow/eco_cones.py`` reports), ``cells_moved`` (0), ``cells_removed`` and ``nets_rerouted``.
3. ``make functional-eco ECO_NAME=NAME`` builds the ECO, and ``make functional-eco-frozen-update ECO_NAME=NAME`` writes the
   frozen table, which is reviewed and committed with the patches.
4. ``make functional-eco-signoff ECO_NAME=NAME`` signs it off, and ``make functional-eco-picture ECO_NAME=NAME`` draws the
   new cells into ``runs/NAME_cells.png``.

The make targets of this section are ECO 1's rules of runs r14 and r15 with the ECO's name made a parameter. Trial r24 ran
them on the 1.3 base with ECO 2's change (``runs/r24_functional_eco_trial.rst``; ``eco/eco2.mk`` names its registers, and
``ECO_BUILD=build/ersu_rx_eco2f`` keeps it out of the metal-only ECO's folder). The new cones replaced 47 gates, 17 of them
hold buffers of the base, so the ring's hold uncertainty left the read value up to 197 ps short at SS. In the second run the
patch's route from the global routes ended clean, but the ECO stage's hold repair, routed with the other wires in place,
stopped on DRT-1231 at an untouched pin, as in r11e, and its second attempt started with more violations than its first.
The patch session therefore repairs hold before its one detailed route. In the trial's last run (r24d) the route then ended
clean, the ECO stage found nothing to mend, and a sign-off run on a run-time configuration passed every check but the
record, which a trial does not write (equivalence with the patched RTL included; setup +18.56 ps at SS, hold +0.58 ps at
FF). With placement parasitics the hold repair also takes in endpoints of the base that sit under the hold margin only by
the estimate: 572 buffers for 463 endpoints, so the path added 679 cells and routed 23,756 nets again for the change that
ECO 2 made in metal with 118.

9.13 Power
----------

The sign-off power figure is taken at TT on the activity of the sustained workload run, with the parasitics of the final
database. The command adds the specification's SRAM power (4 mW for the 256x128 macro, 2 mW for each 128x64 and 1 mW for
each 64x28, 16 mW in all) to each macro instance, on top of the kit's Liberty power of that macro. Release 1.1 draws 67.54 mW
in this figure (run r15), and release 1.2 has the goal of 62.5 mW at most, set in ``signoff/ersu_rx.toml``.

``scripts/power_breakdown.py`` adds up the command's own instance table by kind and by group, labels each gate with its unit,
and gives the share of cycles in which each clock gate is open. The clock pins' share of the registers' internal power is not
in the instance table, so it is fitted over all registers from their clock and output toggle rates (0.584 fJ per clock
transition, 4% rms error). ``flow/power_estimate.tcl`` gives the same table before routing, with placement parasitics and the
activity of the sign-off workload on that database, so that each measure can be judged after the clock tree. On release 1.0's
clock tree database it read 67.67 mW, against 67.53 mW at sign-off. The breakdown of release 1.1's final database on two
activities (run r16) is given below in mW.

=============================  ==========  =========  ==========================================================
Group                          Workload    Stall run  Note
=============================  ==========  =========  ==========================================================
SRAMs, specification           16.00       16.00      Added by the command, fixed
SRAMs, kit Liberty             27.05       27.06      25.8 mW internal, charged on every clock edge
Clock tree buffers             9.13        7.66       1,099 buffers, 5.88 mW of them below the hold gate
Registers                      8.84        7.32       6.79 mW of it at the clock pins (fit), 8,291 registers
Combinational logic            6.28        5.43       Combiner 2.20, Viterbi 2.07, rotator 0.89, rest 1.12
Clock gates                    0.13        0.12       88 gates
Hold buffers                   0.12        0.10       4,421 cells
Total                          67.54       63.67
=============================  ==========  =========  ==========================================================

Two lines of the breakdown stand out.

1. The kit's SRAM views charge 1.345 pJ on each clock edge, whether ``ce_in`` is high or not, so each macro draws 2.86 mW at
   1.0625 GHz even when idle. On the workload the macros are enabled in 28% to 35% of cycles (the DCM memory in none), and in
   41% to 47% on the stall run, where held cycles repeated the last read.
2. The pipeline hold gate is open in every workload cycle and clocks 4,345 registers, 1,535 of them in the rotation CORDIC and
   1,439 in the combiner. Each costs about 2.6 uW in clock power (1.24 uW at its clock pin and 1.35 uW of tree buffers),
   although a new tone enters the tone path in only 31% of workload cycles and 25% of stall-run cycles.

The measures, with the saving expected from the breakdown and the line of the breakdown that gives each its reason, are
given in the next table in mW.

===  ====================================================  =========  =========  ==========================================
No.  Measure                                               Workload   Stall run  Basis
===  ====================================================  =========  =========  ==========================================
P1   A clock gate in front of each SRAM, enabled by its    18.9       20.2       Line "SRAMs, kit Liberty": 2.86 mW per
     access (``ce`` and not ``hold``)                                            macro times its share of cycles without
                                                                                 an access
P2   Stage-valid enables in the rotation CORDIC and the    5.1        4.1        Lines "Clock tree buffers" and "Registers"
     combiner: a stage's data registers load only when                           below the hold gate: 2,974 registers at
     the stage before holds a valid tone                                         2.6 uW each, open in 31% of cycles
                                                                                 instead of 100% (25% instead of 81% on
                                                                                 the stall run), less 0.19 mW for about
                                                                                 24 new gates
===  ====================================================  =========  =========  ==========================================

Together they are expected to save about 24 mW on the workload, to about 43.5 mW. P1 rests on the kit's SRAM views, which
charge the full access energy on every clock edge. A compiled SRAM draws much less in a cycle without ``ce``, so against such
a macro P1 would save less. P2 alone leaves only about 0.1 mW of margin to the goal, which is less than the error of the fit,
so the goal needs P1. Neither measure changes what is seen at the ports or in the ring registers.

P1 also drops the wrappers' repeat of the last read in a held cycle, since a closed gate keeps the read data as well (section
5.4 of the specification). On the stall run the macros were clocked in every held cycle for that repeat, 18.7% of cycles,
which is 4.8 mW of P1's saving there. The gate is the kit's ICG in ``rtl/clock_gate.sv``, so the project's own RTL
simulations read the kit's model of that cell. In the clock tree stage it takes the place of the buffer that each SRAM had of
its own (section 9.6).

P2 qualifies each data register of the two units with the valid bit of the stage that feeds it, and with the hold as before.
The valid bits keep the hold alone as their enable. In the CORDIC the angle path runs one stage ahead of the x/y path, so the
direction registers of pair p load on the valid of angle step 2p-1. Synthesis gives each new enable a gate of its own, which
leaves the hold gate with about 1,400 registers. The block's tightest setup paths run between neighbouring stages of these
two units, and both ends now sit behind different gates. They lose part of the common clock path (6 to 10 ps of pessimism
removal) and gain the skew between the two gates' subtrees, so P2 is judged on a clock tree trial before it is taken.

Measures that the breakdown does not support are not taken. The hold buffers draw 0.12 mW, the clock gates 0.13 mW, and the
registers on the free clock 0.12 mW. The clock tree itself is kept, because its insertion delay and skew are set by the
limits, and power recovery on positive slack is not tried, because setup and hold at the corners have little margin.

Both measures were judged after the clock tree, with placement parasitics, on the activity of the workload and of the stall
run (in mW; records ``r17_closing.rst`` and ``r18_p2_trial.rst``).

=================================  ==========  =========  ====================================================
Clock tree database                Workload    Stall run  Note
=================================  ==========  =========  ====================================================
Release 1.0 (r13), estimate        67.67       n/a        Sign-off 67.53 on its final database
r17, P1                            48.30       42.78      SRAMs' kit power 27.05 to 8.01 on the workload
r18, P1 and P2                     42.74       38.27      Register arrivals spread over 102.7 ps, 885 to 2,787
                                                          hold buffers at the tree
=================================  ==========  =========  ====================================================

Against release 1.0's estimate P1 saves 19.4 mW on the workload, and the stall run reads 20.9 mW below release 1.1's sign-off
figure of 63.67 mW. Both are as expected, and P1 is taken. P2 saves a further 5.6 mW
and 4.5 mW, also as expected, but its 24 gates are balanced only coarsely by the tree builder: the register clock arrivals
spread over 102.7 ps against 59.2 ps with P1 alone and the 80 ps skew cap of the specification. P2 is therefore not taken
into release 1.2. The figures of the routed and signed-off database are in section 9.14.

9.14 Results of release 1.2
---------------------------

Release 1.2 was closed by run r17 (``r17_closing.rst``) with P1 alone. Its sign-off run reads 48.05 mW on the workload, 14.5
mW inside the goal of 62.5 mW, and its flow needed no change beyond the SRAM gates' handling in the clock tree stage (section
9.6). The table compares release 1.1 (sign-off runs r14 and r15, breakdown r16) with release 1.2 (r17, and the command's
power check on r17's database with ``-D 'power_workload=test=stalls,seed=1'``). Power is in mW at TT, split by
``scripts/power_breakdown.py``.

=========================================  ==============  ==============
Figure                                     1.1             1.2
=========================================  ==============  ==============
Workload power                             67.54           48.05
- internal, switching, leakage             42.89, 23.34,   23.61, 23.13,
                                           1.31            1.31
- clock tree buffers                       9.13            8.76
- clock gates                              0.13            0.16
- registers (of it at the clock pins)      8.84 (6.79)     8.79 (6.79)
- combinational logic                      6.28            6.13
- hold buffers                             0.12            0.14
- SRAMs, kit Liberty                       27.05           8.07
- SRAMs, specification                     16.00           16.00
Stall-run power                            63.67           42.56
- internal, switching, leakage             not recorded    19.37, 21.88,
                                                           1.31
- clock tree buffers                       7.66            7.31
- clock gates                              0.12            0.14
- registers                                7.32            7.20
- combinational logic                      5.43            5.02
- hold buffers                             0.10            0.12
- SRAMs, kit Liberty                       27.06           6.78
- SRAMs, specification                     16.00           16.00
Setup WNS, SS                              +16.3 ps        +23.5 ps
Hold WNS, FF                               +0.56 ps        +0.89 ps
Standard cells (taps and fill aside)       66,425          65,416
Cell area                                  9,448.1 um²     9,350.5 um²
Hold buffers                               4,421           4,670
Clock gates                                88              88 (79 inferred,
                                                           9 SRAM gates)
Insertion delay, SS                        288.7 ps        299.5 ps
Skew, SS (all sinks)                       54.3 ps         63.0 ps
Static drop, VDD                           2.11%           1.02%
=========================================  ==============  ==============

The stall run's split by kind was not written down for release 1.1 in r16, and release 1.1's database is not on the machine
that built 1.2, so that cell stays empty. Nearly all of the saving is in the SRAMs' kit power, as planned: 19.0 mW on the
workload and 20.3 mW on the stall run. The rest of the block moved by less than 0.5 mW in each group. The SRAMs, now clocked
through their gates, are the latest sinks of the tree, which raised the insertion delay by 10.8 ps and the skew by 8.7 ps;
over the flops alone the skew is 54.7 ps, as before.

9.15 Spare cells
----------------

From release 1.3 the base carries spare cells, so that a late change on it can be made in metal alone and keep its base
layers. The 1.3 base is a new implementation of the same RTL as release 1.2, with the spares added to the flow. It is signed
off in full on its own (``make signoff``), with the equivalence and testbench checks that tie it to the RTL, before any
metal-only change starts from its final database. Release 1.2's database has no spares and cannot take such a change. ``flow/spares.tcl`` places them after global placement (``POST_GLOBAL_PLACE_TCL``, after the scan chains
are stitched) and before the placement is legalized, so that the detailed placer finds each spare a legal site next to the
logic it is meant for.

Late changes in this block are most likely in the register ring and its read path (a new status bit, a register field, an
identifier), in format control, in the packet counters and in the output stream. Those four places get a group each, placed
at the mean place of the registers that the query finds there. A further 16 groups stand on a 4 x 4 grid over the core, one
at the centre of each cell of the grid, for changes in the datapath. A point that falls on a macro or its halo moves to the
nearest standard cell. The query, the anchor and the clock of each group are listed below.

==========  ===========================================================  ==========  =============================
Group       Registers at the anchor                                      Clock       Content
==========  ===========================================================  ==========  =============================
ring        ``u_ring_node.u_ring_regs.status_copy*``,                    clk_ring    two standard sets and the
            ``u_ring_node.u_ring_frame.read_value*``                                 decode set
counters    ``status[*]``, ``u_ring_node.status_snapshot*``              clk_core    one standard set
format      ``u_format_ctrl.*``                                          clk_core    one standard set
output      ``u_out_stream.*``, ``mac_tdata*``                           clk_core    one standard set
grid00 to   none (grid point at column x and row y of the core, counted  clk_core    one standard set each
grid33      from the south-west)
==========  ===========================================================  ==========  =============================

A standard set holds 26 cells, chosen so that a small change (a gate in a path, an inverted term, a mux, a parity bit, a
register) needs no cell from another group. The decode set serves compares of whole 16-bit registers on the read path. The
flops give only QN, so a compare with all ones is an OR of inverted bits and a compare with all zeros an AND. Twenty OR4 or
AND4 gates compare four registers, and four more join the results or decode an address.

================  =============  ==========  ===========
Cell              Standard set   Decode set  Block total
================  =============  ==========  ===========
INVx2             4                          84
BUFx2             2                          42
NAND2x1           3                          63
NOR2x1            3                          63
NAND3x1           2                          42
NOR3x1            2                          42
AOI21x1           2                          42
OAI21x1           2                          42
AOI22x1           1                          21
OAI22x1           1                          21
XOR2x1            1                          21
XNOR2x1           1                          21
SDFHx1            2                          42
OR4x1                            24          24
AND4x1                           24          24
TIELOx1           5 (ring 26)                121
Total                                        715
================  =============  ==========  ===========

The 21 standard sets and the decode set give 594 spare cells, 0.91% of the 65,416 standard cells of release 1.2 (taps and
fill aside), and 715 cells (1.09%) with their tie cells. They cover 81.2 um² of cell area, 0.39% of the core, which moves the
starting utilization of the floorplan by nothing and the final one by about 0.4 points. Every cell is of the LVT flavour of
the logic, since a spare may end up on a clk_core path. The cells of a group are set out in a block of eight columns next to
the anchor, and the legalizer moves them at most a few micrometres.

Every input of a spare is tied low by a TIELOx1 of its group, which drives at most 12 inputs, so that a change frees a tie net
by moving its pins one at a time and the tie nets stay short. The gates, the tie cells and the tie nets are ``dont_touch``, so
that no repair resizes, buffers or removes them. The spare flops are not ``dont_touch``, because the tree builder must be able
to connect their clock pins (ODB-0370). Their clock pin is on the root clock net of the group's domain, so the tree builder
balances them as sinks like every other register and a change can use them without touching the tree. Their data, scan
input and scan enable are tied low. They are not stitched into the scan chains, which are built before the spares exist, so
a flop that a change uses is outside the chains unless the change also rewires a chain neighbour. Every spare is named
``spare_GROUP_KIND_N``, its tie cells ``spare_GROUP_tie_N`` and their nets ``spare_GROUP_low_N``, so a query on ``spare_*``
finds them. A tie net must not take its cell's name, because Yosys then refuses the final netlist (run r20).
Spare gates have no output net, and their inputs are constant, so they do not toggle. The spare flops load the clock tree
with 42 clock pins, against about 8,300 registers.

The numbers are derived in ``flow/spares.tcl`` from the group contents, and the run record of the base gives the counts that
the placed base holds.

9.16 Metal-only ECO
-------------------

A metal-only ECO rewires spare cells and tie nets on the base's final database. No cell is added, removed, moved or resized,
the filler cells stay, and only the nets whose connections change are routed again. Every other net keeps its wires, and the
layers that the ECO does not need are held whole. ``eco/NAME_rewire.tcl`` makes the connections with odb alone, and
``flow/metal_eco.mk`` runs it on a copy of ``build/ersu_rx/results/6_final.odb`` (``make metal-eco ECO_NAME=NAME``), routes
the changed nets and finishes the database in ``build/ersu_rx_NAME``. Release 1.3 is the last release made on this path
(ECO 2, run r25). Release 1.4 takes ECO 2's change into the RTL and removes its edit script and patches from ``eco/``, and
the path stays in the flow for the next change on either grade's base.

ECO 2 (interface section 7, release 1.3) is planned on the ring group. The read value register of the ring frame captures the
read data at the address beat through a clock gate, so its data inputs are sampled only while ``read_address`` holds the
frame's address. The change goes into three of those inputs. The ring's hold uncertainty is 300 ps, and the base meets it with
hold buffers: a chain of a few right after the QN pin of each ``read_address`` and ``status_copy`` flop, and a chain of about
three ahead of each read value input. The new gates take the status copy from the end of the first chains and drive the
head of the second, so that each new path passes through as many hold buffers as the paths of the base. A metal-only change
cannot add hold buffers, so this is the only way to keep the margin. The address is taken one hold buffer before the end of
its chain, because the last net of each address chain also drives the frame's decode logic through a weak hold buffer, and
one more load there put 45 pins over the slew limit on the trial r21 (406.8 ps at worst, at SS). On that trial the hold slack
into the three read value inputs was at least 157 ps at FF, which leaves room for the buffer that the address path loses.
The second trial with the earlier taps kept 133.46 ps and put no pin of the change over the slew limit. The spare cells used are listed below, all of the ring
group (``spare_ring_*``).

===================  ======  ============================================================================
Cells                Count   Function
===================  ======  ============================================================================
or4x1_0 to 15        16      OR of four QN outputs of the status copy, low when the nibble is all ones
or4x1_16 to 19       4       OR of a counter's four nibbles, low when the counter reads 0xFFFF
and4x1_0             1       low while any counter reads 0xFFFF
and4x1_1, and4x1_2   2       address bits 7:4 and 3:1 all zero (from QN)
invx2_0              1       address bit 0
nand3x1_0, _1        2       low at address 0x00 (ID) and 0x01 (CTRL)
nand2x1_0, invx2_1   2       read data bit 0 forced low at ID
invx2_2, nand2x1_1   2       read data bit 1 forced high at ID
invx2_3, oai21x1_0   2       read data bit 15 high at CTRL while a counter is full
===================  ======  ============================================================================

The nets that change are the 64 nets that carry the counters' copy (``status_copy[60]`` to ``[123]``, taken at the end of
their hold chains) and the eight that carry ``read_address``, which each gain a spare input, the three read data nets that move
from the head of a hold chain to a spare input, 32 new nets (``eco2_*``) between the spares and into the hold chains, and the
ring group's tie nets that lose pins. On the trial of run r21, on the routed database of run r20, that made 118 nets, of which
111 have two or more pins and are routed. The count that the edit prints on the final database caps ``nets_rerouted`` in
``signoff/ersu_rx_eco2_frozen.toml``.

Every changed net loses its wires and is routed again. Signals are routed up to M7, and some of the nets that gain a load run
there in the base (12 of the 118 changed nets on the routed database of run r20), so the ECO may change M1 to M7 and the vias
V1 to V6, and the changed nets are routed on M2 to M7. M1 is among them because the cells' pins are on M1 and every new
connection lands on a pin through a V1 via and its M1 enclosure. M8 and M9, which carry only the power grid, and the vias V7
and V8 are held.

The detailed router moves the wires of neighbouring nets and the clock trunks even when they are marked FIXED or
``dont_touch``, so the changed nets are routed in a scratch session of their own (``flow/metal_eco_route.tcl``). It reads the
edited database as DEF, turns every other net into a special net whose wires, vias and patches become special shapes, and
routes the changed nets alone, global and detailed, on M2 to M7. The router must finish without a violation, and a changed
net with an antenna violation stops the ECO, since no diode can be added. ``flow/metal_eco_splice.py`` puts the routed
entries of the changed nets into the edited DEF, which is read back as the routed database. The held boxes take the shape type
STRIPE. The detailed router reads a special box of type NONE as a path extended by half its width at both ends, so in the
first ECO 2 route (r23) it saw every held line end 9 nm longer than drawn. Corners of a changed net and a held net that
were less than 20 nm apart then looked to it like a parallel run at legal spacing, and the sign-off run found 41 such
corner pairs on M2 and M3 (LEF58_CORNERSPACING) where the route had ended clean. With any other type the router reads the
box as drawn and checks the corner spacing against it. Every cell, place, connection
and port is compared with the edited database on the way, and ``dont_touch``, the placement status and the supply rules
that DEF does not carry are taken over from it. The flow's own final stages then write the final database, netlist, DEF and
GDS as for the base. The sign-off run's frozen check judges the result against the base.

The trial r21 ran ECO 2's edit on the routed and filled database of run r20 in a scratch folder. The 111 nets routed in 784 s
on four threads, with 914, 225, 21, 2 and 2 violations after the router's first five passes and none after the sixth, and no
antenna violation. The frozen check of ECO 2's table on the result found no change in the base layers, placement, clock tree,
ports, pins, pin order, outline, M8, M9, V7 and V8, no cell added, removed, moved or resized, and 118 nets routed again,
which are exactly the changed nets. Its equivalence check against the synthesis of the patched RTL passed for every output,
register and macro input (``runs/r21_metal_eco_trial.rst``).

On the 1.3 base of run r22, ECO 2's first route (r23) ended clean but its sign-off run found the 41 corner pairs described
above; the trial r21 had not run the routing and DRC checks. With the held boxes read as drawn, the 111 nets routed in 452 s
on ten threads, with 907, 172, 131, 17, 9, 9 and 0 violations after the router's passes, and ``make eco2-signoff`` gave
``SIGNOFF PASS`` with 118 nets routed again, no cell changed, and timing, power and drop equal to the base's
(``runs/r23_eco2.rst``).

The release run r25, one fresh clone of the closing commit on a machine with no earlier build, repeated both: the base's
router passes and sign-off figures equal r22's, ECO 2's route took 216 s with the same violation counts as r23 and routed
the same 111 nets, and both sign-off runs and both release runs gave ``SIGNOFF PASS`` with the record checks passing
(``runs/release_1_3.rst``).

9.17 The 1.2 GHz grade
----------------------

From release 1.4 the block is built in two speed grades from the same RTL, scripts, outline and pins, so that the top level
can place either grade in the same slot. The level ``ersu_rx`` runs clk_core at 941 ps (1.0625 GHz). The level
``ersu_rx_1g2`` runs it at 833 ps (1.2 GHz) in the functional mode and keeps every other target of the specification: the
uncertainties, the 5% derates, the corners, clk_ring and the scan shift clock, the port budgets in absolute time, the clock
tree limits, the SLVT cap, the pilot loop and throughput in cycles, the layers, the drop limit and the outline. The grade's
settings are in ``flow/ersu_rx_1g2.mk``, read at the end of ``flow/config.mk``, and its constraints in
``constraints/ersu_rx_1g2.sdc`` and its two mode files, which set the period and read ``constraints/ersu_rx.sdc``. Each level
is built into ``build/LEVEL`` and signed off by ``signoff/LEVEL.toml``.

This section is the grade's plan. It was written from the paths of the 1.3 base's final database (run r25), timed at 833 ps
with the sign-off parasitics at SS (analysis r26).

9.17.1 Budget at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~

The budget of a register-to-register path at SS is derived below from the worst path of the 1.3 base (analysis r26), an
SDFHx1 LVT flop at each end. The delays are the timer's, with the 5% derates applied to the data path and to the clock paths
below their common point.

====================================================  ==========  ==========
Item                                                  941 ps      833 ps
====================================================  ==========  ==========
Period                                                941.0       833.0
Setup uncertainty                                     -28.0       -28.0
Library setup time, SDFHx1 LVT                        -21.8       -21.8
Clock pessimism removed                               +10.6       +10.6
Capturing clock earlier than the launching clock      -41.2       -41.2
Clock to output, SDFHx1 LVT (QN), derated             -76.3       -76.3
Left for logic and wires on this path                 784.3       676.3
Logic and wires of the path in the 1.3 base           766.2       766.2
Slack                                                 +18.1       -89.9
====================================================  ==========  ==========

At zero skew the same path would have 717.5 ps for its logic and wires at 833 ps.

9.17.2 Paths of the 1.3 base that miss 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 833 ps the 1.3 base misses setup at 1,301 endpoints, with a total negative slack of 53.5 ns. They are listed below by
unit, with the worst path of each.

==========================  =========  =======  =============================================================
Unit                        Endpoints  Worst    Worst path
==========================  =========  =======  =============================================================
Viterbi ACS array           628        -89.9    ``metric_one`` to ``pending`` of an ACS unit, 18 gates
Pilot tracking              170        -85.7    Vectoring CORDIC stage, and the loop filter's sums and errors
Channel memory write        104        -84.4    ``u_chan_est.measured_q`` to the data input of ``chan_ram``
Combiner                    305        -84.3    Narrowed antenna samples to the conjugate products
Rotator                     91         -75.0    Rotation CORDIC pair stage, and the phase ramp's products
Clock gates                 1          -37.0    ``chan_ram.hold`` to the enable of a clock gate
Tone input                  1          -10.2    ``fft_first`` port to ``u_tone_in.port_info``
Soft-bit memory address     1          -0.6     ``chan_ram.hold`` to the address of ``soft_ram_e1``
==========================  =========  =======  =============================================================

The ACS array's ``delta_sum`` to ``pending`` paths (19 gates, +34.6 ps at 941 ps in release 1.2) are among the 628. Every
one of these paths is a single cycle by the specification: the ACS update is one cycle by construction, and the pilot
tracking loop has its cycle count fixed by the 22-cycle limit, so none can take a second cycle or a multicycle exception.
At the ports, the worst input path at 833 ps is ``fft_first`` (-10.2 ps), ``mac_tready`` keeps 42.6 ps, the FFT port's
outputs 52.1 ps and the MAC outputs 16.7 ps (``mac_tvalid``).

9.17.3 Threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.3 base is 71.8% RVT, 18.5% LVT and 9.7% SLVT by cell count (66,013 cells, sign-off run r25), because synthesis maps
most gates to RVT and the repair steps swap only what the 941 ps period needs. Of the worst ACS path's 18 gates and one
repair buffer, 15 are RVT. At SS the kit's SLVT gates of the path's kinds are 35% to 40% faster than their RVT twins at the
same slew and load (an XNOR2x2 takes 52 to 62 ps in RVT and 31 to 37 ps in SLVT, an OA21x2 37 to 48 ps against 24 to 29 ps),
which takes the path's 766 ps to about 480 ps, inside the 676 ps of section 9.17.1.

On the 1.3 base at 833 ps, 15,723 cells have negative slack on an output: 10,004 RVT, 2,096 LVT and 3,623 SLVT. If every
one of the 12,100 RVT and LVT cells moved to SLVT, SLVT would be 28.0% of the cells, under the specification's 32%. Repair
swaps only what a path needs and often a faster LVT cell serves, so the plan expects 20% to 25%, which keeps 7 points in hand.
The flip-flops and clock buffers keep their Vt, since the tree and the hold margin were set with them.

9.17.4 Synthesis target
~~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps at the grade's period, 833 ps (``ABC_CLOCK_PERIOD_IN_PS``). ABC's model has no wires, and the 941 ps mapping
already places every path of the block under 833 ps by that model, so the target was not expected to change the netlist, and
in the first trial (r27) it changed no cell. Closure was planned on the repair steps after placement, after the tree and after
global routing, which swap Vt and size cells with placement and routing parasitics.

That trial closed every unit to within a few ps by Vt but the pilot angle CORDIC, whose pair of micro-rotations the flow's
speed script maps in about 25 gate levels, SLVT from end to end and 28.4 ps short at placement. The grade therefore maps with
``flow/abc_depth.script``, one round of rewriting and balancing and a delay-oriented mapping with structural choices, without
ABC's area recovery (run r28). At synthesis it gives the CORDIC 233 ps and the ACS array 237 ps of slack where the speed script
gives -12 ps and +42 ps, and its cells take 53.53% of the core at the floorplan, inside the outline's 54% +/- 0.5 but 0.03
points from its lower end. The 1.0625 GHz grade keeps the speed script.

9.17.5 Hold, clock tree, power and drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The expected figures of the grade are given below against the 1.3 base.

=====================  ======================  ================================================================
Figure                 1.3 base (r25)          Grade, expected
=====================  ======================  ================================================================
Hold at FF             +0.98 ps                At least 0 ps with the same 10 ps repair margin. Most swapped cells
                                               lie on long paths. The SRAM inputs are the exception: their paths
                                               miss setup and pass through the hold chains that give the macros
                                               their 50 ps of hold, so a swap there costs hold at FF
Hold buffers           4,670 in release 1.2    About the same, with some more at the SRAM inputs
Insertion delay, skew  297.6 ps, 62.3 ps       The same tree and sinks, so within about 10 ps of the base
Power at TT            48.44 mW                About 54 mW. Dynamic power without the specification's SRAM power
                                               (31.1 mW) scales with the clock to 35.2 mW, the 16 mW of SRAM power
                                               and 1.3 mW of leakage stay, and SLVT adds about 1 mW of leakage.
                                               Goal 62.5 mW
Static drop            1.02% (VDD)             About 1.1%, with the current
=====================  ======================  ================================================================

The scan shift clock, clk_ring and the port budgets in absolute time do not change. At the FFT inputs, 330 ps of the 833 ps
lie outside, against 330 of 941, so the input paths lose 108 ps; only ``fft_first`` misses on the 1.3 base.

9.17.6 Floorplan
~~~~~~~~~~~~~~~~

The die, core, macro places, pin places and layers, the M8 and M9 straps and the spare cells are those of the 1.0625 GHz
grade, so that the grade's LEF has the same size, pins and pin shapes. No macro moves, because the paths that miss are inside
the logic between the macros and the memory paths miss by the same amount as the logic.

9.18 Results of release 1.4
---------------------------

Release 1.4 builds both grades from the RTL with ECO 2's change. The 1.0625 GHz grade (run r29, ``runs/r29_1_4_base.rst``) uses
the flow of release 1.3 unchanged and closes as the 1.3 base did. The 1.2 GHz grade (run r30, ``runs/r30_1g2_closing.rst``)
closed in its first full run after two changes from the plan, both found before detailed routing: ABC's depth script without
area recovery (section 9.17.4, run r28) and a setup repair margin of 20 ps (review finding G3). The figures that differ most
between the grades are listed below.

===============================  ===================  ===================
Figure                           ersu_rx (r29)        ersu_rx_1g2 (r30)
===============================  ===================  ===================
Setup at SS, worst path          +17.3 ps, ACS array  +38.3 ps, pilot
                                                      tracking
Hold at FF                       +3.47 ps             +1.85 ps
SLVT share                       9.7%                 14.2%
Cells after synthesis, placed    60,116, 66,342       55,838, 61,656
Utilization, floorplan and end   53.97%, 61.29%       53.53%, 59.87%
Insertion delay, skew (SS)       303.1 ps, 66.8 ps    306.1 ps, 72.9 ps
Power, workload at TT            48.24 mW             51.60 mW
Static drop, worst rail          1.22%                1.07% (VDD)
===============================  ===================  ===================

The plan's SLVT estimate of 20% to 25% (section 9.17.3) was made for the speed script's netlist. With the depth script the
synthesized netlist already meets 833 ps by ABC's model, and repair moved few cells (1,002 Vt swaps in r27's repair after
placement alone, against 35 in the three repair steps of r30), so SLVT is 14.2%, mostly the cells that synthesis chose. The skew of the grade's tree is 6.1 ps
above that of ``ersu_rx`` with the same tree settings and leaves 7.1 ps to the limit, the smallest margin of the grade's
figures together with the starting utilization (section 9.17.4).

The release run r31 (``runs/release_1_4.rst``) built both grades at once from one fresh clone of commit a4a5d53 with
``make signoff`` and signed them off with ``signoff run --release``: ``SIGNOFF PASS`` for both, with every figure of the
table above, the router's pass counts and the routed pictures equal to those of r29 and r30.

9.19 The compact derivative
---------------------------

From release 1.5 the block is also built as ``ersu_rx_compact``, a derivative for the lower-cost station part, which places
the block in a slot of at most 90% of the area of ``ersu_rx`` at the same 1.6:1 and with the same edges. The derivative is
built from the RTL, scripts, constraints, clock period, pins, macros and layers of ``ersu_rx`` and keeps every target of the
specification except the outline: its die is a rectangle of 1.6:1 with an area of 19,480 to 19,680 um². Its settings are in
``flow/ersu_rx_compact.mk``, read at the end of ``flow/config.mk``, each with its reason. It reads the constraints of
``ersu_rx`` (``ERSU_CONSTRAINTS``), is built into ``build/ersu_rx_compact`` and is signed off by
``signoff/ersu_rx_compact.toml``, whose limits differ from those of ``ersu_rx`` only in the die area.

This section is the derivative's plan. It was written from ``ersu_rx`` of release 1.4 (run r29, whose database the release
run r31 rebuilt byte for byte) before the derivative's first run.

9.19.1 Area and outline
~~~~~~~~~~~~~~~~~~~~~~~

The die height is a whole number of 0.27 um rows, n, and at 1.6:1 the width is then exactly 8n sites of 0.054 um, so the
die area is 0.11664 n² um². Only n = 409 (19,511 um²) and n = 410 (19,607 um²) fall inside the specification's range. The
plan takes 410 rows, nearer the middle of the range, and keeps the core inset of seven rows on every side. The areas are
compared with ``ersu_rx`` below. Cell areas are those of the project's utilization check, with fillers and decaps left out.

=========================================  ==================================  ==================================
Quantity                                   ersu_rx (r29)                       ersu_rx_compact, planned
=========================================  ==================================  ==================================
Die                                        187.056 x 116.910 um, 433 rows,     177.120 x 110.700 um, 410 rows,
                                           21,869 um²                          19,607 um²
Core                                       3,394 sites x 419 rows, 183.276 x   3,210 sites x 396 rows, 173.340 x
                                           113.130 um, 20,734 um²              106.920 um, 18,533 um²
Cells after synthesis (60,116)             7,991 um²                           7,991 um²
Macros                                     3,200 um²                           3,200 um²
Utilization at the floorplan               53.97%                              60.38%, checked at 60.4% +/- 0.5
Halos (2 um, without rows)                 924 um²                             934 um²
Soft blockages in front of macro pins      1,065 um² (5 um strips)             554 um² (2 um strips)
Rows left to global placement              15,545 um²                          13,845 um²
Movable cells over those rows              57.9%, density target 0.62          65.0%, density target 0.69
Cells at the end                           9,508 um² (66,342 cells)            About 9,500 um²
Utilization at the end                     61.29%                              About 68.6%
=========================================  ==================================  ==================================

From the floorplan to the end, r29 added 662 um² of scan flops, 434 um² of hold buffers (4,295), 336 um² of clock tree
(1,726 cells), 248 um² of repair buffers (2,953) and 81 um² of spare cells (715), while sizing took 249 um² from the logic.
None of these depends much on the outline, so the plan expects the same cells at the end. The density target of global
placement keeps the 4 points above the movable cells' density that ``ersu_rx`` has.

9.19.2 Macros
~~~~~~~~~~~~~

The data flow is that of ``ersu_rx``, so the macros keep their edges, orientations and order, and the floorplan script
places them by the same queries in the smaller core. The places are given below in die coordinates.

=====================  ==========================  ==========================  ===============================================
Instance               ersu_rx                     ersu_rx_compact             Reason
=====================  ==========================  ==========================  ===============================================
chan_ram               x 1.890, y 16.416 to        x 1.890, y 13.344 to        West edge, centred. 11.45 um stay free above and
                       100.416                     97.344                      below it (9.45 um of rows), against 14.5 um
tb_ram0, 1, 2          x 168.446, y 21.984 to      x 158.510, y 18.912 to      East edge, a centred stack at the same 25.632 um
                       94.848                      91.776                      pitch, 17.0 um free above and below
soft_ram_e0, _e1,      columns at x 89.586 and     columns at x 81.594 and     North edge, centred at 60% of the core width,
_o0, _o1               121.554                     113.562                     each column on a VDD strap, 13.3 um of rows
                                                                               between the halos
dcm_ram                x 68.850                    x 60.858                    North edge, west of the soft-bit group with the
                                                                               halos touching
=====================  ==========================  ==========================  ===============================================

The channel memory stays centred on the west edge although the smaller core leaves only about 23 um of height beside it,
against 29 um. Moved to one corner it would leave one pocket of 21 um, but the FFT bus and clk_core, which enter in front of
it, would move 11 um off the middle of the edge, the clock trunk to the die centre would grow, and the input registers
would sit at one end of the combiner. In r29 the two pockets of 12.5 um of rows hold the tone input's registers and the
channel estimator's write logic next to the memory's pins, and 9.45 um still hold them.

Every macro's y is a multiple of the 0.048 um M4 pitch, so its M4 pins lie on tracks. The gaps between the traceback banks
(4.032 um) and between the DCM memory and the soft-bit group lie inside the halos and carry only routing. The narrowest
channels with rows are the west pockets (9.45 um) and the north-east pocket between the soft-bit group's halo and the
traceback stack's strip (26.3 um wide, against 28.3 um in ``ersu_rx``).

One change from the floorplan of ``ersu_rx`` is made for the smaller core. The soft blockages in front of the macro pins are
2 um deep instead of 5 (``ERSU_PIN_STRIP``). They keep the placer's logic out of the rows in front of the pins, for the hold
buffers of the SRAM inputs, but at the end of r29 they held only 2% to 8% of their area in cells (101 hold buffers in front
of chan_ram and the traceback banks, 85 of them at chan_ram). A 2 um strip still holds them at about 20%, and the 511 um² it
returns to the placer lower the movable cells' density by 2.5 points.

9.19.3 Pins
~~~~~~~~~~~

The pins keep the names, directions, layers, widths, edges and order of ``ersu_rx`` (section 9.4), and their places follow
the macros, so the LEF comparison of the views checks the derivative in that respect, and its own size and pin positions
are given in the integration notes. The pitch on each edge is compared with the layer's rules below.

=====  =======================  =====  ==================================  ==========  ===============================
Edge   Ports                    Count  Span in the derivative              Pitch       Layer's rule
=====  =======================  =====  ==================================  ==========  ===============================
West   fft_*, clk_core,         115    y 14.344 to 96.344 (82 um)          0.71 um     M6: 0.064 um pitch, 0.032 um
       rst_core_n                                                                      wide, so 11 tracks a pin
East   mac_*                    11     y 46.544 to 64.144 (17.6 um)        1.6 um      M6, 25 tracks a pin
South  ring, test control,      24     x 77.21 to 101.80 at the middle     1.03 um     M5: 0.048 um pitch, 0.024 um
       scan chain 0                    of the edge                                     wide, 21 tracks a pin
South  scan chains 1 to 15      30     The middle 1.89 um of each of 15    0.95 um     M7: 0.064 um pitch, 0.032 um
                                       strips of 11.556 um (12.218 um)                 wide, 14 tracks a pin
=====  =======================  =====  ==================================  ==========  ===============================

On the south edge the ring pins and the scan chains' pins interleave. Their spans (24 um for the ring block, 2 um for
each chain's pair) shrink with the core width, by 173.340 / 183.276 (``ERSU_SOUTH_PIN_SCALE``), so that every pin keeps its
place in the order of ``ersu_rx``. The plan first kept the spans of ``ersu_rx``, and in r32 two chains' pairs then changed
places with ring pins (section 9.20).

The FFT pins lie on M6 at the die edge in front of chan_ram, which obstructs M1 to M4, and their wires cross the memory on
M6 to the first rows 22.6 um from the edge (1.89 um of inset, 16.72 um of memory, 2 um of halo and 2 um of strip), against
25.6 um in ``ersu_rx``. In r29 the worst FFT input keeps 145.4 ps of setup (``fft_first`` to a clock gate's enable) and the
worst MAC input 114.6 ps, so 3 um less wire changes nothing that matters. The MAC pins face the middle traceback bank as
before, and its 2 um strip brings the output registers 3 um closer to them.

9.19.4 Power grid
~~~~~~~~~~~~~~~~~

The grid is that of section 9.5: rails on M1 and M2, M8 straps of 1.62 um at 11.88 um per net from 8.5 rows above the core's
south edge, and M9 straps of 1.6 um at 8 um per net with VSS centred 3 um and VDD 7 um from the core's west edge. In the
smaller core this gives 22 VSS and 21 VDD straps on M9 (23 and 23 in ``ersu_rx``) and 9 of each net on M8 (10 VSS and 9
VDD). The soft-bit columns stay centred on VDD straps, so their stacks and stripes are unchanged.

In r29 the worst drop was 8.56 mV (1.22%) on VSS, under the two BUFx16f cells of the clock port (``clkbuf_port_clk_core``
and ``clkbuf_0_clk_core``) at (21.33, 58.05) um, beside the VSS strap at x 20.89 um. It is a point load of the clock net,
and the cells and the strap keep their x in the derivative, so about 8.6 mV (1.22%) is expected there again. Elsewhere the
logic's worst drop was 4.8 mV. The logic draws the same current from 13.3% fewer rows (14,399 against 16,610 um²), so it is
expected at about 5.5 mV (0.8%). The soft-bit banks keep their stacks and their 7.1 mV (1.02%). Each traceback bank loses a
third of its VDD stacks (56 against 84), because the nearest VDD strap now lies 2.0 um from the bank's middle instead of
0.08 um, and its drop is expected to rise from 1.9 mV to about 2.6 mV on VDD and to stay about 3 mV on VSS (0.4%). Every
figure is under the limit of 3% (21 mV), and ``scripts/ir_groups.py`` gives each memory's figure.

9.19.5 Routing
~~~~~~~~~~~~~~

The global route of r29 used the layers as below (``flow/congestion_map.py`` on its global-route database). The wire demand
of the derivative is about that of ``ersu_rx``, with the long nets about 5% shorter, in 10.6% less area, so each layer's
share is expected to rise by about 6%.

=====  ==========  ============  ===================
Layer  Direction   r29           Derivative,
                                 expected
=====  ==========  ============  ===================
M2     H           89.8%         About 95%
M3     V           74.0%         About 78%
M4     H           67.7%         About 72%
M5     V           38.5%         About 41%
M6     H           29.9%         About 32%
M7     V           27.4%         About 29%
=====  ==========  ============  ===================

By unit, in tiles of about 5 um, the horizontal usage is the higher one. The densest units of r29 and the derivative's
expected figures are given below.

==================  ======================  ======================  ==================================================
Unit                r29, H mean and p95     Expected                Note
==================  ======================  ======================  ==================================================
u_combiner          68%, 78%                About 72%, 83%          The largest unit, 17,600 cells
u_rotator           65%, 72%                About 69%, 77%
u_viterbi           64%, 72%                About 68%, 77%          The ACS array and the traceback logic
u_ring_node         81%, 88%                About 86%, 93%          The hot spot of r29, south of the ACS array,
                                                                    with gcells at 100%
==================  ======================  ======================  ==================================================

The global route of r29 had no overflow, and the plan expects none in the derivative, with gcells at or near 100% around
the register ring's node. The floorplan answers the density with the narrower pin strips, and placement keeps its
routability-driven passes with the density target above. No blockage or padding is planned ahead of the first trial. Its
congestion map decides whether the ring node's cells need padding.

9.19.6 Clock tree, hold, power and wire length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree settings are those of ``ersu_rx``. The expected figures are given below against r29.

=====================  ==========================  ===============================================================
Figure                 ersu_rx (r29)               ersu_rx_compact, expected
=====================  ==========================  ===============================================================
Insertion delay, skew  303.1 ps, 66.8 ps           About 300 ps and 67 ps. The trunk from the west pin to the die
                                                   centre is 88.6 um long instead of 93.5 um, which is worth about
                                                   1 ps
Hold at FF             +3.47 ps, 4,295 hold        At least 0 ps with the same 10 ps repair margin, and about the
                       buffers                     same buffers, since the SRAM inputs' 50 ps and the scan paths do
                                                   not depend on the outline
Setup at SS            +17.3 ps, ACS array         About the same. The worst paths lie inside the logic, where
                                                   shorter wires help and detours around congestion cost
Power, workload at TT  48.24 mW                    About 48.2 mW, with the same cells and wire length
Wire length            293,130 um                  About 293,000 um. Global placement gives 6% less wire, but the
                                                   hold buffers and the tree take it back: a global route of each
                                                   clock-tree database gives 395,023 um against 395,500 um
SLVT share             9.7%                        About 10%
=====================  ==========================  ===============================================================

9.19.7 Spare cells
~~~~~~~~~~~~~~~~~~

The 20 spare groups of section 9.15 keep their contents. The four groups at the register ring, the packet counters, the
format control and the output stream follow their registers. The other 16 lie on a 4 x 4 grid at the centres of the core's
sixteenths, 43.3 um by 26.7 um apart (45.8 um by 28.3 um in ``ersu_rx``), and a grid point over a macro or its halo moves to
the nearest standard cell, as before.

9.20 Results of the compact derivative
--------------------------------------

The derivative's first run (r32, ``runs/r32_compact_first.rst``) closed with the plan of section 9.19 unchanged. Global
placement, the tree and global routing ran without overflow, with the worst setup paths within 4 ps of those of ``ersu_rx``
at the same stage, and the detailed route ended with no violation after seven passes. On extracted wires two packet counter
paths in the register ring's hot spot missed setup by up to 11.3 ps, and one clk_ring net was over its slew limit. The ECO
stage mended them after two changes to its repair route (section 9.12): it removes every signal wire before the route, since
with untouched wires kept the router lost an untouched flop's pin access (DRT-1231), and it buffers a net that is still too
slow after its driver's swap. The grades find nothing to mend in that stage, and their databases through the clock tree are
byte for byte those of release 1.4. The figures are compared with the plan below.

===============================  ===================  ===================  ===================
Figure                           ersu_rx (r29)        Plan                 ersu_rx_compact
                                                                           (r32)
===============================  ===================  ===================  ===================
Utilization, floorplan and end   53.97%, 61.29%       60.38%, about 68.6%  60.38%, 68.55%
Setup at SS                      +17.3 ps             About the same       +15.7 ps
Hold at FF                       +3.47 ps             At least 0 ps        +2.45 ps
Insertion delay, skew (SS)       303.1 ps, 66.8 ps    About 300, 67 ps     297.4 ps, 68.0 ps
Power, workload at TT            48.24 mW             About 48.2 mW        48.16 mW
Static drop, worst rail          1.22%                About 1.22%          1.04%
Wire length                      293,130 um           About 293,000 um     291,443 um
SLVT share                       9.7%                 About 10%            9.6%
M2 share at global route         89.8%                About 95%            90.8%
===============================  ===================  ===================  ===================

The south edge broke the pin order of ``ersu_rx``. With the spans of ``ersu_rx`` in the narrower core, the pair of chain 7
lies across the start of the ring block and that of chain 9 across its end. Three pairs of neighbours changed places:
``scan_out[7]`` and ``clk_ring``, ``test_mode`` and ``scan_in[9]``, ``scan_in[0]`` and ``scan_out[9]``. ``make
views-compare`` found it (``south edge: pin order differs from position 13``), and the spans now shrink with the core width
(section 9.19.3). Run r36 built the derivative through the whole flow with that change, and its abstract passes the comparison
(section 9.21).

The drop is lower than planned because the tree's root buffer (``clkbuf_0_clk_core``) was placed near the die centre and
no longer beside the port buffer, which alone draws 6.29 mV (0.90%) on VSS. The worst point is now 7.29 mV (1.04%) beside
tb_ram2's clock gate at (155.2, 91.5) um. Every figure is inside the specification's limits, and the die of 19,607 um² is
inside its range for the derivative.

9.21 Rebuild from the mended receive path
-----------------------------------------

The receive path of release 1.5 mends the data pilots' pattern, the pre-FEC padding, the restart by ``fft_first``, the
configuration's idle count and format flags under a hold, and ``fft_ready`` after a drain (specification, sections 3.3,
4.2 and 7.5). The mends add 882 cells after synthesis, 8,092 um² of standard cells against 7,991 um², and every level was
built again with the settings of sections 9.18 to 9.20 (runs r34 to r36, ``runs/r34_mended_rtl.rst``). The grades stay
inside their utilization target at the floorplan (54.46% and 53.63% against 54% +/- 0.5). The derivative's die is fixed,
so its target follows the cells and rose from 60.4% to 60.9% (60.93% at the floorplan), and its density target of 0.69 now
stays about three points above the movable cells, as that of ``ersu_rx`` does. The main figures are listed below.

======================================  ====================  ====================  ====================
Figure                                  ersu_rx (r34)         ersu_rx_1g2 (r35)     ersu_rx_compact (r36)
======================================  ====================  ====================  ====================
Setup at SS                             +28.0 ps              +41.4 ps              +11.0 ps
Hold at FF                              +2.02 ps              +0.58 ps              +1.53 ps
Power, workload at TT                   48.62 mW              51.84 mW              48.36 mW
Static drop, worst rail                 1.03%                 1.11%                 1.03%
Utilization at the end                  61.52%                60.02%                68.72%
ECO stage                               nothing to mend       two hold swaps        one setup path, one
                                                                                    hold swap
======================================  ====================  ====================  ====================

The derivative's counter paths in the ring node's hot spot, which the ECO stage mended in r32, met timing this time, and
one combiner path (-8.2 ps on extracted wires) took their place. The ECO stage is the same for every level and stays part
of the flow. Hold at FF is thinner than in release 1.4 in every level, the least in ``ersu_rx_1g2`` on a ring input.

In ``ersu_rx`` the tree stage's hold repair put a hold-delay cell on the nets of ``fft_valid`` and ``mac_tready``, ahead of
their input buffers. It takes 139.7 and 125.5 ps of their setup at SS, which leaves 38.1 and 29.5 ps inside the block
(integration notes, section 17). At the final database the cell on ``fft_valid`` gives more hold than the path needs, and
no later stage takes it out.

The first attempt at the release run, r37 (``runs/r37_release_attempt.rst``), built the levels again from one fresh clone of
commit 9822f89. ``ersu_rx`` and ``ersu_rx_compact`` repeated every figure above and the router's counts after each pass.
``ersu_rx_1g2``'s fill step started beside its detailed route and failed; built again alone in the same clone, the grade
repeated its figures too.
