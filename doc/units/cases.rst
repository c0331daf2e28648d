Test cases
==========

The test cases are sample streams with the packets that the receiver must
deliver for them. They are written by ``model/gen_cases.py`` from the reference
model (see :doc:`model`) and committed under ``tests/cases/NAME/``. Running
``python3 model/gen_cases.py`` rewrites every case, or only the cases named
on its command line, and the output is the same on every run because each
case has its own fixed seed.

Files of a case
---------------

Each case folder contains four files, and ``stopreset`` and ``stopreset8`` a
fifth (``spans.hex``). All of them can be read whole by ``$readmemh``: every number
is hexadecimal without a prefix, one number or one pair of numbers a line, and
the first line is a ``//`` comment that names the
generator.

samples.hex
~~~~~~~~~~~

After the comment, one 32-bit word a line, one line per sample slot of the
5 MS/s stream. The
testbench presents slot ``j`` in ``smp_clk`` cycle ``4j`` and leaves
``sample_valid`` low in the three cycles between slots.

=======  ==================  ===================================
bits     port                meaning
=======  ==================  ===================================
31       ``sample_valid``    the slot carries a sample
30:27    none                zero
26:24    ``sample_chan``     channel tag
23:12    ``sample_i``        in-phase, two's complement
11:0     ``sample_q``        quadrature, two's complement
=======  ==================  ===================================

A slot with bit 31 clear carries no sample, and its other bits are zero.

config.hex
~~~~~~~~~~

The register writes that must be made before the first slot is presented. The
first line is the number of writes. Each following line is one write, as a
byte address and a data word of eight digits, separated by a space. Every case
writes ``CHCFG[0]`` to ``CHCFG[7]`` in that order, so that every channel has a
known enable, modulation and frame length. A run that resets the ``cfg``
domain must write the same values again before the next frame start of any
channel, because the reset values (every channel enabled with QPSK and a frame
length of 16) would otherwise be taken at that frame start.

expected.hex
~~~~~~~~~~~~

The first line is the number of packets. Each packet follows as 14 lines: a
header word and the 13 data words of the packet as they must appear on
``m_axis_tdata``.

========  =====================================================
bits      header word
========  =====================================================
31:16     sequence number of the packet within its channel
15:4      zero
3         ``m_axis_tuser`` of the last beat
2:0       channel (``m_axis_tid``)
========  =====================================================

Data word ``w`` holds bytes ``4w`` to ``4w + 3`` of the packet, the first of
them in bits 7:0. Word 12 holds bytes 48 and 49 in bits 15:0. Its bits 31:16
are zero in the file and must not be compared, because ``tkeep`` is 4'b0011 on
that beat.

Packets appear in the file in the order in which the symbols that complete
their codewords end in the stream. Only the order within one channel is specified at the port,
so the testbench must compare each channel on its own.

counters.hex
~~~~~~~~~~~~

Three lines follow the comment: the values that ``DECODED``, ``CORRECTED``
and ``FAILED`` must read once every packet of the case has been delivered
after a core reset. ``DECODED`` equals the packet count of ``expected.hex`` and
``FAILED`` the number of packets with ``tuser`` set. ``CORRECTED`` counts the
codewords in which the decoder corrects at least one byte, parity included.

spans.hex
~~~~~~~~~

Only ``stopreset`` and ``stopreset8`` have this file. The first line after the comment is the
number of packets. Each following line belongs to one packet, in the order of
``expected.hex``, and holds the first and last slot of its span, separated by a
space. The span runs from the first sample of the S1 that opens the packet's
frame to the last sample of the S2 that follows the frame's data symbols, as
the rules for packets across a stop or reset define it (see
:doc:`../interface`).

Packet payload
--------------

Byte 0 of every packet is its channel and byte 1 the low eight bits of its
sequence number, which starts at 0 in every channel and counts every codeword
that the channel sends. Bytes 2 to 49 are pseudo-random. The lanes of
``own_data_qam16`` and ``own_data_qam64`` carry given payloads instead, whose
first two bytes are data like the rest. A testbench that
loses packets (after a reset, a gap or a dropped codeword) can therefore still
match every packet that it receives against the expected one, and must find
the received packets of a channel in increasing sequence order. A frame sent
without its S2 gives no packets, so its sequence numbers are missing from
``expected.hex``.

For a correctable codeword the expected packet is the payload that was sent,
with ``tuser`` clear. For a codeword that the model corrupts beyond the
correction limit the expected packet holds the data bytes as received, with
``tuser`` set. No codeword that is corrupted beyond the limit has a changed
byte at position 0 or 1, which keeps such a packet identifiable. A codeword
that is corrected can have them changed (codeword 3 of channel 6 in
``corners``).

A noisy lane, and a lane with a burst symbol, are meant to leave channel
errors, so their packets, their ``tuser`` and their share of the counters are
those of the bit-accurate chain (``run_chain`` in ``model/receiver.py``). An
uncorrectable packet of such a lane then holds the decoder output as it is,
with any of its bytes wrong, bytes 0 and 1 included. For every other lane the
generator requires the floating-point receiver and the bit-accurate chain to
deliver exactly the expected packets, and it stops if a lane of any case loses
a codeword in the chain. It also stops unless the chain loses lock on a
channel exactly as often as the channel sends a frame without its S2, so a
channel without such a frame must never lose lock.

A lane whose ``reference`` is ``float`` is judged by the floating-point
receiver alone, and its expected packets are the codewords sent. The
generator runs the bit-accurate chain on it all the same and prints how many
packets the chain gives, how many of them equal those sent and how often it
loses lock. The lead, tail, late, weak, noise and next-transmission cases
are written this way.

Stream structure
----------------

Every channel is placed in the stream in one of two ways:

* Shared. Each of the eight channels has a sample every eighth slot, in the
  order of the channel tags 0 to 7 (625 kS/s a channel).
* Full rate. One channel has every slot (5 MS/s), or several channels take the
  slots in turn, in the order in which the case lists them (2.5 MS/s each for
  two channels, 1.25 MS/s each for four). No other channel has samples.

A channel begins with noise for its start offset, then sends whole frames back
to back with its configured frame length, and ends with the two
synchronization symbols of a frame without data and eight samples of noise.
After that its slots are empty, unless the lane has a tail. A receiver locked on the closing S2 would
otherwise take the following noise as data symbols and could deliver packets
that no model can predict. Symbol timing in the stream is an integer number of
samples, so the receiver sees sample 0 of a symbol exactly at the offset given
below. Only whole codewords are sent in a frame. The rest of the frame
carries PRBS7 padding restarted at every frame, as the specification requires,
so no data symbol puts all its subcarriers on one point. A data symbol has a
complex rms of 400 LSB before the channel times the lane's level (1.0 unless
a case below gives another). The largest sample of any case is 1,387 LSB
(``workload``) against the 12-bit limit of 2,047.

Cases
-----

Thirty-three cases are written. The signal-to-noise ratio is the mean power of a data
symbol sample over the complex noise power per sample, in the 625 kHz band of
a channel. The frequency offset is a fraction of the subcarrier spacing
(9.766 kHz). Fading is flat and Rician, given by its Doppler frequency and its
K-factor.

==============  ==========  ======  =======  =======  ===================================
case            stream      slots   cycles   packets  purpose
==============  ==========  ======  =======  =======  ===================================
workload        shared      19680   314880   31       sustained mixed load, throughput
stopreset       full rate   2267    36272    4        stop, reset and restart of each domain
stopreset8      shared      18304   292864   20       the same with all eight channels
resets          full rate   5425    86800    10       resets alone and during copy-out
aligned         shared      7992    127872   16       decoder load of aligned channels
codeword_end    full rate   2417    38672    6        a symbol that ends and opens codewords
rs_errors       two lanes   4876    78016    12       corrected and uncorrectable codewords
pair            two lanes   2647    42352    4        two channels at 2.5 MS/s, empty slots
corners         four lanes  14252   228032   20       large CFO, lost lock, burst symbol
lead_zero       full rate   2508    40128    2        a transmission after zeros
lead_noise      full rate   2508    40128    2        a transmission after weak noise
tail_zero       full rate   1584    25344    1        zeros after the closing S2
tail_noise20    full rate   1584    25344    1        noise after the closing S2
tail_noise40    full rate   1584    25344    1        stronger noise after the closing S2
tail_awgn15     full rate   3684    58944    2        own noise after the closing S2
tail_awgn10     full rate   3684    58944    2        the same at 10 dB
late_first      full rate   1742    27872    3        late end of the S2 run at acquisition
late_locked     full rate   1742    27872    3        late end of the S2 run while locked
weak40          full rate   2417    38672    2        QPSK at 40 LSB without noise
weak36_qam64    full rate   2267    36272    4        64-QAM at 36 LSB without noise
weak36_qam16    full rate   2867    45872    4        16-QAM at 36 LSB without noise
disable         full rate   5783    92528    3        channel disabled during frames
reset_reads     full rate   2428    38848    2        register reads during core resets
noise_alone     full rate   12000   192000   0        noise alone on an enabled channel
next98_qam16    full rate   2440    39040    3        a weaker transmission 98 samples later
next28_qam64    full rate   2445    39120    4        a second transmission 28 samples later
own_data_qam16  full rate   3150    50400    4        a fall in the channel's own data symbols
own_data_qam64  full rate   2025    32400    3        the same at 64-QAM
noise_lcg_a     full rate   2000    32000    0        noise that locks the detector
noise_lcg_b     full rate   5200    83200    0        the same, a later lock
noise_lcg_c     full rate   7200    115200   0        the same at +-32 LSB
noise_lcg_a64   full rate   2000    32000    0        ``noise_lcg_a`` at 64-QAM
step29_qam64    full rate   2437    38992    4        a second transmission 0.8 spacing away
==============  ==========  ======  =======  =======  ===================================

The cycle count is the number of slots times 16 ``core_clk`` cycles. It is the
time in which the stream is delivered, so a run must add the decoding delay
after the last slot.

The channels of each case are listed below. ``D`` is the frame length,
``frames`` the number of frames with data, and ``offset`` the number of noise
samples before the first S1 of the channel.

==============  =======  ==========  ===  ======  =======  ====  ======  =======  ====  ======
case            channel  modulation  D    frames  packets  SNR   CFO     Doppler  K     offset
==============  =======  ==========  ===  ======  =======  ====  ======  =======  ====  ======
workload        0        QPSK        25   1       2        20    +0.02   0.01     12    13
workload        1        16-QAM      13   2       4        25    -0.03   0.02     15    40
workload        2        64-QAM      9    2       4        30    +0.01   none           7
workload        3        64-QAM      5    4       4        30    -0.015  0.005    20    61
workload        4        QPSK        13   2       2        20    +0.04   0.03     10    25
workload        5        16-QAM      28   1       4        25    -0.02   none           0
workload        6        64-QAM      13   2       6        30    +0.03   0.01     20    52
workload        7        64-QAM      21   1       5        30    -0.04   none           33
stopreset       0        64-QAM      5    4       4        30    +0.02   none           9
stopreset8      0        64-QAM      9    1       2        30    +0.02   none           724
stopreset8      1        64-QAM      13   1       3        30    -0.015  none           760
stopreset8      2        16-QAM      13   1       2        25    +0.03   none           780
stopreset8      3        QPSK        13   1       1        20    -0.03   none           740
stopreset8      4        64-QAM      5    4       4        30    +0.01   none           0
stopreset8      5        16-QAM      9    2       2        25    -0.02   none           10
stopreset8      6        64-QAM      5    4       4        30    +0.025  none           30
stopreset8      7        64-QAM      5    2       2        30    -0.01   none           718
resets          5        64-QAM      5    10      10       30    +0.015  none           17
aligned         0 to 7   64-QAM      9    1       2 each   30    note    none           16
codeword_end    3        64-QAM      13   2       6        30    -0.02   0.002    20    9
rs_errors       6        64-QAM      13   2       6        35    +0.01   none           9
rs_errors       1        64-QAM      13   2       6        10    +0.25   none           30
pair            2        16-QAM      13   1       2        25    +0.025  none           20
pair            5        64-QAM      5    2       2        30    -0.01   none           5
corners         6        64-QAM      13   2       6        30    -0.75   none           9
corners         3        3 as QPSK   13   3       2        20    +0.75   none           30
corners         0        64-QAM      13   2       6        40    +0.01   none           17
corners         5        64-QAM      13   2       6        25    +0.02   0.08     3     41
lead_zero       0        QPSK        13   2       2        30    +0.01   none           100
lead_noise      0        QPSK        13   2       2        30    +0.01   none           100
tail_zero       0        64-QAM      5    1       1        30    +0.01   none           9
tail_noise20    0        64-QAM      5    1       1        30    +0.01   none           9
tail_noise40    0        64-QAM      5    1       1        30    +0.01   none           9
tail_awgn15     0        QPSK        13   2       2        15    +0.01   none           9
tail_awgn10     0        QPSK        13   2       2        10    +0.01   none           9
late_first      0        64-QAM      5    3       3        30    +0.01   none           9
late_locked     0        64-QAM      5    3       3        30    +0.01   none           9
weak40          0        QPSK        13   2       2        200   +0.01   none           9
weak36_qam64    0        64-QAM      5    4       4        200   +0.01   none           9
weak36_qam16    0        16-QAM      7    4       4        200   +0.01   none           9
disable         2        QPSK        13   5       3        30    +0.01   none           0
reset_reads     6        QPSK        13   2       2        30    +0.01   none           20
noise_alone     3        16-QAM      7    0       0        note  note    none           0
next98_qam16    3        16-QAM      7    3       3        30    +0.01   none           9
next28_qam64    0        64-QAM      5    4       4        30    +0.01   none           9
own_data_qam16  3        16-QAM      7    4       4        none  0       none           0
own_data_qam64  3        64-QAM      5    3       3        none  0       none           0
noise_lcg_a     3        16-QAM      7    0       0        note  note    none           0
noise_lcg_b     3        16-QAM      7    0       0        note  note    none           0
noise_lcg_c     3        16-QAM      7    0       0        note  note    none           0
noise_lcg_a64   3        64-QAM      5    0       0        note  note    none           0
step29_qam64    3        64-QAM      5    4       4        none  note    none           0
==============  =======  ==========  ===  ======  =======  ====  ======  =======  ====  ======

SNR is in dB, CFO and Doppler are fractions of the subcarrier spacing, and K
is the Rician K-factor in dB. In ``aligned`` channel ``c`` has a CFO of
0.01 (c - 3.5) of the spacing. ``noise_alone`` and the ``noise_lcg`` cases
carry no signal, so they have neither SNR nor CFO. In ``step29_qam64`` the
first transmission has a CFO of +0.4 spacing and the second one -0.4. An SNR
of none is given as ``NO_NOISE`` (infinite) and adds no noise at all.

A case and its lanes can also take the options below in
``model/gen_cases.py``. The transmitter and channel side of each is described
in :doc:`model`.

===============  =====  ===================================================
option           scope  effect
===============  =====  ===================================================
``empty_every``  case   every n-th slot of a full-rate stream is left empty
``spans``        case   ``spans.hex`` is written
``corrupt``      lane   codewords changed after encoding, by sequence number
``noisy``        lane   packets, ``tuser`` and counters from the chain
``absent_sync``  lane   frames sent with S1 in place of S2, giving no packets
``bursts``       lane   data symbols replaced by a burst symbol, given as
                        (frame, data symbol), packets from the chain
``level``        lane   signal and noise amplitude scaled by this factor
``lead``         lane   the offset samples are uniform noise of this
                        amplitude in LSB, or zeros at 0
``tail``         lane   the closing S2 is followed by this number of samples
                        of uniform noise of the given amplitude, in place of
                        the eight samples of noise, or of the channel's own
                        noise when the amplitude is ``None``
``disabled``     lane   frames whose S2 passes while the testbench holds the
                        channel disabled, giving no packets
``reference``    lane   ``float``: packets judged by the floating-point
                        receiver alone
``again``        lane   the closing S2 is followed by a gap of zero samples
                        and a second transmission, given as (gap, frames,
                        level), with its own closing S1 and S2, or as (gap,
                        frames, level, CFO, seed) with its own CFO and
                        transmitter seed
``lcg``          lane   the uniform noise of the lead and the tail comes
                        from the 64-bit congruential generator, started at
                        this state
``payloads``     lane   the payloads of the first transmission, 50 bytes
                        in hexadecimal for each codeword in order
``plan_seed``    lane   the transmitter seed of the first transmission, in
                        place of 16 times the case seed plus the channel
===============  =====  ===================================================

A lane of no frames sends nothing, not even a closing S1 and S2, and carries
only its tail (``noise_lane`` in the generator). A second transmission
passes the channel on its own, at its own level and with the lane's SNR and
CFO unless ``again`` gives its own CFO, and continues the lane's sequence
numbers and frame count. The frequency offset of either transmission turns
with the sample number of the channel, counted from the channel's first
sample.

Frames and data symbols are counted from 0 within a lane. A lane's
modulation is the value written to ``CHCFG``, and the transmitter sends code
3 as QPSK, as the receiver takes it.

workload
~~~~~~~~

All eight channels share the stream with every modulation and frame lengths
from 5 to 28. The channels start at different offsets, so their symbols are
not aligned. The run measures ``cycles_per_sample`` on this case and gives the
activity for power.

stopreset
~~~~~~~~~

Channel 0 has every slot and sends four frames of five 64-QAM data symbols,
each carrying one codeword. A frame lasts 525 slots, so a channel that has
lost lock finds the next frame start soon. The testbench presents a slot every
four ``smp_clk`` cycles, about 200 ns, so the stream takes the same time at
both grades. Four frames are the most that fit the 50,000 core cycles of the
run at 10 ns. The packet of the last frame is lost to the last round of the
run, which then waits for channel 0 to lock on the two synchronization symbols
that close the stream and ends at 37,971 core cycles at 12 ns and 45,517 at
10 ns. The testbench places its stops and resets itself and must expect to
lose the packets of every frame in which the receiver drops lock.

stopreset8
~~~~~~~~~~

All eight channels share the stream, five of them at 64-QAM, two at 16-QAM
and one at QPSK. Channels 0, 1 and 2 each send one frame of two or three
packets. Channels 0 to 3 and 7 start late (offsets of 718 to 780 samples), so
that their frames come after the first rounds of the run. The testbench
places its stops and resets itself (see :doc:`../stop_reset_restart`).

resets
~~~~~~

Channel 5 has every slot and sends ten frames like those of ``stopreset``. The
runs that reset one domain at a time, or reset during copy-out, lose a frame
at each lock-dropping event and still need a packet after the last one, which
the four frames of ``stopreset`` do not always leave.

aligned
~~~~~~~

The eight channels start at the same offset, so their symbols arrive
together. At 64-QAM a data symbol carries 126 pairs, fewer than the 128 of a
block, so no symbol of a channel can complete two blocks. The heaviest symbol
that the signal format allows completes one block in each of the eight
channels, and data symbols 1 to 8 of every channel's frame are all such
symbols. This case therefore gives eight blocks to decode in every symbol
period (9,600 core cycles) for eight symbols in a row.

codeword_end
~~~~~~~~~~~~

Channel 3 has every slot. With 126 pairs a symbol, data symbols 4 and 8 of
each frame end a codeword and open the next one, and data symbol 12 ends the
third codeword and continues with 102 pairs of padding.

rs_errors
~~~~~~~~~

Channels 6 and 1 alternate in the slots. Channel 6 sends six codewords.
After encoding, the model changes bytes of four of them at random positions
from 2 to 59:

========  =============  =========  ======================
sequence  bytes changed  ``tuser``  expected data
========  =============  =========  ======================
0, 5      none           0          payload as sent
1, 3      5              0          payload as sent
2, 4      6              1          data bytes as received
========  =============  =========  ======================

The generator checks with the Reed-Solomon model that codewords 2 and 4 are
found uncorrectable and not miscorrected.

Channel 1 is a noisy lane at 10 dB with a CFO of +0.25 spacing. Its soft
values are weak enough that a change of one of them in the datapath can
change a decoded bit, which the clean lanes hide behind the error correction.
In the bit-accurate chain codewords 0, 1, 2 and 4 of channel 1 are
uncorrectable and delivered as decoded, and codewords 3 and 5 are corrected.
The case therefore expects 12 packets, ``CORRECTED`` = 4 and ``FAILED`` = 6.
The largest sample is 1,102 LSB.

pair
~~~~

Channels 2 and 5 alternate in the slots, each at 2.5 MS/s. Every 64th slot
is empty (bit 31 clear). The run ``pair`` takes every packet of it. Each
channel has only one or two frames, which is too few for the runs that stop
clocks and lose frames, so those runs take ``stopreset`` or ``resets``.

corners
~~~~~~~

Channels 6, 3, 0 and 5 take the slots in turn, in that order, at 1.25 MS/s
each. The case gathers conditions that no other case produces.

* Channel 6 carries 64-QAM at a CFO of -0.75 spacing. Codeword 1 has bytes
  20 to 29 changed by the tenth-syndrome pattern of the model, which leaves
  the first nine syndromes zero and gives a locator of length ten, so the
  packet holds the data bytes as received with ``tuser`` set. Codeword 3 has
  bytes 0, 31 and 59 changed and is corrected.
* Channel 3 is configured with modulation 3 and sent as QPSK at a CFO of
  +0.75 spacing. Its second frame carries S1 in place of S2, so the lock
  falls in that frame and returns at the third. The codeword of the second
  frame gets no packet, and the channel delivers sequence numbers 0 and 2.
* Channel 0 carries 64-QAM at 40 dB with a level of 1.3, so its data symbols
  have an rms of 520 LSB. Data symbol 2 of its first frame is a burst symbol.
  Its packets come from the bit-accurate chain, in which codeword 0 is
  uncorrectable and differs from the payload in 24 of its 50 data bytes, and
  the other five codewords are decoded without a correction.
* Channel 5 carries 64-QAM at 25 dB with Rician fading at a Doppler of 0.08
  spacing and a K-factor of 3 dB. Every codeword decodes in both receivers of
  the model.

The case expects 20 packets, ``CORRECTED`` = 1 and ``FAILED`` = 2. The
largest sample is 1,370 LSB, on channel 0. The run ``corners`` takes every
packet of the case and follows ``codeword_end`` in the same simulation (see
:doc:`../verification`).

lead_zero and lead_noise
~~~~~~~~~~~~~~~~~~~~~~~~

Channel 0 has every slot and sends two QPSK frames of 13 data symbols, one
codeword each. The 100 samples before the first S1 are zeros in
``lead_zero`` and uniform noise of +-4 LSB in ``lead_noise``, in place of the
channel's noise. The runs of the same names take every packet, with
``tuser`` clear.

tail_zero, tail_noise20 and tail_noise40
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel 0 has every slot and sends one 64-QAM frame of five data symbols
with one codeword. The closing S1 and S2 are followed by 900 samples on
channel 0: zeros, or uniform noise of +-20 or +-40 LSB. A locked channel
must lose its lock one frame of the configured length (525 samples) after
the closing S2 ends, plus up to about 40 samples, so the lock is gone well
before the stream ends, and the tail gives no packet.

tail_awgn15 and tail_awgn10
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel 0 has every slot and sends two QPSK frames of 13 data symbols, one
codeword each, through white Gaussian noise at 15 dB in ``tail_awgn15``
(seed 27) and at 10 dB in ``tail_awgn10`` (seed 30). The noise continues
unchanged for 1,275 samples after the closing S1 and S2, the length of one
more frame of the configured length with its S1 and S2. The lock must fall
at sample 150 after the closing S2 (see :doc:`../interface`). A lock that
the noise held would be lost at sample 75 (D + 2) + 32, which is 1,157 for
D = 13, so the lock falls within the tail either way, and only the two
codewords sent may be delivered.

late_first and late_locked
~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel 0 has every slot and sends three 64-QAM frames of five data symbols
at 30 dB. The seeds were chosen with the detector of ``model/psync.py`` so
that ``keep`` holds long into data symbol 0 after one S2. In ``late_first``
(seed 661) the high run at the first S2 starts at position 37 of S2 and ends
17 samples into data symbol 0, 55 samples after it started, while the
channel is still searching. In ``late_locked`` (seed 1353) the run at the
S2 of frame 1 ends 15 samples into data symbol 0, 53 samples after it
started, while the channel is locked. Every other S2 of the two cases ends
its run 0 to 5 samples into data symbol 0.

weak40, weak36_qam64 and weak36_qam16
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel 0 has every slot, and its lane is scaled above the data-symbol rms
of 32 LSB from which :doc:`../interface` has every frame delivered. The SNR
of 200 dB leaves no noise but the rounding of the samples.

============  ====  =====  ======  ==========  ======  ==============
case          seed  level  rms     modulation  D       frames
============  ====  =====  ======  ==========  ======  ==============
weak40        87    0.10   40 LSB  QPSK        13      2
weak36_qam64  52    0.09   36 LSB  64-QAM      5       4
weak36_qam16  42    0.09   36 LSB  16-QAM      7       4
============  ====  =====  ======  ==========  ======  ==============

Each frame carries one codeword, and the last one ends at the closing S1 and
S2. The channel must hold its lock from the first S2 to the closing one, so
every codeword sent is expected with ``tuser`` clear. The largest sample is
107 LSB.

disable
~~~~~~~

Channel 2 has every slot and sends five QPSK frames of 13 data symbols from
slot 0, so frame ``f`` starts at slot 1125 ``f``, its S2 ends at slot
1125 ``f`` + 149 and its data at 1125 ``f`` + 1124. The run ``disable``
clears the enable of ``CHCFG[2]`` during frames 0, 2 and 4, which must still
deliver their codewords, and sets it again after the S2 of frames 1 and 3
has passed, so those two frames give no packets (option ``disabled``). The
S2 that follows frame 4 is the closing one. The case expects sequence
numbers 0, 2 and 4, and ``DECODED`` = 3.

reset_reads
~~~~~~~~~~~

Channel 6 has every slot and sends two QPSK frames of 13 data symbols. The
run ``reset_reads`` resets the core domain after the first packet, so the
second frame is lost, and the channel locks again on the closing S1 and S2.

noise_alone
~~~~~~~~~~~

Channel 3 is enabled with 16-QAM and a frame length of 7, and the other
channels are disabled. Channel 3 has every slot, and its 12,000 samples carry
uniform noise of +-64 LSB (an rms of 53 LSB) and no transmission. The stream
ends after them. The noise comes from the generator
``x <- 6364136223846793005 x + 1442695040888963407 (mod 2^64)``, started at
``x = 87`` and stepped twice for each sample, first for I and then for Q.
Each step gives ``((x >> 33) mod 129) - 64``. The lock may rise for a while,
but the channel must deliver no packet, and ``DECODED`` and ``FAILED`` must
stay zero.

next98_qam16 and next28_qam64
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One channel has every slot and sends two transmissions at 30 dB, each with
its own closing S1 and S2. The second follows the first one's closing S2
after a gap of zero samples.

============  =======  ====  ==========  ==  ===================  ===  ===================
case          channel  seed  modulation  D   first                gap  second
============  =======  ====  ==========  ==  ===================  ===  ===================
next98_qam16  3        33    16-QAM      7   1 frame, level 1.0   98   2 frames, level 0.5
next28_qam64  0        34    64-QAM      5   2 frames, level 1.0  28   2 frames, level 1.0
============  =======  ====  ==========  ==  ===================  ===  ===================

Each frame carries one codeword. The channel must deliver every codeword of
both transmissions in order with ``tuser`` clear, and no other packet. The
second transmission of ``next98_qam16`` has a data-symbol rms of 200 LSB,
well above the 32 LSB from which :doc:`../interface` has every frame
delivered.

own_data_qam16 and own_data_qam64
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel 3 is enabled alone and has every slot. From its first sample it
sends one transmission of one codeword a frame, its closing S1 and S2 and
then 300 zero samples, with no noise and no frequency offset. The payloads
are given in ``model/gen_cases.py`` (``OWN_DATA_QAM16`` and
``OWN_DATA_QAM64``). They were chosen so that the detector of release 3.4
falls within the data symbols of frame 1, while the channel is locked.

==============  ==========  ==  ======  =======  ===============
case            modulation  D   frames  samples  fall in 3.4
==============  ==========  ==  ======  =======  ===============
own_data_qam16  16-QAM      7   4       2,850    1,237 (data 5)
own_data_qam64  64-QAM      5   3       1,725    937 (data 3)
==============  ==========  ==  ======  =======  ===============

The sample count is that of the transmission with its closing S1 and S2.
Samples 1,200 and 1,237 of ``own_data_qam16`` are (90, -405) and
(324, -666), and samples 900 and 937 of ``own_data_qam64`` are (25, 79) and
(-45, 387), which identify the payloads. In ``model/psync.py`` of release
3.4 the fall is taken as a new lock, and the S2 of frame 2 (sample 1,500 or
1,205) as another, so the codeword of frame 1 is lost. The channel must
deliver every codeword in order with ``tuser`` clear and no other packet,
with ``DECODED`` equal to the number of frames and ``FAILED`` zero.

noise_lcg_a, noise_lcg_b, noise_lcg_c and noise_lcg_a64
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel 3 is enabled alone, has every slot and carries uniform noise from
the generator of ``noise_alone``, stepped for I and then Q of each sample,
each step giving ``((x >> 33) mod (2k + 1)) - k``. The stream ends after the
noise. The starting states were chosen because the detector of release 3.4
locks on them.

=============  ==========  ==  ==  =========  =======  ============
case           modulation  D   k   first x    samples  lock in 3.4
=============  ==========  ==  ==  =========  =======  ============
noise_lcg_a    16-QAM      7   24  136812     2,000    403
noise_lcg_b    16-QAM      7   24  25643      5,200    3,599
noise_lcg_c    16-QAM      7   32  141208     7,200    5,612
noise_lcg_a64  64-QAM      5   24  136812     2,000    403
=============  ==========  ==  ==  =========  =======  ============

The lock is given as the sample of ``model/psync.py`` at which it is taken.
The channel must deliver no packet, and ``DECODED`` and ``FAILED`` must stay
zero.

step29_qam64
~~~~~~~~~~~~

Channel 3 is enabled alone, has every slot and sends two transmissions of
two 64-QAM frames (D = 5) without noise, each frame with one codeword and
each transmission with its closing S1 and S2. The first starts at sample 0
with transmitter seed 1, a level of 1.1 (440 LSB) and a CFO of +0.4 spacing.
The second follows 29 zero samples after the first one's closing S2, at
sample 1,229, with seed 2, the same level and a CFO of -0.4 spacing, and
continues with sequence numbers 2 and 3. The channel must deliver the four
codewords in order with ``tuser`` clear, and no other packet.
