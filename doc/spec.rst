.. ============================================================================
.. spec.rst
.. ersu_rx specification, floorplan and clocking
.. ============================================================================

===========================
ersu_rx specification
===========================

1 Design
========

ersu_rx is the 802.11ax extended-range single-user (ER SU) receive path of a four-chain station SoC. It takes frequency-domain
tones from the FFT on the west, estimates the channel of each antenna, combines the four antennas, tracks the pilot phase,
demaps BPSK and QPSK with optional DCM, deinterleaves and decodes the BCC code with a 64-state Viterbi decoder. Decoded bytes leave
on an 8-bit AXI4-Stream to the MAC on the east. Configuration and status use a register ring on its own clock. Ports, framing,
the ring and the registers are given in the ersu_rx interface document.

The block is hardened flat on ASAP7, with about 50,000 cells and nine SRAM macros. Its main figures are listed below.

=========================  ===================================================================
Item                       Value
=========================  ===================================================================
Top module                 ``ersu_rx``
Levels                     ``ersu_rx`` and, from release 1.4, ``ersu_rx_1g2``, from one RTL
Clocks                     ``clk_core`` 941 ps (1.0625 GHz) in ``ersu_rx`` and 833 ps (1.2 GHz) in
                           ``ersu_rx_1g2``, ``clk_ring`` 10 ns, asynchronous
Modes                      ``func``, and ``shift`` with both clocks at 10 ns
Corners                    SS 0.63 V 100 C for setup and hold, FF for hold, TT for power
Sizing parameter           ``ACS_UNITS`` in ``ersu_pkg``
Phase                      16 bits per turn
LLR                        6 bits, positive for a coded 1
Traceback depth            48
Outline                    Die 187.056 x 116.910 um (1.6:1), core 183.276 x 113.130 um (54% at the floorplan)
RTL                        Frozen at commit 15cfaef for release 1.0, changed for releases 1.2 and 1.4
=========================  ===================================================================

The RTL was frozen at commit 15cfaef. The outline above was sized by run r06 from the cell area of the frozen RTL's netlist, as
derived in the physical design document, section 9.1. From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, and its commit names that reason. Release 1.1 left the RTL as it was and made its one change, the
saturating packet counters, by an ECO on the released database. Release 1.2 is a new base revision that takes this change into
the RTL of ``format_ctrl`` (interface document, section 7). A power revision follows with a reason of its own.

Release 1.3 was a base with spare cells, which behaves as release 1.2 at every port and register, and ECO 2, a change made
in metal only on that base. ECO 2 set ID to 0xE502 and added the read-only CTRL bit 15, which flags a packet counter at
0xFFFF. Its RTL, model and testbench changes were patches that make applied to a copy of the sources, and release 1.3 is
rebuilt from commit 63c9825. Release 1.4 takes that change into the RTL of ``ring_regs``, the reference model and the
testbenches, so ID 0xE502 and CTRL bit 15 are part of the block itself (interface document, sections 2, 7 and 8).

Release 1.4 also adds the second speed grade of the table above, level ``ersu_rx_1g2``, built from the same RTL (physical
design, section 9.17). It behaves as ``ersu_rx`` at every port and register except for the frequency of ``clk_core``.

2 Numeric conventions
=====================

All arithmetic is two's complement. Every narrowing, whether a right shift or a width reduction, goes through the package
function ``round_sat(value, shift, width)``. It shifts the magnitude right by ``shift`` with rounding half away from zero and then
saturates symmetrically to +/-(2^(width-1) - 1). The reference model uses the same function. One narrowing is written out in a
decomposed form for timing, the combiner's output (section 6.3.2), whose bias rides in the carry-save tree and whose saturation
is decided from the high bits. It was compared with ``round_sat`` on 204,808 values around every rounding and saturation edge. Complex values keep I in the lower
half of a packed word and Q in the upper half, as on ``fft_data``. A phase is an unsigned 16-bit fraction of a turn. A
rotation by phase p multiplies by exp(j 2 pi p / 65536).

3 Sequences and tables
======================

3.1 Scrambler sequence
----------------------

The scrambler polynomial is x^7 + x^4 + 1. With state bits x1..x7, each step outputs b = x7 xor x4 and shifts
x7 <= x6, ..., x2 <= x1, x1 <= b. The pilot polarity p_n (n = 0..126) is 1 - 2b for the n-th output bit of the scrambler started
with all ones, so p_0..p_7 = 1, 1, 1, 1, -1, -1, -1, 1.

3.2 Training sequences
----------------------

The L-LTF values for tones -26..26 are 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 0,
1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1. The extra L-SIG and RL-SIG tones -28,
-27, 27 and 28 carry -1, -1, -1 and 1.

The HE-LTF value of tone k (-122..122) is 1 - 2b, where b is output bit k + 122 of the scrambler started with state
x1..x7 = 1, 0, 1, 1, 1, 0, 1. The same value serves the 4x and the 2x HE-LTF. This table is the project's own. It takes the
place of the standard's HE-LTF sequences, which fill the same 245-entry sign table and change no other logic.

3.3 Pilots
----------

The pilots of L-SIG, RL-SIG and HE-SIG-A are at -21, -7, 7 and 21 with the pattern 1, 1, 1, -1. The data symbols use the
single-stream pilot mapping of the HE data field (IEEE 802.11ax-2021), in which the pattern shifts by one place per
symbol. The pilots of each allocation and their sequence Psi are listed below. Pilot m, counted from 0 at the lowest tone, of
data symbol j takes the pattern value Psi at index (m + j) mod 8 on the 242-tone allocation and (m + j) mod 4 on the upper
106-tone allocation.

====================  ====================================  ==========================
Allocation            Pilot tones                           Psi
====================  ====================================  ==========================
242-tone              -116, -90, -48, -22, 22, 48, 90, 116  1, 1, 1, -1, -1, 1, 1, 1
Upper 106-tone        22, 48, 90, 116                       1, 1, 1, -1
====================  ====================================  ==========================

The pilot value is the pattern value times p_n, where n is 2 + i for HE-SIG-A symbol i (0..3) and 6 + j for data symbol j.
Pilots are never rotated, also in a QBPSK symbol.

4 Transmit side assumed by the receiver
=======================================

4.1 HE-SIG-A
------------

HE-SIG-A holds 52 bits, HE-SIG-A1 (26 bits) followed by HE-SIG-A2 (26 bits), sent bit 0 first. It is one BCC codeword of rate 1/2,
and its 104 coded bits fill two BPSK symbols of 52 data tones (-28..28 without the pilots and DC). Each symbol is interleaved with
N_COL = 13 and N_ROW = 4. In the ER SU format the four HE-SIG-A symbols carry: symbol 0, the first 52 coded bits, interleaved,
BPSK; symbol 1, the same 52 coded bits in code order without interleaving, QBPSK (on the Q axis); symbol 2, the last 52 coded bits,
interleaved, BPSK; symbol 3, the last 52 coded bits in code order, BPSK.

The fields used by the block are listed below. Other bits are carried through to the status registers.

=========  ==========  ======================================================================
Word       Bits        Field
=========  ==========  ======================================================================
SIG-A1     3..6        MCS
SIG-A1     7           DCM
SIG-A1     19..20      Bandwidth: 0 for the 242-tone allocation, 1 for the upper 106-tone
SIG-A1     21..22      GI+LTF size: 1 and 2 give a 2x HE-LTF, 3 a 4x HE-LTF, 0 a 1x HE-LTF
SIG-A1     23..25      NSTS
SIG-A2     7           Coding, 0 for BCC
SIG-A2     9           STBC
SIG-A2     11..12      Pre-FEC padding factor a, 0 for a = 4
SIG-A2     15          Doppler
SIG-A2     16..19      CRC
SIG-A2     20..25      Tail, zero
=========  ==========  ======================================================================

The CRC covers SIG-A1 bits 0..25 and SIG-A2 bits 0..15, in that order. The register c7..c0 starts at all ones. For each bit d,
f = d xor c7, the register shifts left by one, and f is XORed into bits c2, c1 and c0 (polynomial x^8 + x^2 + x + 1). The CRC field
holds the complement of c7, c6, c5 and c4, with c7 in bit 16.

4.2 Data field
--------------

The data field is one BCC codeword followed by post-FEC padding (IEEE 802.11ax-2021, 27.3.12). The codeword holds the 16-bit
SERVICE field (its first 7 bits zero before scrambling), the PSDU, the pre-FEC padding bits and six zero tail bits. Everything but
the tail is scrambled. The codeword ends N_DBPS,LAST data bits into the last data symbol, so it has
T = (N_SYM - 1) N_DBPS + N_DBPS,LAST trellis steps, where N_DBPS,LAST is a N_DBPS,SHORT for a pre-FEC padding factor a of 1
to 3 and N_DBPS for a = 4. The coded bits of the last symbol after the codeword are post-FEC padding. They belong to no codeword
and are not decoded. The receiver does not know N_SYM in advance and takes the symbol that carries ``fft_last`` as the last.

The encoder has constraint length 7 and the generators 133 and 171 (octal), giving coded bits A and B for each data bit. Rate 3/4
sends A0, B0, A1, B2 of every three data bits. The modulation parameters are listed below, with DCM values in parentheses.

===  ==========  ====  =======  ==========  ==========  ==========  ==========
MCS  Modulation  Rate  N_BPSCS  N_DBPS      N_DBPS,     N_DBPS      N_DBPS,
                                242         SHORT 242   106         SHORT 106
===  ==========  ====  =======  ==========  ==========  ==========  ==========
0    BPSK        1/2   1        117         30          51          12
1    QPSK        1/2   2        234 (117)   60 (30)     102 (51)    24 (12)
2    QPSK        3/4   2        351         90          153         36
===  ==========  ====  =======  ==========  ==========  ==========  ==========

BPSK and QPSK map a coded bit of 0 to -1 and 1 to +1 on I, and for QPSK the second bit of a tone on Q. Data tones are numbered
d = 0, 1, ... in ascending tone index without the pilots. Without DCM, coded bit k of a symbol is at interleaved position
i = N_ROW (k mod N_COL) + floor(k / N_COL), on data tone floor(i / N_BPSCS) and axis i mod N_BPSCS. The interleaver parameters
are listed below.

====================  =====  ==============
Allocation            N_COL  N_ROW
====================  =====  ==============
HE-SIG-A (52 tones)   13     4
242-tone              26     9 N_BPSCS
242-tone with DCM     13     9 N_BPSCS
106-tone              17     6 N_BPSCS
106-tone with DCM     17     3 N_BPSCS
====================  =====  ==============

With DCM the interleaver fills the lower half of the data tones (d < N_SD/2). Upper tone d + N_SD/2 carries the lower tone's
QPSK value conjugated.

5 Pipeline
==========

5.1 Overview
------------

Tones flow from west to east through the units below, one tone per cycle inside a symbol. The front end, from ``tone_in`` to the
write side of ``deinterleaver``, is a fixed-latency pipeline with a valid bit per stage. The back end, from the read side of
``deinterleaver`` to ``out_stream``, runs at its own pace from the soft-bit memories. Every pipeline register of both parts advances
only in a cycle in which ``hold`` (the output of ``hold_q``) is low. The input register of ``tone_in`` with its
``port_boundary`` registers, the clearing of the FFT-side format flags and the output side of the skid in ``out_stream`` keep
running during the hold.

===============  ====================================================================  ======================
Unit             Function                                                              Memories
===============  ====================================================================  ======================
tone_in          FFT port registers, symbol sequencing, admission, pilot flags         
chan_est         LTF sign correction, averaging, 2x interpolation, channel writes      chan_ram
combiner         Conjugate multiply by the estimate, antenna sum, gain                 chan_ram (read)
pilot_track      Pilot angle by CORDIC, common phase and slope, two loops              
rotator          Phase ramp and CORDIC rotation of every tone                          
dcm_demap        DCM pairing, soft bits, LLR narrowing                                 dcm_ram
deinterleaver    Tone-order writes, code-order reads, ping-pong halves                 soft_ram x4
depuncture       Puncture pattern and erasures                                         
viterbi          Branch metrics, ACS array, traceback, bit order                       tb_ram x3
format_ctrl      QBPSK test, HE-SIG-A fields and CRC, packet decision, status          
out_stream       Descrambler, byte packing, output skid                                
hold_ctrl        The registered pipeline hold                                          
ring_node        Ring protocol, register file, crossings to and from clk_core          
===============  ====================================================================  ======================

5.2 Tone descriptor
-------------------

``tone_in`` gives each accepted tone a descriptor (``tone_info_t``) that travels with it. Its fields are listed below.

===========  ========================================================================================
Field        Meaning
===========  ========================================================================================
first, last  First and last tone of its symbol
pkt_last     Last tone of the packet (``fft_last``)
kind         L-LTF, L-SIG, RL-SIG, HE-SIG-A, HE-LTF or data
siga         HE-SIG-A symbol number 0..3
pilot        The tone is a pilot of its symbol
pilot_neg    The known pilot value is -1
data_tone    Data-tone number d within the symbol, pilots excluded (SIG-A and data symbols)
sym          Data symbol number j, modulo 128
index        Tone index
===========  ========================================================================================

5.3 Unit boundaries
-------------------

The signals between units are listed below. Each unit also has ``clk``, ``rst`` (synchronous, active high) and ``hold``.
The stage counts are those of the RTL and are fixed, so that the pilot loop latency is fixed.

=============================  ===============  ===============  =======================================================
Signal                         From             To               Meaning
=============================  ===============  ===============  =======================================================
tone_valid, tone_info,         tone_in          chan_est,        A tone taken from the input register, with its
tone_data (iq12_t x4)                           combiner         descriptor and the four antennas' samples
comb_valid, comb_info,         combiner         pilot_track,     Combined tone z (16-bit I/Q), gain g (16 bits,
comb_z (iq16_t), comb_gain                      rotator          unsigned), with the descriptor
phase_theta (16), phase_slope  pilot_track      rotator          Prediction for the next symbol: phase at tone 0 and
(24), phase_update                                               slope in 2^-24 turn per tone. phase_update pulses
                                                                 when a new prediction is ready
rot_valid, rot_info, rot_z,    rotator          dcm_demap,       Rotated tone and gain
rot_gain                                        format_ctrl
llr_valid, llr_info, llr0,     dcm_demap        deinterleaver    Soft bits of one data tone (DCM pair), 6 bits each;
llr1                                                             llr1 is used for QPSK only
soft_free                      deinterleaver    tone_in          The half that the next HE-SIG-A or data symbol will be
                                                                 written to is free
step_need_a, step_need_b       depuncture       deinterleaver    Which coded bits of the next trellis step are sent
step_valid, step_llr_a,        deinterleaver    depuncture       The sent coded bits of one trellis step, in code order
step_llr_b, step_first,
step_last, step_siga
vit_valid, vit_llr_a,          depuncture       viterbi          One trellis step; an erased coded bit is 0
vit_llr_b, vit_first,
vit_last, vit_siga
vit_ready                      viterbi          depuncture,      The decoder takes a step in this cycle if valid
                                                deinterleaver
dec_valid, dec_bit,            viterbi          format_ctrl,     Decoded bits in order; dec_siga marks HE-SIG-A bits,
dec_first, dec_last, dec_siga                   out_stream       dec_first and dec_last the codeword's first and last bit
fmt (fmt_t), fmt_done,         format_ctrl      all              Packet format from HE-SIG-A; fmt_done when the packet
fmt_drop                                                         is accepted or dropped
front_wait                     tone_in          hold_ctrl        Inside a symbol, and the input register will be empty
pkt_restart                    tone_in          deinterleaver    A packet's first tone was taken while the packet before
                                                                 was in progress (section 7.5)
port_boundary                  tone_in          format_ctrl      Second cycle after a transfer with ``fft_first`` or
                                                                 ``fft_last``
back_wait                      out_stream       hold_ctrl        The skid holds a byte and registered mac_tready is low
cfg (cfg_t), cfg_ready         ring_node        core units       Applied configuration; cfg_ready once one transfer has
                                                                 been applied after a core reset
status (status_t),             format_ctrl      ring_node        Core status, and a pulse when it changed
status_update
=============================  ===============  ===============  =======================================================

5.4 Hold
--------

``hold_q`` is set in the cycle after ``front_wait`` or ``back_wait``. While it is high, every pipeline register keeps its value,
the ACS path metrics included, and every SRAM wrapper drops its access. Clock gates are inferred from these enables at
synthesis.

Each SRAM wrapper clocks its macro through a clock gate of its own (``rtl/clock_gate.sv``), enabled by the macro's ``ce_in``,
which is the wrapper's ``ce`` while ``hold`` is low. A held or idle cycle therefore gives the macro no clock edge, and its read
data keeps the value of its last access. The kit's SRAM models make the read data unknown after an edge with ``ce_in`` low,
which the gate never passes outside scan shift. Up to release 1.1 a held cycle repeated the last read instead, with the macro
clocked in every cycle.

5.5 Memories
------------

The nine macros are the ASAP7 flow's fake SRAMs, each with one read/write port and read data one cycle after the address.
Writes are whole words.

=================  ================  ==================================================================================
Instance           Macro             Word
=================  ================  ==================================================================================
chan_ram           fakeram_256x128   Address: tone index + 128 mod 256. Antenna a at bits 32a+31..32a, Q upper
dcm_ram            fakeram7_128x64   Address: lower-half data tone d. z in bits 31..0, gain in bits 47..32
soft_ram_e0, _o0,  fakeram7_64x28    Bank: parity of d, half h. Address: floor(d / 4). Slot s = floor(d / 2) mod 2 at bits
soft_ram_e1, _o1                     14s+13..14s. A slot holds the first LLR in bits 5..0 with its valid bit in bit 6,
                                     and the second LLR in bits 12..7 with its valid bit in bit 13
tb_ram0, 1, 2      fakeram7_128x64   Trellis step t is in bank floor(t / 128) mod 3 at address t mod 128, bit s the
                                     survivor decision of state s
=================  ================  ==================================================================================

6 Units
=======

The arithmetic of each unit is given in its own section below, to the bit, so that the reference model follows it exactly.

.. include:: units/front.rst
.. include:: units/tracking.rst
.. include:: units/demap.rst
.. include:: units/viterbi.rst
.. include:: units/control.rst

7 Flow control and throughput
=============================

7.1 Hold and admission
----------------------

The hold and the admission rules of the interface document (section 5) work together as follows. ``front_wait`` is high when the
front end is inside a symbol and the input register will be empty in the next cycle, not counting the planned gaps of the RL-SIG
and 2x HE-LTF symbols. ``back_wait`` is high when the skid holds a byte and the registered ``mac_tready`` is low. ``hold_q`` is
their OR one cycle later. The input register absorbs that one cycle: after a dry cycle it is empty, so the FFT can deliver the
missing tone while the hold lasts, and after a MAC stall it is full, so ``fft_ready`` is low and no tone is lost. The skid has two
entries. The decoder gives at most one byte every eight cycles, so the two cycles between ``mac_tready`` falling at the port and
the hold taking effect add at most one byte.

A symbol is admitted at its first tone only when the soft-bit half it will be written to has been read completely, and not
earlier than 18 cycles after the transfer of the previous symbol's last pilot, plus the cycles with hold in between (interface,
section 5). The second rule keeps the pilot loop's latency fixed in pipeline cycles
when a MAC stall falls into the gap between symbols.

7.2 Throughput
--------------

The table below gives the cycles per 242-tone MCS 2 data symbol for each part of the path. The decoder sets the rate.

==================================================  ===========
Part                                                Cycles
==================================================  ===========
FFT input, 242 tones and the 12-cycle minimum gap   254
Deinterleaver reads, 351 steps in separate banks    351
Viterbi decoder with 64 ACS units                   351
Viterbi decoder with 32 ACS units                   702
Budget at 64 ACS units, and at 32                   512, 768
==================================================  ===========

The workload run measures the sustained figure and prints it as ``symbol_cycles``. The locked goal is
``symbol_cycles + 8 ACS_UNITS - 1024 <= 0``.

7.3 Sizing decision
-------------------

``ACS_UNITS`` is 32. The rule was to take 64 or 32, whichever brings the block nearest its planned 50,000 cells at the first
synthesis. The flat synthesis of the complete RTL gave 61,996 cells with 64 units (run r01). The decoder alone synthesizes to
16,518 cells with 64 units and 12,294 with 32, so the block is about 57,800 cells with 32, which is nearer the plan. With 32 units
each unit serves two states that share their predecessors, a trellis step takes two cycles, and the workload measures 703 cycles
per 242-tone MCS 2 symbol against the budget of 768. The counts per unit are kept with the run records, and the combiner, the two
CORDIC units and the decoder are the units above their planned sizes.

7.4 Pilot loop latency
----------------------

Pilots of symbol n correct symbol n+1. The first tone of symbol n+1 enters the input register at least 18 cycles without hold
after the last pilot of symbol n did (interface, section 5), and the update must reach the rotator within 22 cycles of that pilot entering the input register. The budget is
listed below, counted from the cycle in which the last pilot is in the input register.

==========================================================  ======
Step                                                        Cycles
==========================================================  ======
Into the pipeline register                                  1
Channel memory address and read                             2
Conjugate multiply and antenna sum                          4
Pilot angle by CORDIC, two iterations per cycle             8
Phase error accumulation over the pilots                    1
Both loop filters and the prediction                        3
Prediction loaded into the rotator                          1
Total, against 22                                           20
==========================================================  ======

7.5 Restart
-----------

A transfer with ``fft_first`` inside a packet gives that packet up (section 6.1.1). Only ``tone_in`` sees the transfer.
Every other unit learns of it in the order of its own data, so that the given-up packet's last data has passed it first,
and a packet that ended before it, whose last bits may still be decoded, is left alone. The way the restart reaches each
unit is listed below.

=====================  ==============================================  ===============================================
Unit                   Restart seen at                                 State cleared
=====================  ==============================================  ===============================================
tone_in                The transfer                                    Sequencer back to L-LTF tone 1, drain ended
                                                                       at the take of the new first tone
format_ctrl, flags     ``port_boundary``, and ``pkt_start``            ``fft_fmt_valid`` and ``fft_fmt_drop``, and
                                                                       ``fmt_done`` and ``fmt_drop``
chan_est to dcm_demap  The new packet's own tones                      None is kept. The L-LTF rewrites the estimates,
                                                                       and tracking restarts at HE-SIG-A symbol 0
deinterleaver          ``pkt_restart`` after 36 unheld cycles          Halves of the given-up packet, their read and
                                                                       a held slot 0 LLR (section 6.7.4)
viterbi                The next codeword's first step                  Regular pointers of the given-up codeword
                                                                       (section 6.9.8)
format_ctrl, status    The next packet's HE-SIG-A tones and bits       Data symbol count, QBPSK metric, bit count and
                                                                       CRC. A decision made before the restart stands.
                                                                       The given-up packet gets no later decision or
                                                                       count.
out_stream             The first bit of the next HE-SIG-A codeword     Open data codeword, whose held byte leaves with
                                                                       ``mac_tlast``
=====================  ==============================================  ===============================================

The delay in ``deinterleaver`` counts only cycles with ``hold`` low, like the tones it follows, and the steps and bits
behind it move in order through the same stalls, so a hold never lets the restart overtake the given-up packet's data.
The given-up packet's last byte leaves with ``mac_tlast`` once the next HE-SIG-A codeword has been decoded, and before
any byte of a later packet.

8 Clocks, resets, crossings and test
====================================

8.1 Clocks
----------

``clk_core`` enters on the west edge and ``clk_ring`` on the south edge. They are asynchronous, and the only paths between them
are the crossings of section 8.3. Clock gates are ASAP7 integrated clock gates inferred at synthesis from the hold and unit
enables, with their test enable on ``scan_en``.

8.2 Resets
----------

Each domain has a two-stage reset synchronizer without an asynchronous clear, so both edges of its internal reset fall on its own
clock. Every functional flop has a synchronous reset or none, so that every flop can become an ASAP7 scan flop. With ``test_mode``
high the reset input reaches the flops directly, so the scan controller has full control of it. What each side sees when one
domain is reset alone is given in the interface document, section 2. CTRL bit 15 follows the ring's status copy through
either reset. A ring reset clears it until the next status transfer. A core reset leaves it as it was until the
transfer that follows the reset, except that a transfer whose request the ring side had already sampled as the reset began
still lands, up to the third ring clock edge of the reset. The counter registers behave in the same way, because they are read
from the same copy.

8.3 Crossings
-------------

Configuration crosses from the ring to the core by a four-phase request and acknowledge. The ring side loads a snapshot of the
read-write registers, raises the request and keeps the snapshot stable until the acknowledge returns. The core side copies the
snapshot into a shadow register a fixed number of cycles after it sees the synchronized request, acknowledges, and applies the
shadow once the FFT port has been idle for 63 cycles without hold (interface, section 7). After a core reset the first transfer is applied at once. The handshake runs again after every
completed transfer, so it recovers from a reset of either side without help. Status crosses from the core to the ring in the same
way, after every packet and after a core reset. The request and acknowledge lines pass through two-stage synchronizers, and the data
words are sampled only while the request holds them stable. CTRL bit 15 is decoded from the ring side's copy of the status,
with no register of its own, so it never crosses the domains itself.

8.4 Test
--------

Sixteen scan chains are stitched after placement: one for the ``clk_ring`` flops and fifteen balanced chains for the ``clk_core``
flops. The reset synchronizers and the first stages of the bit synchronizers stay out of the chains, and no chain ends on a
synchronizer's first stage. In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1 by case analysis and both clocks run at
10 ns.

.. include:: physical.rst
.. include:: model.rst
.. include:: verification.rst
.. include:: own_checks.rst
