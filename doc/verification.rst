.. ============================================================================
.. verification.rst
.. Top-level testbench, its runs and coverage
.. ============================================================================

11 Verification
===============

11.1 Testbench
--------------

``tb/ersu_rx_tb.sv`` is a self-checking testbench of the whole block, written from the ersu_rx interface document and
sections 1 to 5 of the ersu_rx specification. It sees the block only at its ports. It acts as the FFT, the MAC and the rest of
the register ring, and it compares every output byte with the bytes that the reference model expects for the same case.

Each run reads one case from ``tests/cases``: the FFT transfers (``<case>.tones.hex``), the expected MAC bytes with
``mac_tlast`` (``<case>.bytes.hex``) and the expected status registers 0x10 to 0x18 (``<case>.status.hex``). A case that
runs with its own configuration also has the register writes that set it up (``<case>.config.hex``). A missing or
truncated case file fails the run. ``clk_core`` takes its period from ``+period_ns`` and ``clk_ring`` runs at 10 ns with a
phase that is unrelated to ``clk_core``. Both resets are asserted low at the start.

The FFT side sends each case line as one transfer. After the last tone of a symbol ``fft_valid`` stays low for 12 cycles, the
FFT's minimum gap, and it is high otherwise unless a run drops it. Before the first HE-LTF tone of a packet the FFT waits for
``fft_fmt_valid`` or ``fft_fmt_drop``, as the interface requires.

11.2 Runs
---------

The bench has eleven runs, each selected by its plusargs. They are listed below with the case that each plays.

==========  =========================  =========  ==========================================================================
Run         Plusargs                   Case       Purpose
==========  =========================  =========  ==========================================================================
workload    ``+test=workload``         workload   Two 242-tone MCS 2 packets of eight data symbols, back to back, at the
                                                  FFT's fastest legal timing with ``mac_tready`` always high. Prints
                                                  ``FIGURE symbol_cycles`` and ``FIGURE acs_units`` and gives the activity
                                                  for power
stalls      ``+test=stalls +seed=1``   workload   The same packets with ``fft_valid`` dropped in 30% of the cycles, inside
                                                  and between symbols, and ``mac_tready`` low in runs of 1 to 8 cycles about
                                                  30% of the time. ``mac_tready`` is also held low for 600 cycles from the
                                                  gap after the third data symbol of the first packet. The bytes must equal
                                                  those of the workload run
stalls      ``+test=stalls +seed=2``   workload   As above, with another random pattern
formats     ``+test=formats``          formats    Eight packets back to back: MCS 0 to 2, 242-tone and upper 106-tone, DCM
                                                  with MCS 1, 2x and 4x HE-LTF
pilots      ``+test=pilots``           pilots     Residual frequency offset and a sampling-clock slope that fail to decode
                                                  without tracking, at the 12-cycle minimum gap
siga        ``+test=siga``             siga       A non-ER SU packet, a CRC failure, an unsupported MCS and a 1x HE-LTF,
                                                  each dropped, then a good packet whose channel at tones -28, -27, 27 and
                                                  28 differs from the previous packet's
noisy       ``+test=noisy``            noisy      Three packets whose data symbols are at -2 to -8 dB, so the decoder
                                                  makes errors, decoded with a configuration of its own (section 11.4).
                                                  The expected bytes are the reference model's, errors included, so
                                                  every run compares the datapath bit for bit
noisy2      ``+test=noisy2``           noisy2     Four 242-tone packets of MCS 0 to 2 with 10 to 16 data symbols each, at
                                                  the decoder's threshold for their code rate and with a strong
                                                  sampling-clock slope, decoded with an LLR shift of 11 (section 11.4).
                                                  Small errors in one branch metric copy change the bytes
resets      ``+test=resets``           short      Each reset alone in mid-traffic, with an access in the first cycle after
                                                  it ends (section 11.4)
ring        ``+test=ring``             short      Register reads and writes, frames for other nodes, responses, reserved and
                                                  cut frames, then traffic with configuration writes inside a packet
holds       ``+test=holds +stalls      holds      Seven packets played with the random stalls of the stalls runs and a
            +seed=10``                            configuration of its own (section 11.4). Two sit on the QBPSK decision
                                                  boundary with a ramp exactly half way between two steps, the others end
                                                  with a bit that completes a byte, and a gain floor zeroes a third of
                                                  the tones
==========  =========================  =========  ==========================================================================

The throughput figure is the mean number of cycles between the first tones of consecutive data symbols, taken over data
symbols 3 and later of each packet and rounded up. The first data symbols are left out because they fill the two soft-bit
halves at the FFT's rate. The locked goal ``symbol_cycles_over_budget`` combines this figure with ``acs_units``.

The stalls runs measure what the ports saw and print one line, for example ``stall: fft_valid low 29.7% of cycles, mac_tready
low 32.9%, 862.0 cycles per symbol``. The fft_valid share is taken over the cycles in which a tone was due and ``fft_ready``
was high. The mac_tready share is taken from the start of traffic to the last byte, without the 600-cycle stall. The cycles per
symbol are measured as for the throughput figure, leaving out the one interval that holds the 600-cycle stall.
``scripts/stall_run.py`` runs the workload and both stalls runs on the RTL and on a final netlist, with the kit's cell models
and a 20 ps delay on every flop output and every input but the clocks, and fails unless every run passes and prints its
figures. Its ``--selftest`` makes the byte packer ignore the hold, and both stalls runs must then fail. ``make stall-run``
runs it on the RTL and on the level's final netlist, then runs the self-test, and ``make signoff`` runs it in the checks of
each level's final database. With ``--source DIR`` the script reads the design, RTL and bench of a patched copy of the
sources in place of the checkout's, as a functional ECO writes it (``make functional-eco-source ECO_NAME=NAME`` into
``build/NAME``).

The figures measured on the RTL and on the final netlists of runs r07 and r11 are listed below. They agree cycle for cycle.
The gate-level run of the workload and both stalls runs takes about 4 to 11 minutes after a build of 10 to 26 minutes, so it
runs outside CI. The r11 rows come from a run of ``scripts/stall_run.py`` on r11's final netlist (``STALL RUN PASS  6 runs,
903 s``; the netlist built in 616 s); the workload run on that netlist took 703 cycles per symbol, as on the RTL. The r17 rows
(release 1.2) come from the same script on r17's final netlist (``STALL RUN PASS  6 runs, 855 s``), and its RTL runs of
release 1.2 gave the RTL rows again. The r22 rows (the 1.3 base) come from the same script on r22's final netlist (``STALL
RUN PASS  6 runs, 2387 s``, beside other runs). The ECO 2 rows (release 1.3) come from the same script with ``--source`` on
ECO 2's patched copy of the sources and on the final netlist of ECO 2 that the release run r25 built (``STALL RUN PASS  6
runs, 961 s``), and its runs of the patched RTL gave the RTL rows again. That copy's RTL and testbench equal those of release
1.4 except for one comment. The table holds no run of release 1.4's own netlists.

==============  ============  =============  ==============  ==================
Run             Netlist       fft_valid low  mac_tready low  Cycles per symbol
==============  ============  =============  ==============  ==================
stalls seed 1   RTL           29.7%          32.9%           862.0
stalls seed 2   RTL           30.6%          31.1%           860.3
stalls seed 1   r07, routed   29.7%          32.9%           862.0
stalls seed 2   r07, routed   30.6%          31.1%           860.3
stalls seed 1   r11, final    29.7%          32.9%           862.0
stalls seed 2   r11, final    30.6%          31.1%           860.3
stalls seed 1   r17, final    29.7%          32.9%           862.0
stalls seed 2   r17, final    30.6%          31.1%           860.3
stalls seed 1   r22, final    29.7%          32.9%           862.0
stalls seed 2   r22, final    30.6%          31.1%           860.3
stalls seed 1   ECO 2, r25    29.7%          32.9%           862.0
stalls seed 2   ECO 2, r25    30.6%          31.1%           860.3
==============  ============  =============  ==============  ==================

Because the hold also freezes the Viterbi decoder, a 242-tone MCS2 symbol takes about 861 cycles under these stalls, against
703 in the workload run. No limit of the specification covers the stalled throughput.

11.3 Checks in every run
------------------------

The checks below hold in every run. A failed check prints ``BENCH FAIL`` with the run name and the cycle, and ends the run.

======================  ==================================================================================================
Interface               Check
======================  ==================================================================================================
MAC stream              Every byte and its ``mac_tlast`` equal the next expected byte. No byte arrives beyond the expected
                        stream or while no accepted packet is outstanding, so a dropped packet gives no byte. Once
                        ``mac_tvalid`` is high it stays high with stable ``mac_tdata`` and ``mac_tlast`` until accepted.
Packet count            At the end of the case every packet has been sent, and the accepted packets equal the packets
                        with a ``mac_tlast`` in the expected bytes.
Format outputs          Exactly one of ``fft_fmt_valid`` and ``fft_fmt_drop`` is high when the first HE-LTF tone is taken,
                        and it stays high, with ``fft_fmt_ru106`` and ``fft_fmt_gi_ltf`` stable, up to the transfer that
                        carries ``fft_last``. Both are low at the first tone of the next packet. ``fft_fmt_ru106`` agrees
                        with the first HE-LTF tone index, and ``fft_fmt_gi_ltf`` is 1 or 2 for a 2x HE-LTF and 3 for a 4x
                        HE-LTF.
FFT stream              In runs without random stalls there is no hold, so ``fft_ready`` must be high for every offered
                        tone except the first tone of a HE-SIG-A, HE-LTF or data symbol, the tones of the RL-SIG and of a
                        2x HE-LTF, the first tone after a reset or replay, and the tones of a dropped packet.
Admission               In the runs without stalls, ``fft_ready`` follows the 18-cycle rule at symbol starts, as given
                        in section 11.5.
Core reset              From the second rising edge of ``clk_core`` after ``rst_core_n`` falls to the second edge after it
                        rises, no FFT transfer is taken and ``fft_ready`` and ``mac_tvalid`` are low. ``fft_fmt_valid`` and
                        ``fft_fmt_drop`` are low from one cycle later.
Ring node               A behavioural model of the ring node predicts every ``ring_out`` beat two ring cycles after its
                        input beat, including idle beats, hop counts, responses and the read data of the ID and
                        read-write registers. ``ring_out_valid`` is low during a ring reset, and beats taken during the
                        reset never appear.
Status                  After the case, registers 0x10 to 0x18 read over the ring equal the case's status file.
Watchdog                A run fails after 20,000 ``clk_core`` cycles without a transfer on any port, or after 30 cycles
                        per case line plus 200,000 cycles in all.
======================  ==================================================================================================

11.4 Reset, ring and configuration sequences
--------------------------------------------

The resets run first plays the short packet once, so the status counters are not zero. It then plays it again and writes
CTRL enable 0 during the HE-LTF. In the first data symbol ``rst_core_n`` is held low for 20 cycles while the ring runs on.
During the reset the FFT already offers the packet's first tone again, and it keeps offering it from the first cycle after
the reset. The tone must not be taken for 3,000 cycles, because the configuration transfer that follows the reset brings
enable 0. In that time CTRL must still read 0 and the four counters must read 0. After CTRL is set to 1 the packet must be
taken and decoded in full.

In the same packet ``rst_ring_n`` is then held low for 8 ring cycles while three frames pass, two of them for other nodes.
A read of ID is sent in the first ring cycle after the reset, and the first beats out of the node must be its response.
CTRL must read its default, and a write to CTRL must read back. The packet must finish with the expected bytes and status.

The resets run then resets each domain alone between packets. It holds ``rst_ring_n`` low for 8 ring cycles, reads CTRL from
the first cycle after the reset and then the four counters, which must read 0 before the next status transfer, and plays the
short packet again. The counters must then read twice the case's values, and CTRL 0x0001. It then holds ``rst_core_n`` low for
20 core cycles and reads CTRL and the four counters during the reset, when the counters must still read twice the case's
values. One more read of PKT_OK is sent so that the node captures its value two ring cycles after ``rst_core_n`` rises, and it
must also return the old count. The status transfer that follows a core reset changes the copy three ring edges or more
after the core raises its request, so no read captured before then can see it. After 40 ring cycles the counters must read
0 and CTRL 0x0001.

The ring run reads ID, every read-write register at its default and five unused addresses. It writes and reads back every
read-write register, and writes 0x8001 and then 0x8000 to CTRL, which must read 0x0001 and 0x0000, because bit 15 is
read-only. It sends two writes to one register back to back followed at once by a read, and sends writes to ID, to PKT_OK and
to an unused address, which must have no effect. Read and write frames with hop counts 1, 3 and 63, responses and
reserved frames must pass with the hop count decreased or unchanged as the interface specifies, without touching a
register. Frames cut short after one, two and three beats must pass, and a cut write must not take effect. With the
defaults restored the short packet is played, and during its HE-LTF the ring sends CTRL enable 0 and 1 back to back. The
packet is then played again, which succeeds only if enable 1 reached the core, and the counters must read twice the case's
values. CTRL must then read 0x0001.

The noisy run writes the lines of ``noisy.config.hex`` over the ring before its first packet and reads each register
back. The values are listed below.

==========  =======  ==========================================================================
Register    Value    Setting
==========  =======  ==========================================================================
LLR         0x0005   LLR shift 5
GAIN_FLOOR  0x0280   Gain floor 640, which zeroes about 3% of the HE-SIG-A and data tones
LOOP        0x0A22   Phase Kp shift 2, phase Ki shift 4, slope Kp shift 0, slope Ki shift 5
==========  =======  ==========================================================================

After the last read the run waits 30 ring cycles before the FFT starts. A write reaches the core with at most two
configuration transfers of about six ring cycles each, and the core applies it after 63 idle cycles of ``clk_core``, about
six ring cycles. The bench cannot see the applied configuration. A value that does not reach the core shows in the bytes,
because the case generator makes sure that each of the six fields, set back to its reset value alone, changes the bytes
of the case.

The noisy2 run writes ``noisy2.config.hex`` in the same way. It sets LLR to 0x000B (LLR shift 11) and writes GAIN_FLOOR
and LOOP with their reset values, 0x0000 and 0x0659.

The holds run writes ``holds.config.hex`` in the same way, with GAIN_FLOOR 0x044C (1100) and LLR and LOOP at their reset
values. The ``+stalls`` plusarg drops ``fft_valid`` and ``mac_tready`` as in the stalls runs, so its admission and
``fft_ready`` checks of section 11.5 are off. Its seed was chosen among the first 16 as one with which every hold fault of
section 11.8 shows in the bytes. A hold that falls on the one cycle in which ``out_stream`` waits to send the last byte
of a packet is the rarest of them, and 5 of those 16 seeds reach it.

11.5 Admission timing
---------------------

The workload, formats, pilots, siga, noisy and noisy2 runs have no stalls and therefore no hold. In them the bench holds
``fft_ready`` to the 18-cycle rule of the ersu_rx interface, section 5. Cycle P is the cycle in which the last pilot of a
HE-SIG-A or data symbol is transferred (tone 21 or 116). While the next tone of the packet is the first tone of the
next HE-SIG-A or data symbol, the checks below apply in every cycle, whether ``fft_valid`` is high or not.

- ``fft_ready`` must be low in every cycle before P + 18.
- At the first tone of data symbol 1 of an accepted packet, ``fft_ready`` must be high in every cycle from P + 18 until the
  tone is taken. Data symbol 1 is written to soft-bit half 1, which last held HE-SIG-A symbol 3 and was read before the
  packet was accepted, and no other condition of the interface applies at that tone.
- The first tone of data symbol 0 of an accepted packet must be taken in the first cycle in which it is offered.

The FFT of the bench leaves 12 idle cycles after each symbol. The last pilot of a data symbol is 6 tones before its end, so
the next first tone is offered at P + 19, and the checks at P + 17 and P + 18 are made on ``fft_ready`` alone. A run fails
unless data symbol 1 of every accepted packet with two or more data symbols has been checked at P + 18. The low check
covers HE-SIG-A symbols 1 to 3 and every data symbol after the first. Tones of a packet that is being drained are not
checked.

11.6 Review findings
--------------------

The runs cover the findings of the ersu_rx design review as listed below. Findings on the floorplan and power grid are
covered by the layout checks.

=======  ======================================================================================================================
Finding  Coverage
=======  ======================================================================================================================
R1       stalls. ``mac_tready`` low for 1 to 8 cycles inside data symbols and for 600 cycles between two data symbols, while the
         FFT keeps offering tones. A lost or repeated tone changes the bytes.
R2       stalls, on RTL and in gate-level simulation (``scripts/stall_run.py``). Holds fall at random after reads of every
         SRAM. There is no directed hold one cycle after a read of each SRAM, because the bench cannot see the SRAM accesses.
R3       resets, through CTRL enable 0 honoured after a core reset and the ring write and read-back after a ring reset. ring,
         through the two writes inside a packet and the packet that follows.
R4       formats (every allocation, DCM and both HE-LTF sizes) and the HE-SIG-A of every packet in every run.
R5       siga, whose good packet has a new channel at tones -28, -27, 27 and 28.
R6       formats, with 2x and 4x HE-LTF on both allocations.
R7       workload and formats, whose packets follow each other without a gap, so every codeword end meets the next codeword.
R8       Not a bench item.
R9       pilots, at the 12-cycle minimum gap, and the admission timing of section 11.5 in every run without stalls. The loop
         latency itself is measured by the project's own script.
R10      Not a bench item.
R11      resets, for both domains, and the start of every run.
=======  ======================================================================================================================

The cases of the ersu_rx interface, section 8, are covered as follows. A status register written over the ring must keep its
value (ring). Two writes to one register inside a packet leave the last value applied (ring). A configuration transfer that
ends in mid-packet is applied at the next boundary (ring, resets). The RL-SIG read-modify-write and the 2x HE-LTF run in
every packet (all runs, formats). A soft-bit half changes hands in every data symbol under back-pressure (workload, stalls).
The traceback bank rule is covered with R7.

11.7 Not checked
----------------

The following are not checked by this testbench.

- When ``fft_ready`` rises at the first tone of HE-SIG-A symbols 1 to 3, of the HE-LTF and of data symbols 2 and later,
  which may wait for a soft-bit half or for HE-SIG-A, and its pattern during the RL-SIG, a 2x HE-LTF and a hold. Only a
  rise before the 18th cycle after the last pilot is caught there. A late admission shows only in the throughput figure.
- How long ``fft_ready`` stays low after a core reset before the first configuration transfer.
- That a status read while a packet ends returns the copy from before or after the update, never a mix.
- The header beat of a ring frame cut short after its second or third beat. The interface asks for the beats to pass
  unchanged, but the header leaves the node two ring cycles after it arrives, before the cut can be seen, so the bench does
  not compare that beat.
- ``scan_en``, ``test_mode`` and the scan chains, which are held at 0. Scan is covered by the scan shift simulation.
- A sign of the rotator's phase ramp taken one tone late or early. It differs from the right one only at the tone where
  k x slope changes sign, and only when that product has exactly 0x80 in its low 8 bits. The holds run covers a sign that
  is wrong at every tone.
- How late the last byte of a packet leaves after its transfer with ``fft_last``. The sequence testbench bounds it
  (section 11.13).
- LLR, GAIN_FLOOR and LOOP values other than the reset values and the sets of the noisy and noisy2 cases, and a configuration
  change between two packets.

11.8 Results
------------

The sign-off command ran its CI checks with coverage and mutants (``--only lock,design,bench,coverage,mutants``) on the
RTL of commit b3fbfa0. Its results are listed below.

==============  ==========================================================================================
Check           Result
==============  ==========================================================================================
bench           All eleven runs pass. ``symbol_cycles`` is 703 with 32 ACS units, so the goal figure is -65
coverage        Passes, 99.5 % of lines (1,695 of 1,704) and 99.4 % of branches (923 of 929) over all runs
mutants         28 of 30 caught over all modules and 18 of 20 in control logic, against bars of 26 and 14. One
                more mutant over all modules was proved equivalent and replaced
==============  ==========================================================================================

Most of the lines and branches that no run reaches are the deinterleaver's restart handling. The bench never gives a
packet up, and the sequence testbench plays those restarts (section 11.13).

The command names the run that caught each mutant. The holds run caught six: an index bit of the rotator's ramp sign
register inverted, the hold enable of an odd-state ACS decision and of a combiner gain carry register, the clock gate of
``chan_ram`` enabled in every cycle, the ``active`` flag of a traceback pointer stuck at 1, and the hold enable of the QBPSK
metric's magnitude register.

Four mutants survive. For the first three no input sequence that the interface allows tells them from the design, and
the proof gives up on them only because of the size of the design. The fourth changes only when the last byte of some
packets leaves.

- Bit 1 of the pilot angle's start value stuck at 0 (``angle_init`` in ``pilot_track``). The start value is
  {``pilot_neg``, 17'b0} - {``phase_theta``, 2'b00}. Bits 1 and 0 of both operands are 0, so those bits of the difference
  are 0 and no borrow arises below them, whatever the inputs.
- The QBPSK metric cleared by every rotator tone with a HE-SIG-A count of 0, not only by HE-SIG-A symbol 0
  (``metric_clear`` in ``format_ctrl``). The count is also 0 on data tones, and only HE-SIG-A and data tones reach the
  rotator. Between a packet's HE-SIG-A symbol 0 and its decision the rotator carries only the packet's HE-SIG-A symbols 1
  to 3. Its data symbols wait behind the first HE-LTF tone until ``fmt_done``, every tone of an earlier packet has left
  the rotator in order, and a packet restarted by ``fft_first`` brings its own HE-SIG-A symbol 0 first. Drained and stray
  tones are discarded in ``tone_in``. The extra clears therefore never fall between a clear and the read of the metric.
- ``pkt_end`` raised also by a stray tone that carries ``fft_last`` (``in_stray`` in ``tone_in``). ``pkt_end`` only
  clears ``fmt_done`` and ``fmt_drop`` in ``format_ctrl``. The FFT-side flags fall on ``port_boundary``, which follows
  every transfer with ``fft_first`` or ``fft_last``, stray or not, so they do not see the mutant. A stray tone is
  transferred while no packet is open, so it is taken after the last tone of the previous packet, whose own ``pkt_end``
  has already cleared ``fmt_done`` and ``fmt_drop``, or after a core reset, which clears them too. They are set again
  only by the decision of a packet that opened later with ``fft_first``, and that decision comes before the packet's
  ``fft_last``, because the FFT may end a packet early only after ``fft_fmt_drop`` (interface document, section 3).
- ``closing`` left at 0 when the byte completed in the same cycle as the codeword's end (``out_stream``). When the last
  data bit of a packet also completes a byte, the held last byte is then not pushed at the codeword end. It waits for
  the first bit of the next HE-SIG-A codeword, which also ends an open codeword (section 6.11.1), and then leaves with
  ``mac_tlast``. The bytes and ``mac_tlast`` are unchanged, and only the last byte is late. In the bench every such
  packet is followed by another, and the bench does not time the last byte. The sequence testbench bounds how late the
  last byte may leave, and its last_byte test catches this mutant (section 11.13).

11.9 Counter saturation
-----------------------

The packet counters saturate at 0xFFFF (interface document, section 7). No run of the sign-off bench brings a counter near
0xFFFF, so it passes whether the counters wrap or saturate. On the RTL with saturating counters (commit 158c826) the
sign-off command's CI checks (``--only lock,design,bench,coverage,mutants``) gave these results: all eleven
runs pass with ``symbol_cycles`` 703, coverage is 100 % of lines and 99.8 % of branches (905 of 907),
and 28 of 30 mutants and 19 of 20 in control logic are caught, with the first three survivors of section 11.8. In release 1.1, where the
saturation was an ECO on 1.0's database, the ECO's sign-off run r14
(``runs/r14_eco1.rst``) gave the same bench, coverage and mutant results on the patched RTL, and gate simulation
passed on the patched RTL's synthesis and on the ECO's final netlist.

In release 1.2, with the SRAM clock gates, the closing run r17 gave the same results: all eleven runs pass with
``symbol_cycles`` 703, coverage is 100 % of lines (1,652 of 1,652) and 99.8 % of branches (893 of 895, the same two
branches uncovered; the wrappers' repeat logic left with twelve branches), and 28 of 30 mutants and 19 of 20 in control
logic are caught, with the same three survivors (``runs/r17_closing.rst``).

The saturation itself is checked by a testbench of its own, which presets each counter near the top from inside the design
and then plays real packets of its kind, on the RTL in CI and on the RTL and the final netlist in ``make signoff`` (project
checks, section 12.5). Mutants of the saturation compare are caught there by its self-test. The mutants that the sign-off
command draws include none in the saturation logic.

11.10 ID and CTRL bit 15
------------------------

ID reads 0xE502, and CTRL bit 15 reads 1 while a packet counter is at 0xFFFF (interface document, section 7). The ring node
model of the testbench expects ID 0xE502, and every run reads ID after both resets, so every run fails at that read on an RTL
with another ID. The ring and resets runs read CTRL after the writes and resets of section 11.4.

The testbench cannot bring a counter to 0xFFFF. That takes 65,535 packets, about 65 million core cycles with the shortest
packets of the cases, while the eleven runs must finish within 40 seconds together, and the testbench may not preset a
counter from inside the design. Bit 15 must therefore read 0 in every run. The cases with a counter at 0xFFFF, before and
after each reset alone, run in the saturation testbench (project checks, section 12.6) and in the unit test of the ring
node, which drives the status port of ``ring_node`` directly.

The unit test of the ring node runs with the other control unit tests (``bash tests/units/control_run.sh``, part of ``make
unit-tests``). It models bit 15 from the copy and sends statuses with each counter at 0xFFFF in turn and with none, reading
CTRL before and after writes of 0x8000, 0x8001 and 0x0001. Thirty CTRL reads are sent while bit 15 changes with each status,
and each must return 0x0001 or 0x8001. The copy is saturated before the test's core reset alone, during which CTRL must
still read bit 15 set. After the test's ring reset CTRL must read bit 15 clear, and a status with PKT_UNSUPPORTED at 0xFFFF
must then set it. The copy holds no saturated counter as that ring reset begins, so a ring reset that clears a saturated
copy is played only in the saturation testbench.

The sweeps of section 11.11 read CTRL as well. In the sweep of core resets 0 to 11 core cycles after a status request, the
status raises PKT_OK from 0xFFFE to 0xFFFF. CTRL and PKT_OK, read from the fourth ring clock edge of the reset on, must show
the new status exactly when the ring side had sampled the request, and the old one otherwise, and both must read as cleared
after the transfer that follows the reset. In the sweep of core resets of the allowed length, bit 15 reads 1 before the
reset, whether or not the interrupted transfer lands, and must read 0 after the transfer that follows the reset.

In release 1.3 these changes were ECO 2's patches, applied to a copy of the sources, and the checks above ran on that copy.
Its testbench, unit tests and model equal those of release 1.4, and its RTL differs only in one comment. The runs made on
the copy in release 1.3, and the faults that they were seen to fail on, are listed below. The faults were planted in scratch
copies outside the project. The times are wall times with three threads on a machine shared with a flow run.

====================================  ===========================================================================  ==========
Run                                   Result                                                                       Verdict
====================================  ===========================================================================  ==========
Design and bench checks of the        ``design`` 14 of 14 items, ``bench`` all eleven runs pass,                   Pass
sign-off command                      ``symbol_cycles`` 703 with 32 ACS units, 13 s for the bench
Patched testbench, RTL of the base    Every run fails at its first ID read (``ring_out_data is 01, expected 02``)  Fails, as
                                                                                                                   required
Patched testbench, bit 15 tied to 1   The resets and ring runs fail at their first CTRL read (``ring_out_data is   Fails, as
                                      80, expected 00``)                                                           required
Control unit tests                    All five control unit tests pass, with the sweeps of section 11.11, 42 s     Pass
                                      and 44 s in two runs with the copy and the builds
Unit test, RTL of the base            The ring test fails on ID and on CTRL with a counter at 0xFFFF               Fails, as
                                                                                                                   required
Unit test, bit 15 tied to 0           The ring test fails at the first CTRL read with a counter at 0xFFFF          Fails, as
                                                                                                                   required
Unit test, no PKT_CRC_FAIL in bit 15  The ring test fails on CTRL with only PKT_CRC_FAIL at 0xFFFF                 Fails, as
                                                                                                                   required
Unit test, core reset input of 20 ns  The ring test fails 1 of the 1,540 cases of the sweep of section 11.11.      Fails, as
                                      The counters keep the interrupted transfer's counts and CTRL reads 0x8000    required
                                      (``reads 8000, expected 0000``)
====================================  ===========================================================================  ==========

ECO 2's sign-off run r23 also passed the bench, gate simulation, coverage (100 % of lines, 99.8 % of branches) and mutant
(28 of 30, 19 of 20) checks of the sign-off command on the patched sources, and the release run r25 passed them again. In
release 1.3 CI ran the copy's model check, unit tests, bench and saturation testbench one after the other on one thread,
beside its other jobs. That sequence took 177 s by itself in a clean clone with an empty ``HOME``. In release 1.4 these checks are part of the model
check, unit tests, bench and saturation testbench that ``make ci`` runs on the checkout. No result of them on the sources of
release 1.4 is recorded in this section.

One case is not checked by these runs. That a CTRL read captured in exactly the ring cycle in which a status transfer lands
returns bit 15 of the old copy (interface document, section 8) is not visible at the ports. The unit test checks only that
such reads return bit 15 of the old or the new copy, with bit 0 unchanged, and the outcome rests on the read value and the
copy being registered at the same edge.

11.11 Reset tests of the ring node and front end
------------------------------------------------

Four findings of the review of the spare cells and ECO 2 (design review, section 7) concern the reset of one domain alone. Each
is covered by a directed sweep in a unit test, which drives ``ring_node`` or the tone path at its own ports. The ring node test
runs with the other control unit tests (``bash tests/units/control_run.sh``), and the front-end test with ``bash
tests/units/front_run.sh 1``. ``make unit-tests`` runs both.

Row E9 rests on the rule of the interface document, section 2, that a core reset that begins during a status transfer must last
at least three ring cycles (30 ns). The test drives the internal core reset, which the synchronizer makes 31 or 32 core cycles
long for a reset input held low for 30 ns. The sweep therefore runs resets of 31 and 32 core cycles, and of 42 and 63 core
cycles for inputs of 40 and 60 ns. Each reset begins 0 to 34 core cycles after the core raises a status request, at 11 phases
of the ring clock. The request stays high for at most 34 core cycles in this test, so the resets begin in every cycle of the
transfer. Before the transfer the copy holds PKT_OK 0xFFFE, PKT_NOT_ERSU 0x0123, PKT_CRC_FAIL 0x0045 and PKT_UNSUPPORTED
0xFFFF, and the transfer carries 0xFFFF, 0x0124, 0x0046 and 0xFFFF. Each case is checked as listed below.

- A read of PKT_OK whose value is captured on the fourth ring clock edge of the reset returns the count of one of the two
  copies, and the new count when the request was high for more than one ring cycle before the reset. The transfer that
  follows the reset lands three ring edges or more after the core's request, so the read cannot see it.
- Twelve ring cycles or more after the reset ends, the transfer that follows it has landed. The four counters must then read
  0, because the reset cleared them. CTRL must read its written value in bit 0 and 0 in bit 15, where bit 15 read 1 before
  the reset.

The plusarg ``+core_reset_ns`` sets the input length from which the four reset lengths are derived. The sweeps were run in
release 1.3, on the RTL of its base and on ECO 2's copy, with the results listed below. The copy's ring node test and RTL are
those of release 1.4 but for one comment, and the base's test lacked the CTRL checks. The times are wall times of each sweep
alone, taken in a scratch copy of the test with time stamps between the sweeps, on a machine shared with a layout run. The
whole ring node test took 0.8 s on the base and 0.9 s on the copy, and ``control_run.sh`` took 21 s and 36 s in two runs with
its three builds on two threads.

==========  ===============================================  ======  =======  ===================================================
Row         Run                                              Cases   Time     Result
==========  ===============================================  ======  =======  ===================================================
E4          Core reset 0 to 11 core cycles after a status    132     0.05 s   Pass. The interrupted transfer landed in some cases
            request, at 11 ring phases                                        and not in others, as the check requires
E5          Ring reset released at each of 12 beats of       24      0.02 s   Pass
            three back-to-back frames, with and without the
            idle beat
E6          Front end, first tone offered from the first     1       0.06 s   Pass. ``cfg_ready`` rose in cycle 41 and the first
            cycle after the core reset (seed 1)                               tone was taken in cycle 51
E9          Core resets of 31, 32, 42 and 63 core cycles,    1,540   0.71 s   Pass, no failing case. The interrupted transfer
            0 to 34 core cycles after a status request, at                    landed before the read in 1,326 cases
            11 ring phases
E9          As above with ``+core_reset_ns=20``, one ring    1,540   0.78 s   Fails 3 cases at 21 core cycles, as required
            cycle short, so 21, 22, 31 and 53 cycles
E4, E5, E9  ECO 2's copy, with CTRL bit 15, whole ring node  1,696   0.90 s   Pass
            test
E9          ECO 2's copy with ``+core_reset_ns=20``, whole   1,540   0.90 s   Fails 1 case at 21 core cycles, as required
            ring node test
==========  ===============================================  ======  =======  ===================================================

The run with a 20 ns input is the bad input of the E9 sweep. It was made by running the ring node test's binary with the
plusarg, and printed twelve failure lines for three cases. Some of its lines are shown below.

::

    FAIL: reset of 21 cycles, lead 7 offset 1: register 10 after the transfer that follows the reset reads ffff, expected 0000
    FAIL: reset of 21 cycles, lead 7 offset 1: register 13 after the transfer that follows the reset reads ffff, expected 0000
    core reset of 21 cycles in a status transfer: 385 cases, 3 failing, 334 with the transfer landed
    core reset of 22 cycles in a status transfer: 385 cases, 0 failing, 332 with the transfer landed
    ring_node: 92441 ring cycles, 12 errors

In the three failing cases (lead 7 offset 1, lead 6 offset 2 and lead 4 offset 4) the counters keep the interrupted
transfer's counts after the transfer that follows the reset, which is the failure of row E9. With 30 ns every case passes, so
the rule holds on the RTL at every phase that the sweep reaches.

The following were not run. The sweeps ran on the RTL only, not on a netlist. The reset synchronizer is not in the unit test,
so the lengths of 31 and 32 core cycles for a 30 ns input rest on its two stages (specification, section 8.2). The top-level
testbench has no core reset inside a status transfer.

From release 1.4 the unit tests build the ring node test a second time with ``clk_core`` at the 833 ps of ``ersu_rx_1g2``
(``-GCORE_PERIOD_PS=833``), where 30 ns give 36 core cycles. That run passed every case of the sweep:

::

    core reset of 36 cycles in a status transfer: 385 cases, 0 failing, 332 with the transfer landed
    core reset of 37 cycles in a status transfer: 385 cases, 0 failing, 329 with the transfer landed
    core reset of 48 cycles in a status transfer: 385 cases, 0 failing, 331 with the transfer landed
    core reset of 72 cycles in a status transfer: 385 cases, 0 failing, 331 with the transfer landed

The E9 sweep adds about 0.7 s to each run of the ring node test in CI.

11.12 Unit tests of restarts, readiness and format flags
--------------------------------------------------------

The rules of sections 6.1.1, 6.1.2, 6.10.4, 6.13.2 and 7.5 are covered by the unit tests below, which ``make unit-tests``
runs.

====================  ============================================================================================
Testbench             Cases
====================  ============================================================================================
front_tb              ``fft_ready`` high at every L-LTF tone after the first, at every drained tone after the first
                      HE-LTF tone and at stray tones while enabled, unless held. The stimulus has a drain ending on
                      the last tone of a 2x HE-LTF of the previous format, followed by a packet and by six stray
                      tones, and a packet given up after three RL-SIG tones. ``pkt_restart`` is counted and
                      ``port_boundary`` is checked in every cycle
control_format_tb     Every third packet ends with the pipeline held 3 to 40 cycles from the cycle after the
                      transfer with ``fft_last``. ``fft_fmt_valid`` and ``fft_fmt_drop`` must be low from the third
                      cycle, and ``fmt_done`` and ``fmt_drop`` must hold until ``pkt_end``
control_out_tb        Data codewords of 10 to 201 bits without ``dec_last``, each followed by a HE-SIG-A codeword.
                      Their whole bytes must leave, the last with ``mac_tlast``
control_ring_tb       A write inside a packet, then 200 held idle cycles and 100 idle cycles with every other one
                      held. ``cfg`` must not change before 63 unheld idle cycles
demap_deint_tb        Packets given up inside HE-SIG-A symbols 0, 1 and 3 and inside data symbols, DCM included,
                      each followed by a whole or another given-up packet. The given-up packet's steps may stop at
                      any point, and every step of the next packet must be exact
viterbi_tb            Data codewords without their last step after 100, 200, 300 and 420 steps, each followed by a
                      HE-SIG-A codeword, for 64 and 32 ACS units. Their bits may stop after any block, and the next
                      codeword must be exact
====================  ============================================================================================

The locked top-level testbench gives up no packet, so it does not reach the rules of section 7.5.

11.13 Sequence testbench
------------------------

The runs of the sign-off testbench are fixed, so the sequences below are played by a second self-checking testbench,
``tb/ersu_rx_sequence_tb.sv``. It is written from the ersu_rx interface document and the sequencing, admission, format flag
and configuration transfer sections of the specification, and sees the block only at its ports. ``make sequence`` runs
``scripts/sequence.py``, which has the reference model write each scenario's FFT transfers, expected bytes and status
registers into ``build/sequence/cases``, builds the testbench with Verilator and runs every scenario as a test of its own
(``+test=NAME``). Each test prints one line, and the script ends with ``SEQUENCE PASS`` or ``SEQUENCE FAIL`` and a non-zero
exit status on any failure. The thirteen tests take about 30 s, most of it the build, and run in ``make ci`` with the RTL
checks. With ``--rtl FOLDER`` the script builds the testbench on the RTL files of that folder instead of ``rtl/``.

The model's receiver discards a packet that ends without ``fft_last``, so the expected bytes and status carry nothing of a
given-up packet. The scenarios are listed below. Packet 1 of the restart scenarios is a 242-tone MCS 2 packet with a 2x
HE-LTF and four data symbols. Packet 2, of the same format, follows it whole after the FFT's 12-cycle gap, and packet 3,
an upper 106-tone MCS 1 packet, follows packet 2.

==============  ==========================================================================================================
Test            Sequence
==============  ==========================================================================================================
restart_lltf    Packet 1 given up after 20 L-LTF tones by the ``fft_first`` of packet 2
restart_lsig    As above, after 2 L-SIG tones
restart_rlsig   As above, after 3 RL-SIG tones
restart_siga0   As above, after 30 tones of HE-SIG-A symbol 0
restart_siga1   As above, after 20 tones of HE-SIG-A symbol 1, so 136 tones of packet 1 in all
restart_heltf   As above, after 60 HE-LTF tones of the accepted packet 1
restart_data    As above, after 120 tones of data symbol 2 of the accepted packet 1
config_hold     Eight noisy 242-tone MCS 2 packets of six data symbols. During each, LLR and GAIN_FLOOR are written with the
                values of the next packet, alternately the reset values and LLR 5 with GAIN_FLOOR 640, at the first HE-LTF
                tone or the first tone of data symbol 2. ``mac_tready`` is low for 600 cycles from 1, 2, 4, 7, 11, 16, 25
                or 40 cycles after the transfer with ``fft_last``, and each packet starts 200 cycles after the previous
                packet's last byte
flags_hold      32 clean 242-tone MCS 2 packets of three data symbols, back to back. ``mac_tready`` is low for 40 cycles
                from the cycle before the transfer with ``fft_last``. The FFT holds back the last data symbol for 0 to 155
                cycles after its admission, in steps of 5, which moves that transfer against the decoder's bytes
drain_short     An accepted packet with a 2x HE-LTF, a packet dropped on its CRC that the FFT ends 121 tones after
                HE-SIG-A, and an accepted packet after the 12-cycle gap
drain_long      As drain_short, with the dropped packet ended 300 tones after HE-SIG-A
drain_strays    As drain_short, with 40 stray tones without ``fft_first`` between the dropped packet and the last one
last_byte       Four clean packets, each after an FFT idle gap of 3,000 cycles, longer than the bound on the last byte.
                The script picks each packet's data symbols (two to four) and a (1 to 4) with the model, as the first
                pair for which the data bits after SERVICE, (N_SYM - 1) N_DBPS + N_DBPS,LAST - 22, fill the last byte,
                or leave a part of it. They fill it in a 242-tone MCS 2 packet with a 2x HE-LTF (two data symbols, a = 4, 680 bits) and an
                upper 106-tone MCS 1 packet (two, a = 1, 104 bits), and not in a 242-tone MCS 2 packet (two, a = 1, 419
                bits) and an upper 106-tone MCS 0 packet (two, a = 1, 41 bits)
==============  ==========================================================================================================

The checks below hold in every test. A failed check prints ``SEQUENCE FAIL`` with the test, the cycle and the failing
condition, and ends the test. An assertion of the design also ends it and fails it.

==================  ======================================================================================================
Item                Check
==================  ======================================================================================================
MAC stream          Every byte and its ``mac_tlast`` equal the model's, in order and with none left over or missing. Once
                    ``mac_tvalid`` is high it stays high with stable data until accepted. In config_hold every packet is
                    decoded with the configuration that was applied when it started, and the next packet with the new one.
Given-up packet     Bytes of packet 1 that leave before its restart must be the first bytes of its own PSDU, and the last
                    of them must carry ``mac_tlast``. The bytes of packet 2 follow as a packet of their own.
Status              After the run, registers 0x10 to 0x18 equal the model's, which counts a given-up packet as section 7.5
                    of the specification states.
Format flags        Exactly one of ``fft_fmt_valid`` and ``fft_fmt_drop`` is high at the first HE-LTF tone, as the model
                    decides. It stays high up to the transfer with ``fft_last`` in cycle T and in cycles T + 1 and T + 2,
                    and both are low from T + 3 until the next packet's decision. Both are also low from the first to the
                    last HE-SIG-A tone of every packet, so the flag of a given-up packet never reaches the next one.
fft_ready           In the tests without MAC stalls there is no hold, because the FFT is dry only between symbols and
                    after a packet is given up, when the input register is empty. ``fft_ready`` may then be low only at the
                    first tone of a HE-SIG-A, HE-LTF or data symbol, during the RL-SIG and during the 2x HE-LTF of an
                    accepted packet. It must be high for every other offered tone, which includes every L-LTF tone, every
                    drained tone after the first HE-LTF tone and every stray tone.
Holds               Bytes must wait during every MAC stall. In flags_hold, at least one packet must have a byte waiting
                    in cycle T - 1 or T, so that the hold starts at T + 1, and the test prints how many had.
Last byte           The last byte of every accepted packet, with ``mac_tlast``, leaves within the bound below after the
                    packet's transfer with ``fft_last``, not counting the cycles with ``mac_tready`` low. Each test prints
                    the latest last byte that it saw.
Watchdog            A test fails after 20,000 cycles without a transfer on the FFT or MAC stream.
==================  ======================================================================================================

The bound on the last byte is 2,100 cycles. It follows from the throughput and the decoder's latency. A data symbol is
admitted only when the half it is written to has been read completely, so at the transfer with ``fft_last`` the previous
data symbol may still be unread in the other half. The parts are listed below, and their sum is rounded up to the bound.
They are added, although some of them overlap.

==============================================================================================  ======
Part                                                                                            Cycles
==============================================================================================  ======
Last tone from the FFT port to its soft-bit write: input register and ``tone_valid``, 6 cycles  40
in the combiner, 23 in tracking and rotation, 7 in the demapper, and the write
Previous and last data symbol read and decoded, at the budget of 768 cycles per symbol with     1,536
32 ACS units (section 7.2)
Read pipeline to the decoder, and the decision write of the last step (sections 6.7.3 and       8
6.9.10)
Kept regular pointer, final traceback and stack, 64 + 224 + 218 (section 6.9.10)                506
Last byte lookahead, skid and MAC port register (section 6.11)                                  3
Sum                                                                                             2,093
==============================================================================================  ======

While a byte waits at the MAC port, every cycle with ``mac_tready`` low holds the pipeline for a cycle, so those cycles
extend the bound. Over all tests the latest last byte leaves 1,612 cycles after its transfer with ``fft_last``.

The last_byte test was seen to fail on a copy of the RTL of commit b3fbfa0 in which ``out_stream`` leaves ``closing`` at 0
when a byte completes with the codeword's last bit (the surviving mutant of section 11.8). The testbench of commit e4d2102
was built on that copy with ``--rtl`` and gave the line below. The other twelve tests pass on the copy, because in each
of them the next packet follows at once, and their latest last byte leaves 1,806 cycles after ``fft_last``. On the RTL
itself all thirteen tests pass.

::

    last_byte      no last byte of packet 1 within 2100 cycles of its transfer with fft_last in cycle 1546 (core cycle 3647)

On the RTL of release 1.4 (commit e8e22b8) the testbench passes restart_lltf, restart_lsig and restart_heltf and fails the
other nine tests with the lines below.

::

    restart_rlsig  fft_ready low at tone 1 of the L-LTF of packet 2, where no rule allows it (core cycle 205)
    restart_siga0  %Error: deinterleaver.sv:627: Assertion failed in ersu_rx_sequence_tb.dut.u_deinterleaver.soft_half_in_use
    restart_siga1  no transfer for 20000 cycles, fft_ready 0 at tone 0 of the HE-SIG-A symbol 0 of packet 2, byte 0 of 120
    restart_data   %Error: deinterleaver.sv:627: Assertion failed in ersu_rx_sequence_tb.dut.u_deinterleaver.soft_half_in_use
    config_hold    byte 222 is b7 with tlast 0, expected 81 with tlast 0 (core cycle 6320)
    flags_hold     fft_fmt_valid high in cycle T+3 after the transfer with fft_last of packet 10 in cycle T (core cycle 32275)
    drain_short    fft_ready low at tone 1 of the L-LTF of packet 3, where no rule allows it (core cycle 3533)
    drain_long     fft_ready low at drained tone 123 after HE-SIG-A of packet 2 (tone 122 of its HE-LTF) (core cycle 3521)
    drain_strays   fft_ready low at stray tone 2 after packet 2 (core cycle 3533)

These lines were taken before the last_byte test and the bound on the last byte were added, with the reference model
and cases of that time. With the current cases, which carry the shifted data pilots and the pre-FEC padding factor, the
RTL of release 1.4 fails all thirteen tests, six of them on a byte.

Only the design's assertion catches restart_siga0. With assertions off, packets 2 and 3 of that test are received
whole, and restart_data fails on the 55th byte of the given-up packet, which is not its own, after 54 of its own bytes
without ``mac_tlast``.

The testbench does not check when the flag of a given-up packet falls before the next packet's HE-SIG-A, how many bytes a
given-up packet gives, nor ``fft_ready`` under MAC stalls. The hold from T + 1 in flags_hold depends on the decoder's byte
timing, which the FFT cannot set directly.
