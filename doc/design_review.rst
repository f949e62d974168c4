.. ============================================================================
.. design_review.rst
.. Plan review findings, fixes and covering tests
.. ============================================================================

======================
ersu_rx design review
======================

1 Findings
==========

The plan was reviewed against the hand-off sheet before design work, and again later from the requirements and the plan alone.
Each finding below gives the failing case, its severity, the fix now in the specification, and the test or run that covers it.
Rows D1 to D5 come from the second review, and row V1 from the decoder's own bank enumeration. No requirement was relaxed by any fix.

====  ===============================================================  ========  ============================================================  ============================================================
ID    Failing case                                                     Severity  Fix                                                           Covered by
====  ===============================================================  ========  ============================================================  ============================================================
R1    The skid is full and mac_tready low for four cycles inside a     high      Input register with a full flag. fft_ready is low while the   stalls run with mac_tready low for 1 to 8 cycles inside
      data symbol. The hold freezes the pipeline, but fft_ready stays            hold is active and the register is full.                      data symbols; RTL assertion in tone_in that every accepted
      high, so three of four tones are lost.                                                                                                   tone enters the pipeline exactly once
R2    A chan_ram read is followed by a hold. With ce low the macro     high      Up to release 1.1 a held cycle repeated the last access as a  stalls run on RTL and in gate simulation with macro models
      model makes the read data unknown, and the frozen capture                  read in every SRAM wrapper. From release 1.2 the clock gate   that drive unknown data when ce is low
      register takes it later.                                                   in front of each macro closes in a held cycle (enable ce and
                                                                                 not hold), so the macro sees no edge and keeps its read data
                                                                                 (section 5 below, W5).
R3    Two ring writes inside one packet while the core waits for a     high      Four-phase request and acknowledge with a stable ring-side    ring run with back-to-back writes; resets run with each
      boundary. A toggle scheme returns to 0 and a core reset then               snapshot, repeated after every transfer. The core copies      reset alone and a write and read back afterwards; sign-off
      never sees an edge.                                                        into a shadow and applies it once the port is idle.           crossings
R4    On the upper 106-tone allocation, on HE-SIG-A and at DCM row     high      Bank by data-tone parity. A step whose two LLRs share a bank  formats run; model enumeration of bank use for every
      wraps, both LLRs of a trellis step sit in one single-port                  takes a second cycle with the ACS array idle (worst case      format; RTL assertion of one access per soft_ram per cycle
      soft_ram.                                                                  204 cycles for a 106-tone QPSK symbol).
R5    HE-SIG-A uses tones +/-27 and +/-28, which the L-LTF does not    high      chan_est writes the average of the L-SIG and RL-SIG extra     siga run whose good packet has new estimates at +/-27 and
      cover, so their entries hold stale or unknown estimates.                   tones into those entries.                                     +/-28; four-state simulation after reset
R6    A 2x HE-LTF gives only even tones, so odd data tones use stale   high      Odd tones are written as the rounded mean of their even       formats run with 2x and 4x HE-LTF over a frequency-selective
      estimates.                                                                 neighbours. A 1x HE-LTF is an unsupported field.              channel
R7    At a codeword end the final traceback meets an earlier pointer   medium    Lag of 65. A pointer still converging at the end is dropped,  model enumeration over every codeword end and back-to-back
      in one bank, and the next codeword's writer lands in the final             the final traceback waits for the remaining pointer, and the  codewords; RTL assertion of traceback bank exclusivity;
      traceback's bank. A lag of 64 collides once every 128 steps.               next codeword's first write waits for the final traceback.    workload and formats runs back to back
R8    chan_ram on the west edge obstructs M1 to M4, so M4 pins in      medium    Pins in front of chan_ram and the tb_ram stack are on M6      floorplan check script; global route without overflow
      front of it cannot be routed.                                              only.
R9    A CORDIC manages about two iterations per cycle at SS, so the    medium    Budget of 19 cycles with 8 for the CORDIC, fixed at the       pilots run at the minimum gap; RTL assertion of the
      pilot loop grows to 20 or 21 of 22 cycles.                                 first placement.                                              22-cycle bound; latency script
R10   A soft_ram is 14.63 um wide with horizontal M4 supply stripes,   medium    M9 strap pitch of 8 um per net, each soft-bit column          sign-off grid and IR drop checks
      reached only where an M9 strap of each net crosses it.                     centred on a VDD strap (physical design, section 9.5).
R11   fft_ready and mac_tvalid stay high until the next edge after     low       fft_ready, mac_tvalid and ring_out_valid are gated by the     resets run checks that no transfer is taken in reset
      the reset falls, so a transfer can be taken in reset.                      synchronized reset of their domain.
D1    A MAC stall between symbols freezes the pilot loop while the     high      fft_ready stays low at the first tone of a HE-SIG-A or data   stalls run with a 600-cycle MAC stall in the gap after the
      FFT's 18-cycle gap runs in real cycles, so the next symbol's               symbol until 18 cycles without hold have passed since the     third data symbol; admission timing check at every symbol
      first tones get the old phase.                                             previous symbol's last pilot.                                 start of the unstalled runs; RTL assertion of the 22-cycle
                                                                                                                                               bound
D2    The FFT is never told the allocation and HE-LTF size that it     high      Registered west-edge outputs fft_fmt_valid, fft_fmt_drop,     siga and formats runs check the outputs against each
      needs to place the HE-LTF and data windows.                                fft_fmt_ru106 and fft_fmt_gi_ltf, set before the first        packet's fields
                                                                                 HE-LTF tone is taken.
D3    A reset that asserts asynchronously changes fft_ready,           medium    Both edges of each reset are synchronized, without an         resets run; sign-off crossings with the reset input as a
      mac_tvalid and ring_out_valid between clock edges, inside the              asynchronous clear, and that reset drives the flops and the   synchronized input
      neighbours' setup windows.                                                 port gating.
D4    With a 2x HE-LTF on the upper 106-tone allocation, tone 17 has   medium    Tone 17 takes the estimate of tone 18.                        formats run with a 106-tone 2x HE-LTF packet over a
      no even neighbour below it and keeps a stale estimate.                                                                                   frequency-selective channel
D5    After a core reset alone the first packet runs with default      medium    fft_ready stays low after a core reset until one              resets run with a non-default configuration written before
      configuration although the ring holds other values.                        configuration transfer has been received and applied.          the core reset
V1    Two long codewords back to back: the final traceback of the      medium    The first step of the next codeword waits until the final     model enumeration with the early start allowed, which
      first leaves bank 0 after 6 reads but reaches bank 1 again                 traceback has ended, at most 64 + 224 cycles per codeword     collides on 31 of 648 schedules; decoder unit test and
      later, while the new writer reaches bank 1 after 112 writes.               end, inside the budget.                                       RTL bank assertion
====  ===============================================================  ========  ============================================================  ============================================================

2 Results of the first complete run
===================================

Run r06 ran the bench runs and RTL assertions, the latency script, the floorplan check and the sign-off checks named above on
the frozen RTL and its routed netlist, and the model enumerations ran in CI on the same RTL. All passed except the IR drop of
R10, which read 4.99% on VDD at soft_ram_o1 and 4.58% on VSS at soft_ram_o0, against 3%. The pitch rule alone therefore does
not feed a soft-bit bank well enough, and the miss stood in ``signoff/pending`` until run r08. Beside R8, the floorplan check passed, but two
M4 spacing violations lay between the stacked soft-bit banks, which were then moved apart.

3 Results of run r08
====================

Run r08 is the first run with the 8 um strap pitch and the soft-bit columns centred on VDD straps. Its sign-off IR drop check
read 1.97% on VDD and 1.99% on VSS, both at soft_ram_e1, against 3%, so R10's covering check now passes. The other checks named
in the table passed in r08 as in r06. The first fix of R10, a pitch below 14 um, had left one stack about 3 um from the middle
of each stripe and read 4.99% in r06 and r07.

4 Results of the closing run r11
================================

Run r11 is the closing run, with four cut columns in the SRAM stacks. Its sign-off IR drop check read 2.11% on VDD and 2.07% on
VSS, both at soft_ram_e1, so R10's covering check passes with the stacks that also clear the DRC rule M5.W.3. The bench runs and
sign-off checks that the table names passed in r11's sign-off run, and the RTL checks (with the latency script) and the
floorplan check passed in the same make run; the model enumerations ran in CI on the same RTL. The unit tests were not part of CI
then; CI runs them from release 1.2 on. The verdict is
SIGNOFF PASS (record ``runs/r11_closing.rst``).

5 Review of the power revision
==============================

The power plan of release 1.2 (physical design, section 9.13) and the specification were reviewed before the RTL of the two
measures was written, working the cases below. Measure P1 is the clock gate in front of each SRAM, P2 the stage-valid enables
in the combiner and the CORDIC rotator. Rows W7 to W10 are the cases that the review was asked to work, and found no fault in.

====  ===============================================================  ========  ============================================================  ============================================================
ID    Failing case                                                     Severity  Fix                                                           Covered by
====  ===============================================================  ========  ============================================================  ============================================================
W1    The project's own simulations (four-state, pilot latency, stall  medium    Each of them reads the kit's Verilog model of the cell, the   four-state simulation, pilot latency script, saturation
      run, saturation, demapper and decoder unit tests) compile the              same file that the scan shift simulation reads.               bench, demapper and decoder unit tests on the 1.2 RTL; stall
      RTL from their own file lists. The new clock_gate module                                                                                 run on the final netlist
      instantiates the kit's ICGx1 cell, which none of them read, so
      each stops at elaboration.
W2    P2 gives each combiner and CORDIC stage a clock gate of its      medium    P2 is judged on a clock-tree trial against P1 alone before    trial r18 (clock tree with P1 and P2) against the clock tree
      own. The tightest setup paths of release 1.1 (combiner and                 it is taken (physical design, section 9.13). Trial r18        database of the closing run r17
      CORDIC stage to stage, +24.7 to +27.9 ps) then start and end on            spread the register arrivals over 102.7 ps, against the 80
      different gated branches, lose 6 to 10 ps of clock                         ps skew cap, so P2 is not in release 1.2.
      reconvergence credit and take the skew between the branches.
W3    P2 alone was expected to save 5.1 mW, 0.1 mW more than the goal  medium    The goal rests on P1; P2 is an addition.                      power estimate of each trial after the clock tree; sign-off
      needs, which is less than the error of the clock-pin fit.                                                                                power check
W4    The plan's first stall-run saving for P2 assumed the hold gate   low       The stall-run figure of P2 was corrected to 4.1 mW.           breakdown r16 on the stall run
      open in every stall-run cycle; it is open in 81.3% of them.
W5    With the macro's clock gated by its access, the wrappers'        low       The repeat is dropped; a held cycle closes the gate           stalls runs on the RTL and stall run on the final netlist,
      repeat of the last read in a held cycle would keep the gate                (specification, section 5.4). Row R2 above changes with it.   with macro models that drive unknown data when ce is low;
      open in every held cycle (18.7% of stall-run cycles) for no                                                                              saturation bench on both
      purpose, since a closed gate already keeps the read data.
W6    In the CORDIC, step s reads the residual held one stage ahead    high      Enable table: tag and x, y of stage 0, the step-0 residual    tracking unit test with a packet of empty slots, one alone
      of the x and y path. A data register that loads on the valid of            and directions on in_valid; residual step s on the valid of   and three to eight in a row, on the trial's RTL (r18); P2 is
      its own stage, as the x and y registers do, would drop the                 stage s - 1; direct terms of pair p on the valid of stage     not in release 1.2
      direction bits of the tone in the stage before after an empty              2p, cross term on 2p + 1; output stages on the last three
      slot.                                                                      valids.
W7    The registered hold must still reach every flop, SRAM enable     none      No fault found: the SRAM gate's enable is ce and not hold,    stalls runs with mac_tready low for 1 to 8 cycles inside
      and path metric in the next cycle while a gate is closed.                  sampled by the gate's latch while the clock is low, so the    data symbols, bit-exact on the RTL and the final netlist
                                                                                 held cycle closes it; the hold gate and its registers are
                                                                                 unchanged.
W8    Scan shift through the new gates, with their test enable.        none      No fault found: synthesis connects the test enable of every   scan shift simulation of the final netlist, with its self-
                                                                                 gate, the nine new ones included, to scan_en, so each opens   test
                                                                                 in shift; no chain passes through an SRAM.
W9    A reset of each domain alone.                                    none      No fault found: a gate holds no state beyond its latch,       resets run (each reset alone, then a write and read back)
                                                                                 which follows ce and hold in every low clock phase, so a
                                                                                 reset of either domain leaves nothing in it to clear; the
                                                                                 ring domain has no new gate.
W10   The 18-cycle gap after the last pilot, in which no SRAM is read  none      No fault found: chan_ram's gate is closed in the gap and      pilot latency script (20 cycles on the RTL); tracking unit
      for tracking.                                                              opens with the next access; with P2 (trial r18 only) the      test with empty slots
                                                                                 CORDIC stages would hold their last values until the next
                                                                                 valid tone.
====  ===============================================================  ========  ============================================================  ============================================================

6 Results of the closing run r17
================================

Run r17 closed release 1.2 with measure P1 and gave SIGNOFF PASS (``runs/r17_closing.rst``). The covering runs of section 5
passed on its RTL and its final netlist: the eleven bench runs with the resets and stalls runs, the four-state simulation,
the pilot latency script (20 cycles), the saturation bench on the RTL and on the final netlist, the scan shift simulation of
the final netlist with its self-test, and the stall run of the final netlist, bit-exact with the RTL. The demapper and
decoder unit tests and the tracking unit test with its packet of empty slots passed on the same RTL, outside r17. Trial r18
(``runs/r18_p2_trial.rst``) judged W2: P2's gates spread the register clock arrivals over 102.7 ps after the clock tree,
against 59.2 ps with P1 alone and the 80 ps cap, so P2 is not in release 1.2, and W6's enable table was run only on the
trial's RTL.

7 Review of the spare cells and ECO 2
=====================================

The spare-cell plan of release 1.3 (physical design, section 9.15), the plan of ECO 2 in metal (section 9.16) with the two
scripts that carry them out, and the specification and interface document with ECO 2's behaviour were reviewed against the
requirements before the base was closed. The review worked the resets of either domain with a counter saturated, a CTRL read
in the ring cycle in which a status transfer lands, writes of 0x8001 and 0x8000 to CTRL, the gate network of the ECO for all
256 addresses and the counter values that matter, scan shift and the four-state simulation with the spares in, and the tie nets
in LVS and in the structure check. Those cases showed no fault beyond the rows below. Row E9 was found while the test for E4
was written, rows E10 and E11 and the second half of row E2 by the trial of the metal-only route (run r21), rows E12 and E13
by the sign-off make run of the 1.3 base (r22), and row E14 by ECO 2's first sign-off run (r23).

====  ===============================================================  ========  ============================================================  ============================================================
ID    Failing case                                                     Severity  Fix                                                           Covered by
====  ===============================================================  ========  ============================================================  ============================================================
E1    The spares took the register values at the QN pins of            high      Each register value is taken at the end of its deepest hold-  slack of the changed paths at SS and FF on the base and on
      read_address and status_copy, ahead of the hold buffers that               buffer chain, and the new gates drive the head of the chain   ECO 2's database (scripts/report_eco_slack.tcl) and the
      follow them. On a trial on release 1.2's database, hold at FF              ahead of each read value input, so each new path passes as    sign-off timing of ECO 2
      into read_value bits 0, 1 and 15 fell from +137 to +193 ps to              many hold buffers as the paths of the base (physical design,
      -102 to -131 ps, so a CTRL read of 80 01 00 00 could return                section 9.16).
      0x8002.
E2    On release 1.2's database 9 of the 75 existing nets that ECO 2   medium    The ECO may change M1 to M7 and V1 to V6, and routes on M2    the frozen check of the trial r21 and of ECO 2's sign-off
      changes run on M6, so an ECO held to M5 could not route them               to M7. M8, M9, V7 and V8, which carry only the power grid,
      again without changing M6. The trial on the 1.3 base (run r21)             are held (section 9.16 and ECO 2's frozen table).
      then stopped on 12 changed nets with wires on M7, where signals
      are routed too.
E3    The plan said the spares keep the base layers of the previous    medium    Section 9.15 states that the 1.3 base is the RTL of release   make signoff of the 1.3 base
      release, but release 1.2's database has no spares, so the 1.3              1.2 built anew with spares and signed off in full before a
      base is a new implementation.                                              metal-only change starts from its final database.
E4    A core reset that begins after the ring side has sampled a       medium    Interface sections 2 and 7 and specification section 8.2      ring unit test: core reset 0 to 11 core cycles after the
      status request lets that transfer land up to the third ring                state that the sampled transfer still lands with the counts   request at 11 ring phases (132 cases), with the CTRL checks
      edge of the reset, so the counters and CTRL bit 15 can change              from before the reset, and that the copy is kept from the     in the RTL from release 1.4 (on ECO 2's copy in 1.3)
      while the core is in reset. Three passages said they keep their            fourth ring edge until the transfer after the reset.
      values.
E5    A ring reset that ends inside back-to-back frames misaligns the  medium    Interface sections 2 and 6 require the master to send an      ring unit test: reset released at each of 12 beats of three
      node. Frames 40 03 40 01 and 80 10 00 00 with the reset over               idle beat after a ring reset and no further beat of the       back-to-back frames, with and without the idle beat
      the first two beats are taken as a write of 0x8010 to CTRL,                frame that was in flight, and state the misalignment that
      which clears the receiver enable.                                          follows otherwise. The RTL is unchanged.
E6    Interface section 2 said that a transfer can be taken in the     low       Section 2 limits the sentence to the ring port and refers to  front-end unit test: a tone offered from the first cycle
      first cycle after a reset. On the FFT port fft_ready stays low             section 5 for the FFT port.                                   after a core reset is not taken before cfg_ready
      until the first configuration transfer is applied.
E7    Physical design section 9.8 listed eight unscanned flops. The    low       Section 9.8 lists the spare flops. The floorplan check        floorplan check in CI and on the final database, which fails
      1.3 base has 42 spare flops outside the chains as well.                    accepts a spare flop outside the chains only with its scan    on a copy with one spare flop's scan input untied
                                                                                 input and enable tied low.
E8    The counters group's query did not escape the bracket of the     low       The pattern escapes the bracket, every pattern of a group     place log of the 1.3 base (118 registers match each pattern
      database names (status\[60\]...), so it matched nothing and the            must match a register, and the place log prints each count.   of the counters group)
      group was placed by the snapshot registers alone, without an
      error.
E9    A core reset that begins during a status transfer and lasts 8    medium    The RTL is frozen, so interface section 2 requires a core     ring unit test: core resets of 31, 32, 42 and 63 core cycles
      to 21 core cycles can end before the ring side acknowledges the            reset that begins during a status transfer to last at least   (inputs of 30, 40 and 60 ns) begun 0 to 34 core cycles after
      interrupted transfer. The transfer after the reset is then                 three ring cycles (30 ns). The bench's core reset lasts 20    the request at 11 ring phases (1,540 cases), with CTRL bit
      taken as part of it, and the counters and CTRL bit 15 keep the             core cycles and begins outside a transfer.                    15 in the RTL from 1.4, and at 833 ps. All pass. With 20 ns the
      old or a mixed copy until the next packet (634 of 1,760 cases                                                                            test fails 3 cases at 21 core cycles (verification, section
      of a sweep on the RTL).                                                                                                                  11.11)
E10   The tie cells of the spares and their nets shared names          high      The tie nets are named spare_GROUP_low_N (physical design,    the frozen check of the trial r21 on copies with the nets
      (spare_ring_tie_0 and so on). Yosys refuses such a netlist                 section 9.15).                                                renamed, and make signoff of the 1.3 base
      (cannot add cell because a signal with the same name was
      already created). The frozen check of the trial r21 stopped on
      it, and the checks that read the final netlist read the same
      file.
E11   The fix of E1 took the address at the end of its hold chains.    high      The address is taken one hold buffer before the end of each   the electrical check of the trial's second sign-off run, and
      Those nets also drive the frame's decode logic and the next                chain (physical design, section 9.16). The status copy keeps  of ECO 2's sign-off
      scan input through weak hold buffers, and the spare load and               its taps, whose nets stayed under the limit.
      its wire put 45 pins over the 320 ps slew limit at SS (406.8 ps
      at worst) in the sign-off run of the trial r21.
E12   The scan shift check on the final netlist of the 1.3 base (run   medium    scripts/scan_shift.py lets a flop named spare_* stay out of   the scan shift check on r22's final netlist and on ECO 2's,
      r22) reported the 42 spare flops as scan flops in no chain and             the chains only while a tie-low cell drives its scan input    and its self-test, which unties one spare flop's enable and
      failed, although the plan keeps them out of the chains with                and scan enable, as the floorplan check already did; any      must see it reported
      scan input and enable tied low. The review had worked scan                 other flop outside a chain still fails it.
      shift with the spares in on the plan, not on the check.
E13   The self-test of the final-database checks could not make its    medium    scripts/bad_copy.py leaves dont_touch cells out of the swap.  the self-test of scripts/check_final.sh on r22's database
      copy with 40 % SLVT on the 1.3 base: swapMaster refuses the
      dont_touch spare cells (ODB-0368), the copy script stopped, and
      the self-test failed in run r22.
E14   ECO 2's first sign-off run (r23) found 41 corner-spacing         high      The held boxes take the shape type STRIPE, which the router   the routing and DRC checks of ECO 2's sign-off run
      violations on M2 and M3 (5 and 36), each between a changed net             reads as drawn (physical design, section 9.16).
      and a held net, and the deck's corner-to-corner rules M2.S.6
      and M3.S.6 marked 29 places. The scratch route had ended with
      none, and the trial r21 had run neither the routing nor the DRC
      check. The held nets were special boxes of shape type NONE,
      which the detailed router reads as paths extended by half their
      width at each end, so it saw each held line end 9 nm longer
      than drawn.
====  ===============================================================  ========  ============================================================  ============================================================

8 Review of the 1.2 GHz grade
=============================

The plan of the 1.2 GHz grade (physical design, section 9.17) was reviewed with the specification and the interface document
before the grade's first full run. The review worked the ACS loop at 833 ps with SLVT cells at SS with the derates, hold at FF
with faster cells, the clock tree, the FFT and MAC port paths at 833 ps, the drop at the higher current, scan shift and the
SLVT share, from the kit's Liberty tables and the plan's own figures. These cases held: the ACS path of 18 gates takes about
446 ps in SLVT and 531 ps in LVT against the room left on that path, the tree does not depend on the period, the ports keep
452 ps (FFT inputs), 397 ps (FFT outputs), 312 ps (MAC inputs) and 257 ps (MAC outputs) inside the block after uncertainty
and setup or clock-to-output, the workload draws 52.6 to 54.7 mW and the worst soft-bit bank drops 1.07% to 1.14%, scan
shift is unchanged, and SLVT stays under 32% unless more than 3,840 SLVT cells are added beyond the plan's case. The faults
are listed below.

====  ===============================================================  ========  ============================================================  ============================================================
ID    Failing case                                                     Severity  Fix                                                           Covered by
====  ===============================================================  ========  ============================================================  ============================================================
G1    The budget table left about 19 ps of fixed cost out (the         low       Section 9.17.1 derives the budget line by line from the       analysis r26, whose path report gives each line
      derate on clock-to-output and the skew of the path), so it                 worst path's report, with its skew and pessimism removal,
      did not give the 1.3 base's slack of +18.1 ps on its own worst             and reproduces +18.1 ps at 941 ps and -89.9 ps at 833 ps.
      path, and it overstated the room for logic.                                The SLVT speed-up is given from the kit's tables (35% to
                                                                                 40%).
G2    The SRAM data and address inputs miss setup at 833 ps and pass   medium    The hold-delay cells (HB1xp67 to HB4xp67) are allowed only    setup at SS and hold at FF at the SRAM pins in the grade's
      through the hold chains that give the macros their 50 ps of                in the tree stage's repair, so the setup repair after global  trials and its sign-off run; hold buffers by stage against
      hold. Swapping a chain's HB4xp67 from RVT to SLVT saves 50.8 ps            routing cannot swap them to SLVT. Hold buffers of other       the base
      at SS but loses 13.2 ps of hold at FF, and the plan said the               kinds can still be swapped, so the grade's trials report
      hold-critical paths would not change.                                      setup at SS and hold at FF at the 105 SRAM pins and the hold
                                                                                 buffers by stage. Section 9.17.5 names the SRAM inputs.
G3    The ECO stage mends a hold miss on the routed database only by   high      The grade repairs setup with 20 ps in hand at placement,      the grade's ECO stage log and its sign-off hold at FF
      slowing cells, and only while setup stays at 0 ps or more. The             after the tree and after global routing
      base paid for its mends with 16 to 23 ps of setup slack at 941             (``SETUP_SLACK_MARGIN`` in ``flow/ersu_rx_1g2.mk``).
      ps, but the plan repairs the grade to 0 ps, so a 5 ps hold miss
      at an SRAM input needs at least 12 ps of setup that will not
      exist, and the stage stops.
====  ===============================================================  ========  ============================================================  ============================================================

Run r30 closed the grade (``runs/r30_1g2_closing.rst``). On G2, hold repair after the tree stopped 18.5 ps short at the
soft-bit memories' address inputs, and the repair after global routing mended them. On G3, the ECO stage found no miss to
mend, with +38.3 ps of setup at SS and +1.85 ps of hold at FF on extracted parasitics, which the sign-off run repeated. The release
run r31 repeated both figures from a fresh clone (``runs/release_1_4.rst``).

9 Review of the compact derivative
==================================

The plan of the compact derivative (physical design, section 9.19) was reviewed with the specification and the interface
document before the derivative's first full run. The review worked the die derivation and the area table, the FFT and MAC
port paths with the new distances from the pins to the port registers, the macro channels and pin access, the pin pitch on
each edge, global-route congestion in the densest units, the static drop, the insertion delay, skew and hold at FF, the scan
chains and the spare grid, from the databases of ``ersu_rx`` in release 1.4 and the derivative's own floorplan, placement and
clock-tree databases of its first trial (r32). These cases held. Only 409 and 410 rows give a die inside the specification's
area, and every figure of the area table matches the databases. The port registers move 3 um closer to the pins, which
changes the FFT inputs' 145.4 ps and the MAC input's 114.6 ps of setup and their 7.6 ps and 13.4 ps of hold by under 1 ps.
chan_ram and the FFT pins move by the same 3.072 um (64 M4 and 48 M6 tracks), so the pins' M6 wires cross the same stack
pads, and the smallest pin gaps are 11 M6 tracks (west), 25 (east), 21 M5 tracks and 15 M7 tracks. The same global route of
both clock-tree databases gives no overflow, M2 at 90.5% and the ring node at 86% (H mean) with gcells at 100%. On placement
wires the derivative's tree spans 227.7 to 295.4 ps against 231.1 to 299.2 ps, and hold repair after the tree ends at +10.0 ps
with 4,333 hold buffers. The chains keep 242, 532 and 533 flops, and the spare grid is 43.3 by 26.7 um. The faults are listed
below.

====  ===============================================================  ========  ============================================================  ============================================================
ID    Failing case                                                     Severity  Fix                                                           Covered by
====  ===============================================================  ========  ============================================================  ============================================================
C1    The plan expected the wire length to fall from 293,130 um to     low       Section 9.19.6 expects about 293,000 um and about 48.2 mW,    the derivative's sign-off run, ``wire_length_um`` and
      about 277,000 um and the workload power from 48.24 mW to about             and the claim of less wire capacitance is gone.               ``power_mw`` against r29's
      47.5 mW. A global route of both placed databases gives 6.2%
      less wire for the derivative, but one of both clock-tree
      databases gives 395,023 um against 395,500 um, once the hold
      buffers and the tree are in, and the two hold the same cells.
C2    The plan put the standard cells' drop at r29's worst, 1.22%,     low       Section 9.19.4 names the clock port's buffers as the worst    the derivative's sign-off IR check, with
      scaled to 1.4% by the current density, and said every macro                point at about 1.22%, the rest of the logic at about 0.8%,    ``scripts/ir_groups.py`` for each memory
      keeps its stacks. r29's worst drop (8.56 mV on VSS) lies under             the soft-bit banks at 1.02% and the traceback banks at about
      the two clock-port buffers at (21.33, 58.05) um, a point load              0.4%.
      that keeps its place relative to the straps, and the rest of
      the logic peaks at 4.8 mV. Each traceback bank falls from 84 to
      56 VDD stacks, since the nearest VDD strap moves from 0.08 um
      to 2.0 um off the bank's middle, which takes its VDD drop from
      1.9 mV to about 2.6 mV.
====  ===============================================================  ========  ============================================================  ============================================================

Run r32 closed the derivative (``runs/r32_compact_first.rst``). On C1, the routed wire length is 291,443 um and the workload
draws 48.16 mW. On C2, the traceback banks drop 3.05 mV (0.44%), and the worst point is 7.29 mV (1.04%) beside tb_ram2's
clock gate, because the tree's root buffer no longer sits beside the clock port's buffer. One case that held in the review
came out differently: hold repair put an HB4xp67 delay cell behind ``fft_valid`` and ``mac_tready``, so the FFT inputs keep
66.1 ps and ``mac_tready`` 56.9 ps of setup at SS, against 145.4 ps and 114.6 ps in ``ersu_rx``, inside their budgets
(integration notes, section 16). The rebuild from the mended RTL (r36) gave 299,240 um, 48.36 mW and a worst drop of 1.03%,
and 98.3 ps and 151.8 ps of setup on those inputs (integration notes, section 17).
