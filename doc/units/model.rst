Reference model
===============

The reference model is a Python description of the transmitter, the channel
and the receiver of Bearberry-FLRX. It produces the sample streams and the
expected packets of the test cases (see :doc:`cases`) and checks that every
case can be decoded. It is written in Python 3 with NumPy and lives in
``model/``.

==================  ============================================================
file                content
==================  ============================================================
``format.py``       constants and small functions of the signal format
``transmitter.py``  payloads, Reed-Solomon encoding, blocks, OFDM frames
``channel.py``      frequency offset, fading, noise, timing offset, the stream
``receiver.py``     floating-point reference receiver, unit model chain
``gen_cases.py``    the test cases in ``tests/cases/``
==================  ============================================================

The bit-accurate models of the units (``psync.py``, ``cordic.py``,
``fft.py``, ``tracker.py``, ``deint.py``, ``viterbi.py``, ``rs.py``) are
described with their units. The transmitter takes its Reed-Solomon encoder
from ``rs.py``.

Signal format
-------------

``format.py`` holds the format as the specification defines it: the symbol of
64 samples with an 11-sample prefix, the used, pilot and data subcarriers, the
mapping tables, ``bitrev6`` and ``bitrev7``, the convolutional encoder, the
block interleaving rule, and the GF(2^8) tables of the field polynomial
x^8 + x^4 + x^3 + x^2 + 1. The unit models import it.

The synchronization sequences come from a PRBS7 generator (x^7 + x^6 + 1,
seed 0x7F). Each step computes ``bit = s[6] ^ s[5]``, shifts ``bit`` into the
register from bit 0, and outputs ``bit``. The first 84 bits give the 42
non-pilot subcarriers of S1 in ascending ``k``, two bits a subcarrier, with the
QPSK mapping of data. The next 32 bits give the 16 even non-pilot subcarriers
of S2 in the same way. Pilots are +1 in both symbols. The odd subcarriers of
S2 are zero, and S2 is not scaled up, so its power is 24/50 of a data
symbol's. The resulting values are:

=====  =======  =======  =====  =======  =======
k      S1       S2       k      S1       S2
=====  =======  =======  =====  =======  =======
-25    +1 +j    0        1      -1 +j    0
-24    pilot    pilot    2      pilot    pilot
-23    +1 +j    0        3      -1 +j    0
-22    +1 +j    -1 -j    4      -1 +j    +1 -j
-21    -1 +j    0        5      +1 -j    0
-20    +1 +j    -1 +j    6      -1 -j    -1 -j
-19    +1 +j    0        7      -1 -j    0
-18    -1 -j    -1 -j    8      pilot    pilot
-17    +1 +j    0        9      +1 -j    0
-16    pilot    pilot    10     +1 +j    +1 -j
-15    +1 +j    0        11     +1 +j    0
-14    -1 +j    +1 +j    12     -1 -j    -1 -j
-13    -1 +j    0        13     -1 +j    0
-12    +1 +j    +1 -j    14     +1 +j    +1 +j
-11    -1 -j    0        15     -1 +j    0
-10    -1 -j    -1 +j    16     pilot    pilot
-9     +1 +j    0        17     +1 -j    0
-8     pilot    pilot    18     +1 +j    -1 -j
-7     -1 +j    0        19     -1 -j    0
-6     +1 +j    -1 +j    20     +1 -j    +1 +j
-5     -1 +j    0        21     -1 +j    0
-4     -1 -j    +1 -j    22     -1 +j    -1 +j
-3     +1 +j    0        23     -1 -j    0
-2     pilot    pilot    24     pilot    pilot
-1     -1 -j    0        25     +1 -j    0
=====  =======  =======  =====  =======  =======

Transmitter
-----------

Every codeword starts as a payload of 50 bytes: the channel number, the low
eight bits of the sequence number of the codeword within its channel, and 48
pseudo-random bytes. The payload is encoded to 60 bytes, split into four
blocks of 15 bytes, and each block is encoded with its eight tail bits and
interleaved on its own. The 512 pairs of a codeword follow those of the
previous codeword.

A frame carries as many whole codewords as fit into its ``D`` data symbols
(``D`` x 42 x ``m`` pairs, with ``m`` = 1, 2 or 3 for QPSK, 16-QAM and
64-QAM). The remaining pairs carry PRBS7 bits (x^7 + x^6 + 1, seed 0x7F),
restarted in every frame. The transmitter never starts a codeword that it
cannot finish in the frame, so the receiver has no partial codeword of data
to discard, only blocks of padding. Frames of one channel follow each other
back to back, and a channel ends with a closing S1 and S2.

A codeword can be corrupted after encoding. The model then replaces chosen
bytes with a random nonzero XOR. Positions 0 and 1 are never changed.

Signal level
~~~~~~~~~~~~

A body sample is ``x[n] = A * sum(X[k] exp(2 pi j k n / 64))`` over the used
subcarriers, with ``A = 400 / sqrt(50)`` LSB, so a data symbol has a complex
rms of 400 LSB. Padding with zero bits would put every data subcarrier of a
symbol on one point, with a peak of (42 x 7 / sqrt(42) + 8) x A = 3,020 LSB at
64-QAM, beyond the 12-bit limit. With PRBS7 padding the largest sample of the
committed cases is 1,387 LSB against 2,047. The model refuses to write a
sample that would clip.

Channel
-------

Each channel passes its own impairments, in this order:

1. The timing offset: ``offset`` samples without signal before the first S1 and
   eight after the closing S2. Later samples of the channel are marked
   absent, and their slots are left empty.
2. Flat Rician fading, ``h[n] = sqrt(K / (K + 1)) + g[n] / sqrt(K + 1)``,
   where ``g`` is a sum of 16 complex sinusoids at Doppler shifts
   ``fd cos(theta)`` with random angles and phases, normalized to unit power.
3. The carrier frequency offset, a phase rotation of ``2 pi e n / 64`` per
   sample for an offset ``e`` in units of the subcarrier spacing.
4. White Gaussian noise of power ``200^2 / 10^(SNR / 10)`` per complex sample.
5. Rounding to integers and the clipping check.

Doppler and offset are given per sample of the channel, not per second, so the
same case is valid whether a channel has every slot or every eighth one.

The channels are then placed into slots. In the shared stream each of the
eight channels has every eighth slot, in tag order. In the full-rate stream
one channel has every slot, or two channels alternate, and a case can leave
every n-th slot empty.

Expected packets
----------------

For each codeword the model writes one packet. A codeword that was not
corrupted, or that has at most five corrupted bytes, gives its payload with
``tuser`` clear. A codeword with more than five corrupted bytes gives its data
bytes as corrupted, with ``tuser`` set. In both cases the generator decodes the
corrupted codeword with ``rs.py`` and stops if the result differs, so a
miscorrection of the Reed-Solomon model cannot enter a case.

The channel noise is chosen so that no bit error reaches the Reed-Solomon
decoder. The generator runs every channel of every case through the
floating-point receiver below, with ideal timing, and stops unless it
delivers the expected packets and its Reed-Solomon decoder finds only the
bytes that the model corrupted. The expected packets are therefore
the transmitted data, and a receiver that misses one has lost sensitivity or
has a fault, not met an unlucky noise sample.

The floating-point receiver still decoded the ``stopreset`` stream (64-QAM)
at 12 dB and failed at 6 dB, so the 30 dB of the 64-QAM cases leave about
18 dB for the losses of the fixed-point receiver.

Packets are written in the order of the slot that carries the last sample of
the symbol that completes their codeword.

Floating-point receiver
-----------------------

The reference receiver knows every frame start. It estimates the frequency
offset from the two halves of S2, derotates the frame, transforms each data
symbol, and takes the channel gain of a symbol as the mean of its eight
pilots, which suits flat fading. Soft values are max-log values scaled
by the channel power, without quantization. The Viterbi decoder starts and
ends each block in state 0, and the Reed-Solomon decoder is an independent
Berlekamp-Massey, Chien and Forney decoder that accepts a result only when the
corrected word has zero syndromes.

Unit model chain
----------------

``python3 model/receiver.py [CASE ...]`` runs the bit-accurate unit models on
the committed cases, from the slot words to the packets, and compares the
packets of each channel in order with ``expected.hex``. It exits with 1 when
any channel differs.

The chain feeds every valid slot to ``psync.py`` with the configuration of
``config.hex``, keeps the stage-one writes in a model of the four window
SRAMs, and transforms a slot with ``fft.py`` when the psync reports its
symbol done. The tracker then equalizes symbol ``s - 2`` from the four slots
with the psync's ``sym_valid`` and descriptor. Its soft values pass through ``deint.py`` by
channel, each block is decoded by ``viterbi.py``, and four blocks with
indices 0 to 3 form a codeword for ``rs.py``. The chain has no timing, so it
shows neither dropped codewords nor stalls.

On the present cases the chain gives:

============  =======  ========  =======  =======
case          channel  expected  decoded  matched
============  =======  ========  =======  =======
workload      0        2         2        2
workload      1        4         4        4
workload      2        4         4        3
workload      3        4         4        2
workload      4        2         2        2
workload      5        4         4        4
workload      6        6         6        5
workload      7        5         5        5
stopreset     0        5         5        2
aligned       0 to 7   2 each    2 each   2 each
codeword_end  3        6         6        6
rs_errors     6        6         6        3
pair          2        2         2        2
pair          5        2         2        1
============  =======  ========  =======  =======

Two causes were found for the mismatches. Both lie where the psync and the
tracker meet, and neither is caused by noise. At 60 dB the misses remain
(``stopreset`` matches 1 packet of 5, ``rs_errors`` 3 of 6).

* When a frame start is confirmed, the psync restarts its timing and applies
  a new frequency, but ``sym_valid`` still marks the slot of S2, which was
  taken with the old timing. The tracker uses that slot in the time
  interpolation of the first data symbol, which then has 50 to 60 bit errors
  at 64-QAM. With that bit cleared for the first data symbol of a frame, every
  packet of ``workload`` and ``pair`` matches.
* The psync finds the end of S2 between 0 and 6 samples after the first data
  symbol begins (0 to 3 for a confirmed frame start), depending on that
  symbol. Its confirm window of four samples is narrower than that spread, so
  some frame starts are missed (``stopreset`` at sample 1,738, ``rs_errors``
  at sample 1,288). The channel then locks again two samples later, on a fall
  six samples late, and its FFT window reaches two samples into the next
  symbol. Every data symbol of that frame has 20 to 50 bit errors at 64-QAM,
  and the frame is lost.
