.. ============================================================================
.. own_checks.rst
.. Project checks outside the sign-off command
.. ============================================================================

12 Project checks
=================

Some targets of the hand-off sheet are not measured by the sign-off command and are checked by scripts of the project. Two of
them judge the RTL, and the others judge the final netlist and database (sections 12.3 and 12.4). Each RTL script
builds its own harness around ``ersu_rx`` and plays a case from ``tests/cases`` through a stream source that keeps the FFT's
12-cycle minimum gap and waits for the format outputs before the HE-LTF. Both scripts build under
``/var/cache/ersu/checks``. The counter saturation check judges the RTL and the final netlist (section 12.5), and with a
counter at 0xFFFF it also checks ID and CTRL bit 15 (section 12.6).

12.1 Checks
-----------

The checks, their limits and the commands are listed below.

==============  ======================================================  =================================  ===============================
Check           Measures                                                Limit                              Command
==============  ======================================================  =================================  ===============================
Four-state      Icarus Verilog simulation of every file of the design,  No X or Z on ``fft_ready``,        ``scripts/fourstate_sim.py``
simulation      with the SRAM models. Both resets are held low with     ``fft_fmt_valid``,
                the FFT and ring data at X, then the ``short`` case     ``fft_fmt_drop``, ``mac_tvalid``,
                runs to its last byte                                   ``mac_tlast``, ``ring_out_valid``
                                                                        or ``scan_out``
Pilot loop      Unheld cycles from the cycle in which a symbol's last   22 cycles                          ``scripts/pilot_latency.py``
latency         pilot is taken from the input register of ``tone_in``
                to the cycle in which ``phase_update`` is high, for
                every HE-SIG-A and data symbol of the ``pilots`` case
==============  ======================================================  =================================  ===============================

Each output of a domain is sampled in the middle of every cycle, from the first cycle after that domain's reset has ended
(ersu_rx interface, section 2). ``scan_out`` is sampled while either domain is out of reset. The four-state run also fails on
any RTL assertion, and when the case does not reach its last byte within 4,000 cycles.

The latency run also fails when the first tone of the next symbol reaches ``comb_*`` before the update, when fewer updates
than symbols with pilots are seen, or when the case is not taken completely. It prints ``pilot_loop_latency_cycles N`` with
the worst case. The ersu_rx specification, section 7.4, budgets 20 cycles. The run uses Verilator with the RTL assertions
off, so that a late update is reported by the measurement.

A script exits with 0 when the check passes, 1 when it fails and 2 when it cannot run (a missing tool or file, a compile
error, a crash, a time-out or a log without a result). The option ``--selftest`` plants a fault in a copy of ``rtl/`` and
passes only if the check fails on it, as listed below.

==============  =============================================================================  =================================
Check           Planted fault                                                                  Expected result
==============  =============================================================================  =================================
Four-state      The synchronous reset of ``head_valid`` in ``out_stream`` is removed           ``mac_tvalid`` reported unknown
Pilot loop      One more register stage on ``phase_theta``, ``phase_slope`` and                Failure against a limit of 20
latency         ``phase_update`` in ``pilot_track``
==============  =============================================================================  =================================

12.2 Results
------------

The results of the last runs are listed below. Each run takes less than 40 seconds.

==============  ========================================================================================  ============
Check           Result                                                                                    Verdict
==============  ========================================================================================  ============
Four-state      Commit 1c063e7: 1,543 core and 144 ring cycles checked, all 496 tones taken and 10 bytes   Pass
simulation      received with ``mac_tlast``, no unknown control output
Four-state      Reset of ``head_valid`` removed: ``mac_tvalid`` reported unknown                          Fails, as
selftest                                                                                                  required
Pilot loop      22 symbols measured, 20 cycles on each                                                    Pass
latency
Pilot loop      Extra update stage: 21 cycles against a limit of 20                                       Fails, as
selftest                                                                                                  required
==============  ========================================================================================  ============

The first runs could not compile the RTL in Icarus Verilog 13, which rejects ``inside``, unpacked array parameters, assignment
patterns with member names and some struct member selects. The RTL was rewritten without them. The same runs showed that the
``admit`` function in ``tone_in`` read module signals that were not among its arguments, so an event-driven simulator did not
evaluate it again when they changed. It now takes them as arguments.

12.3 Final database checks
--------------------------

``scripts/check_final.sh RESULTS REPORTS [PARASITICS]`` runs the checks of the final database and writes a log of each into
``REPORTS``. ``make signoff`` runs it on ``build/ersu_rx/results`` after the sign-off run and gives it the sign-off's SPEF
folder, so the timing checks read the same parasitics as the sign-off. Without that folder they extract the routed database
with the platform's extraction rules. A check passes only on exit code 0 with its closing line in the log, so that a session
cut short is no pass. The timing checks load one corner in each OpenROAD session and read the functional constraints with
``clock_tree_built`` set. The checks are listed below.

========================  ==========================================================  ==========================================
Check                     Measures                                                    Limit
========================  ==========================================================  ==========================================
``check_slvt.py``         SLVT cells as a share of the standard cells with logic      32%
                          (macros and tap cells left out)
``check_utilization``     Cell and macro area over the core, at the floorplan and at  The level's ``ERSU_UTILIZATION`` ± 0.5 at
``.py``                   the end (tap, tie, filler and decap cells left out)         the floorplan (54% for the grades, 60.4%
                                                                                      for the derivative), below 100% at the end
``check_floorplan.py``    Section 9.10, on the final database                         As in section 9.10
``report_net_slack``      Worst setup and hold slack through the outputs of the hold  Reported at the slow and the fast corner;
``.tcl``                  register and of the branch-metric registers that feed the   fails only when the nets cannot be found
                          ACS array, functional mode, with each worst path's start,   or timed
                          end, logic levels and net fanout, and the worst hold path
                          to a functional pin beside the one to a scan input
``report_port_slack``     Worst setup and hold slack of each port group (``fft_*``,   Reported at the slow and the fast corner;
``.tcl``                  ``mac_*``, ``ring_*``, ``scan_*``), functional mode         fails when a group has no port or no timed
                                                                                      path
``check_clock``           Latency of the rising clk_core edge from the port to every  Insertion delay 350 ps, skew 80 ps, late
``_latency.tcl``          flop and SRAM clock pin at the slow corner; clock gates     arrivals
                          are nodes of the tree and are not counted as sinks
========================  ==========================================================  ==========================================

The hold register takes the name of the hold wire in the flat netlist (for example ``chan_ram.hold$_SDFF_PP0_``), so the report
finds it by that pattern and fails unless exactly one register matches. ``scripts/check_final.sh --selftest RESULTS`` runs every
check on an empty folder, where each must fail, and each check on a copy of the database with one planted fault: SLVT cells
in place of the others, a core area changed at the floorplan, chan_ram turned to R0, the hold register renamed, an unreadable
SPEF, and the clock
buffers and gates of the west half swapped to regular Vt. The swap keeps each cell's footprint, so the routed wires still reach
every pin and extraction sees the same nets.

On the final database of run r06 the SLVT, utilization, floorplan and slack checks passed (8.7% SLVT, 54.20% and 62.41%, every
slack group positive) and the latency check failed at 404.7 ps and 87.4 ps of skew. The self-test caught the missing databases,
the SLVT cells, the changed core, the turned macro and the renamed hold register. Its clock fault of that run, delay cells in
place of every third leaf buffer, changed the cells' footprints, so extraction lost 3,225 nets and the check stopped on its
parasitics guard instead of judging skew, and the self-test failed. The fault was then changed to the Vt swap above, which on
r06's database read 555.9 ps and 239.0 ps of skew and failed as required.

The same checks, with their self-test, passed on the final database of the closing run r11 (9.3% SLVT, 54.18% and 61.28%,
every slack group positive, insertion delay 289.3 ps and skew 54.6 ps).
On the final database of release 1.2's closing run r17 they passed again with their self-test (9.9% SLVT, 53.89% and
60.84%, every slack group positive, insertion delay 299.5 ps and skew 63.0 ps; ``r17_closing.rst``).

``scripts/ir_groups.py IR_FOLDER`` is a report, not a check: it reads the voltage files of the sign-off IR check and prints the
worst drop of each SRAM and of the standard cells, and the mean drop, for the run records and the integration notes. It fails
on a missing file or column, an unreadable voltage or a file without SRAM terminals; it was seen to fail once on a copy with
an unreadable voltage and once on a missing folder. It runs by hand and in no make target.

12.4 Scan shift
---------------

``scripts/scan_shift.py NETLIST`` traces every chain of a gate netlist from ``scan_in[k]`` through the SI and QN pins, buffers
and inverters to ``scan_out[k]``, which gives each chain's length, its inversion parity and its clock. It then simulates the
netlist in Icarus Verilog with the platform's cell models and the SRAM models, with scan_en and test_mode high and both resets
inactive, shifts a random stream into all 16 chains at once and requires every bit at ``scan_out[k]`` after exactly the
chain's length of clocks, inverted when the parity is odd. An unknown bit, a forked or broken chain, a wrong clock, a scan flop
in no chain or a missing port fails. The cell models have no delay, so every flop output gets 20 ps in the simulation copy of
the netlist, which keeps a flop behind a later branch of the tree from taking its neighbour's new value. ``--selftest`` moves
one scan input onto its neighbour's net in chain 3 and ties one scan enable low in chain 9, and passes only if both are caught.

The check passed on the final netlist of r06, as on the placed netlist of r03 and the clock-tree netlist of r04: chain 0 has
242 flops with even parity, chains 1 to 14 have 536 flops each and chain 15 has 537 with odd parity, 8,283 scan flops in all,
in 1,106 clocks and about six minutes. The self-test failed as required on each. On the final netlist of release 1.2's closing run
r17 it passed with chain 0 at 242 flops, chains 1 to 14 at 532 each and chain 15 at 533 with odd parity, 8,223 scan flops in
1,098 clocks and 193 s, and its self-test passed. Release 1.2 has 60 flops fewer than 1.1; measure P1 removed the SRAM
wrappers' registers of the last access (physical design, section 9.13).

12.5 Counter saturation
-----------------------

The packet counters PKT_OK, PKT_NOT_ERSU, PKT_CRC_FAIL and PKT_UNSUPPORTED stop at 0xFFFF and hold that value until a core
reset clears them (ersu_rx interface, section 7). The reference model's counters saturate in the same way, and its
``check.sh`` checks them (reference model, section 10). The saturation testbench is ``tb/ersu_rx_saturation_tb.sv``.

A counter needs 65,535 packets to reach the top, about 65 million core cycles with the short packets of the ``siga`` case.
The testbench therefore presets the counter under test to 0xFFFD and then plays real packets of its kind. The preset
reaches inside the design, which the sign-off bench may not do, so the testbench is run by ``scripts/saturation.py`` and not
by the sign-off command. On the RTL the preset (``tb/ersu_rx_saturation_preset.sv``) forces the counter register in
``format_ctrl`` for 1 ps and releases it. On a netlist it forces the D pin of each of the counter's 16 flops
(``\status[N]$_SDFF_PP0_``, PKT_OK at bits 123 to 108 down to PKT_UNSUPPORTED at bits 75 to 60) and gives their clock
pins one forced pulse while ``clk_core`` is low. The packets that follow reach the flops through the clock gate as usual.

Each run takes one counter, named by ``+counter``, and plays packets of the ``siga`` case as listed below.

================  ============================  ============================================================
Counter           Packets of the case           Kind
================  ============================  ============================================================
PKT_OK            Packet 4, five times          Accepted, every byte compared with the case
PKT_NOT_ERSU      Packet 0, five times          HE-SIG-A symbol 1 not QBPSK
PKT_CRC_FAIL      Packet 1, five times          HE-SIG-A CRC failure
PKT_UNSUPPORTED   Packets 2, 3, 2, 3 and 2      MCS 3, and a 1x HE-LTF
================  ============================  ============================================================

The counter under test is preset to 0xFFFD and each of the other three to 0xFFF0 plus its register offset from PKT_OK.
After each packet the run waits 20 ring cycles for the status transfer and reads the counter with a read frame on the ring ports.
It must read 0xFFFE, 0xFFFF, 0xFFFF and 0xFFFF after the first four packets, and the other three counters must then still
read their preset values. The run then writes CTRL and resets each domain alone, as given in section 12.6. The fifth packet
follows the ring reset, and after the core reset all four counters must read 0x0000. The last line is ``SATURATION PASS``
or ``SATURATION FAIL`` with the name of the counter. A run also fails on a byte that the case does not expect, on an unknown
``fft_ready``, ``fft_fmt_valid``, ``fft_fmt_drop``, ``mac_tvalid`` or ``ring_out_valid`` out of reset, on a ring read
without a reply and on a packet that is not taken within 20,000 cycles.

The script compiles the testbench with Icarus Verilog on the files of ``design.json`` and runs the four counters in parallel
(``--jobs``, four by default). Its RTL run also measures Verilator line, branch and toggle coverage of ``format_ctrl`` over
the same four runs and writes ``build/saturation/coverage.txt``, which gives the points of every saturation line, that is
every line that names one of the ``step_*`` signals (declaration, compare and increment). A continuous assignment has no
line point, so its line counts as hit when its target has toggled both ways. The script cannot run when a counter's compare
or increment is not found.

With ``--netlist PATH`` the same testbench runs on a gate netlist, either the synthesized netlist that Yosys writes or a
netlist written by OpenROAD (by default ``build/ersu_rx/results/6_final.v``). It is built as for the scan shift simulation
and the stall runs, with the platform's cell models and a 20 ps delay on every flop output and every input but the clocks.
Icarus starts every cell model unknown, and the control outputs then stay unknown after the reset. Every flop is therefore
loaded once at 100 ps, before the first clock edge, with a value drawn from a fixed seed (``--seed``).

With ``--source DIR`` the script runs the testbench, preset, cases and RTL of a patched copy of the sources in place of the
checkout's, as a functional ECO writes it into ``build/NAME``, and works in ``build/saturation_NAME`` so that it can run
beside the checkout's own runs. ``--work`` names another folder. ``make saturation-netlist`` passes ``SATURATION_SOURCE`` on
as ``--source``.

With ``--count`` the testbench skips the preset (plusarg ``+from_zero``) and each counter counts from its reset value over
65,537 real packets of its kind, so it must reach 0xFFFF at packet 65,535 and hold it over the last two. The script builds
the testbench with Verilator on the RTL and runs the four counters in parallel. The counter under test is read
after packet 2\ :sup:`k` - 1 and packet 2\ :sup:`k` for every k from 1 to 16, which shows the carry into each of bits
1 to 15, and after every packet from 65,534 on, 34 readings in all. The other three counters must then read 0x0000. The
CTRL writes, the resets and the packet after the ring reset then follow as in the preset run. The run waits for the status
transfer only before a reading, so between readings a packet follows the previous one after the 50 drain cycles. A testbench without the count mode ignores
the plusarg and passes on its preset, so the script also fails when a log lacks the readings after packets 255, 256,
65,534, 65,535 and 65,537 or after the core reset. The plusarg ``+packets`` shortens the count for a trial by hand.

The option ``--selftest`` runs the RTL with each of the mutants below in a copy of ``rtl/``, and passes only if every run
fails on a register reading. The two compare mutants are applied to all four counters.

=====================  ===================================================  ==========================================
Mutant                 Change                                               Expected result
=====================  ===================================================  ==========================================
Compare at 0xFFFE      ``format_ctrl``: the saturation compare tests        Each counter reads 0xFFFE after packet 2
                       0xFFFE
Compare removed        ``format_ctrl``: the increment is always one, so     Each counter reads 0x0000 after packet 3
                       the counter wraps
ID of 1.3's base       ``ring_regs``: ID is 0xE501                          Every run fails on ``ID reads e501``
CTRL bit 15 tied low   ``ring_regs``: CTRL bit 15 reads 0                   Every run fails on ``CTRL reads 0001``
                                                                            after packet 2
=====================  ===================================================  ==========================================

With the two ``ring_regs`` mutants, added in release 1.4, the self-test passed in 33 s on two jobs.

The make targets are listed below. ``SATURATION_JOBS`` sets the parallel runs, four by default.

======================  ==========================================================================================
Target                  Runs
======================  ==========================================================================================
``saturation``          The RTL run with its coverage, then the self-test. CI runs it beside its other jobs on one
                        thread, and ``make signoff`` runs it after the other RTL checks
``saturation-netlist``  The netlist run on ``SATURATION_NETLIST``, by default the final netlist. ``make signoff``
                        runs it inside the checks of the final database, beside the scan shift
``saturation-count``    The count from zero, which CI does not run
======================  ==========================================================================================

The runs on the RTL of release 1.2 are listed below (commit 158c826). The times are wall times on a machine shared with
other runs, with four jobs except for the run on one thread as in CI.

================================  ====================================================================  ======  ==========
Run                               Result                                                                Time    Verdict
================================  ====================================================================  ======  ==========
RTL                               All four runs pass                                                    23 s    Pass
Coverage                          Each increment is hit four times, and every ``step_*`` is seen high           Reported
                                  and low, so every saturation line is hit
RTL selftest                      Both mutants fail every run on the expected reading                   18 s    Fails, as
                                                                                                                required
RTL and selftest on one thread    ``make saturation SATURATION_JOBS=1`` as in CI, both pass             98 s    Pass
Count from zero on the RTL        Each counter reads the packet count at all 34 readings, 0xFFFF after  475 s   Pass
                                  packets 65,535 to 65,537, and the core reset clears all four
================================  ====================================================================  ======  ==========

In the count from zero the PKT_OK run takes 467 s of the 475 s, because its accepted packets are the longest, and the other
three take 182 s to 232 s. In the closing run r17 of release 1.2, ``make signoff`` ran the RTL run and its self-test again
(both passed) and the netlist run on r17's final netlist, where all four runs passed in 317 s (``COUNTER SATURATION PASS``). The count from zero
(``make saturation-count``) ran again on the RTL of release 1.2's closing commit e27af2e, with the SRAM clock gates, and
passed in 540 s on four jobs.

In release 1.1 the same testbench ran on a copy of the sources with ECO 1's patches applied, which held the same
``format_ctrl`` as the RTL of 1.2 but for one comment. Its results are listed below.

================================  ====================================================================  ======  ==========
Run                               Result                                                                Time    Verdict
================================  ====================================================================  ======  ==========
Synthesized netlist of ECO 1      All four runs pass                                                    168 s   Pass
Final netlist of ECO 1, run r14   All four runs pass, in the ECO's sign-off, and again with the count   397 s,  Pass
                                  mode in the testbench                                                 280 s
Final netlist of release 1.0      Each counter reads 0x0000 after packet 3, as release 1.0 wraps        268 s   Fails, as
                                                                                                                expected
Count from zero, compare removed  Each counter reads 0x0000 after packet 65,536                         493 s   Fails, as
                                                                                                                required
================================  ====================================================================  ======  ==========

The run on release 1.0's netlist shows that the check fails on counters that wrap. The failing count ran with the
self-test's second mutant applied.

The runs leave some cases unchecked.

- The count from zero runs on the RTL only, and between its readings a counter value is not checked.
- Verilator has no unknown values, so the checks for unknown outputs cannot fail in the count from zero.
- No pipeline hold falls on the cycle of a counter event, because the FFT and MAC never stall in these runs.
- A core reset inside a packet while a counter is at 0xFFFF is not played.
- The preset itself bypasses the clock gate and the synchronous reset of the counter flops.
- On a netlist the SRAM contents are not loaded and stay unknown until written.

12.6 ID and CTRL bit 15
-----------------------

ID reads 0xE502, and CTRL bit 15 reads 1 while a packet counter is at 0xFFFF (ersu_rx interface, section 7). The sign-off
testbench cannot bring a counter to 0xFFFF (verification, section 11.10), so every case with a saturated counter is checked
here, by the saturation testbench of section 12.5, and by the unit test of the ring node.

Each run of the saturation testbench reads ID, which must be 0xE502, and CTRL, which must read 0x0001 after both resets.
After each packet it reads CTRL as well as the counter, and bit 15 must be 1 exactly when the counter reads 0xFFFF. The other
three counters stay below 0xFFFF. After the packets the run goes on as listed below.

===============================================  ===============================================================
Step                                             CTRL must read
===============================================  ===============================================================
Write of 0x0000 to CTRL, counter at 0xFFFF       0x8000, bit 0 follows the write and bit 15 does not
Write of 0x8001 to CTRL                          0x8001
``rst_ring_n`` low for 8 ring cycles, and a      0x0001, and the counter reads 0x0000, because the ring reset
read from the first cycle after it               cleared the copy and no status transfer has followed
One more packet of the counter's kind            0x8001, and the counter reads 0xFFFF again
``rst_core_n`` held low, reads during the reset  0x8001, and the counter still reads 0xFFFF
A read whose value is captured two ring cycles   0x8001, because the transfer that follows the reset cannot land
after ``rst_core_n`` rises                       before the third ring edge after the core raises its request
20 ring cycles after the core reset              0x0001, and all four counters read 0x0000
===============================================  ===============================================================

The make targets of section 12.5 run these steps with the rest of the testbench. ``make saturation`` runs them on the RTL,
and ``make saturation-netlist`` on a final netlist. In the count from zero bit 15 must read 0 at every reading up to packet 65,534 and
1 from packet 65,535 on. The self-test of section 12.5 plants a fault in the ID and one in bit 15. The unit test of the ring
node is described in verification, section 11.10.

In release 1.3 this testbench was ECO 2's patch on a copy of the sources in ``build/eco2``, and every run below was made on
that copy or on ECO 2's netlists. The copy's testbench, preset and cases equal those of release 1.4, and its RTL differs
only in one comment. The faults were planted by hand in scratch copies outside the project. The times are wall times on a
machine shared with a flow run, with three jobs unless stated.

====================================  =================================================================  =======  ==========
Run                                   Result                                                             Time     Verdict
====================================  =================================================================  =======  ==========
Patched RTL                           All four runs pass. Every saturation line of ``format_ctrl`` is    28 s     Pass
                                      hit
Patched RTL, self-test                Both mutants fail every run on the expected counter reading        17 s     Pass
Patched RTL, count from zero          In each run bit 15 reads 0 at the 31 readings up to packet         634 s    Pass
(``--count``, two jobs)               65,534 and 1 at the three from packet 65,535, and the reset steps
                                      pass
RTL of the 1.3 base                   Every run fails on ``ID reads e501``                               < 1 s    Fails, as
                                                                                                                  required
Bit 15 tied to 0                      Every run fails when CTRL reads 0x0001 after packet 2 in place of  7 s      Fails, as
                                      0x8001                                                                      required
Bit 15 decoded from the core's        Every run fails when CTRL reads 0x8001 after the ring reset in     14 s     Fails, as
snapshot in place of the ring's copy  place of 0x0001                                                             required
Final netlist of release 1.2          Every run fails on ``ID reads e501``. Release 1.2 behaves as the   26 s     Fails, as
(rebuilt at e27af2e), two jobs        1.3 base                                                                    required
ECO 2's final netlist, before its     ``COUNTER SATURATION FAIL missing netlist``, exit code 2           0 s      Fails, as
layout existed                                                                                                    required
ECO 2's final netlist, run r23        All four runs pass, in ECO 2's sign-off make run, four jobs        1,149 s  Pass
ECO 2's final netlist, release        All four runs pass, in ECO 2's sign-off make run, four jobs        525 s    Pass
run r25
====================================  =================================================================  =======  ==========

No run of the testbench on the sources of release 1.4, or on a netlist built from them, is recorded in this section. The
cases that section 12.5 leaves unchecked stay unchecked here.
