.. ============================================================================
.. demap.rst
.. DCM demapper, deinterleaver and depuncturing
.. ============================================================================

6.6 DCM demapper
----------------

``dcm_demap`` turns every rotated data tone of HE-SIG-A and of the data symbols into one or two 6-bit LLRs, positive
for a coded 1. Pilot tones and tones of every other symbol kind are discarded. The gain g of the tone is the rotator's
``rot_gain``, and z is ``rot_z``.

6.6.1 Soft values
~~~~~~~~~~~~~~~~~

The soft values s0 and s1 of a tone are formed as listed below. A DCM pair is used only for data symbols with DCM and
MCS 1. The lower tone d < N_SD/2 (N_SD/2 is 117 on the 242-tone allocation and 51 on the upper 106-tone allocation) gives
no output. It is written to ``dcm_ram`` at address d, with z in bits 31..0, g in bits 47..32 and zeros above. The upper tone
d + N_SD/2 reads address d and is combined with it.

======================================  ============================  ============================  =====================
Case                                    s0                            s1                            Gain
======================================  ============================  ============================  =====================
HE-SIG-A symbols 0, 2, 3, and MCS 0     Re(z)                         0                             g
HE-SIG-A symbol 1 (QBPSK)               Im(z)                         0                             g
MCS 1 and 2 without DCM                 Re(z)                         Im(z)                         g
DCM pair, upper tone u, lower tone l    Re(z_l) + Re(z_u)             Im(z_l) - Im(z_u)             round_sat(g_l + g_u, 0, 17)
======================================  ============================  ============================  =====================

The soft values are 17-bit two's complement numbers, so no sum can overflow.

6.6.2 LLR narrowing
~~~~~~~~~~~~~~~~~~~

Each LLR is llr = round_sat(s, llr_shift, 6), with ``llr_shift`` from the LLR register. When the gain is below
``gain_floor`` (unsigned compare), both LLRs are 0. For BPSK and QBPSK tones llr1 is 0.

The RTL reaches the same value in two steps. It first forms m = \|s\| x 2^(15 - llr_shift), which is exact in 32 bits, and
then computes round_sat(m, 15, 6) and restores the sign of s. Because round_sat rounds the magnitude and is symmetric in
sign, the result equals round_sat(s, llr_shift, 6) for every s and shift. The reference model uses the direct form.

6.6.3 Output and timing
~~~~~~~~~~~~~~~~~~~~~~~

``llr_info`` is the descriptor of the tone with two changes. ``data_tone`` holds the number of the lower tone for a DCM
pair, so it runs from 0 to N_SD/2 - 1 with DCM. ``first`` is set on the output with data tone 0. ``last`` and ``pkt_last``
are those of the input tone. ``pilot``, ``pilot_neg`` and ``index`` are 0, since no later unit uses them. The last tone of every HE-SIG-A and data symbol is a data tone (28, and 122 on both
allocations), so ``last`` always reaches the output.

The unit has seven register stages, and ``llr_valid`` follows ``rot_valid`` by exactly 7 unheld cycles. The stages are
listed below.

=====  ==================================================================================
Stage  Work
=====  ==================================================================================
1      Input register, tone filter, DCM pair decision and ``dcm_ram`` address
2      ``dcm_ram`` access in progress, own soft values selected
3      ``dcm_rdata`` registered unchanged
4      Soft value sums and gain sum
5      Magnitude, shift left by 15 - llr_shift, gain floor compare
6      round_sat(m, 15, 6)
7      Sign restored and gain floor applied, output register
=====  ==================================================================================

The ports are listed below. Only tones of symbol kinds HE-SIG-A and data reach the output, so tones of a packet that
is being drained must not be presented with those kinds.

==============  ===  ===========  ======================================================================
Port            Dir  Width        Description
==============  ===  ===========  ======================================================================
cfg             in   cfg_t        ``llr_shift`` and ``gain_floor``, stable during a packet
fmt             in   fmt_t        ``mcs``, ``dcm`` and ``ru106``, valid for the data symbols of a packet
rot_valid       in   1            Rotated tone valid
rot_info        in   tone_info_t  Tone descriptor
rot_z           in   iq16_t       Rotated tone
rot_gain        in   16           Combined gain, unsigned
dcm_ce          out  1            dcm_ram access
dcm_we          out  1            dcm_ram write (lower tone of a pair)
dcm_addr        out  7            Lower tone number
dcm_wdata       out  64           {16'b0, g, z}
dcm_rdata       in   64           Read data, one cycle after the access
llr_valid       out  1            LLRs valid
llr_info        out  tone_info_t  Descriptor, ``data_tone`` as above
llr0, llr1      out  6, 6         LLRs of the I and the Q axis
==============  ===  ===========  ======================================================================

6.7 Deinterleaver
-----------------

``deinterleaver`` writes the LLRs of each HE-SIG-A and data symbol into one half of the soft-bit memories in tone order,
and reads them back in code order, one trellis step at a time. Half h of a symbol is bit 0 of its HE-SIG-A number, or
bit 0 of its data symbol number. HE-SIG-A symbol 0 of every packet therefore starts in half 0, and the halves alternate.
A data tone d is kept in bank d mod 2 of its half (``soft_ram_e*`` for even d, ``soft_ram_o*`` for odd d), at address
floor(d / 4) and slot floor(d / 2) mod 2, in the word layout of section 5.5.

6.7.1 Write side
~~~~~~~~~~~~~~~~

A tone in slot 0 is held in a register of its bank until slot 1 of the same word arrives, and the whole word is then
written in the next cycle. At the last tone of a symbol every word still held is written, with zeros in the empty slot.
Each bank sees at most one write per cycle. A slot stores the first LLR with valid bit 6 set. The second LLR has valid bit
13 set only for QPSK data symbols.

Each half has two flags. ``busy`` is set by the first LLR of a symbol and cleared when the last read of that symbol has
been fetched, so no read of the half can still be pending. ``full`` is set by the last LLR of a symbol and cleared when the
read sequencer issues its last read. ``soft_free`` is the inverse of ``busy`` for the half that the next symbol will use.
That half is the other half after a symbol, and half 0 after a symbol that carried ``pkt_last``.

``soft_free`` describes the symbol after the latest one whose first LLR has reached this unit. ``tone_in`` samples it at
the first tone of the next symbol. The first LLR of the previous symbol has arrived by then, because the front-end latency,
plus up to 121 tones of DCM lower half, is shorter than one symbol and the 12-cycle gap.

6.7.2 Read sequencer
~~~~~~~~~~~~~~~~~~~~

The sequencer reads symbols in the order they were written. A data symbol starts when its half is full. HE-SIG-A symbols
0 and 1, and likewise 2 and 3, are read as one pair once both halves are full. Each symbol costs one start cycle, in which
the interleaver shape is loaded, and then one or two cycles per trellis step.

For each step the sequencer takes ``step_need_a`` and ``step_need_b`` from ``depuncture`` and maps the needed coded bits
k (and k + 1 when both are needed) to interleaved positions i = N_ROW (k mod N_COL) + floor(k / N_COL). Two cursors hold
column, row and position for bits k and k + 1, and are advanced by counters without a divider. Position i is on data
tone floor(i / N_BPSCS), axis i mod N_BPSCS. The shapes are listed below.

=========================  =====  =====  =======  =============
Symbol                     N_COL  N_ROW  N_BPSCS  Coded bits
=========================  =====  =====  =======  =============
HE-SIG-A 0 and 2           13     4      1        52
242-tone MCS 0             26     9      1        234
242-tone MCS 1 and 2       26     18     2        468
242-tone MCS 1 with DCM    13     18     2        234
106-tone MCS 0             17     6      1        102
106-tone MCS 1 and 2       17     12     2        204
106-tone MCS 1 with DCM    17     6      2        102
=========================  =====  =====  =======  =============

The data symbol that carried ``pkt_last`` is the last of its packet, and the data codeword ends inside it (section 4.2).
With ``fmt.pad_factor`` at 1 to 3, the sequencer loads a count of a x N_DBPS,SHORT steps in the start cycle of that symbol
and ends the symbol after that many steps, so the post-FEC padding is not read. The half is then freed as after a whole
symbol. With ``pad_factor`` at 0 (a = 4) the symbol is read whole. A symbol is read only after its last LLR has been
written, so the sequencer knows the last symbol without knowing N_SYM.

When both needed LLRs lie in the same bank, the step takes a second cycle. The first cycle reads the word of bit k and
the second the word of bit k + 1. ``step_issue`` is high in the cycle that completes the reads of a step. For a HE-SIG-A
pair, the interleaved symbol is in half 0 and the code-order symbol in half 1. Coded bit k of the pair is read from tone
i(k) of half 0 and from tone k of half 1, and the two are added as round_sat(l0 + l1, 0, 6). The half 1 words of the
even and the odd bank are read together with the half 0 word of bits k and k + 1 respectively.

``step_first`` marks the first step of HE-SIG-A symbol 0 and of the first data symbol. ``step_last`` marks the last step of
HE-SIG-A symbol 2, and the last step read from the data symbol that carried ``pkt_last``. ``step_siga`` is set for the 52 steps of
HE-SIG-A.

The read cycles per symbol, start cycle included, are listed below. They are the output of
``python3 -m ersu.deinterleaver --check-banks``, which replays the sequencer cycle by cycle for both halves of every format,
fails on two accesses to one memory in one cycle, and checks that every coded bit is read once and every tone written once.

=========================  =====  ===============  ======
Symbol                     Steps  Second cycles    Cycles
=========================  =====  ===============  ======
HE-SIG-A pair              26     24               51
242-tone MCS 0             117    0                118
242-tone MCS 1             234    0                235
242-tone MCS 2             351    0                352
242-tone MCS 1 with DCM    117    9                127
106-tone MCS 0             51     48               100
106-tone MCS 1             102    102              205
106-tone MCS 2             153    51               205
106-tone MCS 1 with DCM    51     3                55
=========================  =====  ===============  ======

6.7.3 Read pipeline and stalls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register of the read side advances only in a cycle with ``vit_ready`` high and ``hold`` low. The sequencer's
decision is registered as the next read, presented to the memories in the following enabled cycle, fetched from
``rdata`` one cycle later, added and registered as the step output. ``step_valid`` is therefore high 4 enabled cycles after
the sequencer decides a step, and ``vit_valid`` one cycle later. In a cycle with ``vit_ready`` low and ``hold`` low, each
memory repeats the read of the last enabled cycle, so the data waiting for the fetch stays on ``rdata``. During a hold the
wrapper's clock gate is closed, so ``rdata`` keeps it.

Reads and writes never meet in one memory, because the write side only writes a half whose ``busy`` flag was clear when its
symbol started. Three assertions check this in simulation: no memory sees a read and a write in one unheld cycle, no
symbol starts in a busy half, and every fetched LLR has its valid bit set.

The ports are listed below. Memory ports are repeated for ``soft_e0``, ``soft_o0``, ``soft_e1`` and ``soft_o1``.

=================  ===  ===========  ====================================================================
Port               Dir  Width        Description
=================  ===  ===========  ====================================================================
fmt                in   fmt_t        ``mcs``, ``dcm`` and ``ru106`` at the first LLR of each data symbol, and with
                                     ``pad_factor`` at the start of the read of the last data symbol
pkt_restart        in   1            A packet was given up, from ``tone_in`` (section 6.7.4)
llr_valid          in   1            LLRs of one tone valid
llr_info           in   tone_info_t  Descriptor from ``dcm_demap``
llr0, llr1         in   6, 6         LLRs
soft_free          out  1            The half of the next symbol is free
soft_*_ce          out  1            Memory access
soft_*_we          out  1            Memory write
soft_*_addr        out  6            Word address
soft_*_wdata       out  28           Write data
soft_*_rdata       in   28           Read data, one cycle after the access
step_need_a        in   1            Coded bit A of the step being issued is sent
step_need_b        in   1            Coded bit B of the step being issued is sent
step_issue         out  1            The reads of a step are complete in this cycle
step_issue_siga    out  1            The step being issued belongs to HE-SIG-A
vit_ready          in   1            The decoder takes a step in this cycle if one is valid
step_valid         out  1            One trellis step
step_llr_a         out  6            LLR of coded bit A, undefined when it is not sent
step_llr_b         out  6            LLR of coded bit B, undefined when it is not sent
step_first         out  1            First step of a codeword
step_last          out  1            Last step of a codeword
step_siga          out  1            HE-SIG-A step
=================  ===  ===========  ====================================================================

6.7.4 Restart
~~~~~~~~~~~~~

``pkt_restart`` is counted through 36 unheld cycles, the latency from ``tone_valid`` to ``llr_valid`` (6 cycles in the
combiner, 23 in tracking and rotation, 7 in the demapper). The restart therefore arrives in the slot of the new
packet's first tone, after the last LLR of the given-up packet and long before the new packet's first HE-SIG-A LLR. An
assertion checks that no LLR arrives with it.

A flag per half marks the halves written since the current packet's HE-SIG-A symbol 0. It is cleared at the end of the
symbol with ``pkt_last``. The restart acts as follows.

- ``busy`` and ``full`` of the marked halves are cleared, so a partly written symbol frees its half and a written
  symbol is not read.
- A slot 0 LLR that waits for its word is dropped, and the next symbol goes to half 0.
- A read of a marked half stops, and the next read starts at half 0.
- The half of the packet before, whose last symbol may still be read, is not marked and is left as it is.

Steps that were issued before the restart reach the decoder, which drops the rest of the codeword at the next codeword's
first step (section 6.9.8).

6.8 Depuncturing
----------------

``depuncture`` holds the puncture pattern. Data symbols of MCS 2 are punctured to rate 3/4, and everything else, HE-SIG-A
included, has rate 1/2. The pattern repeats every three steps of a codeword, as listed below.

=====  ===========  ===========
Phase  step_need_a  step_need_b
=====  ===========  ===========
0      1            1
1      1            0
2      0            1
=====  ===========  ===========

Two phase counters run in step. The issue phase gives ``step_need_a`` and ``step_need_b`` for the step that the
deinterleaver is reading. It advances on ``step_issue`` in an enabled cycle and returns to 0 on every HE-SIG-A step, so the
data codeword, which always follows HE-SIG-A, starts at phase 0. The arrival phase restarts at ``step_first`` and advances
on every ``step_valid``. At arrival phase 1 ``vit_llr_b`` is set to 0, and at phase 2 ``vit_llr_a``. ``fmt.mcs`` must stay
unchanged from the HE-SIG-A decision until the last data step has passed this unit.

The outputs ``vit_valid``, ``vit_llr_a``, ``vit_llr_b``, ``vit_first``, ``vit_last`` and ``vit_siga`` are registered and advance
only in a cycle with ``vit_ready`` high and ``hold`` low. The ports are listed below.

=================  ===  ======  ==============================================================
Port               Dir  Width   Description
=================  ===  ======  ==============================================================
fmt                in   fmt_t   ``mcs``
step_issue         in   1       From ``deinterleaver``
step_issue_siga    in   1       From ``deinterleaver``
step_need_a        out  1       Pattern of the step being issued
step_need_b        out  1       Pattern of the step being issued
step_valid         in   1       Step from ``deinterleaver``, with its LLRs and flags
vit_ready          in   1       The decoder takes a step in this cycle if one is valid
vit_valid          out  1       One trellis step
vit_llr_a          out  6       LLR of coded bit A, 0 when erased
vit_llr_b          out  6       LLR of coded bit B, 0 when erased
vit_first          out  1       First step of a codeword
vit_last           out  1       Last step of a codeword
vit_siga           out  1       HE-SIG-A step
=================  ===  ======  ==============================================================
