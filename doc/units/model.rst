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
pseudo-random bytes. A lane can give its payloads instead. The payload is
encoded to 60 bytes, split into four blocks of 15 bytes, and each block is
encoded with its eight tail bits and interleaved on its own. The 512 pairs of
a codeword follow those of the previous codeword.

A frame carries as many whole codewords as fit into its ``D`` data symbols
(``D`` x 42 x ``m`` pairs, with ``m`` = 1, 2 or 3 for QPSK, 16-QAM and
64-QAM). The remaining pairs carry PRBS7 bits (x^7 + x^6 + 1, seed 0x7F),
restarted in every frame. The transmitter never starts a codeword that it
cannot finish in the frame, so the receiver has no partial codeword of data
to discard, only blocks of padding. Frames of one channel follow each other
back to back, and a channel ends with a closing S1 and S2. A channel that is
configured with modulation 3 is sent as QPSK, which is how the receiver takes
that code.

A frame can be sent without its S2. The model then sends S1 twice and the
data symbols as usual, so the receiver finds no S2 for that frame.

A data symbol can be replaced by a burst symbol, chosen by its frame and its
index within the frame. Every pilot of a burst symbol is zero, and only four
data subcarriers carry a value:

=====  ===================
k      value
=====  ===================
-21    (+1 +j) / sqrt(2)
-7     (-1 +j) / sqrt(2)
5      (-1 -j) / sqrt(2)
19     (+1 -j) / sqrt(2)
=====  ===================

The pairs that the replaced symbol would have carried are not sent, so the
codeword that holds them reaches the receiver with those pairs missing.

A codeword can be corrupted after encoding in one of three ways, given for
each sequence number:

================  ===========================================================
given as          bytes changed
================  ===========================================================
a count ``n``     ``n`` positions drawn at random from 2 to 59, each XORed
                  with a random nonzero byte
a list            the listed positions, 0 to 59, each XORed with a random
                  nonzero byte
tenth syndrome    positions ``p`` to ``p + 9`` XORed with the coefficients of
from ``p``        (x - a^0)(x - a^1)...(x - a^8), highest power first
================  ===========================================================

The bytes are taken as a polynomial with byte 0 as the highest power, as in
``rs.py``. The third pattern is a multiple of the first nine factors of the
generator polynomial, so it leaves syndromes 0 to 8 zero and syndrome 9 not.
All ten of its coefficients are nonzero, and the decoder finds a locator of
length ten and marks the codeword uncorrectable. The random count never
changes bytes 0 and 1, and the other two ways change whatever positions they
are given.

Signal level
~~~~~~~~~~~~

A body sample is ``x[n] = A * sum(X[k] exp(2 pi j k n / 64))`` over the used
subcarriers, with ``A = 400 L / sqrt(50)`` LSB, so a data symbol has a complex
rms of 400 ``L`` LSB. ``L`` is the level of the lane, 1 unless a case sets
another value. The channel scales its noise by the same level, so the
signal-to-noise ratio does not depend on it. Padding with zero bits would put
every data subcarrier of a symbol on one point, with a peak of
(42 x 7 / sqrt(42) + 8) x A = 3,020 LSB at 64-QAM and ``L`` = 1, beyond the
12-bit limit. With PRBS7 padding the largest sample of the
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
4. White Gaussian noise of power ``(400 L)^2 / 10^(SNR / 10)`` per complex
   sample.
5. Rounding to integers and the clipping check.

Doppler and offset are given per sample of the channel, not per second, so the
same case is valid whether a channel has every slot or every eighth one.

A lane with a second transmission passes each transmission through these
steps on its own, the second at its own level and, where the lane gives one,
its own frequency offset, and the samples between the first one's closing S2
and the second one's S1 are zeros. The phase of the offset counts from the
channel's first sample, not from the transmission's. A lane without noise
has an SNR of infinity.

The channels are then placed into slots. In the shared stream each of the
eight channels has every eighth slot, in tag order. In the full-rate stream
one channel has every slot, or up to eight channels take the slots in turn in
the order of the case's lanes, and a case can leave every n-th slot empty.

Expected packets
----------------

For each codeword the model writes one packet, except for the codewords of a
frame sent without its S2, which are expected to be lost. A codeword that was
not corrupted, or that has at most five corrupted bytes, gives its payload
with ``tuser`` clear. A codeword with more than five corrupted bytes gives its
data bytes as corrupted, with ``tuser`` set. In both cases the generator
decodes the corrupted codeword with ``rs.py`` and stops if the result differs,
so a miscorrection of the Reed-Solomon model cannot enter a case.

The channel noise is chosen so that no bit error reaches the Reed-Solomon
decoder, except on a noisy lane or a lane with a burst symbol, whose packets
are those of the unit model chain (see :doc:`cases`). The generator runs
every other channel through the floating-point receiver below, with ideal
timing, and stops unless it delivers the expected packets and its
Reed-Solomon decoder finds only the bytes that the model corrupted. The
expected packets of these channels are therefore the transmitted data, and a
receiver that misses one has lost sensitivity or has a fault, not met an
unlucky noise sample.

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

On the cases of commit ba267ef the chain gives:

============  =======  ========  =======  =======
case          channel  expected  decoded  matched
============  =======  ========  =======  =======
workload      0        2         2        2
workload      1        4         4        4
workload      2        4         4        4
workload      3        4         4        4
workload      4        2         2        2
workload      5        4         4        4
workload      6        6         6        6
workload      7        5         5        5
stopreset     0        5         5        5
resets        5        10        10       10
aligned       0 to 7   2 each    2 each   2 each
codeword_end  3        6         6        6
rs_errors     6        6         6        6
rs_errors     1        6         6        6
pair          2        2         2        2
pair          5        2         2        2
corners       6        6         6        6
corners       3        2         2        2
corners       0        6         6        6
corners       5        6         6        6
============  =======  ========  =======  =======

Every channel of every case matches. The packets of the noisy lane of
``rs_errors`` and of channel 0 of ``corners`` are taken from the chain, so
their rows show only that the committed files agree with it.
