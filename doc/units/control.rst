.. ============================================================================
.. control.rst
.. Format control, output stream, hold and ring node
.. ============================================================================

6.10 Format control
-------------------

``format_ctrl`` decides from HE-SIG-A whether a packet is ER SU and supported, gives the packet format to the other units and to
the FFT, and keeps the packet counters of the status registers. All of its registers advance only in cycles with ``hold`` low,
except the format flags of section 6.10.4.

6.10.1 QBPSK metric
~~~~~~~~~~~~~~~~~~~

The metric M is summed over the 52 data tones of HE-SIG-A symbol 1, the second symbol, which ER SU sends on the Q axis. A tone
counts when ``rot_valid`` is high, ``rot_info.kind`` is HE-SIG-A, ``rot_info.siga`` is 1 and ``rot_info.pilot`` is low. Any tone of
HE-SIG-A symbol 0 clears M. Each tone adds d = \|Im z\| - \|Re z\| with z = ``rot_z``. No narrowing occurs, because 52
tones of at most 2^15 each stay within 22 bits. The packet is ER SU when M > 0. A metric of exactly 0 counts as not ER SU.

No carry chain spans the 22-bit sum. The magnitudes are kept as one's complements a = x XOR (sign of x), 15 bits each,
and the sum is formed in two 11-bit halves, with the high half one cycle behind the low half. With s_I and s_Q the sign
bits, d = a_Q + (-a_I - 1) + s_Q + (1 - s_I), so both sign corrections enter the low half as carries. The stages are
listed below.

=====  ======================================================================  ==============================
Stage  Operation                                                               Width
=====  ======================================================================  ==============================
1      a_I, a_Q and the sign bits s_I, s_Q                                     15 bits unsigned each
2      Low difference: a_Q[10:0] + NOT a_I[10:0] + s_Q                         11 bits and a carry c_d
3      Low metric: M_L + low difference + (1 - s_I). High difference:          11 bits and a carry c_M, and
       a_Q[14:11] - a_I[14:11] - 1 + c_d                                       5 bits signed
4      High metric: M_H + high difference + c_M                                11 bits, modulo 2^11
=====  ======================================================================  ==============================

M is the concatenation of M_H and M_L. It is complete four unheld cycles after the last tone of HE-SIG-A symbol 1 is on
``rot_valid``, and the decision reads it only after the whole HE-SIG-A codeword has been decoded, hundreds of cycles later.

6.10.2 HE-SIG-A bits and CRC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder delivers the 46 HE-SIG-A bits without the tail, with ``dec_siga`` high, starting with ``dec_first`` and ending with
``dec_last``. Bit n of the codeword is kept at position n, so SIG-A1 bits 0..25 take positions 0..25 and SIG-A2 bits 0..19 take
positions 26..45. The CRC of the specification's section 4.1 is computed serially over positions 0..41 as the bits arrive. It
passes when SIG-A2 bits 16..19 equal the complement of c7, c6, c5 and c4.

6.10.3 Packet decision
~~~~~~~~~~~~~~~~~~~~~~

The checks are made in the order of the table below, and the first that fails decides the outcome. Each packet is counted in
exactly one register.

=====  ================================================================  ==================
Order  Check                                                             Counted in
=====  ================================================================  ==================
1      M > 0                                                             PKT_NOT_ERSU
2      CRC                                                               PKT_CRC_FAIL
3      MCS <= 2, DCM only with MCS 1, Bandwidth 0 or 1, GI+LTF size      PKT_UNSUPPORTED
       1 to 3, NSTS 0, Coding 0, STBC 0, Doppler 0
\-     All checks pass, the packet is accepted                           PKT_OK
=====  ================================================================  ==================

An accepted packet loads ``fmt`` with ``ru106`` = Bandwidth bit 0, ``dcm`` = DCM, ``mcs`` = MCS bits 1..0, ``gi_ltf`` = the GI+LTF
size field and ``pad_factor`` = the pre-FEC padding factor field, SIG-A2 bits 11..12. Every value of the padding field is
accepted. A dropped packet leaves ``fmt`` unchanged. Because the decoder delivers its bits in order, the SIG-A bits and ``fmt``
stay in place until the last data bit of the packet has been decoded.

6.10.4 Format flags
~~~~~~~~~~~~~~~~~~~

The flags below tell ``tone_in`` and the FFT the outcome. All of them are set by the decision. The clearing of each is
listed in the table, and it also takes place while ``hold`` is high.

``fmt_done`` and ``fmt_drop`` are cleared in the cycle after ``pkt_start`` or ``pkt_end``, so they last until the packet's
last tone has been taken. A tone that waits in the input register of ``tone_in`` through a hold still needs ``fmt_drop`` to be
discarded. The FFT-side flags are cleared from the port instead, in the cycle after ``port_boundary``. They are therefore high
up to the second cycle after the transfer that carries ``fft_last`` and low from the third, however long a hold lasts, and a
transfer with ``fft_first`` that gives up a packet clears them in the same way.

==================  ========================================================================================  ==================
Output              Value from the decision until the clearing                                                Cleared after
==================  ========================================================================================  ==================
fmt_done            1                                                                                         ``pkt_start``,
                                                                                                              ``pkt_end``
fmt_drop            1 for a dropped packet                                                                    ``pkt_start``,
                                                                                                              ``pkt_end``
fft_fmt_valid       1 for an accepted packet, gated low while ``rst`` is high                                 ``port_boundary``
fft_fmt_drop        1 for a dropped packet, gated low while ``rst`` is high                                   ``port_boundary``
fft_fmt_ru106       ``fmt.ru106`` of the last accepted packet                                                 Never
fft_fmt_gi_ltf      ``fmt.gi_ltf`` of the last accepted packet                                                Never
==================  ========================================================================================  ==================

The latencies in unheld cycles are listed below. Cycle 0 is the cycle in which the last HE-SIG-A bit is on ``dec_*``.

=================================================  =====
Event                                              Cycle
=================================================  =====
``fmt`` holds the new format                       2
``fmt_done``, ``fmt_drop`` and ``fft_fmt_*`` set   3
Drop counter and ``status_update``                 3
=================================================  =====

6.10.5 Status
~~~~~~~~~~~~~

The data symbols of a packet are counted at the rotator output, one for each tone with ``rot_valid`` high, ``kind`` data and
``last`` high. The tone that also carries ``pkt_last`` closes the count, and any HE-SIG-A tone clears it. The count is kept modulo
256. The fields of ``status`` change as listed below. ``status_update`` is high for one unheld cycle in the same cycle in which the
new values appear.

==============================  ===============================================================================
Event                           Status change
==============================  ===============================================================================
End of a core reset             No change. ``status_update`` is high in the second cycle with ``rst`` low
Packet dropped                  The counter of its outcome steps, three cycles after the last HE-SIG-A bit
Last data bit of an accepted    ``pkt_ok`` steps, ``siga1``, ``siga2`` and ``data_symbols`` take the packet's
packet (``dec_last``)           values, two cycles after that bit
==============================  ===============================================================================

The counters are 16 bits wide and saturate. A step adds one to a counter below 0xFFFF and zero to a counter at 0xFFFF, which
then holds its value until ``rst``. The increment is the counter compared with 0xFFFF (``step_ok``, ``step_not_ersu``,
``step_crc_fail`` and ``step_unsupported``), and the enable of each counter stays its packet event, so that each counter's
clock gate is opened by its packet event alone. Compared with the wrapping counters of release 1.0, only the counters' data
inputs differ.

SIG-A2 bits 20..25 are the tail, which the decoder does not deliver, so they read as 0 in SIGA2_HI.

A restart (section 7.5) ends neither the HE-SIG-A codeword nor the data codeword of the given-up packet. A packet given up
before its decision therefore reaches none, and an accepted packet never reaches ``dec_last`` of its data codeword, so
PKT_OK does not count it. A drop decision made before the restart stays counted. The next packet's HE-SIG-A tones clear
the data symbol count and the QBPSK metric, and its first HE-SIG-A bit restarts the bit count and the CRC.

6.11 Output stream
------------------

``out_stream`` turns the decoded bits of each data codeword into PSDU bytes on the MAC stream. Bits with ``dec_siga`` high are
ignored.

6.11.1 Descrambler and packing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Positions in the codeword are counted from ``dec_first``. SERVICE bits 0..6 are zero before scrambling, so received bits 0..6 are
the scrambler output itself and are shifted straight into the state x1..x7. From bit 7 on, each bit is XORed with the scrambler
output of section 3.1. Bits 0..15 are the SERVICE field and are dropped. The data bits from position 16 are packed least
significant bit first. With N bits up to and including the one marked ``dec_last``, the codeword gives floor((N - 16) / 8) bytes,
and the remaining bits are discarded. A codeword shorter than 24 bits gives no byte. The data codeword of T steps (section 4.2)
gives N = T - 6 bits, because the decoder does not deliver the tail.

A byte is held back until the next byte completes or the codeword ends, because only then is it known whether it carries
``mac_tlast``. When the last bit also completes a byte, the two final bytes leave in successive cycles.

A data codeword that is still open when the first bit of a HE-SIG-A codeword arrives belongs to a packet given up by a
restart (section 7.5). That bit ends it in the same way as ``dec_last``. The held byte leaves with ``mac_tlast``, so the
next packet's bytes never join the given-up packet's frame, and the bits of an unfinished byte are discarded. A given-up
codeword that completed no byte gives none.

6.11.2 Output skid
~~~~~~~~~~~~~~~~~~

The skid has two entries. The head entry is the MAC port register (``mac_tdata``, ``mac_tlast``, and ``mac_tvalid`` gated low
while ``rst`` is high). A byte leaves in a cycle with ``mac_tvalid`` and ``mac_tready`` both high. ``mac_tready`` drives only the skid's
own registers in that cycle, and a registered copy of it drives ``back_wait``, which is high while the head holds a byte and the
registered ``mac_tready`` is low. The skid keeps running while ``hold`` is high. Two entries suffice because bytes arrive at least
one cycle apart and the registered ``mac_tready`` raises the hold before a third byte can follow. An assertion checks this in
simulation.

The latencies in unheld cycles are listed below. Cycle 0 is the cycle in which the bit that completes byte k + 1, or the last
bit of the codeword, is on ``dec_*``.

===========================================================  =====
Event                                                        Cycle
===========================================================  =====
Byte k pushed into the skid                                  1
Byte k on ``mac_tdata`` with ``mac_tvalid``, skid empty      2
===========================================================  =====

6.12 Hold
---------

``hold_ctrl`` contains the single register ``hold_q``. It is cleared by ``rst`` and otherwise takes ``front_wait | back_wait`` at every
edge. Its output is ``hold``, which every pipeline register of the core, the path metrics and the SRAM wrappers see in the next
cycle. Its sources are listed below.

==============  ==========  ======================================================================
Source          From        Condition
==============  ==========  ======================================================================
front_wait      tone_in     Inside a symbol, and the input register will be empty in the next cycle
back_wait       out_stream  The skid holds a byte and the registered ``mac_tready`` is low
==============  ==========  ======================================================================

6.13 Ring node and crossings
----------------------------

``ring_node`` is the block's node on the register ring. Its ring side runs on ``clk_ring`` with ``rst_ring`` and holds the port
registers, the frame handler and the register file of the interface document, section 7. Its core side runs on ``clk_core`` with
``rst_core`` and holds the configuration shadow and the status snapshot. Every register belongs to one of the two domains.

6.13.1 Frame handling
~~~~~~~~~~~~~~~~~~~~~

``ring_in_valid`` and ``ring_in_data`` are registered at the port. The beat position counts consecutive valid beats from 0 to 3,
and a beat with valid low sets it back to 0. The output beat is registered again, so a beat leaves two ring cycles after it
arrives. The output of each position is listed below, where a request is an operation of 01 or 10.

========  ===============================================================================================
Position  Output beat
========  ===============================================================================================
0         Request with hop count 0: 8'hC0. Request with a nonzero hop count: the hop count less one.
          Response or reserved: unchanged
1         Unchanged. For an executed read, the register value is captured in this cycle
2         Executed read: the captured value, bits 15..8. Otherwise unchanged
3         Executed read: the captured value, bits 7..0. Otherwise unchanged. An executed write is performed
========  ===============================================================================================

The read value is captured once, at position 1, so both data bytes come from one copy even if a status transfer lands between
them. A write is performed only when all four beats arrive in consecutive cycles. The header of a frame that is cut short has
already left when the cut is seen, so it leaves rewritten as in the table, but no write is performed. Writes to read-only or
unused addresses have no effect. While ``rst_ring`` is high, the input register discards every beat and ``ring_out_valid`` is low.

6.13.2 Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring side loads a snapshot of the read-write registers into ``cfg_t`` form and raises a request in the same cycle. It does so
whenever neither its request nor the synchronized acknowledge is high, so a new transfer starts as soon as the previous one has
completed. The snapshot has no reset and changes only at the start of a transfer, so it is stable whenever the core may copy it.

The core side copies the snapshot into the shadow in the third cycle in which the synchronized request is high, and raises the
acknowledge in the same cycle. It lowers the acknowledge when the synchronized request falls. The ring side lowers the request
when the synchronized acknowledge rises. One transfer takes about six ring cycles (60 ns).

The shadow is applied to ``cfg`` once ``pkt_idle`` has been high for 63 core cycles with ``hold`` low, and again in every further
idle cycle. A cycle with ``hold`` high is not counted, and the count restarts when ``pkt_idle`` falls. The delay lets the last
tones of a packet leave the demapper with the configuration they started with, and a held cycle moves no tone. After a core reset,
``cfg`` holds the defaults of ``CFG_DEFAULT`` and ``cfg_ready`` is low. The first transfer after the reset loads ``cfg`` directly from
the snapshot, whether or not a packet is in progress, and raises ``cfg_ready``.

6.13.3 Status transfer
~~~~~~~~~~~~~~~~~~~~~~

``status_update`` marks a status transfer as pending. When no transfer is in progress and the synchronized acknowledge is low, the
core side loads its snapshot from ``status`` and raises its request. The ring side copies the snapshot into the status registers in
the first ring cycle in which the synchronized request is high and raises the acknowledge. The copy is renewed in one ring cycle.
The core snapshot has no reset, for the same reason as the ring snapshot.

The register file returns 0xE502 for ID and ``{counter_saturated, 14'b0, enable}`` for CTRL, where ``counter_saturated`` is
the OR of the all-ones reductions of the copy's four counters. The flag has no register of its own. It changes with the copy
at the end of the ring cycle in which a transfer lands, and it falls to 0 while ``rst_ring`` clears the copy. A value
captured at position 1 in the cycle in which a transfer lands is therefore that of the old copy, for CTRL as for the
counters. A write to CTRL loads bit 0 alone.

6.13.4 Crossings and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The signals that cross between the domains are listed below. Every synchronizer is a ``sync_bit`` instance.

==============================  ===========  ===========  ==============================================================
Signal                          From         To           Scheme
==============================  ===========  ===========  ==============================================================
cfg_request                     clk_ring     clk_core     Synchronizer ``u_cfg_request_sync``
cfg_acknowledge                 clk_core     clk_ring     Synchronizer ``u_cfg_acknowledge_sync``
cfg_snapshot                    clk_ring     clk_core     Held data, loaded under the synchronized ``cfg_request``
status_request                  clk_core     clk_ring     Synchronizer ``u_status_request_sync``
status_acknowledge              clk_ring     clk_core     Synchronizer ``u_status_acknowledge_sync``
status_snapshot                 clk_core     clk_ring     Held data, loaded under the synchronized ``status_request``
==============================  ===========  ===========  ==============================================================

The handshakes recover from a reset of either side without help. A reset of the core side clears its acknowledge and request,
and the ring side completes the interrupted transfer when it sees them low. A reset of the ring side clears its request and
acknowledge in the same way. The outcome of each reset alone is that of the interface document, section 2. A ring reset during a
transfer leaves the ring snapshot unchanged, so the core never copies a mixed value.
