.. ============================================================================
.. model.rst
.. Reference model, packet generator and test cases
.. ============================================================================

10 Reference model
==================

The reference model is a Python package (``model/ersu``) that follows the receiver's arithmetic to the bit. Every unit of the
ersu_rx specification, section 6, has its own module, and ``rx.py`` chains them symbol by symbol into the receiver. The package
also holds a transmitter and a channel that encode the test packets, so the testbench compares the RTL with the model on tones
that the model itself produced. It needs Python 3.11 and numpy, and is run from ``model/``.

10.1 Modules
------------

The modules of the package are listed below.

==================  ===========================================================================================
Module              Content
==================  ===========================================================================================
fixed               ``round_sat`` as in ``ersu_pkg``
tx                  Training sequences, pilots, BCC encoder, interleaver, padding, HE-SIG-A and data symbols
channel             Four-antenna channel, carrier and sampling-clock offsets, noise, 12-bit quantization
tone_seq            Symbol plan of a packet and the tone descriptors
chan_est            LTF sign correction, averaging and 2x interpolation into the channel memory
combiner            Conjugate multiply, antenna sum and gain
pilot_track         Pilot angle, common phase and slope, the two loops
rotator             Phase ramp and rotation of every tone
dcm_demap           DCM pairing and LLRs
deinterleaver       Code-order LLRs, HE-SIG-A pairing, the codeword end and the soft-bit bank enumeration
depuncture          Puncture pattern and erasures
viterbi             Decoder with block traceback, and the traceback bank enumeration
format_ctrl         QBPSK test, HE-SIG-A check, packet decision and status counters
out_stream          Descrambler and byte packing
rx                  The receiver chain and its packet sequencing
cases               Generator of the test cases
==================  ===========================================================================================

10.2 Receiver chain
-------------------

The receiver takes the FFT transfers of a sequence of packets and returns the MAC bytes with ``mac_tlast`` and the status
registers 0x10 to 0x18. It splits the stream at ``fft_first`` and ``fft_last`` and counts tones as the framing of the ersu_rx
interface, section 3, prescribes. A tone whose index differs from the expected one stops the model with an error, because the
RTL would lose symbol alignment in that case.

The L-LTF, L-SIG and RL-SIG tones are written into the channel memory. Each HE-SIG-A and data symbol is combined, its pilots
update the tracking loops, and its data tones are rotated with the prediction made from the symbols before it. HE-SIG-A is then
deinterleaved, decoded and checked. A dropped packet only updates its counter. An accepted packet writes its HE-LTF into the
channel memory, and its data symbols up to the transfer that carries ``fft_last`` are decoded as one codeword. The codeword
ends in the last of them after the number of steps that the SIG-A2 padding field gives (ersu_rx specification, section 4.2),
and the rest of that symbol is not decoded.

The tracking loops restart at every packet, so HE-SIG-A symbol 0 is rotated by zero. The update from HE-SIG-A symbol 3 is a
re-reference, which keeps only the loops' rates, because the HE-LTF renews the channel estimates before the first data symbol.

The channel memory starts at zero and keeps its contents from one packet to the next, as the RAM does. The configuration
(``rx.Config``) holds the LLR shift, the gain floor and the four loop shifts. It is the reset value of the registers
(ersu_rx interface, section 7) unless a case has its own, which holds for the whole case.

10.3 Transmitter
----------------

The transmitter builds a packet as the FFT delivers it, symbol by symbol, with the tones of the framing table and the values
of the ersu_rx specification, sections 3 and 4. BPSK tones are +/-1. QPSK tones are scaled by 1/sqrt(2) to unit power. A packet
is described by the fields below.

==================  =============  ===========================================================================================
Field               Default        Meaning
==================  =============  ===========================================================================================
mcs                 2              SIG-A MCS field, 0 to 15
dcm                 0              SIG-A DCM bit
ru106               0              SIG-A Bandwidth field, 0 for the 242-tone allocation, 1 for the upper 106-tone
gi_ltf              3              SIG-A GI+LTF size field
data_symbols        2              Data symbols N_SYM
padding             none           Pre-FEC padding factor a, 1 to 4. Without it the packet takes the factor that the
                                   standard gives for an APEP length drawn from the lengths that fill N_SYM symbols
seed                1              Seed of the APEP length, the PSDU, the post-FEC padding and the SIG-A bits that the
                                   block does not interpret
scrambler_seed      0x5D           Scrambler state x1..x7 in bits 0..6
er_su               true           False sends HE-SIG-A symbol 1 in BPSK, as a non-ER SU packet
crc_error           false          Inverts bit 16 of SIG-A2 after the CRC is computed
nsts, stbc,         0              SIG-A fields for unsupported cases
coding, doppler
end_tones           none           Ends the packet this many tones after HE-SIG-A, as the FFT may after ``fft_fmt_drop``
==================  =============  ===========================================================================================

The transmitter follows IEEE 802.11ax-2021, 27.3.12, for BCC and one spatial stream. The SIG-A2 padding field carries a
(0 for a = 4), under the CRC. The PSDU is ``floor(((N_SYM - 1) x N_DBPS + N_DBPS,LAST - 22) / 8)`` random bytes, which
stand for the APEP and the MAC's padding, and the pre-FEC padding bits after it are zero before scrambling. The coded bits
of the last symbol after the codeword are random. The expected bytes are therefore exactly the PSDU, except in the
``noisy`` and ``noisy2`` cases. A packet with a field outside the supported set gets an HE-LTF of its allocation (4x for a
1x HE-LTF field) and no data symbols.

10.4 Channel
------------

Each packet gets its own channel, drawn from a seed. Each antenna has three taps with independent complex Gaussian gains. Legacy
tones (L-LTF, L-SIG, RL-SIG and HE-SIG-A) sit on the 64-point grid, so legacy tone k is placed at frequency 4k of the 256-point
grid. Symbol n of the packet, counted from the L-LTF, is turned by a common phase of n times the carrier offset and a phase of
n times the sampling-clock offset times the frequency. HE-SIG-A and the data symbols can have an SNR of their own. The scaling
to the rms value counts only the noise at ``snr_db``, so symbols with a lower SNR come out louder. The channel's parameters are
listed below.

==================  =================  ======================================================================================
Parameter           Default            Meaning
==================  =================  ======================================================================================
delays              0, 1.5, 4.0        Tap delays in samples of 50 ns
powers              1, 0.35, 0.1       Relative tap powers
snr_db              22                 Signal-to-noise ratio per antenna over the packet, in dB
siga_snr_db         ``snr_db``         Signal-to-noise ratio of the HE-SIG-A symbols, in dB
data_snr_db         ``snr_db``         Signal-to-noise ratio of the data symbols, in dB
cfo_turns           0                  Residual carrier offset, turns per symbol
sco_turns           0                  Sampling-clock offset, turns per tone of the 256-point grid per symbol
rms                 300                Rms magnitude of each antenna's samples over the packet at ``snr_db``, in LSB
==================  =================  ======================================================================================

Each sample is rounded half away from zero and saturated to +/-2047.

10.5 Test cases
---------------

The cases are listed below. Every packet uses its own channel seed. Except in ``noisy`` and ``noisy2``, the noise is set so that the decoder
corrects a few coded bits in most packets, with at least 2 dB of margin to the first wrong byte.

==========  =======================================================================================  ====  =====  =====
Case        Packets                                                                                  SNR   Tones  Bytes
==========  =======================================================================================  ====  =====  =====
workload    Two 242-tone MCS 2 packets with a 4x HE-LTF and 8 data symbols each                      8     4924   653
formats     MCS 0, 1 and 2 on both allocations, DCM with MCS 1 on both, 2x HE-LTF (GI+LTF 1 and      12,   7176   307
            2) and 4x, 1, 2 or 4 data symbols each, eight packets. The first, sixth and seventh      none
            have no noise or offsets (below)
pilots      242-tone MCS 2 with 8 data symbols, and 106-tone MCS 2 with a 2x HE-LTF and 6 data       12    3435   427
            symbols. Carrier offset +/-0.02 turn and sampling-clock offset +/-1.2e-4 turn per tone
            per symbol
siga        Non-ER SU, CRC failure, MCS 3 and 1x HE-LTF, then a good 106-tone MCS 1 packet           10    1921   13
short       One 106-tone MCS 1 packet with one data symbol                                           10    496    6
noisy       242-tone MCS 2 with 6 data symbols, upper 106-tone MCS 0 with a 2x HE-LTF and 4 data     20    3749   293
            symbols, and 242-tone MCS 1 with DCM and 2 data symbols. Data symbols at -2, -7 and
            -8 dB, HE-SIG-A of the second packet at -6 dB. Carrier offset +/-0.02 turn and
            sampling-clock offset +/-1.2e-4 turn per tone per symbol, taps at 0, 2.5 and 6 samples
            with powers 1, 0.5 and 0.3, rms 100. Own configuration, listed below
noisy2      242-tone MCS 2 with 16 data symbols, MCS 1 with 10, MCS 0 with 10 and MCS 2 with 16,     20    14688  1797
            all with a 4x HE-LTF. Data symbols at -2, -3, -7 and -1 dB. Carrier offset +/-0.02 turn
            and sampling-clock offset +/-4e-4 turn per tone per symbol. LLR shift 11, other fields
            at their reset values
holds       Two upper 106-tone MCS 1 packets with one data symbol whose HE-SIG-A symbol 1 sits on    30,   4781   210
            the QBPSK decision boundary (below), then 106-tone MCS 1 with 1 data symbol, 242-tone    20
            MCS 2 with a 2x HE-LTF and 2, 106-tone MCS 0 with 2, 106-tone MCS 1 with DCM, a 2x
            HE-LTF and 2, and 242-tone MCS 1 with 3. Data symbols of the last five at -2, 6, -6, -5
            and 2 dB, rms 100. Gain floor 1100, other fields at their reset values
==========  =======================================================================================  ====  =====  =====

The pre-FEC padding factor of each decoded packet is listed below, and 18 of the 27 have a < 4. The case sets the factors of
``workload``, of the second, fifth and seventh packets of ``formats``, of the first packet of ``pilots``, of the last packet
of ``noisy`` and of every packet of ``holds``. The others come from a drawn APEP length.

==========  ======================================
Case        Factor a of each decoded packet
==========  ======================================
workload    1, 3
formats     2, 3, 2, 1, 1, 2, 1, 3
pilots      2, 2
siga        1
short       3
noisy       3, 3, 3
noisy2      1, 4, 4, 4
holds       4, 4, 4, 4, 4, 4
==========  ======================================

The first and sixth packets of ``formats`` are clean MCS 0 packets with four data symbols, one on each allocation. With the
pilot pattern left unshifted in every data symbol, byte 41 of the first packet comes out wrong. The seventh is a clean
242-tone MCS 2 packet with a 2x HE-LTF, four data symbols and a = 1, whose codeword of 1,143 steps ends 90 bits into its
last symbol and gives 140 bytes. A decoder that runs the codeword to the end of that symbol gives 172 bytes instead.

The CRC, MCS and 1x HE-LTF packets of ``siga`` end 8 tones after HE-SIG-A, and the tone that carries ``fft_last`` is also marked
as the last tone of its symbol. The good packet's channel at tones -28, -27, 27 and 28 differs by more than half its rms value
from that of the packet before it, so an estimate that was not renewed from L-SIG and RL-SIG is a wrong one. Note that HE-SIG-A
still decodes with four wrong tones out of 52, so the bytes and counters of this case do not show such a fault. The second and
third packets of ``noisy``, and every packet of ``noisy2`` after the first, follow the same rule, each against the packet
before it.

The decoder leaves errors in every packet of ``noisy``, so its bytes file holds the model's output, wrong bytes included, and not
the PSDU. The bench compares it exactly like the other cases. Because a change of almost any LLR then moves some decoded bit, the
case checks the datapath to the bit, which an error-free case cannot do.

``noisy`` is the only case with a configuration of its own, which the bench writes over the ring before the first packet. Its
fields are listed below. The samples have an rms value of 100 instead of 300, so that with the LLR shift of 5 one LLR step is 32
combiner LSBs and about 12% of the LLRs saturate. A change of one combiner LSB therefore reaches an LLR about once in 32 tones.

==========  =====  =======  ==========================================================================================
Field       Value  Reset    Effect in the case
==========  =====  =======  ==========================================================================================
llr_shift   5      8        LLR step of 32 combiner LSBs
gain_floor  640    0        92 of 2670 HE-SIG-A and data tones zeroed, most of them in the 106-tone packet
theta_kp    2      1        Phase loop Kp of 1/4
theta_ki    4      3        Phase loop Ki of 1/16
slope_kp    0      1        Slope loop Kp of 1
slope_ki    5      3        Slope loop Ki of 1/32
==========  =====  =======  ==========================================================================================

The four loop shifts differ from one another, so a phase and a slope field that are exchanged change the bytes. Neither slope
shift is 2, so no loop narrowing has the shift of 8 and width of 24 that the ramp change below singles out.

``noisy2`` is aimed at the Viterbi decoder. Its data symbols sit at the decoder's threshold for their code rate, which is
about 5% wrong coded bits at rate 3/4 and about 10% at rate 1/2, over 5,355 and 5,616 trellis steps in its MCS 2 packets. With an LLR
shift of 11 most LLRs are a few steps, so the two candidates of a state often differ by less than 4 and a small error in one
branch metric copy changes decisions on the surviving path. Every packet uses the 242-tone allocation, whose tone index
changes sign inside every data symbol, and a sampling-clock offset of about three times that of ``pilots``. The case has a
configuration of its own, written like that of ``noisy``, with the LLR shift at 11 and every other field at its reset value.

``holds`` is played with random stalls. In every packet the last decoded bit completes a byte, which its symbol counts
allow only with a = 4, so the last two bytes leave ``out_stream`` in successive cycles while holds fall around them. Its
configuration sets the gain floor to 1100, which zeroes 895 of the 3,136 HE-SIG-A and data tones, so that a gain that is
wrong by one carry bit of the combiner's gain sum (256) moves some tones across the floor. The decoded bytes differ from
the PSDU in 3 of 10 and 28 of 85 bytes of the third and fourth packets and in 19 of 85 of the last.

The first two packets of ``holds`` sit on the QBPSK decision boundary of section 6.10.1. Their HE-SIG-A symbol 1 is sent at
45 degrees, so that the metric sums to nearly zero, and the channel has an SNR of 30 dB. The generator first turns the
last pilot of HE-SIG-A symbol 0 in steps of 10^-4 radian until the predicted slope for symbol 1 has 0x80 in its low byte.
Every odd tone of symbol 1 then has a product k x slope exactly half way between two ramp steps, negative on one side of
DC and positive on the other. It then turns all data tones of symbol 1 together until the metric is just below the
target, and changes one antenna sample of one tone by a few LSB until the metric is exactly 0 in the first packet, which is
dropped as not ER SU, and exactly 1 in the second, which is accepted. A ramp rounded the wrong way at either sign moves the
metric by about 6 in opposite directions, so one of the two packets changes its outcome. The same holds for the magnitude
of one tone taken in place of its neighbour's.

The coded bits with a wrong LLR before decoding are counted below for the model, per packet. Zero LLRs, from the gain floor or
from a soft value below half an LLR step, are counted apart.

==========  ========================================================================
Case        Coded bits in error before decoding
==========  ========================================================================
workload    3 of 3396, 6 of 3636
formats     None, with 2 zero LLRs in the 106-tone MCS 2 packet
pilots      0 of 3516, 0 of 1116. Without tracking 415 and 146
siga        None
short       None
noisy       209 of 2700, 36 of 378, 60 of 414, with 65, 57 and 5 zero LLRs.
            HE-SIG-A of the second packet 10 of 104. Without tracking 365, 33 and 57
noisy2      508 of 7140, 453 of 4680, 276 of 2340, 489 of 7488, with 950, 658, 289
            and 1064 zero LLRs. HE-SIG-A none
==========  ========================================================================

The decoded bytes of ``noisy`` differ from the PSDU in 129 of 250, 8 of 20 and 4 of 23 bytes, and those of ``noisy2`` in
382 of 666, 89 of 289, 58 of 143 and 697 of 699 bytes.

The generator refuses to write a case when the receiver's bytes differ from the transmitted PSDU, when the status registers
differ from those expected from the transmitted packets, or when any packet of ``pilots`` still decodes with the tracking loops
held at zero. For ``noisy`` it refuses in the following cases:

- a packet has fewer than 5% or more than 15% of its coded bits wrong before decoding, zero LLRs not counted;
- a packet's bytes differ from its PSDU in fewer than 3 bytes, or the HE-SIG-A at -6 dB has no wrong coded bit;
- the gain floor zeroes fewer than 1% or more than 8% of the HE-SIG-A and data tones;
- a configuration field is at its reset value, or setting any one field back to its reset value leaves the bytes as they are;
- any of the model changes below leaves the bytes as they are. Each change sets one bit, as a stuck-at fault in the RTL would.

The model changes and the fields set back to their reset values change the bytes per packet as listed below.

===============================================================  ==============================
Change to the model                                              Bytes changed, per packet
===============================================================  ==============================
Bit 8 of the soft-bit magnitude set before the LLR narrowing     177, 7, 0
Bit 2 of every branch cost set                                   149, 6, 0
Bit 9 of the pilot phase ramp set                                49, 8, 0
llr_shift at its reset value                                     94, 0, 5
gain_floor at its reset value                                    37, 7, 0
theta_kp at its reset value                                      53, 7, 0
theta_ki at its reset value                                      122, 5, 0
slope_kp at its reset value                                      85, 7, 0
slope_ki at its reset value                                      93, 3, 0
All six fields at their reset values                             132, 11, 6
===============================================================  ==============================

Truncation in place of rounding in the combiner output changes 2 bytes of the first packet, and an LLR limit of 30 changes 5
bytes of the second. A rotator gain of 14069 leaves the bytes of ``noisy`` unchanged.

For ``holds`` the generator refuses when the last bit of a packet does not complete a byte, when the gain floor zeroes
fewer than 25% or more than 45% of the HE-SIG-A and data tones, when no slope with 0x80 in its low byte or no metric of
exactly 0 or 1 is found, or when one of the model changes below leaves the bytes as they are.

===============================================================  ==============================
Change to the model                                              Bytes changed in the case
===============================================================  ==============================
Gain of every 50th tone raised or lowered by 256                 22
Sign of k x slope taken as positive in the rotator's ramp        210
Sign of k x slope taken as negative in the rotator's ramp        220
===============================================================  ==============================

For ``noisy2`` the generator refuses when a packet has fewer than 4% or more than 15% of its coded bits wrong before
decoding, zero LLRs not counted, when a packet's bytes differ from its PSDU in fewer than 3 bytes, or when the model change
below leaves the bytes as they are. The change sets bit 2 of both branch metrics of every state from 48 to 63, the states
that the fourth branch metric copy serves with 32 ACS units, and changes the bytes as listed below.

===============================================================  ==============================
Change to the model                                              Bytes changed, per packet
===============================================================  ==============================
Bit 2 of the branch metrics of states 48 to 63 set               661, 289, 131, 694
===============================================================  ==============================

10.6 Case files
---------------

Each case gives three or four ``$readmemh`` files in ``tests/cases``, each with one comment line at the top, which names the
generator. Their lines are listed below.

====================  ===================================================================================================
File                  Line
====================  ===================================================================================================
<case>.tones.hex      One FFT transfer in 27 hex digits: bit 107 zero, 106 last tone of its symbol, 105 ``fft_last``,
                      104 ``fft_first``, 103..96 ``fft_index``, 95..0 ``fft_data``. A line of 27 F digits ends the file
<case>.bytes.hex      One MAC byte in 3 hex digits: bit 8 ``mac_tlast``, 7..0 ``mac_tdata``. FFF ends the file
<case>.status.hex     Exactly 9 lines, the values of registers 0x10 to 0x18 after the whole case
<case>.config.hex     Only for a case with its own configuration. One register write in 6 hex digits: bits 23..16 the
                      address, 15..0 the data. A line FFFFFF ends the file
====================  ===================================================================================================

The cases are written by ``python3 -m ersu.cases`` from ``model/``. ``model/check.sh`` runs the bank enumerations of the
deinterleaver and the Viterbi decoder and the saturation check of the packet counters, regenerates every case into a scratch
folder under ``build/`` and fails on any difference from ``tests/cases``. ``make model-check`` runs it.

The saturation check (``python3 -m ersu.format_ctrl --check-saturation``) starts each counter at 0xFFFD, steps it four times
and fails unless it reads 0xFFFE, 0xFFFF, 0xFFFF and 0xFFFF with the other counters unchanged. The model also gives CTRL as a
ring read returns it (``PacketStatus.ctrl``), with bit 15 set while any counter is at 0xFFFF. The check requires CTRL to read
0x0001 at 0xFFFD and 0xFFFE, 0x8001 from 0xFFFF on, 0x8000 with the enable bit at 0, and 0x0001 after a reset. It prints the
model's ID (``BLOCK_ID``, 0xE502) without comparing it.

With the wrapping step of release 1.0 put back in place of ``count_up`` the check read 0x0000 and 0x0001 after the third and
fourth steps and failed, as it must. The CTRL part of the check was a patch on a copy of the model in release 1.3 (ECO 2).
With bit 15 held at 0 in a scratch copy of that patched model the check failed on every counter, as it must. The patched
model of release 1.3 equals the model of release 1.4. No case brings a counter near 0xFFFF, and the case files hold no ID
or CTRL value, so neither the saturation nor ID and CTRL bit 15 change the cases.
