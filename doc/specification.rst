Bearberry-FLRX specification
============================

Bearberry-FLRX decodes eight LDACS forward-link channels from one interleaved
sample stream and sends the decoded bytes to a recorder over AXI4-Stream. It is
one flat block (``flrx``) in sky130hd with ten SRAM macros, closed at 83.3 MHz
(12.0 ns) on ``core_clk``. Ports and registers are specified in
:doc:`interface`. This document fixes the signal format, the pipeline, the unit
boundaries, the memories, the clocking and the floorplan.

Signal format
-------------

Each channel carries OFDM symbols of 75 samples at 625 kS/s: a cyclic prefix of
11 samples and a 64-point body. The receiver takes the body as samples 11 to 74
of the symbol. Subcarrier ``k`` (-32 to 31) is FFT bin ``k mod 64``.

Used subcarriers
~~~~~~~~~~~~~~~~

Fifty subcarriers are used, ``k`` = -25 to -1 and 1 to 25. In every symbol the
eight pilot subcarriers are ``k`` = -24, -16, -8, -2, 2, 8, 16, 24 and carry the
value +1. The other 42 used subcarriers carry data. Pilots and data have unit
average power.

Frame
~~~~~

A frame is two synchronization symbols followed by ``D`` data symbols, where
``D`` is the channel's configured frame length (2 to 63). Frame symbol 0 (S1)
carries a fixed QPSK sequence on every used subcarrier and the pilots.
Frame symbol 1 (S2) carries energy on even subcarriers only, so its body
consists of two equal 32-sample halves, and it also carries the pilots (which
are on even subcarriers). Frames follow each other back to back. A
transmission ends with the two synchronization symbols of a frame that has no
data, so that the receiver can finish the last two data symbols.

The exact S1 and S2 sequences are given in the reference model and are
reproduced as constants in the RTL.

Coding
~~~~~~

Each codeword is RS(60,50) over GF(2^8), shortened from RS(255,245), with the
field polynomial x^8 + x^4 + x^3 + x^2 + 1 and the generator
g(x) = (x - a^0)(x - a^1)...(x - a^9). The 50 data bytes come first, then the
ten parity bytes. The first byte sent is the coefficient of x^59.

The 60 bytes are split into four blocks of 15 bytes. Each block is encoded on its
own by the K = 7, rate 1/2 convolutional code with generators 171 and 133
(octal), starting in state 0, bytes MSB first, followed by eight zero bits. A
block is therefore 128 trellis steps and 128 coded bit pairs. For an input bit
``b`` and the previous six bits in ``state`` (most recent in bit 5), the
register is ``r = b << 6 | state``; the pair is ``c0 = parity(r & 0o171)`` and
``c1 = parity(r & 0o133)``, and the next state is ``r >> 1``.

Interleaving
~~~~~~~~~~~~

Within a block, the pair of trellis step ``t`` is sent as the block's
``bitrev7(t)``-th pair. Blocks follow each other without gaps through the data
subcarriers of a frame, in ascending ``k`` within a symbol and symbol by symbol.
At a frame start the block sequence restarts, and so does the codeword: a
partial codeword left at the end of a frame is padding and is discarded by the
receiver. Unused capacity at the end of a frame carries zero bits.

Mapping
~~~~~~~

A subcarrier takes one pair (QPSK), two pairs (16-QAM) or three pairs (64-QAM),
in order, as the bits ``b0 b1 ...`` (``c0`` of the first pair first). The first
half of the bits selects the in-phase level, the second half the quadrature
level, each with the per-axis Gray code below. Levels are scaled by 1/sqrt(2),
1/sqrt(10) and 1/sqrt(42).

============  =========================================================
modulation    per-axis bits to level
============  =========================================================
QPSK          0: +1, 1: -1
16-QAM        first bit sign (0 positive), second bit 0: 3, 1: 1
64-QAM        first bit sign (0 positive), next two bits 00: 7, 01: 5,
              11: 3, 10: 1
============  =========================================================

A soft value (LLR) is four bits, two's complement, -7 to +7. A positive value
favours bit 0, a negative value bit 1, and the magnitude is the confidence.

Pipeline and unit boundaries
----------------------------

Every core unit runs on the gated core clock with the synchronized core reset.
One sample enters the datapath every 16 core cycles at most. Interfaces below
are named from the producer's side; a pulse lasts one cycle.

Sample FIFO to psync
~~~~~~~~~~~~~~~~~~~~

``fifo_valid`` and ``fifo_data[27:0]`` = {gap, chan[2:0], i[11:0], q[11:0]};
``fifo_pop`` from the psync removes the word shown. The psync pops at most one
word every 16 cycles. ``gap`` marks the first word after one or more lost
samples; the psync then drops lock on every channel.

Configuration to core
~~~~~~~~~~~~~~~~~~~~~

The registers drive ``cfg_chan_en[7:0]``, ``cfg_chan_mod[15:0]`` (two bits a
channel: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 taken as QPSK) and
``cfg_frame_len[47:0]`` (six bits a channel, values below 2 taken as 2). The
psync samples a channel's three fields when it detects that channel's S2 and
keeps them for the frame.

Psync to FFT
~~~~~~~~~~~~

Stage-one writes: ``st1_we``, ``st1_slot[1:0]``, ``st1_addr[8:0]``
({chan, position}), ``st1_data[31:0]`` ({re[15:0], im[15:0]}). At most two
writes in any 16 cycles.

Symbol done, at most one every 16 cycles, once the stage-one writes of symbol
``s`` of a channel are complete: ``sym_done``, ``sym_chan[2:0]``,
``sym_slot[1:0]`` (the slot of ``s``), ``sym_valid[3:0]`` (bit ``i`` set when
the slot of symbol ``s - 3 + i`` holds a symbol transformed since the lock),
and the descriptor of symbol ``s - 2``: ``eq_valid`` (it is a data symbol),
``eq_mod[1:0]`` and ``eq_first`` (it is the first data symbol of its frame).

Slot ``w`` of channel ``c`` is ``window_ram<w>`` at addresses ``c*64`` to
``c*64 + 63``. Symbol ``s`` of a channel uses slot ``s mod 4``, counting every
transformed symbol of the channel.

FFT to tracker
~~~~~~~~~~~~~~

After stage six, bin ``b`` of the slot is at offset ``bitrev6(b)``, as
{re[15:0], im[15:0]}. The FFT then raises ``trk_start`` with the symbol-done
fields above (``trk_chan``, ``trk_slot``, ``trk_valid``, ``trk_eq_valid``,
``trk_eq_mod``, ``trk_eq_first``). Until ``trk_done``, the tracker owns the
read port of all four window SRAMs through ``trk_rd_en`` and
``trk_rd_addr[8:0]``, and sees ``win_rd_data0`` to ``win_rd_data3`` one cycle
after each read. The FFT starts no other job before ``trk_done``, and the
tracker raises ``trk_done`` once it no longer needs the slot of ``s - 3``.

Tracker to deinterleaver
~~~~~~~~~~~~~~~~~~~~~~~~

``llr_valid``, ``llr_chan[2:0]``, ``llr_pair[7:0]`` ({c1[3:0], c0[3:0]}) and
``llr_first`` (the first pair of a frame), in the order the pairs were sent.

Viterbi to Reed-Solomon
~~~~~~~~~~~~~~~~~~~~~~~

``dec_valid``, ``dec_chan[2:0]``, ``dec_pos[5:0]`` (byte position in the
codeword, 0 to 59), ``dec_byte[7:0]``; then ``dec_done`` with
``dec_done_chan[2:0]`` and ``dec_done_block[1:0]`` once all 15 bytes of a block
have been given. Block 0 opens a codeword. The Viterbi decoder starts no block
0 of channel ``c`` while ``rs_slot_held[c]`` is high.

Reed-Solomon to stream FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sf_wr_en`` and ``sf_wr_data[40:0]`` = {tuser, tid[2:0], tlast, tkeep[3:0],
tdata[31:0]} while ``sf_wr_ready`` is high. A packet is 13 words and is
released to the recorder side when its last word is written. ``sf_abort``
tells the copier that the recorder side was reset: it abandons the packet it
is copying and counts it as lost.

Events to status
~~~~~~~~~~~~~~~~

Pulses ``ev_uncorrectable``, ``ev_dropped``, ``ev_lost``, ``ev_corrected``,
``ev_decoded`` from the Reed-Solomon decoder and copier, ``ev_gap`` from the
psync, and the lock vector ``lock[7:0]`` from the psync.

.. include:: units/index.rst
