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
packet and returns the sequencer to the first L-LTF tone. A tone that arrives outside a packet without ``fft_first`` is
taken and discarded. The lengths of the HE-LTF and data symbols come from ``fmt``, which is latched while the sequencer
waits at the first HE-LTF tone with ``fmt_done`` high. GI+LTF size 1 and 2 select the 2x HE-LTF, 3 the 4x HE-LTF.

A packet that is still in progress when a transfer with ``fft_first`` arrives is given up. A packet given up in this
way is not counted. Bytes of it that have already left are ended by ``mac_tlast`` on the last byte it gives. When the
new packet's first tone is taken, ``pkt_restart`` is high together with ``pkt_start``, and the units behind the input
clear the given-up packet's state as described in section 7.5. A dropped packet has been counted at its HE-SIG-A
decision, so a restart during its drain leaves that count.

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

Pilots are found by their tone count within the symbol, as listed below. Pilot m is the m-th count of its row, from 0,
and j is the data symbol count (``sym``). The pattern value at the index is that of section 3.3, -1 at the listed
indices.

=====================  ==================================  ===============  ==============  ==========
Symbol                 Pilot tone counts                   Pattern index    Value -1 at     Last pilot
=====================  ==================================  ===============  ==============  ==========
HE-SIG-A               7, 21, 34, 48                       m                3               48
Data, 242-tone         6, 32, 74, 100, 141, 167, 209, 235  (m + j) mod 8    3, 4            235
Data, upper 106-tone   5, 31, 73, 99                       (m + j) mod 4    3               99
=====================  ==================================  ===============  ==============  ==========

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
- The next tone is the first tone of a HE-SIG-A or data symbol and ``soft_free`` was low, or the 18-cycle count of the
  admission rule (interface, section 5) has not yet run out.
- The next tone is the first HE-LTF tone and ``fmt_done`` was low.
- Inside a packet that is not being drained, the next tone is a symbol's first tone and the last tone of an RL-SIG or
  2x HE-LTF symbol is still in the input register or its gap cycle is still pending. This condition is never applied
  to the transfer with ``fft_first``, to a stray tone or to a drained tone.

Gap cycles follow every taken RL-SIG tone and every taken 2x HE-LTF tone. No tone is taken in them, so that
``chan_est`` can finish its access to the channel memory. An RL-SIG tone is followed by two gap cycles, in which its
read data is registered and its average written, and a 2x HE-LTF tone by one gap cycle for the odd-tone write. With a
steady FFT this gives one transfer every three cycles in RL-SIG and one every two cycles in a 2x HE-LTF. The last
condition of the list keeps the gap cycles of the last such tone out of the following symbol, so that ``fft_ready``
never drops inside a data symbol except through the hold.

The 18-cycle count is loaded when the last pilot is transferred. It counts down in every cycle with ``hold`` low, and a
symbol's first tone can be transferred in the cycle in which the count reaches zero.

``front_wait`` is high when the last tone taken was inside a symbol, the input register will be empty in the next cycle
and no gap cycle is pending in the next cycle. It is low during a drain.

The FFT port signals arrive 330 ps into the cycle, so they only select between values formed from registers. The next
``fft_ready`` is formed four times, for a cycle without a transfer and for a transfer with ``fft_first``, with
``fft_last`` and with neither, and the transfer and the two flags select among them just ahead of the register. In the
same way ``front_wait`` is formed for a cycle without a transfer and forced low by a transfer, because a transfer fills
the input register. The select values carry a keep attribute so that synthesis does not fold the port signals back
into the logic before them. This adds no cycle, so the timing of section 6.1 is unchanged.

After ``fmt_drop`` has been seen, every tone up to the one with ``fft_last`` is taken at once and discarded, with
``tone_valid`` low. Admission conditions other than ``cfg_ready``, the hold and the gap cycles do not apply during the
drain. The sequencer goes on counting the drained tones with the format latched last, but no admission condition
depends on that count. A transfer with ``fft_first`` ends the drain and starts the new packet. ``fmt_drop`` is used only
while the last taken tone belongs to HE-SIG-A or a later symbol, so a level that is still high from the previous packet
has no effect.

The status outputs of the unit are listed below.

=============  =======================================================================================================
Signal         Meaning
=============  =======================================================================================================
pkt_start      Registered with the output stage, high for one unheld cycle after a packet's first tone is taken
pkt_end        Registered with the output stage, high for one unheld cycle after a packet's last tone is taken, also
               for a drained packet
pkt_restart    Registered with the output stage, high with ``pkt_start`` when the packet before was still in progress
               at the take side
pkt_idle       No packet in progress at the port and the input register empty
front_wait     Hold request for ``hold_q``, as defined above
port_boundary  High in the second cycle after a transfer with ``fft_first`` or ``fft_last``, also while ``hold`` is
               high
=============  =======================================================================================================

6.2 Channel estimation
----------------------

``chan_est`` owns the port of ``chan_ram``. The first access for a tone is driven directly from the output register of
``tone_in`` (``tone_valid``, ``tone_info`` and ``tone_data``), so its read data is available in the next cycle. The
address is the tone index plus 128, modulo 256. A second access, if any, is made from registers of ``chan_est`` in the
cycle after the first for a 2x HE-LTF, and two cycles after it for RL-SIG. No tone arrives before the second access has
been made, because of the gap cycles of section 6.1.2.

The measured value of a training tone is m = 4 s y for each antenna and each of I and Q, where s is the training sign
of the tone from section 3.2. It is exact in 16 bits, so no narrowing applies. The average of two estimates a and b is
``round_sat(a + b, 1, 16)`` per component. The accesses are listed below.

===========  =============================  ====================================================================
Kind         First access                   Second access
===========  =============================  ====================================================================
L-LTF        Write m, s from the L-LTF      None
L-SIG        Write m, s from the extra      None
             L-SIG tones
RL-SIG       Read of the tone               Write of the average of the registered read data and m, two
                                            cycles after the read
HE-LTF, 4x   Write m, s from the HE-LTF     None
HE-LTF, 2x   Write m at tone k              Write of tone k - 1: the average of the previous written m (tone k - 2)
                                            and m. At tone 18 as the first tone of the upper 106-tone allocation,
                                            tone 17 takes m itself. No write at tone -122 and at tone 2.
HE-SIG-A,    Read of the tone for the       None
data         combiner
===========  =============================  ====================================================================

The read data of an RL-SIG tone is registered in the cycle after the read, and the average is formed from that register
in the following cycle, which is the cycle of the write. The macro read time and its write setup leave too little of
the clock period for the adder and the narrowing between them. The cycles of one RL-SIG tone are listed below, with
cycle 1 the cycle in which the tone is on ``tone_valid``.

=======  ==========================================================================================================
Cycle    Content
=======  ==========================================================================================================
1        Read of the tone, m and the write address registered
2        Read data of the macro registered, no access
3        Write of ``round_sat``\ (read data + m, 1, 16) per component
4        Next tone on ``tone_valid`` at the earliest
=======  ==========================================================================================================

The odd-tone average of a 2x HE-LTF is formed from two registers (the previous and the current m), so it is written in
the cycle after the even tone without a register stage.

6.3 Antenna combiner
--------------------

``combiner`` forms, for every HE-SIG-A and data tone with its pilots, the combined value z and the gain g from the four
antennas' estimates h_a and samples y_a. LTF and L-SIG tones do not reach its output. The estimates are narrowed before
they are multiplied, and the conjugate product uses three multipliers per antenna.

6.3.1 Arithmetic
~~~~~~~~~~~~~~~~

The values below are formed for each antenna a from the estimate (h_I, h_Q) read from ``chan_ram`` and the sample
(y_I, y_Q). All sums and products are exact, and only the listed ``round_sat`` calls round.

=====================  ===========================================================================================
Value                  Definition
=====================  ===========================================================================================
h'_I, h'_Q             ``round_sat``\ (h_I, 2, 12) and ``round_sat``\ (h_Q, 2, 12)
d                      ``round_sat``\ (h_I - h_Q, 2, 13)
c                      y_I d
p_I                    h'_Q (y_I + y_Q)
p_Q                    h'_I (y_Q - y_I)
e_I, e_Q               ``round_sat``\ (\|h_I\|, 5, 9) and ``round_sat``\ (\|h_Q\|, 5, 9), the gain copies
=====================  ===========================================================================================

The outputs are then formed over the four antennas as follows.

- z_I = ``round_sat``\ (sum over a of (c + p_I), 6, 16)
- z_Q = ``round_sat``\ (sum over a of (c + p_Q), 6, 16)
- g = ``round_sat``\ (2 x sum over a of (e_I\ :sup:`2` + e_Q\ :sup:`2`), 0, 17), which lies in 0 to 65535 and is
  output as 16 bits unsigned

When d equals h'_I - h'_Q, c + p_I and c + p_Q are exactly the real and imaginary parts of conj(h') y. Because d is
rounded from the full difference, it can differ from h'_I - h'_Q by one unit while neither h' saturates. The product
then deviates by at most \|y_I\| before the final shift, which is the effect of one unit of h' and lies far below the
noise of a measured estimate. An estimate from a single LTF symbol is a multiple of 4, so d is then exact unless h'_I or
h'_Q saturates.

The shifts are COMB_SHIFT = 6 and GAIN_SHIFT = 0. Since h' is about h / 4 and e about \|h\| / 32, z stays at the scale of
the sum of h y / 2\ :sup:`8` and g at the scale of the sum of h\ :sup:`2` / 2\ :sup:`9`. Typical levels at the
demapper are therefore those of a plain conjugate product of the full estimates, and the default ``llr_shift`` of 8
applies. The gain copies keep 8 bits of magnitude, so g is even below saturation. It only feeds the gain floor compare
and the DCM gain sum.

6.3.2 Implementation
~~~~~~~~~~~~~~~~~~~~

The estimates are narrowed as sign and magnitude. ``round_sat`` is applied to \|h_I\|, \|h_Q\| and \|h_I - h_Q\|,
which gives the same magnitudes as the signed calls above, and the signs are kept beside them. The three products are
formed as radix-4 Booth rows with six digits each. The common product c takes y_I as the multiplier and \|d\| as the
multiplicand, and p_I and p_Q take \|h'_Q\| and \|h'_I\| as the multiplier and the sample sums as the multiplicand.
The estimate sign inverts the sign of every digit, so no negation follows the rounding. Each row is kept as an unsigned
field with its sign bit inverted, and one constant removes the offset of all rows. The constant is placed in the borrow
row of antenna 0, because it has no bit below 16 and that row none above 11. The same row carries the rounding bias 31 of
the z narrowing in bits 0 to 4. The 13 rows of each antenna and output are reduced by full adders to a sum word and a
carry word. The eight words of the four antennas are reduced to one pair, which is resolved in two halves. The low 14
bits and their carry are added in cycle 6, and the high 14 bits with that carry in cycle 7. The gain squares are formed
as AND rows in which each cross product appears once at twice its weight. Their words are added in cycle 7, where the
narrowing of g is only a saturation.

The biased sum u = z + 31 is the rounded value of a negative z. For z >= 0, ``round_sat`` adds 32 instead, which raises
the result by one exactly when the six dropped bits of u are all ones. Cycle 7 therefore adds the high half once with
and once without an extra unit at bit 14, and selects by the sign of u and the low bits, which are already resolved.
The saturation is decided on the same high half and the registered low bits, with the rules below, where q is u shifted
right by 6 and L the 14 low bits of u.

=================  ======================================================================================
Result             Condition
=================  ======================================================================================
32767              u >= 0 and either q >= 2\ :sup:`15` or q = 32767 with L all ones
-32767             u < 0 and q <= -2\ :sup:`15`
q + 1              u >= 0 and bits 5 to 0 of u all ones
q                  otherwise
=================  ======================================================================================

This gives ``round_sat``\ (z, 6, 16) for every z, and the unit test compares it bit for bit.

The pipeline is listed below, with cycle 1 the cycle in which the tone is on ``tone_valid``.

=======  ==========================================================================================================
Cycle    Content
=======  ==========================================================================================================
1        Tone on ``tone_valid``, address presented to ``chan_ram``
2        Read data of the macro, samples registered
3        Estimates and samples registered
4        Narrowed magnitudes h', d, e and their signs, sample sums y_I + y_Q and y_Q - y_I
5        Carry-save sum and carry words of c + p_I, c + p_Q and e_I\ :sup:`2` + e_Q\ :sup:`2` per antenna
6        Sum and carry words of the antenna sums, low 14 bits of z added with their carry, and the sum and carry
         words of the gain sum, 19 bits
7        Narrowed outputs on ``comb_valid``, ``comb_info``, ``comb_z`` and ``comb_gain``, after both candidates of the
         high 14 bits of z are added and the gain words are added
=======  ==========================================================================================================

``comb_valid`` therefore follows ``tone_valid`` after exactly six cycles with ``hold`` low, and a tone in the input
register of ``tone_in`` in cycle 0 appears on ``comb_valid`` in cycle 7.
