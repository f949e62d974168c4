.. ============================================================================
.. front.rst
.. Tone input, channel estimation and antenna combiner
.. ============================================================================

6.1 Tone input
--------------

``tone_in`` holds the FFT port registers and the packet sequencer. A transfer (``fft_valid`` and ``fft_ready`` high)
loads the input register and sets its full flag. The input register keeps running while ``hold`` is high. A tone is
taken from the input register into the output stage (``tone_valid``, ``tone_info``, ``tone_data``) in a cycle in which
the register is full, ``hold`` is low and no gap cycle is pending, so a tone in the input register in cycle 0 is on
``tone_valid`` in cycle 1. Every other register of the unit advances only while ``hold`` is low.

6.1.1 Sequencing
~~~~~~~~~~~~~~~~

The sequencer counts transfers against the framing table of the interface document, section 3. A transfer with
``fft_first`` starts a new packet at the first L-LTF tone, also inside a packet. A transfer with ``fft_last`` ends the
packet. A tone that arrives outside a packet without ``fft_first`` is taken and discarded. The lengths of the HE-LTF and
data symbols come from ``fmt``, which is latched while the sequencer waits at the first HE-LTF tone with ``fmt_done``
high. GI+LTF size 1 and 2 select the 2x HE-LTF, 3 the 4x HE-LTF.

The descriptor fields are formed as follows.

=============  ======================================================================================================
Field          Value
=============  ======================================================================================================
first, last    Tone count within the symbol is 0, or is the symbol length minus 1
pkt_last       ``fft_last`` of the transfer
kind           Symbol kind in the order L-LTF, L-SIG, RL-SIG, four HE-SIG-A, HE-LTF, data until ``fft_last``
siga           Two-bit count of completed HE-SIG-A symbols, so 0 to 3 in HE-SIG-A and 0 before and after it
pilot          Tone count in the pilot table below, in HE-SIG-A and data symbols only
pilot_neg      Pilot pattern value times p_n is -1
data_tone      Number of non-pilot tones before this one in the symbol, for every kind
sym            Count of completed data symbols, modulo 128
index          ``fft_index`` of the transfer
=============  ======================================================================================================

Pilots are found by their tone count within the symbol, as listed below.

=====================  ==================================  ======================  ===============
Symbol                 Pilot tone counts                   Pattern value -1 at     Last pilot
=====================  ==================================  ======================  ===============
HE-SIG-A               7, 21, 34, 48                       48                      48
Data, 242-tone         6, 32, 74, 100, 141, 167, 209, 235  100, 141                235
Data, upper 106-tone   5, 31, 73, 99                       99                      99
=====================  ==================================  ======================  ===============

The pilot polarity p_n comes from a copy of the scrambler of section 3.1. It is loaded at every packet start with the
state after two steps from all ones (x7..x1 = 1111100), so that it gives p_2 for HE-SIG-A symbol 0, and it steps once
at the end of every HE-SIG-A and data symbol. The polarity of data symbol j is therefore p_(6 + j mod 127).

6.1.2 Admission and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fft_ready`` is a register output gated by ``rst``, so that no transfer is taken in reset. Its next value is formed from the
state that the input register and the sequencer will have in the next cycle. To know the hold of the next cycle,
``tone_in`` forms ``front_wait | back_wait`` itself, which is the D input of ``hold_q``. ``fft_ready`` is high unless one
of the following applies in the cycle in which it is presented.

- ``cfg_ready`` was low.
- The input register is full and the hold is active, or the input register is full and a gap cycle is pending.
- The next tone is a packet's first tone and ``cfg.enable`` was low.
- The next tone is the first tone of a HE-SIG-A or data symbol and ``soft_free`` was low, or fewer than 18 unheld cycles
  have passed since the last pilot of the previous HE-SIG-A or data symbol entered the input register.
- The next tone is the first HE-LTF tone and ``fmt_done`` was low.
- The next tone is a symbol's first tone and the last tone of an RL-SIG or 2x HE-LTF symbol is still in the input
  register or its gap cycle is still pending.

A gap cycle follows every taken RL-SIG tone and every taken 2x HE-LTF tone. In it no tone is taken, so that
``chan_est`` can make its second channel memory access. With a steady FFT this gives one transfer every two cycles in
those symbols. The last condition of the list keeps the gap of the last such tone out of the following symbol, so that
``fft_ready`` never drops inside a data symbol except through the hold.

The 18-cycle count is loaded when the last pilot is transferred. It counts down in every cycle with ``hold`` low, and a
symbol's first tone can be transferred in the cycle in which the count reaches zero.

``front_wait`` is high when the last tone taken was inside a symbol, the input register will be empty in the next cycle
and no gap cycle is pending in the next cycle. It is low during a drain.

After ``fmt_drop`` has been seen, every tone up to the one with ``fft_last`` is taken at once and discarded, with
``tone_valid`` low. Admission conditions other than ``cfg_ready``, the hold and the gap cycles do not apply during the
drain. ``fmt_drop`` is used only while the last taken tone belongs to HE-SIG-A or a later symbol, so a level that is
still high from the previous packet has no effect.

The status outputs of the unit are listed below.

==========  ==========================================================================================================
Signal      Meaning
==========  ==========================================================================================================
pkt_start   Registered with the output stage, high for one unheld cycle after a packet's first tone is taken
pkt_end     Registered with the output stage, high for one unheld cycle after a packet's last tone is taken, also for a
            drained packet
pkt_idle    No packet in progress at the port and the input register empty
front_wait  Hold request for ``hold_q``, as defined above
==========  ==========================================================================================================

6.2 Channel estimation
----------------------

``chan_est`` owns the port of ``chan_ram``. The first access for a tone is driven directly from the output register of
``tone_in`` (``tone_valid``, ``tone_info`` and ``tone_data``), so its read data is available in the next cycle. The
address is the tone index plus 128, modulo 256. A second access, if any, follows in the next cycle from registers of
``chan_est``. No tone arrives in that cycle, because of the gap cycle of section 6.1.2.

The measured value of a training tone is m = 4 s y for each antenna and each of I and Q, where s is the training sign
of the tone from section 3.2. It is exact in 16 bits, so no narrowing applies. The average of two estimates a and b is
``round_sat(a + b, 1, 16)`` per component. The accesses are listed below.

===========  =============================  ====================================================================
Kind         First access                   Second access
===========  =============================  ====================================================================
L-LTF        Write m, s from the L-LTF      None
L-SIG        Write m, s from the extra      None
             L-SIG tones
RL-SIG       Read of the tone               Write of the average of the read data and m
HE-LTF, 4x   Write m, s from the HE-LTF     None
HE-LTF, 2x   Write m at tone k              Write of tone k - 1: the average of the previous written m (tone k - 2)
                                            and m. At tone 18 as the first tone of the upper 106-tone allocation,
                                            tone 17 takes m itself. No write at tone -122 and at tone 2.
HE-SIG-A,    Read of the tone for the       None
data         combiner
===========  =============================  ====================================================================

The RL-SIG average is formed from the read data in the cycle of its write. This path runs from the macro output through
one 17-bit adder and the narrowing into the macro write data, and is the longest path of the unit.

6.3 Antenna combiner
--------------------

``combiner`` forms, for every HE-SIG-A and data tone with its pilots, the combined value z and the gain g from the four
antennas' estimates h_a and samples y_a. LTF and L-SIG tones do not reach its output.

- z_I = ``round_sat``\ (sum over a of (h_I y_I + h_Q y_Q), 8, 16)
- z_Q = ``round_sat``\ (sum over a of (h_I y_Q - h_Q y_I), 8, 16)
- g = ``round_sat``\ (sum over a of (h_I\ :sup:`2` + h_Q\ :sup:`2`), 9, 17), which lies in 0 to 65535 and is output as
  16 bits unsigned

The shifts are COMB_SHIFT = 8 and GAIN_SHIFT = 9. Each estimate component h is split into a signed upper byte H and an
unsigned lower byte L, with h = 256 H + L. The products h y are formed as 256 H y + L y, and h\ :sup:`2` as
65536 H\ :sup:`2` + 512 H L + L\ :sup:`2`. All sums are exact, so only the final narrowing rounds.

The pipeline is listed below, with cycle 1 the cycle in which the tone is on ``tone_valid``.

=======  ==========================================================================================================
Cycle    Content
=======  ==========================================================================================================
1        Tone on ``tone_valid``, address presented to ``chan_ram``
2        Read data of the macro, samples delayed
3        Estimates and samples registered
4        Partial products H y, L y, H\ :sup:`2`, H L and L\ :sup:`2`, one register each
5        Sums per antenna (29 bits for z, 33 bits for g)
6        Sums over the antennas
7        Narrowed outputs on ``comb_valid``, ``comb_info``, ``comb_z`` and ``comb_gain``
=======  ==========================================================================================================

``comb_valid`` therefore follows ``tone_valid`` after exactly six cycles with ``hold`` low, and a tone in the input
register of ``tone_in`` in cycle 0 appears on ``comb_valid`` in cycle 7.
