Interface
=========

This page specifies what is seen at the ports and registers of ``flrx``. It is
the reference for the testbench and for integration.

Clocks and resets
-----------------

===============  =========  ===========================================================
port             period     use
===============  =========  ===========================================================
``core_clk``     12.0 ns    datapath, status and interrupt
``cfg_clk``      24.0 ns    AXI4-Lite; ``core_clk`` divided by two, rising edges aligned
``smp_clk``      50.0 ns    sample input; asynchronous to the other clocks
``rec_clk``      20.0 ns    AXI4-Stream; asynchronous to the other clocks
``scan_clk``     40.0 ns    scan shift only
===============  =========  ===========================================================

Each domain has an active-low reset (``core_rst_n``, ``cfg_rst_n``,
``smp_rst_n``, ``rec_rst_n``). It may be asserted at any time. Its release is
synchronized to the domain's clock. A reset asserted while the domain's clock is
stopped keeps the domain in reset until the clock has run for at least two
cycles with the reset still applied inside the block, so a domain is never left
half reset. Resets of the other domains need not be asserted with it.

Sample input
------------

=================  ===  =====  ==============================================
port               dir  width  meaning
=================  ===  =====  ==============================================
``sample_valid``   in   1      a sample is presented in this ``smp_clk`` cycle
``sample_i``       in   12     in-phase, two's complement
``sample_q``       in   12     quadrature, two's complement
``sample_chan``    in   3      channel tag
=================  ===  =====  ==============================================

There is no ready: a sample presented while the ``smp`` domain is stopped or in
reset, while the sample FIFO is full, or while the FIFO is being flushed is
dropped. The next sample that is accepted carries the gap flag, and so does the
first sample accepted after every ``smp`` stop, whether or not a sample was
dropped. A gap makes the receiver drop lock on every channel. The sustained
rate is one sample every four ``smp_clk`` cycles (5 MS/s); the core takes one
sample every 16 ``core_clk`` cycles.

AXI4-Lite slave
---------------

The slave is clocked by ``cfg_clk`` and reset by ``cfg_rst_n``. Addresses are
byte addresses; bits 1:0 are ignored. ``wstrb`` selects bytes of a register
write. Responses are OKAY (``2'b00``) for a mapped address and SLVERR
(``2'b10``) for an unmapped one, whose reads return zero and whose writes have
no effect.

The slave handles one transaction at a time. It takes a write address and
its data independently, in either order or in the same cycle: ``awready`` is
high while no write address is held and ``wready`` while no write data is
held. ``awready`` and ``wready`` are low while a transaction executes or waits
for its response to be taken. ``arready`` is low while any part of a write is
held. A write is done before a read only if both its address and its data were
taken by the cycle in which the read address was taken; otherwise the read is
done first and returns the value before the write. The readies never depend on
the valids in the same cycle. There are no protection signals.

Registers
~~~~~~~~~

========  ==============  ======  ==========  =================================================================================
address   name            access  reset       fields
========  ==============  ======  ==========  =================================================================================
0x000     ``ID``          RO      0x464C5258  identification
0x004     ``PARAMS``      RO      see fields  [7:0] channels (8), [15:8] add-compare-select units
0x010+4c  ``CHCFG[c]``    RW      0x00001001  [0] enable, [2:1] modulation, [13:8] frame length
0x040     ``LOCK``        RO      0           [7:0] lock of each channel
0x044     ``EVENTS``      RW1C    0           [0] lock change, [1] uncorrectable codeword, [2] sample gap, [3] dropped codeword
0x048     ``IRQ_ENABLE``  RW      0           [3:0] one bit for each event
0x04C     ``IRQ_STATUS``  RO      0           [3:0] ``EVENTS`` and ``IRQ_ENABLE``
0x050     ``DECODED``     RO      0           codewords decoded
0x054     ``CORRECTED``   RO      0           codewords with at least one corrected byte
0x058     ``FAILED``      RO      0           uncorrectable codewords
0x05C     ``DROPPED``     RO      0           codewords dropped for lack of room
0x060     ``LOST``        RO      0           packets abandoned on a recorder reset
0x064     ``GAPS``        RO      0           samples that carried the gap flag
========  ==============  ======  ==========  =================================================================================

Bits outside the fields read as zero, and writes to them have no effect.

``CHCFG`` modulation is 0 for QPSK, 1 for 16-QAM and 2 for 64-QAM; 3 is taken as
QPSK. Frame length is the number of data symbols (2 to 63; smaller values are
taken as 2). A channel takes its configuration when it detects the second
synchronization symbol of a frame and keeps it to the frame's end, so a write
never changes a frame in progress. The enable is taken with it: a disabled
channel does not lock, and a channel disabled during a frame delivers that
frame and loses its lock at its next S2.

Lock and frames
~~~~~~~~~~~~~~~

A channel locks at the S2 of a frame and keeps its lock while each following
S2 comes where the frame length puts it, up to 31 samples late. It does not
lock on silence, nor on an S2 whose 16 arming samples (the first of the
detector's high run) have a mean power under the detector's floor, nor on one
before whose fall fewer than 32 samples in a row held the detector's keep
ratio (the S2 plateau gives about 40). Without noise no S2 under a
data-symbol rms of about 27 LSB is taken, and every frame is delivered from 32
LSB, without noise and with noise 20 dB or more under the signal
(:doc:`units/psync`). Noise adds to the power, so noisier input can lock at
lower levels. The floor does not move the timing of an S2.

A frame that an S2 starts afresh hands no data symbol to the tracker until
the FFT has found data symbols 0 and 1 nearly empty in their guard
subcarriers (DC and 26 to 32 on either side), as OFDM data leaves them and
white noise does not. The test ends with stage one of symbol 2, 220 samples
after an S2 timed by its fall, before data symbol 0 would be handed on. A
frame that fails it is dropped with its lock, and the channel searches again.
An S2 is solid when at least 24 samples of its keep run reach a ratio of 7/8,
as every S2 without fading does from about 16 dB. ``LOCK`` rises at a solid
first S2. After one that is not solid the frame is provisional, and ``LOCK``
rises only when the frame passes the test. A provisional frame that fails it
leaves no trace in ``LOCK``, the counters or ``EVENTS``. A frame that passes
is delivered whole. In the model every first frame without fading was locked
from 20 dB up, one of 4,000 was dropped at 14 and 16 dB, and at 10 dB 94%
were locked (5% of the S2 lack the keep run and 0.4% of the frames fail the
test). Under flat fading at a doppler of 0.08 spacing the test drops a first
frame whose data symbols 0 and 1 lie in a deep fade, 0.9% (K = 3 dB) and 4.6%
(Rayleigh) of them at 20 dB and 8% to 16% at 10 dB. Later frames are confirmed without the test.

An enabled channel that receives zero-mean white noise alone, of any level and
distribution, gives no packet and no count, and its ``LOCK`` does not rise.
Its data symbols fail the guard test, which white noise passes about once in
1.8 x 10^5 symbols, and a frame needs two passes. The detector arms on such
noise with a keep run of 32 about once in 3 x 10^9 samples, and none of those
runs was solid in the model and its rendering. Noise with a DC offset of about
its own rms or more is periodic to the detector and can raise ``LOCK`` for
220 samples, but the DC bin fails the guard test, so it gives no packet. A
tone on a used subcarrier, and noise whose guard subcarriers are much weaker
than its used ones, as a channelizer filter could leave it, can pass both.

After each S2 the channel compares the power of the last 35 samples of each
of the next two symbols with 3/8 of the power of the S2's arming samples, and
loses its lock at the last sample of the second symbol if fewer than 16
samples of each symbol reach it. After the S1 and S2 that close a
transmission, silence and noise 10 dB or more under the signal, the
transmission's own noise included, therefore drop the lock at the channel's
sample 150 counted from the first sample after the closing S2, and give no
packet. The figure holds for an S2 timed from the start of its high run, and
is one sample later when that run began 38 samples into the S2. An S2 timed
by its fall, which happens at low SNR, places the frame up to four samples
early, or late by the delay of the fall, and the figure moves with it. Noise
less than 10 dB under the signal can keep the lock. The channel then tracks
one more frame of the configured length ``D`` and loses the lock at sample
``75 (D + 2) + 32``. A real frame loses the lock in the same way when the
channel fades by more than about 9 dB between its S2 and the two symbols
after it. In the model that dropped 0.17% of the S2 taken under flat Rician
(K = 3 dB) and 0.31% under Rayleigh fading at a doppler of 0.08 spacing and
20 dB or more, with the frames that the guard test drops after a lock lost
so, and none without fading.

A locked channel takes an S2 outside the place of its frame's next S2 as the
first S2 of a new transmission, at any symbol and level, when the same 32
samples of the keep ratio precede its fall and the S2 is solid. It turns such
a fall down only where a burst on odd subcarriers would give it: at the
place of an S2 on the frame's symbol grid, with a correlation within 7 degrees
of 180 degrees from the phase that the channel's frequency gives. The
frame's own data symbols give a fall with such a keep run about once in 1.5 x
10^9 samples, and none of those was solid, so a tracked frame is not
restarted by its own data. A transmission that follows a closing S2 after any
gap, at a frequency step of up to 0.97 spacing either way, is therefore
locked at its first S2 and delivered whole, with no other packet, in the
model at every gap from 0 to 300 samples and every level from 32 LSB, without
noise and at 20 dB, except that a step of about 0.96 spacing or more is taken
for a burst when its S2 falls on the grid (:doc:`units/psync`). One first
frame of those runs, 16-QAM at -0.4 spacing and 20 dB, is not decoded by the
bit-accurate model chain, although its S2 are taken in place. A first S2
that is not solid (about half of them at 12 dB) is turned down as well. If the
S1 of a transmission that is turned down keeps the old lock, the old frame
gives one packet with ``tuser`` set at its missed S2 and the new
transmission's first frame is lost. A gap word drops the lock of every channel.

The counters wrap at 2^32 and are cleared by a core reset. ``LOCK``, the
counters, ``EVENTS`` and ``IRQ_STATUS`` are kept in the core domain. They read
as zero from the fall of ``core_rst_n`` until the core domain's reset ends,
also while ``core_clk`` is stopped. A read executed at the first ``cfg_clk``
edge after that fall may return each bit as before the reset or as zero.

Events and interrupt
~~~~~~~~~~~~~~~~~~~~

An event bit is set by its cause in the core domain and stays set until the
host writes 1 to it. A clear acts exactly once, whether the ``cfg`` or ``core``
clock is stopped when it is written or afterwards: it is held in the ``cfg``
domain as a pending request until the core domain has taken it. If the cause
occurs in the cycle in which the clear is taken, the bit stays set. ``irq`` is
high while any bit of ``IRQ_STATUS`` is set. A core reset clears every event.

AXI4-Stream master
------------------

=================  ===  =====  ====================================================
port               dir  width  meaning
=================  ===  =====  ====================================================
``m_axis_tdata``   out  32     decoded bytes, first byte in bits 7:0
``m_axis_tkeep``   out  4      bytes of the beat that hold data
``m_axis_tlast``   out  1      last beat of a packet
``m_axis_tid``     out  3      channel
``m_axis_tuser``   out  1      on the last beat: the codeword was uncorrectable
``m_axis_tvalid``  out  1      a beat is presented
``m_axis_tready``  in   1      the recorder takes the beat
=================  ===  =====  ====================================================

Each codeword gives one packet of 13 beats: the 50 data bytes, with
``tkeep`` = 4'b1111 on beats 0 to 11 and 4'b0011 on beat 12. Packets of one
channel leave in decoding order. ``tvalid`` stays high, with the beat
unchanged, until ``tready``. The recorder side starts a packet only once the
whole packet is in the stream FIFO, so a packet is never stretched by the
decoder. An uncorrectable codeword is sent as received, with ``tuser`` set.

When the output queue cannot take a whole codeword, the codeword is dropped,
counted in ``DROPPED`` and raised as an event. A coded block that finds no free
deinterleaver partition is refused and counted the same way, because its
codeword can no longer complete. Neither happens at the sustained rate of the
specification while the recorder takes every beat.

Status and interrupt
--------------------

``status_lock[7:0]`` is the ``LOCK`` register and ``irq`` the interrupt, both
registered on ``core_clk``. At a ``core`` reset ``status_lock`` is zero from
the first and ``irq`` from the fourth ``core_clk`` edge after ``core_rst_n``
falls; while ``core_clk`` is stopped both hold until it runs.

Clock stop
----------

``core_stop_req``, ``cfg_stop_req``, ``smp_stop_req`` and ``rec_stop_req`` are
asynchronous. While a request is high the domain's clock is held low from a
rising edge at most six of its cycles after the request, and the matching
``*_stop_ack`` rises once it is held. A request stays high until its
acknowledge has risen, and rises again only after the acknowledge has fallen. When the request falls the clock runs
again from a whole high phase, and the acknowledge falls. A stop is neither
cancelled nor delayed by a reset. A stopped domain keeps its state.

While a domain is stopped:

===========  ==================================================================
domain       what its ports do
===========  ==================================================================
``core``     ``status_lock`` and ``irq`` hold. Samples are buffered in the
             sample FIFO and dropped once it is full. The recorder receives the
             packets already in the stream FIFO.
``cfg``      ``awready``, ``wready`` and ``arready`` are low, and they are
             already low at the ``cfg_clk`` edge before the one at which
             ``cfg_stop_ack`` rises. A request taken
             before the clock stopped is completed once it runs again. A
             response already presented (``bvalid``, ``rvalid``) stays presented
             and completes when the master takes it.
``smp``      Samples are dropped. The first sample after the restart carries
             the gap flag.
``rec``      A beat already presented stays presented and completes when
             ``tready`` is seen; no further beat is presented.
===========  ==================================================================

Reset of one domain
-------------------

===========  ==================================================================
domain       what a reset of this domain alone does
===========  ==================================================================
``core``     Every channel drops lock, the datapath and the output queue are
             cleared, events and counters return to zero. The sample FIFO is
             flushed, so samples are lost and the next one carries the gap
             flag. The recorder side finishes the packet it has started, then
             the stream FIFO is flushed.
``cfg``      Registers return to their reset values; frames in progress keep
             the configuration they took. ``s_axil`` readies and valids are low
             until the reset ends; a pending event clear is lost.
``smp``      Samples are dropped during the reset; the sample FIFO is flushed
             and the next sample carries the gap flag.
``rec``      ``tvalid`` falls; a packet in progress is cut off. The stream
             FIFO is flushed, a packet being copied into it is abandoned, and
             output resumes with the next codeword. ``LOST`` counts the packets
             lost, as given under `Packets counted in LOST`_.
===========  ==================================================================

A domain's reset ends at the fifth rising edge of its clock after its reset
input rises, or the sixth after a reset pulse during which the clock has no
rising edge. Its ports' readies and valids are low up to that edge, so the
first transfer is taken at the next edge at the earliest. Crossing FIFOs are
empty and coherent on both sides after any reset, in any order of resets.

The sample port is the one exception, because a reset of ``smp`` or ``core``
flushes the sample FIFO, and samples are dropped until the flush handshake
between the two domains has ended. Every sample presented from the 12th
``smp_clk`` edge after the latest of these events is taken: the rise of
``smp_rst_n``, the rise of ``core_rst_n``, and the fall of ``smp_stop_ack`` or
``core_stop_ack`` where the domain was stopped. Samples presented between the
end of the ``smp`` reset and that edge may be dropped or taken, and the first
one taken carries the gap flag. The bound holds with ``core_clk`` at its
nominal period.

Packets across a stop or reset
------------------------------

A packet needs every sample of its span, which runs from the first sample of
the S1 that opens its frame to the last sample of the S2 that follows the
frame's data symbols. The packets of one frame share its span, and the spans
of two consecutive frames overlap by those two synchronization symbols.

A stop or reset lasts from the rise of the stop request or the fall of the
reset input, whichever comes first, to the 32nd ``smp_clk`` cycle after the
later of the fall of ``*_stop_ack`` and the rise of the reset input. The 32
cycles cover a reset that ends only once the restarted clock has run, and the
flush of the sample FIFO. A packet may be lost only as the table below allows.
Such a packet may instead be delivered with ``tuser`` set and content other
than the reference model's, and is then counted in ``DECODED`` and ``FAILED``.
Every other packet is delivered whole and in order, with the content that the
reference model gives for the samples presented. A lost packet is never sent
later.

=======================  ==============================================================
stop or reset            packets that may be lost
=======================  ==============================================================
``smp`` stop or reset    every packet of every channel whose span holds a sample
                         presented during the stop or reset
``core`` reset           the same as for ``smp``, and every packet not yet started on
                         ``m_axis`` by the third ``rec_clk`` edge after the reset input
                         falls whose span ends before the reset is over
``core`` stop            none while the sample FIFO has room, and from the first
                         dropped sample on the same as for an ``smp`` stop
``rec`` reset            the packet in progress, which is cut off after the beats
                         already taken, and every packet waiting in the stream FIFO or
                         being copied into it when the reset input falls (see `Packets
                         counted in LOST`_)
``rec`` stop             none while the output queue has room (nine codewords besides
                         those in the stream FIFO); a codeword that finds it full is
                         dropped and counted in ``DROPPED``
``cfg`` stop or reset    none, provided ``CHCFG`` is written again after a reset before
                         the next S2 of each enabled channel
=======================  ==============================================================

The beats of a cut packet that were taken are the first beats of that packet.
A packet whose first beat is presented at or before the third ``rec_clk`` edge
after the ``core`` reset input falls is finished.

Packets counted in LOST
~~~~~~~~~~~~~~~~~~~~~~~

A packet leaves whole when its last beat is taken on ``m_axis``. When
``rec_rst_n`` falls, ``LOST`` rises by the number of packets that the reset
keeps from leaving whole, and each of them is counted once:

* the packet cut off on the port, which has a beat presented or taken and its
  last beat not taken, also where that last beat is the one presented,
* each whole packet flushed from the stream FIFO,
* the packet being copied into the stream FIFO, of which at least one word was
  written.

A packet that has not reached the stream FIFO is sent after the reset and is
not counted. A beat is taken when ``m_axis_tvalid`` and ``m_axis_tready`` are
high at a ``rec_clk`` edge. ``m_axis_tvalid`` falls asynchronously after
``rec_rst_n``, within the delay of the reset path, and a last beat at a
``rec_clk`` edge inside that delay may be counted either way. Outside that
edge the count follows the port, because the recorder side keeps its count of
packets taken through the reset until the core side has read it
(:doc:`units/fifos`). With ``core_clk`` running, ``LOST`` has risen by the
10th ``core_clk`` edge after the fall of ``rec_rst_n``. A ``rec`` reset counts
nothing if it falls while a ``core`` reset or the flush that follows it is in
progress, or while the flush of an earlier ``rec`` reset is in progress. The
flush that follows a ``core`` reset ends a few ``core_clk`` cycles after the
last beat of the packet that the reset let finish is presented, so a ``rec``
reset that cuts that packet before its last beat is presented counts nothing.
After either flush, a ``rec`` reset that falls before the second ``core_clk``
edge after the flush ends counts only a packet being copied into the stream
FIFO, and one that falls later counts as above, a presented last beat of the
packet that the ``core`` reset let finish included.

Between two ``core`` resets the host can therefore rely on this accounting.
Every decoded codeword, corrected or not, is one packet, and a dropped
codeword is none. Each packet counted in ``DECODED`` is delivered whole,
counted in ``LOST``, or still on its way in the output queue, the stream FIFO
or the port. Once the output is idle, with no packet waiting and none
presented, ``DECODED`` equals the packets delivered whole plus ``LOST``,
unless a ``rec`` reset fell during or just after a flush as above. ``DROPPED`` counts
codewords that never became packets and does not enter the sum. A ``core``
reset clears all three counters and may lose packets under its own rule
without counting them. A packet whose first beat is presented at or before
the third ``rec_clk`` edge after the ``core`` reset input falls is delivered
whole but is not counted in the ``DECODED`` that follows, and if a later
``rec`` reset cuts it, it is counted in ``LOST``, so the sum is then one over.

Scan
----

``scan_mode`` selects ``scan_clk`` for every domain and bypasses the reset
synchronizers. ``scan_en`` selects shift. ``scan_in[7:0]`` and
``scan_out[7:0]`` are eight chains; ``scan_out`` is zero while ``scan_mode`` is
low. Both are held low in functional use. While ``scan_mode`` is high the
resets act on the flops without synchronization, so the tester must change
``*_rst_n`` only at a falling edge of ``scan_clk``.
