.. ============================================================================
.. viterbi.rst
.. Viterbi decoder arithmetic, traceback and timing
.. ============================================================================

6.9 Viterbi decoder
-------------------

``viterbi`` decodes the BCC code of HE-SIG-A and of the data field. The package parameter ``ACS_UNITS`` sets the size of
the ACS array. With 64 units, one per state, the decoder takes one trellis step per cycle. With 32 units each unit serves
two states on alternate cycles, so a step takes two cycles. A step passes through a branch metric register, the ACS array
and a decision register, and its 64 decisions are written to one of the three ``tb_ram`` banks. Traceback pointers read
the decisions back in blocks of 64 steps, and a bit order buffer turns their output into decoded bits in step order. The
six tail bits of a codeword are not output, so ``dec_last`` marks the last data bit before the tail.

6.9.1 Ports
~~~~~~~~~~~

The ports of ``viterbi`` are listed below. The ``tb_*`` ports are indexed by bank and connect to the ``sram_128x64``
wrappers of ``tb_ram0`` to ``tb_ram2``.

=================  ===  ==========  ========================================================================================
Port               Dir  Width       Description
=================  ===  ==========  ========================================================================================
clk, rst, hold     in   1           Core clock, synchronous reset, pipeline hold
vit_valid          in   1           A trellis step is offered
vit_llr_a          in   6           LLR of coded bit A, signed, positive for a coded 1, 0 when erased
vit_llr_b          in   6           LLR of coded bit B, as above
vit_first          in   1           First step of a codeword
vit_last           in   1           Last step of a codeword, the last tail step, after which the encoder is in state 0
vit_siga           in   1           The codeword is HE-SIG-A, sampled with ``vit_first``
vit_ready          out  1           The step is taken in this cycle if ``vit_valid`` is high. Low during reset and hold,
                                    and with 32 ACS units in the cycle after a step is taken
tb_ce, tb_we       out  3           Bank enable and write enable, one bit per bank
tb_addr            out  3 x 7       Bank address
tb_wdata           out  3 x 64      Decision word of the step being written
tb_rdata           in   3 x 64      Bank read data, valid in the cycle after the read
dec_valid          out  1           A decoded bit is present, at most one per cycle
dec_bit            out  1           Decoded data bit
dec_first          out  1           First bit of a codeword
dec_last           out  1           Last data bit of a codeword
dec_siga           out  1           The bit belongs to a HE-SIG-A codeword
=================  ===  ==========  ========================================================================================

A codeword must have at least 7 steps, so that it holds one data bit. The ``dec_*`` outputs are registers. Like every
other register they keep their value while ``hold`` is high, so a bit is consumed in a cycle with ``dec_valid`` high and
``hold`` low.

6.9.2 Trellis
~~~~~~~~~~~~~

For data bit b(n) the encoder sends A = b(n) ^ b(n-2) ^ b(n-3) ^ b(n-5) ^ b(n-6) and B = b(n) ^ b(n-1) ^ b(n-2) ^ b(n-3)
^ b(n-6), which is the generator pair 133 and 171 with the input as the first tap. The state after step n is
s = b(n) + 2 b(n-1) + ... + 32 b(n-5), with the newest bit in bit 0. State s is entered from state s >> 1 with
decision 0 and from state 32 + (s >> 1) with decision 1, and the decoded bit of a step is bit 0 of the state it enters.

The code bits of the branch into s with decision d are x ^ d and y ^ d, where x = s[0] ^ s[2] ^ s[3] ^ s[5] and
y = s[0] ^ s[1] ^ s[2] ^ s[3]. The two branches into a state therefore carry complementary code bits.

6.9.3 Branch metrics
~~~~~~~~~~~~~~~~~~~~

The branch metric is a cost, the magnitude of every LLR that disagrees with the expected bit. The cost of expecting a 0
is max(llr, 0) and of expecting a 1 is max(-llr, 0). The four metrics and two differences formed for every step are
listed below. An erased bit costs 0 for both values.

====================  ====================================  ======================================
Value                 Definition                            Range
====================  ====================================  ======================================
m(a, b)               cost(llr_a, a) + cost(llr_b, b)       0 to 64, 7 bits unsigned
delta_sum             llr_a + llr_b = m(0,0) - m(1,1)       -64 to 62, 7 bits signed
delta_difference      llr_a - llr_b = m(0,1) - m(1,0)       -63 to 63, 7 bits signed
====================  ====================================  ======================================

The values are registered in one copy for each group of eight ACS units, so that no net fans out to the whole array.
With 64 units there are eight copies, and group g serves states 8g to 8g + 7. With 32 units there are four copies, and
group g serves the units 8g to 8g + 7. The copies carry a keep attribute on their register block, because synthesis
otherwise merges equal registers.

With 32 units a copy is loaded when the step is taken and changes once more at the end of the step's first cycle. It
then holds m(!a, !b) in place of m(a, b), and the negated deltas. The deltas are held as 8-bit signed values in this
configuration, because the negated delta_sum reaches +64.

6.9.4 Path metrics
~~~~~~~~~~~~~~~~~~

Path metrics are 10-bit unsigned numbers that wrap modulo 1024 and are never rescaled. The width follows from the bound on
the metric spread. Every state can be reached from any other in six steps, and branch metrics are 0 to 64, so the metrics
of all states lie within 6 x 64 = 384 of each other. Two candidates for one state then differ by at most 384 + 64 = 448,
which is below 512, so the sign of their 10-bit difference orders them correctly.

For state s with predecessors p0 = s >> 1 and p1 = 32 + (s >> 1), one step computes the following, all modulo 1024.

* c0 = PM(p0) + m(x, y) and c1 = PM(p1) + m(!x, !y).
* margin = PM(p0) - PM(p1) + delta, where delta is delta_sum for x = y = 0, delta_difference for x = 0 and y = 1,
  and the negated values for x = 1. The margin equals c0 - c1 but does not wait for the two adders.
* The decision is 1 when the margin, read as a signed 10-bit number, is above 0. A tie gives decision 0.
* The new PM(s) is c1 for decision 1 and c0 otherwise.

In the first six steps of every codeword the decision is forced to 0. Every predecessor with decision 1 is then a state
that cannot be reached from state 0, so this is the exact trellis start from state 0. After six steps every metric is the
metric of state 0 at the codeword start plus a branch sum, so the metrics left by the previous codeword need no reset.
For the same reason only the path metric of state 0 is reset.

6.9.5 Shared ACS units
~~~~~~~~~~~~~~~~~~~~~~

With 32 ACS units, unit j serves state 2j in the first cycle of a step and state 2j + 1 in the second. Both states have
the predecessors j and 32 + j, so the metric inputs of a unit are fixed. The code bits of the branches into 2j + 1 are
the complements of those into 2j, so the unit keeps the compare polarity of state 2j and the swapped branch metric copy
(section 6.9.3) gives it the metrics and the delta of state 2j + 1. The margin, tie rule and selection are those of
section 6.9.4, so the decisions and the path metrics are the same as with 64 units.

The registers of unit j are listed below. Every path metric still goes from a metric register through one ACS
computation to a register in one cycle.

====================  ==========================  ====================================================================
Register              Loaded                      Value
====================  ==========================  ====================================================================
pending               End of the first cycle      New metric of state 2j, held until the old metrics are no longer read
decision 2j           End of the first cycle      Decision of state 2j
PM(2j)                End of the second cycle     Copied from pending
PM(2j + 1)            End of the second cycle     New metric of state 2j + 1
decision 2j + 1       End of the second cycle     Decision of state 2j + 1
====================  ==========================  ====================================================================

The decision word is complete at the end of the second cycle and is written in the next cycle, so decisions are written
at most every second cycle. The traceback rules of sections 6.9.7 to 6.9.9 count steps and are not changed.

6.9.6 Decision memory
~~~~~~~~~~~~~~~~~~~~~

The three banks form one circular buffer of 384 steps. Step n of a codeword is at position p = (16 + n) mod 384, in bank
floor(p / 128) at address p mod 128, and bit s of the word is the decision of state s. Every codeword starts again at
position 16, which is free because the previous codeword's final traceback has ended by then. The offset of 16 makes every
regular pointer start at a position that is a multiple of 64 (section 6.9.7).

6.9.7 Traceback
~~~~~~~~~~~~~~~

Two pointers run the traceback. A pointer holds a state and a position. A read of the word at its position gives the bit
at index state, the new state is (bit << 5) + (state >> 1), and the position moves down by one. Its decoded bit for the
step at the position is bit 0 of the state before the read. A pointer starts from state 0. Inside a codeword a pointer
reads in the same cycles as the decision writes. After the codeword's last step it reads in every cycle.

The traceback figures are listed below.

===================================================  ============================================================
Figure                                               Value
===================================================  ============================================================
Block                                                64 steps
Convergence depth                                    48 steps
Pointer lag                                          65 steps behind the step written in the same cycle
Regular pointer starts                               Steps n = 176 + 64 j, except the codeword's last step
Steps read by a regular pointer                      112, from n - 65 down to n - 176
Steps decoded by a regular pointer                   n - 113 down to n - 176
Final traceback                                      From state 0 at the last step T - 1, down to step U
Steps read by the final traceback                    T - U, at most 224
===================================================  ============================================================

A pointer started at step n decodes the block of steps n - 176 to n - 113, so the pointer at step 176 decodes steps 0 to
63. The regular start positions are multiples of 64. At that phase a pointer never shares a bank with the writer during
its 112 reads, and the two pointers, which read in step, stay exactly 128 steps apart. Each bank therefore sees at most
one access a cycle. A lag of 64 instead meets the writer once every 128 steps.

At the write of the last step T - 1, a regular pointer that has issued fewer than 49 reads, counting the read in that
cycle, is still converging and is dropped. The final traceback covers its block. A pointer that has reached its 49th read
is kept. U is the step just above the block of the latest kept pointer, U = n - 112 for a start at step n, or 0 when no
pointer is kept. The final traceback starts after the kept pointer has finished and the bit order buffer has
output the previous codeword's final bits. Its first six bits are the tail and are discarded.

The drop rule depends only on T, never on the cycle timing, so the decoded bits do not depend on gaps in ``vit_valid``
or on the hold.

6.9.8 Codeword end
~~~~~~~~~~~~~~~~~~

The last step of a data codeword is the one that the deinterleaver marks in the last data symbol (section 6.7.2), so the
final traceback starts from state 0 there and no post-FEC padding reaches the decoder. ``vit_ready`` is low from the cycle
after the last step is taken until the final traceback has read its last word. The
next codeword's first decision write therefore waits until the final traceback has left every bank, and not only the bank
of that write. Waiting for that bank alone is not enough, because the final traceback can span three banks and the
writer, moving up from position 16, can enter one of them before the final traceback reaches it. For two codewords of
374 steps the final traceback starts at position 5, leaves bank 0 after six reads and reads bank 1 from its 135th read,
while the new writer enters bank 1 after 112 writes.

A codeword of a packet given up by a restart has no last step. Its regular pointers wait, since they read only with
decision writes, and they stop at the next codeword's first step, so they read and output nothing more. In every other
case all pointers are idle at that step, because ``vit_ready`` stays low after a last step until the final traceback has
ended. Bits of the given-up codeword that are already in the bit order buffer still leave.

The pause is at most 64 cycles for the kept pointer plus 224 cycles for the final traceback and a few cycles of
pipeline. After the last step the pointers read in every cycle with either unit count. At full input rate the unit test
measured at most 230 cycles from the last step to ``vit_ready`` high again with 64 units, and 231 with 32.

6.9.9 Bit order
~~~~~~~~~~~~~~~

Regular pointers give 64 bits in descending step order. They are shifted into a 63-bit collect register, and with the
64th bit the block moves to a 64-bit output register, which gives the block in ascending order, one bit a cycle. The
decoding phases of the two pointers never overlap, and a block completes at least 64 cycles after the previous one, so
the output register is always free in time.

The final traceback gives up to 218 data bits in descending order. They are pushed onto a 218-bit stack, which is popped
after the final traceback has ended and the output register is empty. ``dec_first`` is set on bit 0 of the pointer block
that covers step 0, or on the first pop when no block was kept. ``dec_last`` is set on the last pop. ``dec_siga`` is
the ``vit_siga`` value sampled at the codeword's first step.

6.9.10 Latency
~~~~~~~~~~~~~~

The pipeline stages are listed below, counted from the cycle c in which a step is taken.

=====================  ===========  ===========  ===================================================================
Stage                  64 units     32 units     Registers
=====================  ===========  ===========  ===================================================================
Branch metrics         c            c            Branch metric copies, loaded at the end of the cycle
ACS, even states       c + 1        c + 1        With 32 units: pending metrics and even decisions
ACS, all states        c + 1        c + 2        Path metrics and the decision word
Decision write         c + 2        c + 3        ``tb_ram`` write, and the reads of the pointers in step with it
Bit output             see below    see below    ``dec_*`` registers
=====================  ===========  ===========  ===================================================================

At full input rate, a bit decoded by a regular pointer is output 292 cycles after its step was taken with 64 units, and
580 cycles with 32. Bits of the final traceback follow the end of the codeword by up to 64 + 224 + 218 cycles with either
count. Gaps in ``vit_valid`` stretch the regular latency, because the pointers read only in cycles with a decision write.

6.9.11 Checks
~~~~~~~~~~~~~

The RTL asserts in simulation that no bank sees more than one access in a cycle, that a pointer is never restarted while
busy, that a block never replaces the output register while it still holds a bit other than the last, and that the stack
never overflows. The reference model (``ersu.viterbi``) mirrors the decisions, the tie rule, the modulo metrics, the drop
rule and the block traceback bit for bit. It also runs the traceback schedule cycle by cycle for codeword lengths 7, 8,
30, 51 to 306 and 560 to 623 (every residue modulo 64), each followed by a HE-SIG-A codeword and two more of the same
length, at full rate and with random gaps, for 64 and for 32 ACS units, and fails on two accesses to one bank in one
cycle (``python3 -m ersu.viterbi --check-banks`` from ``model``). With ``--lag 64`` it reports collisions for both
counts. With ``--early-start`` (the next codeword starts once the final traceback has left bank 0) it reports collisions
for 64 units.

The unit test runs the same vectors against both counts, the count other than the package default through a copy of
the package that differs only in ``ACS_UNITS``. Its last three codewords saturate the LLRs, so that both LLRs of some
steps are -32 and the swapped delta_sum reaches +64.
