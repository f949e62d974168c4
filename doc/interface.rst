.. ============================================================================
.. interface.rst
.. Ports, packet framing, ring protocol and registers
.. ============================================================================

==========================
ersu_rx interface
==========================

1 Ports
=======

The block has one baseband clock, ``clk_core``, and one ring clock, ``clk_ring`` (10 ns). The two are asynchronous. ``clk_core``
runs at 941 ps (1.0625 GHz) in level ``ersu_rx`` and at 833 ps (1.2 GHz) in level ``ersu_rx_1g2``, the second speed grade,
which is built from the same RTL from release 1.4 on. The two grades behave identically at every port and register except for
the frequency of ``clk_core``, so the cycle counts of this document hold for both. Every input and output of the FFT and MAC
streams is registered at the port, except that ``fft_ready`` and ``mac_tvalid`` are also gated by the synchronized core reset
and ``ring_out_valid`` by the synchronized ring reset. The ports are listed below.

=================  ===  =====  ====  =========  ===========================================================================
Port               Dir  Width  Edge  Clock      Description
=================  ===  =====  ====  =========  ===========================================================================
clk_core           in   1      W                Baseband clock
rst_core_n         in   1      W                Core reset, asserted low
fft_valid          in   1      W     clk_core   Tone valid
fft_ready          out  1      W     clk_core   Tone accepted when valid and ready are both high
fft_data           in   96     W     clk_core   Antenna a at bits 24a+23..24a, Q in the upper 12 bits, I in the lower 12
fft_index          in   8      W     clk_core   Tone index, two's complement
fft_first          in   1      W     clk_core   First tone of a packet
fft_last           in   1      W     clk_core   Last tone of a packet
fft_fmt_valid      out  1      W     clk_core   The SIG-A fields below are valid for the current packet
fft_fmt_drop       out  1      W     clk_core   The current packet is being drained without output
fft_fmt_ru106      out  1      W     clk_core   Upper 106-tone allocation (0 is the 242-tone allocation)
fft_fmt_gi_ltf     out  2      W     clk_core   SIG-A GI+LTF size field
mac_tdata          out  8      E     clk_core   Decoded byte
mac_tvalid         out  1      E     clk_core   Byte valid
mac_tready         in   1      E     clk_core   MAC ready
mac_tlast          out  1      E     clk_core   Last byte of the PSDU
clk_ring           in   1      S                Ring clock
rst_ring_n         in   1      S                Ring reset, asserted low
ring_in_valid      in   1      S     clk_ring   Ring beat valid from the previous node
ring_in_data       in   8      S     clk_ring   Ring beat from the previous node
ring_out_valid     out  1      S     clk_ring   Ring beat valid to the next node
ring_out_data      out  8      S     clk_ring   Ring beat to the next node
scan_en            in   1      S                Scan shift enable, also the clock gates' test enable
test_mode          in   1      S                Static test mode, bypasses the reset synchronizers
scan_in            in   16     S                Scan chain inputs
scan_out           out  16     S                Scan chain outputs, low in the RTL until the chains are stitched
=================  ===  =====  ====  =========  ===========================================================================

In functional operation ``scan_en`` and ``test_mode`` are low. A transfer on the FFT stream takes place in a cycle in which
``fft_valid`` and ``fft_ready`` are both high. The MAC stream follows the AXI4-Stream rules: once ``mac_tvalid`` is high it stays
high with stable data until ``mac_tready`` is high.

2 Resets
========

Each reset input passes through a two-stage synchronizer in its own domain, without an asynchronous clear, so both edges of the
internal reset are synchronous. A domain is in reset from the second rising edge of its clock after its reset input falls, up to
the second rising edge after the input rises. The first cycle after that edge is the first cycle out of reset. A ring frame can
already start in that cycle. The FFT port takes no tone until the first configuration transfer after a core reset has been
applied, which is the fifth core cycle out of reset at the earliest (section 5). With ``test_mode`` high the reset inputs act
directly, without the synchronizers.

While the core is in reset, ``fft_ready`` and ``mac_tvalid`` are low and no FFT transfer is taken. ``fft_fmt_valid`` and
``fft_fmt_drop`` are registers with a synchronous reset, so they are low from the second cycle of the reset on. While the ring
side is in reset, ``ring_out_valid`` is low and ring beats are discarded, so frames in flight through the node are lost. After a
ring reset the node takes the first valid beat as a frame header, and the ring master must send an idle beat before its next
frame (section 6). The clock of a domain must run during its reset.

The table below gives what each side sees when one domain is reset alone.

=================  ============================================================  ============================================================
Reset              Core side                                                     Ring side
=================  ============================================================  ============================================================
Core alone         The packet in progress is lost without ``mac_tlast``. The     Registers keep their values. A status transfer that was in
                   configuration shadow returns to the defaults. After the       flight as the reset began can still land early in the reset
                   reset, ``fft_ready`` stays low until one configuration        (below). The status registers and CTRL bit 15 then keep their
                   transfer from the ring has been received and applied.         values until the first status transfer after the reset, which
                                                                                 lands within about ten ring cycles. A core reset clears
                                                                                 every status field: the four counters, SIG-A1, SIG-A2
                                                                                 and DATA_SYMBOLS. Bit 15 then reads 0.
Ring alone         Decoding goes on with the configuration in use. The next      Registers return to their defaults. Frames in flight during
                   configuration transfer brings the ring's default values,      the reset are lost (section 6). Status registers and CTRL bit
                   which the core applies as any other write (section 7).        15 read 0 until the next status transfer fills them again
                                                                                 with the core's values.
=================  ============================================================  ============================================================

A status transfer follows every packet and every core reset. It takes two to three ring cycles from the core's request until
the ring side acknowledges it. A core reset clears the request at the end of its first core cycle. If the ring side's
synchronizer has sampled the request by then, the transfer still lands, at the latest on the third rising edge of ``clk_ring``
after the core enters reset, and the status registers and CTRL bit 15 take the counts that it carries, which are those from
before the reset. Otherwise they keep their previous values. Which of the two happens depends on the phase of the clocks, so
either can occur when the reset begins within about one ring cycle of the request. From the fourth rising edge of ``clk_ring``
in the reset on, the status registers and CTRL bit 15 keep their values until the first status transfer after the reset.

A core reset that begins during a status transfer must last at least three ring cycles (30 ns). A shorter reset can end before
the ring side has acknowledged the interrupted transfer, and the ring side then takes the transfer that follows the reset as
part of the interrupted one. The status registers and CTRL bit 15 can then keep the interrupted transfer's values, or a mix of
the two, until the status transfer after the next packet.

3 Packet framing on the FFT stream
==================================

The FFT sends, for each packet, only the tones that the receiver uses, one tone per transfer, in ascending tone index within each
symbol. The symbols come in the order of the table below. ``fft_first`` marks the first tone of the L-LTF and ``fft_last`` the last
tone of the last data symbol. The block counts tones to find the symbol boundaries, so the FFT must send exactly the tones listed.

===========  =======  ===========================================================  ======================
Symbol       Count    Tones sent                                                   Tones per symbol
===========  =======  ===========================================================  ======================
L-LTF        1        -26..-1, 1..26                                               52
L-SIG        1        -28, -27, 27, 28                                             4
RL-SIG       1        -28, -27, 27, 28                                             4
HE-SIG-A     4        -28..-1, 1..28, pilots at -21, -7, 7, 21                     56
HE-LTF       1        4x: the allocation's tones. 2x: the even tones among them    242, 106, 122 or 53
Data         N_SYM    The allocation's tones, pilots included                      242 or 106
===========  =======  ===========================================================  ======================

The 242-tone allocation is -122..-2 and 2..122, with pilots at -116, -90, -48, -22, 22, 48, 90 and 116. The upper 106-tone
allocation is 17..122, with pilots at 22, 48, 90 and 116.

The FFT leaves at least 12 cycles between the last tone of one symbol and the first tone of the next, and may leave more. Inside a
symbol it may drop ``fft_valid`` at any time. The block lowers ``fft_ready`` at a symbol's first tone when it cannot take the symbol
yet (section 5), and at no other tone of a data symbol except through the hold.

The FFT needs the allocation and the HE-LTF size of an ER SU packet before it can place the HE-LTF and data windows. The block
decodes HE-SIG-A and, before it takes the first HE-LTF tone, raises either ``fft_fmt_valid`` with ``fft_fmt_ru106`` and
``fft_fmt_gi_ltf``, or ``fft_fmt_drop``. Either stays high through the second cycle after the transfer that carries ``fft_last``
and is low from the third, also while the pipeline is held. A transfer with ``fft_first`` that gives up a packet clears them
in the same way. The FFT must wait for one of them before it processes the HE-LTF. After ``fft_fmt_drop`` it may end the packet early with any tone that carries ``fft_last``. The block
takes every tone up to ``fft_last`` without output and counts the packet in the status registers.

A transfer with ``fft_first`` inside a packet gives that packet up and starts a new one. A packet given up in this way is not
counted, unless it had already been dropped on HE-SIG-A. Bytes of it that have already left are ended by ``mac_tlast`` on the
last byte it gives (section 4).

HE-SIG-A symbols are numbered 0 to 3. A packet is dropped when HE-SIG-A symbol 1 is not QBPSK (the packet is not ER SU), when the HE-SIG-A CRC fails, or when a field is
outside what the block supports. The supported set is MCS 0 to 2, DCM only with MCS 1, Bandwidth 0 (242-tone) or 1 (upper 106-tone),
GI+LTF size 1, 2 or 3 (1x HE-LTF is not supported), Coding 0 (BCC), STBC 0, NSTS 0 and Doppler 0.

4 MAC stream
============

Each ER SU packet that is not dropped gives the PSDU of its data field, the bits between the 16-bit SERVICE field and the tail,
descrambled, least significant bit first. The codeword ends with the 6 tail bits N_DBPS,LAST data bits into the last data symbol,
the one that carries ``fft_last``. N_DBPS,LAST is a x N_DBPS,SHORT for a pre-FEC padding factor a of 1 to 3 and N_DBPS for
a = 4, where a is given by HE-SIG-A2 bits 11 and 12, 0 standing for 4 (specification, section 4.2). A packet of N_SYM data
symbols therefore gives ``floor(((N_SYM - 1) x N_DBPS + N_DBPS,LAST - 22) / 8)`` bytes, and ``mac_tlast`` marks the last of
them. The pre-FEC padding bits after the last whole byte, the tail and the post-FEC padding give no byte. Bytes of one packet
are never interleaved with those of another. A dropped packet gives no bytes.

A packet given up by a transfer with ``fft_first`` gives the whole bytes decoded before the restart reached the decoder, and
the last of them carries ``mac_tlast``. That byte leaves once the next HE-SIG-A codeword has been decoded, before any byte of a
later packet.

5 Flow control
==============

``fft_ready`` is low in these cases, and high otherwise:

- while the core is in reset, and after a core reset until the first configuration transfer has been applied;
- in any cycle in which the pipeline hold is active and the input register is full;
- at the first tone of a HE-SIG-A or data symbol while no soft-bit half is free for it;
- at the first tone of a HE-SIG-A or data symbol, so that it is transferred at the earliest 18 cycles after the transfer of the
  previous symbol's last pilot, plus one cycle for every cycle with hold in between;
- at the first HE-LTF tone until HE-SIG-A has been decoded and the packet accepted or dropped;
- while the input register is full in the two cycles after an RL-SIG tone is taken, so that RL-SIG tones are taken at most
  once every three cycles;
- on alternate cycles of a 2x HE-LTF symbol;
- at the first tone of the next symbol after an RL-SIG or 2x HE-LTF symbol of the same packet, until the last
  read-modify-write or interpolation cycle of that symbol has passed, but never at a packet's first tone, a stray tone or a
  tone of a drained packet;
- at the first tone of a packet while the CTRL enable bit is low.

The pipeline hold is active in the cycle after either of two conditions: the front end is inside a symbol and the input register
will be empty in the next cycle, or the output skid holds a byte and the registered ``mac_tready`` is low. A dry FFT stream between
symbols or between packets does not hold the pipeline.

Sustained 242-tone MCS 2 data symbols are accepted at one symbol every 512 cycles or faster with 64 ACS units (768 with 32).

6 Ring protocol
===============

The register ring is a daisy chain of nodes clocked by ``clk_ring``. A beat is one byte with ``ring_*_valid`` high. A frame is four
consecutive beats: a header, an address and two data bytes, most significant first. The header holds the operation in bits 7:6
and a hop count in bits 5:0.

==========  ==========================================================================
Operation   Meaning
==========  ==========================================================================
2'b01       Write the data to the register at the address
2'b10       Read the register at the address
2'b11       Response: the frame has been executed by its node
2'b00       Reserved, passed on unchanged
==========  ==========================================================================

A node that receives a write or a read with a hop count of 0 executes it and sends the frame on with the operation set to response.
For a read it replaces the two data bytes with the register value. For a write the data bytes are passed on unchanged. A node that
receives a write or a read with a nonzero hop count sends it on with the hop count decreased by one. Responses and reserved frames are
passed on unchanged. A beat leaves ``ring_out_*`` two ring cycles after it arrives on ``ring_in_*``. Beats with valid low are passed
on as idle beats. A frame that is cut short by a low valid restarts the beat count. Its header may already have left with the
operation or hop count changed, because it leaves before the cut is seen, but a cut frame never performs a write.

After a ring reset the node takes the first valid beat as a header and counts the beats of each frame from it. Frames in flight
while the node's ring side is in reset are lost, so the first valid beat after the reset must be a header. The ring master
ensures this by sending no further beat of a frame that was in flight and by sending at least one idle beat after the reset
before its next frame. A frame that starts in the first cycle out of reset is also taken whole. Otherwise the node takes a beat
from inside a frame for a header and stays out of step until the next idle beat. It executes whatever the shifted beats encode,
writes included. For example, a write of 0x4001 to GAIN_FLOOR (beats 0x40, 0x03, 0x40, 0x01) followed at once by a read of
PKT_OK (0x80, 0x10, 0x00, 0x00), with the reset covering the first two beats, is executed as a write of 0x8010 to CTRL, which
clears the receiver enable.

7 Registers
===========

Registers are 16 bits wide. A write to a read-only or unused address is executed as a response without effect, and a read of an
unused address returns 0. The registers are listed below.

=======  ===============  ====  ========  ==================================================================
Address  Name             Type  Reset     Description
=======  ===============  ====  ========  ==================================================================
0x00     ID               RO    0xE502    Block identifier
0x01     CTRL             RW    0x0001    Bit 0: receiver enable. Bit 15, read-only: a packet counter is at
                                          0xFFFF. Bits 14 to 1 read 0
0x02     LLR              RW    0x0008    Bits 3:0: LLR shift. Bits 15:4 read 0
0x03     GAIN_FLOOR       RW    0x0000    Tones whose combined gain is below this value give zero LLRs
0x04     LOOP             RW    0x0659    Bits 2:0 phase Kp shift, 5:3 phase Ki shift, 8:6 slope Kp shift, 11:9 slope Ki
                                          shift. Bits 15:12 read 0
0x10     PKT_OK           RO    0x0000    ER SU packets decoded
0x11     PKT_NOT_ERSU     RO    0x0000    Packets dropped because HE-SIG-A symbol 1 was not QBPSK
0x12     PKT_CRC_FAIL     RO    0x0000    Packets dropped on the HE-SIG-A CRC
0x13     PKT_UNSUPPORTED  RO    0x0000    Packets dropped on an unsupported field
0x14     SIGA1_LO         RO    0x0000    HE-SIG-A1 bits 15:0 of the last accepted packet
0x15     SIGA1_HI         RO    0x0000    HE-SIG-A1 bits 25:16
0x16     SIGA2_LO         RO    0x0000    HE-SIG-A2 bits 15:0
0x17     SIGA2_HI         RO    0x0000    HE-SIG-A2 bits 25:16
0x18     DATA_SYMBOLS     RO    0x0000    Data symbols of the last accepted packet
=======  ===============  ====  ========  ==================================================================

The four packet counters (0x10 to 0x13) count in the core. Each counter stops at 0xFFFF and holds that value over further
packets of its kind until a core reset clears it, so that software reading at long intervals can tell an overflow from a quiet
period. A ring reset alone clears only the ring's copy, which the next status transfer fills again with the core's counts.

CTRL bit 15 reads 1 while any of the four counters would read 0xFFFF at that time, and 0 otherwise, so that software can
find a saturated counter with one read. A write to CTRL sets bit 0 and has no effect on bit 15. Bit 15 is decoded from the
same status copy that the counters are read from, so it changes only when a status transfer renews the copy or a ring reset
clears it. Its value around each reset alone and in the cycle of a transfer is listed below.

==================================  ==========================================================================================
Event                               CTRL bit 15
==================================  ==========================================================================================
Core reset alone                    Reflects the counts from before the reset. A status transfer that the ring side had
                                    sampled as the reset began still lands, at the latest on the third ring clock edge of the
                                    reset, and bit 15 then follows the counts that it carries (section 2). From then on bit 15
                                    keeps its value while the core is in reset and until the status transfer that follows the
                                    reset lands, within about ten ring cycles of the reset's end. It then reads 0, because the
                                    reset cleared the counters.
Ring reset alone                    Reads 0 from the first ring cycle after the reset, because the reset clears the copy. The
                                    next status transfer, after the next packet or a core reset, brings the core's counters,
                                    which a ring reset does not change, and bit 15 then reads 1 again if one of them is at
                                    0xFFFF. A transfer that was in progress when the ring reset began lands in the first ring
                                    cycle after the reset.
Ring cycle in which a status        A read whose value is captured in that cycle returns bit 15 of the copy before the
transfer lands                      transfer. A read captured in the next cycle returns the new value (section 8).
==================================  ==========================================================================================

The registers above are those of release 1.5. Earlier releases differ from it at the ports and registers as listed below.
Releases 1.0 to 1.4 also decode every data symbol with the unshifted pilot pattern, ignore the pre-FEC padding factor, and
do not clear a packet given up by ``fft_first`` inside HE-SIG-A or a data symbol.

=======  ===================================================================================================
Release  Difference
=======  ===================================================================================================
1.0      The packet counters wrap from 0xFFFF to 0x0000. ID reads 0xE501, and CTRL bit 15 is reserved and reads 0
1.1      The packet counters saturate. ID and CTRL as in release 1.0
1.2      As release 1.1
1.3      The base with spare cells behaves as release 1.2. ECO 2, made in metal only on that base, behaves as
         release 1.4
1.4      Ports and registers as in release 1.5
=======  ===================================================================================================

The read-write registers are held on the ring side and reach the core through the configuration transfer. A write takes effect in the core
once the next transfer has completed, which takes at most about ten ring cycles, and no packet has been in progress at the FFT
port for 63 consecutive cycles without hold. The read-only
registers are a copy of the core's status, renewed by a status transfer after every packet and after a core reset.

8 Requests that meet on one resource
====================================

The cases in which two requests can meet on one register, memory word or bank are listed below with their outcome.

==============================================  ==================================================================================
Case                                            Outcome
==============================================  ==================================================================================
Ring write to a read-only status register       No effect. The status copy is renewed only by status transfers.
while a status transfer updates it
Two ring writes to one register inside a        The core applies the value that was in the ring register when the last transfer
packet                                          before it applies the shadow took its snapshot (section 7). Earlier values may
                                                never be applied.
Configuration transfer ends mid-packet          The shadow takes the snapshot, and the core applies it once no packet has been in
                                                progress for 63 consecutive cycles without hold.
LTF read-modify-write on one channel entry      The RL-SIG tone is read, its read data registered and the average written in three
                                                cycles, and the next tone is not taken in between, so no other access reaches
                                                chan_ram.
Soft-bit half changing hands                    A half is written only after every step of its previous symbol has been read.
                                                The first tone of the next symbol waits (``fft_ready`` low) until then.
Traceback bank                                  The writer and the two traceback pointers are always in three different banks. At a
                                                codeword end the first decision write of the next codeword waits until the last
                                                traceback has left that bank.
Ring status read while a packet ends            The read returns the copy from before or after the update, never a mix, because
                                                the copy is renewed in one ring cycle.
CTRL read in the ring cycle in which a status   Bit 15 comes from the copy before the transfer, as do the counters read in that
transfer lands                                  cycle. A read's value is captured in the cycle in which its address beat is in the
                                                node's input register, and the copy changes at the end of the cycle in which the
                                                transfer lands. Bit 15 therefore always agrees with the counters that a read
                                                captured in the same cycle returns.
==============================================  ==================================================================================
