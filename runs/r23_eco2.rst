.. ============================================================================
.. r23_eco2.rst
.. Run r23: ECO 2 in metal only on the 1.3 base of run r22
.. ============================================================================

============================================
r23: ECO 2 in metal only on the 1.3 base
============================================

How the runs were made
----------------------

ECO 2 (interface document, section 7) starts from the final database of run r22, the 1.3 base that gives ``SIGNOFF
PASS``. Each make run below ran in the working checkout, on the sources of the commit named, into
``build/ersu_rx_eco2``. ``make eco2`` synthesizes the patched RTL for the equivalence check and runs the metal-only
ECO (physical design, section 9.16); ``make eco2-signoff`` adds ``signoff run signoff/ersu_rx_eco2.toml`` and the
project's checks of the ECO's final database.

First run: the router saw the held line ends too long
-----------------------------------------------------

``make eco2-signoff THREADS=8`` (the edit, route and final stages ran before in ``make eco2 THREADS=3``), on the
sources of commit b568803 and before it:

- The edit rewired 32 spare cells of the ring group and changed 118 nets, as on the trial r21; 86 of them lost their
  wires, and 32 are new. The register taps lie behind 464 hold buffers in all.
- The scratch session held 65,311 nets as special (1,163,999 shapes) and routed 111 nets in 810 s on three threads,
  with 916, 171, 144, 6, 2, 2 and 0 violations after its passes, and no antenna violation. The splice, the read-back
  and the flow's final stages wrote the database and the GDS.
- The sign-off run gave ``SIGNOFF FAIL ersu_rx_eco2 (not signed off): 27 passed; failed: routing, drc, record``.
  Frozen passed on all eleven items (base layers, placement, clock tree, ports, pins, pin order, outline, M8, M9, V7
  and V8 unchanged), the goals passed (cells added, removed, moved and resized 0, nets routed again 118, at most
  118; 48.44 mW), and equivalence with the synthesis of the patched RTL passed for 25 outputs, 8,240 registers and
  583 macro inputs. LVS, slack, electrical, clocks, power, IR drop, bench, gate simulation, coverage and mutants
  passed.
- The routing check found 41 corner-spacing violations (``Corner Spacing/M2``: 5, ``Corner Spacing/M3``: 36), each
  between a changed net and a held one, for example ``_010574_ and net7145 at 132.291 29.099 um`` on M3. The DRC
  deck marked the same places in its windows: 5 of M2.S.6 and 24 of M3.S.6 (minimum corner-to-corner spacing of
  20 nm). The record check failed because ``runs/signoff.csv`` had no row for ``ersu_rx_eco2``: the closing run
  must use ``SIGNOFF_ARGS=--record``.
- The project's checks of that database: ``scripts/check_final.sh`` passed every check and its self-test; the
  saturation bench of the patched copy passed on the ECO's netlist in 1,279 s; scan shift passed with the 42 unused
  spare flops outside the chains, and its self-test passed. The views step was stopped when the route script
  changed under it.

In the case above, net7145's held M3 wire ends at y = 29.106 um, and the new M3 wire of ``_010574_`` on the next
track ends at 29.098 um: 18 nm apart across and 8 nm along the tracks. The scratch session had made each held shape
a special box of shape type NONE, which the detailed router reads as a path extended by half its width at each end,
9 nm here. It saw the held wire reach 29.097 um, a parallel run at the legal 18 nm, and not a corner.

Trials in a scratch folder
--------------------------

Before that cause was found, three changes were tried on copies of the edited database in
``/var/cache/ersu/t14``; none of them is in the flow.

- A spacing table of 29 nm, then 27 nm, on M2 and M3 for parallel runs of at most 1 nm, in the scratch session only,
  so that the router would keep corners apart against the held shapes: the route stopped improving at 5 and at 2
  violations (a short and a spacing fault on M2, at two old pins of changed nets next to held wires).
- The status copy taken one hold buffer earlier as well: 4 violations left.
- Nets that only gain pins keeping their wires, with a branch from the nearest old pin to the new ones: 55
  violations after five passes, 31 of them between a branch and its own old wire at the anchor pin.

Second run: held boxes read as drawn
------------------------------------

The held boxes now take the shape type STRIPE, which the router reads as drawn (physical design, section 9.16;
review row E14), and the route stops after 16 passes if it has not converged. ``make eco2 THREADS=10`` on the same
edited database (the change is in commit 1dd6a94) routed the 111 nets in 452 s on ten threads, with 907, 172, 131, 17, 9, 9 and 0 violations after
its passes, and no antenna violation.

The frozen table starts from r22's final database. ``make eco2-signoff THREADS=12 SIGNOFF_ARGS=--record`` then gave
``SIGNOFF PASS ersu_rx_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`` and wrote the rows
of ``ersu_rx_eco2`` into ``runs/signoff.csv``:

- Frozen: base layers, placement, clock tree, ports, pins, pin order, outline, M8, M9, V7 and V8 unchanged.
- Goals: cells added, removed, moved and resized 0; nets routed again 118, at most 118 (the plan's count of changed
  nets, physical design, section 9.16); 48.44 mW against the goal of 62.5 mW.
- Equivalence with the synthesis of the patched RTL: 25 of 25 outputs, 8,240 of 8,240 registers' next states,
  8,231 clocks and resets and 583 of 583 macro inputs.
- Routing: 0 opens among 65,429 signal nets, 0 violations, 0 shorts, no net above M7. DRC: 0 markers in the judged
  rules of the deck's 46 windows of 228.
- Timing as on the base, to the last digit: setup +18.1 ps at SS, hold +0.98 ps at FF, +13.6 ps at TT and +24.2 ps
  at SS, in both modes; the worst slew is 281.7 ps at SS, and the port register skew 14.5 ps at SS.
- Static drop 1.02 % on VDD and VSS; workload power 48.44 mW at TT, the base's figure; wire length 290,581 um
  against 289,617 um.
- RTL, bench, gate simulation, coverage (lines 100 %, branches 99.8 %) and mutants (28 of 30, 19 of 20) pass on the
  patched sources.

The change
----------

The spare cells used are 32 of the ring group, which stands at x = 129.0 to 149.4 um and y = 18.6 to 38.6 um, next
to the ring's status copy and read value registers (``runs/eco2_spares.png``):

==========  =====  ==============================================================
Kind        Used   Function
==========  =====  ==============================================================
OR4x1       20     the nibble compares and the counter compares
AND4x1      3      one of four counters full; address bits 7:4 and 3:1 zero
INVx2       4      address bit 0; read data bits 0, 1 and 15 inverted
NAND3x1     2      ID and CTRL address decode
NAND2x1     2      read data bits 0 and 1
OAI21x1     1      read data bit 15
==========  =====  ==============================================================

118 nets changed: 32 new nets between the spares and into the read value chains, 86 nets that lost their wires (the
64 status copy taps, the 8 address taps, the 3 read data nets that moved onto spare inputs and the ring group's tie
nets that lost pins). 111 of them have two or more pins and were routed, with 2,267 um of wire (M2 273, M3 751, M4
288, M5 197, M6 629, M7 126 um) and 4,017 vias; the V1 vias land on the cells' M1 pins. M8, M9, V7 and V8 are held,
as the plan says. The picture marks the spares used and the new wire segments by layer (M2 914, M3 1,187, M4 672, M5
537, M6 371, M7 94).

Project checks of ECO 2's database
----------------------------------

The same make run ran the project's checks on ECO 2's final database and netlist:

- ``scripts/check_final.sh``: every check and its self-test pass. SLVT 9.7 % of 66,013 cells, utilization 53.89 % and
  61.20 %, insertion delay 297.6 ps and skew 62.3 ps at SS, as on the base. Port slacks moved by at most 1 ps from the
  base's, except the scan output of chain 0, which ends at a status copy flop whose chain ECO 2 loads: setup at SS
  4,299.6 to 4,239.5 ps on the ring's 4.5 ns budget.
- The saturation bench of the patched copy, which reads ID and CTRL bit 15 from its preset, on ECO 2's final netlist:
  ``COUNTER SATURATION PASS  1149 s``.
- Scan shift on ECO 2's netlist: ``42 unused spare flops stay out of the chains``, ``SCAN SHIFT PASS  16 chains, 8223
  flops, 1098 clocks``; its self-test passed.
- Views: LEF with 180 signal pins and VDD and VSS, Liberty with 180 pins and 313 and 311 timing groups, netlist with SPEF
  at SS and FF, each read back: pass. The LEF holds the same lines as the base's in another order (the supply pins
  come first after the DEF round trip).
- The stall run was not run on ECO 2's netlist; it passed on the base's (r22).

Slack of the changed paths (``make eco2-slack``, each corner in a session of its own on its sign-off SPEF), in ps:

==========================  ==========  ==========  ==========  ==========
Paths                       Base SS     ECO 2 SS    Base FF     ECO 2 FF
==========================  ==========  ==========  ==========  ==========
Into read value 0, 1, 15,   7,525.26    7,349.00    8,674.24    8,619.84
setup
Into read value 0, 1, 15,   633.81      583.07      157.20      132.17
hold
From the counters' copy,    662.25      664.81      152.73      155.95
hold
From read_address, hold     327.53      460.05      3.19        55.53
==========================  ==========  ==========  ==========  ==========

The hold rows from read_address end on a register outside the change (``write_address``) on the base; with the spare
loads the worst path moves. Every changed path keeps more than 132 ps of hold at FF.

CI
--

``.ci/run`` in a clean clone of 1dd6a94, with an empty HOME, passed in 1,103 s beside the last checks of this run.

What is open
------------

The release run of 1.3 from a fresh clone (``make signoff``, ``make eco2-signoff`` and ``signoff run --release`` on
both configurations) has not been made. The functional-ECO path of release 1.1 (``make functional-eco``) was not run
on the 1.3 base.

Both were done after this record: the release run r25 (``runs/release_1_3.rst``), which also ran the stall runs of the
patched bench on its ECO 2 netlist, and the trial r24 of the functional path (``runs/r24_functional_eco_trial.rst``).
