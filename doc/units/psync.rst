Preamble synchronizer and CORDIC
================================

The preamble synchronizer (``psync``, instance ``u_psync``) takes one word from
the sample FIFO every 16 cycles at most, removes the frequency offset of the
word's channel, keeps the last 32 derotated samples of each channel in
``psync_ram``, finds the second synchronization symbol (S2) by delay-and-correlate,
tracks the frame, and computes the first radix-2 stage of the FFT into the
window SRAMs. It contains the shared pipelined CORDIC (``cordic``), which
derotates every sample, rotates every stage-one difference by its twiddle and
measures the angle of the correlation when S2 is found. A 12 x 12 multiplier
(``psync_multiplier``) forms the correlation products. The unit runs on the
gated ``core_clk`` with the synchronized core reset, and ``rst_n`` clears every
channel to its search state with a zero frequency.

The behaviour is fixed, sample for sample, by the model ``model/psync.py``
with ``model/cordic.py``. It does not depend on the spacing of the words, so
the model needs no cycle information.

Ports
-----

=====================  ===  =====  =========================================================
port                   dir  width  use
=====================  ===  =====  =========================================================
``fifo_valid``         in   1      a word is shown by the sample FIFO
``fifo_data``          in   28     {gap, chan[2:0], i[11:0], q[11:0]}
``fifo_pop``           out  1      takes the word shown, only in phase 0 of the sample slot
``cfg_chan_en``        in   8      channel enables, taken at S2 detection
``cfg_chan_mod``       in   16     two bits a channel, taken at S2 detection
``cfg_frame_len``      in   48     six bits a channel, taken at S2 detection
``ram_en``             out  1      ``psync_ram`` port 0 select
``ram_we``             out  1      write
``ram_wmask``          out  4      always 4'hf
``ram_addr``           out  8      {chan, pointer[4:0]}
``ram_wdata``          out  32     {re[15:0], im[15:0]} of the derotated sample
``ram_rdata``          in   32     capture register of the wrapper, valid two cycles after ``ram_en``
``st1_we``             out  1      stage-one write to the window SRAMs
``st1_slot``           out  2      window SRAM of the symbol
``st1_addr``           out  9      {chan, position[5:0]}
``st1_data``           out  32     {re[15:0], im[15:0]}
``sym_done``           out  1      the stage-one writes of symbol ``s`` are complete
``sym_chan``           out  3      channel
``sym_slot``           out  2      slot of ``s``
``sym_valid``          out  4      bit ``i`` set when the slot of ``s - 3 + i`` holds a symbol transformed since the lock
``eq_valid``           out  1      ``s - 2`` is a data symbol
``eq_mod``             out  2      modulation of ``s - 2`` (0 unless ``eq_valid``)
``eq_first``           out  1      ``s - 2`` is the first data symbol of its frame
``band_done``          in   1      guard verdict of the FFT on a transformed slot
``band_chan``          in   3      channel of the verdict
``band_slot``          in   2      slot of the verdict
``band_pass``          in   1      the slot's guard bins are nearly empty (see :doc:`fft`)
``lock``               out  8      lock of each channel, registered, low while a frame is provisional
``ev_gap``             out  1      pulse for every popped word with the gap flag
=====================  ===  =====  =========================================================

Sample slot
-----------

A free-running 4-bit phase counter divides time into slots of 16 cycles. A word
is popped only in phase 0, so every step of a sample falls on a fixed phase and
the SRAM port, the CORDIC input and the multiplier are never requested twice in
one cycle. A sample passes four slots from pop to its ``sym_done``. The
per-channel state that a step reads is written back by the same step less than
16 cycles later, so back-to-back samples of one channel see each other's
results exactly as the model does.

=======  ======  ===============================================================
cycle    phase   step
=======  ======  ===============================================================
0        0       pop
1        1       oscillator update, CORDIC rotation issued, delay-line read
3        3       oldest sample captured (zero while the delay line is untrusted)
19       3       derotated sample out of the CORDIC and written over the oldest
20-27    4-11    eight products, one a cycle
30-31    14-15   leaky sums updated
32-34    0-2     level, threshold comparisons, channel state read
35       3       detector and frame tracker, stage-one sum registered
36       4       sum written (``st1_we``), twiddle rotation issued
37       5       vectoring issued after an S2 detection
54       6       rotated difference registered
55       7       difference written, new frequency stored
56       8       ``sym_done``
=======  ======  ===============================================================

Oscillator and derotation
-------------------------

Each channel has a 21-bit phase accumulator ``acc`` (2^21 per turn) and a
16-bit signed frequency ``freq`` in the same unit per sample. Sample ``n`` is
rotated by the angle ``acc[20:5]`` (2^16 per turn), and then
``acc = acc - freq``. The derotated sample is

    r = rotate(8 x, acc[20:5])

with the CORDIC below, so ``r`` carries three more bits than the input. A
frequency of ``F`` subcarrier spacings is ``freq = 32768 F``, and the
16-bit range covers -1 to +1 spacing.

When S2 is found on sample ``n``, the CORDIC measures the angle ``a`` (2^16
per turn) of the summed correlation, which is ``2 pi 32`` times the residual
frequency per sample, so ``a`` is exactly the residual in ``freq`` units. The
new value ``freq + a`` takes effect with the fourth later sample of the channel
(its sample index, kept modulo 8, equals that of ``n`` plus 4). The new value
is stored 55 cycles after sample ``n`` was popped, and the fourth later sample
reaches the oscillator 65 cycles after it at the earliest, so the rule holds at
any word spacing.
Symbol-aligned channels can have two vectorings in flight. ``freq`` is kept
when lock is lost and cleared only by ``rst_n``, so a channel that lost lock
reacquires from its last estimate.

Delay line
----------

Channel ``c`` owns ``psync_ram`` words ``c*32`` to ``c*32 + 31`` and a 5-bit
pointer. The word at the pointer is read in phase 1 and overwritten with the
new derotated sample 18 cycles later, so the read always returns
``r[n-32]``. A fill counter of each channel counts writes up to 32. Until it
reaches 32 the old sample is taken as zero and the leaky sums are loaded
instead of updated, so nothing is computed from a location not yet written
(the SRAM content after power-up is unknown). A gap word clears the fill
counters of all channels.

Detector
--------

With ``rr = r >> 4`` and ``dr = r[n-32] >> 4`` (12-bit parts, arithmetic
shifts), every sample forms

====================  ===========================================================
term                  value
====================  ===========================================================
``p``                 ``rr * conj(dr)``, two 25-bit parts
``e``                 ``(|rr|^2 + |dr|^2) >> 1``, 25 bits
``P``, ``R``          ``P += (p - P) >> 2``, ``R += (e - R) >> 2`` (arithmetic shifts)
``level``             ``max(|Pre|,|Pim|) + (min >> 2) + (min >> 3)``, within -3% and +7% of ``|P|``
``high``              ``8 level >= 5 R``
``keep``              ``8 level >= 4 R``
====================  ===========================================================

While the delay line is untrusted, ``P = 0`` and ``R = e``. Counting ``e``
from both the new and the old sample keeps the ratio low at the start of a
transmission (old sample is noise) and lets it fall at its end (new sample is
noise).

A run counter counts consecutive ``high`` samples up to 16, when the channel
is armed. An armed channel stays armed while ``keep`` holds and fires on the
first sample without ``keep`` (the fall). While ``high``, ``P`` is added into a
30-bit sum (wrapping), which restarts when the run counter is zero. The S2
plateau of ``r[n] conj(r[n-32])`` lasts 43 samples, and the sum over it gives
the frequency estimate. Before vectoring, both parts of the sum are shifted
right by the smallest even amount that brings them below 2^15. In the same
way ``R >> 4`` of each ``high`` sample is added into ``arming`` (24 bits)
until the channel is armed, so at the fall ``arming`` holds the mean power of
the 16 samples that armed it (the arming mean).

A second counter, ``steady`` (6 bits, saturating at 63), counts the samples
in a row that hold ``keep``, high or not. A sample without ``keep``, an
untrusted delay line and a gap word clear it. The fall sample never holds
``keep``, so at a fall ``steady`` is the length of the keep run that ended
there.

A third counter, ``strong_count`` (5 bits, saturating at 31), counts the
samples of the same keep run at which ``8 level >= 7 R``, and is cleared with
``steady``. A fall is solid when ``strong_count`` has reached
``STRONG_MIN = 24``. The plateau of a clean S2 holds a ratio near 1 for about
33 samples. Noise and data symbols hold ``keep`` by chance, but seldom reach
7/8 on many samples of one run.

Minimum power
~~~~~~~~~~~~~

A fall is accepted only when the arming mean reaches ``MIN_POWER = 64``. The
comparison is made on the registered ``arming`` of the channel in
``PH_DECIDE``. Power takes no part in ``high``, ``keep`` or the run count, so
the run of a weak S2 starts, restarts and falls exactly where the ratio puts
it, and the frame is timed as that of a strong one. Since ``rr`` is about
``x / 2`` for an input ``x`` in LSB, ``R`` is a leaky mean of
``(|x[n]|^2 + |x[n-32]|^2) / 8``, and a steady input of complex rms ``a``
gives ``R = a^2 / 4``.

Without the minimum the ratio passes on silence and on noise of a few LSB:
with ``P = R = 0`` the test reads ``0 >= 0``, and the leak, which rounds
``(e - R) >> 2`` down, holds ``R`` at 0 for every ``e`` below 4 and keeps
``P`` and ``R`` at a few units, where a bias of a fraction of an LSB left by
the floor of ``>> 4`` correlates with itself. Such a channel arms, and the
first sample of S1 is taken as a fall. ``tests/units/psync/min_power.py``
measures ``R`` on 400,000 samples of uniform integer noise of +-k LSB on I and
Q, and counts the runs of 16 samples in a row that pass the ratio of
``high``, each of which arms the channel:

=====================  ==========  =============  ==========  ===================
input                  largest R   largest R of   runs of 16  largest arming mean
                                   a high sample
=====================  ==========  =============  ==========  ===================
silence, +-1, +-2 LSB  0           0              24,998      0
+-3 LSB                4           3              21,341      0
+-4 LSB                5           5              9,814       0
+-5 LSB                9           8              2,638       0
+-6 LSB                12          12             280         0
+-7 LSB                16          16             55          0
+-8 LSB                21          20             21          2
+-9 LSB                27          25             8           10
+-10 LSB               31          30             2           11
+-11 LSB               39          39             2           14
+-12 LSB               46          42             1           17
+-16 LSB               82          80             0           none
+-32, +-80 LSB         328, 1,941  303, 1,873     0           none
=====================  ==========  =============  ==========  ===================

On frames of S1, S2 and two random data symbols (500 S2 a row, every
modulation) the arming mean is 0.0877 ``A^2`` to 0.0918 ``A^2`` without noise
(S2 is fixed, and the run starts 37 or 38 samples into it), at least 0.082
``A^2`` at 20 dB and 0.093 ``A^2`` at 10 dB, for data symbols of rms ``A``.
Noise adds to it. At the 400 LSB of the cases (level 1, :doc:`model`) that is
at least 13,100 at 20 dB. The threshold of 64 lies

- 5.8 dB above the largest arming mean of any noise run (17, at +-12 LSB), and
  above every ``R`` of noise up to +-12 LSB (46);
- 23.1 dB below the weakest arming mean of the cases' level at 20 dB.

The least arming mean without noise, 0.0877 ``A^2``, reaches 64 at a
data-symbol rms of 27 LSB. The model accepted no S2 of 100 at 22, 24 and 26
LSB, 54 at 28 LSB (72 at 20 dB), and every S2 from 30 LSB, without noise and
at 20 dB. ``tests/units/psync/weak_lanes.py`` runs the model chain on 12 runs
of 16 frames of 13 data symbols for each level, noise and modulation, and
counts the codewords delivered as sent:

=========  ===============  ===============  ===============  ===============
rms (LSB)  no noise         30 dB            20 dB            10 dB
=========  ===============  ===============  ===============  ===============
24         0 / 0            0 / 0            0 / 0            459 / 97
26         0 / 0            0 / 0            3 / 1            579 / 36
28         615 / 62         628 / 63         662 / 113        598 / 24
30         1,152 / 0        1,152 / 0        1,152 / 0        617 / 29
32         1,152 / 0        1,152 / 0        1,152 / 0        642 / 19
34         1,152 / 0        1,152 / 0        1,152 / 0        636 / 21
36         1,152 / 0        1,152 / 0        1,152 / 0        620 / 19
40         1,152 / 0        1,152 / 0        1,152 / 0        645 / 23
44         1,152 / 0        1,152 / 0        1,152 / 0        656 / 20
=========  ===============  ===============  ===============  ===============

Each entry gives the codewords delivered as sent, of 1,152 sent (three
modulations, 12 runs each), and the S2 that a locked channel missed. Every
frame is delivered from 30 LSB without noise and at 30 and 20 dB, and the
script asks for it from ``MINIMUM_RMS = 32`` LSB, which leaves a margin of
0.5 dB. At 28 LSB about half the S2 are taken and a locked channel misses
the others. At 10 dB the outcome hardly depends on the level: noise adds to
the arming mean, a locked channel misses about 1 S2 in 28 from 30 LSB, and
64-QAM does not decode. A fall of the S2 just before the window that is not
solid is ignored (see Limits), and the frame after a missed S2 is lost.

Timing from the rise
~~~~~~~~~~~~~~~~~~~~

Positions count 0 to 74 from the start of a symbol. The fall marks the end of
S2 only roughly, because the first samples of the next symbol can hold the
ratio up for a while. The start of the high run depends only on S1, S2, noise
and the channel, and comes 37 or 38 samples into S2 unless a dip in the
plateau restarts the run. The detector counts the samples since the run
began (``since_rise``, up to 127), and at the fall takes the run start as
position 37 of S2 when that places the fall sample at position 0 to
``FALL_LAST = 30`` of the next symbol (``since_rise`` from 38 to 68), that is
whenever the run has not restarted. Otherwise (a restarted run, which is
shorter) the fall sample is taken as position 1 (``FALL_POSITION``).

The window has an upper bound in the structure. The stage-one writes of the
first data symbol start at position ``SECOND_HALF = 40``: a searching channel
must be timed before then, and a locked channel must confirm before then,
because it writes the symbol after S2 from position 40 with its old timing.
A locked channel accepts up to ``CONFIRM_LAST = FALL_POSITION + FALL_LAST``
(31) by its own count, which must stay under 40, so ``FALL_LAST <= 38``. Its
count is one sample ahead of the true one after a frame timed by a fall at
position 0, and up to four ahead after a fall taken at position 72 to 74 of
its S2 and timed as position 1, which happens at low SNR. Such a channel
confirms a fall up to 27 samples late.
Within that, a fall by position 36 has the new frequency, which takes effect
four samples later, on the whole second half of the window, and
``since_rise`` reaches 68 of its 127.

The needed length comes from the delay of the fall on random data.
``tests/units/psync/fall_delay.py`` runs the model on frames of S1, S2 and two
data symbols of uniformly random bits, back to back at an rms of 400 LSB
with a random offset of up to 0.3 subcarrier, 4,000 S2 a row (seed 2024), and
on frames of the transmitter with one codeword each:

=======  =========  ======  ==============  ==============  ================
data     noise      S2      run start at    falls past 12   largest fall
                            37 or 38
=======  =========  ======  ==============  ==============  ================
QPSK     none       4,000   4,000           5               22
QPSK     30 dB      4,000   4,000           4               16
QPSK     20 dB      4,000   3,982           3               14
QPSK     10 dB      4,000   845             2               15
QPSK     frames     4,040   4,040           0               11
16-QAM   none       4,000   4,000           4               17
16-QAM   30 dB      4,000   4,000           2               13
16-QAM   20 dB      4,000   3,980           4               17
16-QAM   10 dB      4,000   907             5               16
16-QAM   frames     4,040   4,040           0               11
64-QAM   none       4,000   4,000           2               16
64-QAM   30 dB      4,000   4,000           2               14
64-QAM   20 dB      4,000   3,988           2               13
64-QAM   10 dB      4,000   860             3               16
64-QAM   frames     4,040   4,040           5               16
=======  =========  ======  ==============  ==============  ================

The largest delay seen is 22 samples. A run of 20,000 S2 a row (240,000 S2
of random data) gave the same largest value; past 12 the share of falls
drops by about 1.6 a sample, from 7.7e-4 beyond 12 to 1.2e-5 at 22 or more,
which extrapolates to about 2e-7 an S2 for a fall past 30. ``FALL_LAST = 30`` leaves 8 samples over
the largest delay seen and 8 under the bound (``CONFIRM_LAST`` 31 against
39). At 10 dB most runs restart on the plateau, and those frames are timed by
the fall.

New frames
~~~~~~~~~~

A fall starts a frame, as a first lock or as a new frame of a locked
channel, only when at least ``STEADY_MIN = 32`` samples in a row held
``keep`` before it. The plateau of a real S2 is 43 samples long, and its keep
run is about 40 at high SNR. White noise and data symbols hold ``keep`` only
for short stretches, and a run that arms the detector rarely comes with a
long keep run. A fall inside the window of a locked frame confirms it without
this test and the ones below, so a tracked frame keeps its lock at low SNR.

A locked channel takes a fall outside the window of its frame as the S2 of a
new transmission, at any symbol, only when the fall is solid and it is not
taken for a burst. A burst on odd subcarriers replaces a data symbol of the
frame: its plateau is solid, its fall comes where an S2's would, at positions
0 to 8 (``WINDOW_START``) or 72 to 74 of a symbol, and its summed correlation
lies at 180 degrees. A solid fall there whose correlation has ``re < -8
|im|`` (within 7 degrees of 180) is turned down (``corners``, channel 0). The
frequency of the channel was corrected at its last S2, and the phase of the
correlation is 180 degrees per spacing of offset, so only a transmission
about 0.96 spacing or more from it, whose S2 falls in those 12 of the 75
positions, is taken for a burst. The frame's own data symbols give a plateau
fall about once in 1.5 x 10^9 samples, but not a solid one (table below), so
they do not restart it. The new frame starts with ``sym_valid`` and the
descriptor history cleared, as a first lock. A searching channel takes a
fall at any phase and strength, because its frequency is not yet known and
the guard test below follows.

Every frame that a fall starts afresh is held: its descriptors carry
``eq_valid`` low until the FFT's verdicts on data symbols 0 and 1 have both
passed (see :doc:`fft`). The psync counts passing verdicts for the slots of
these two symbols, ``probe_slot`` and ``probe_slot + 1``, which the fall sets
(``passed``, 2 bits a channel). A verdict on another slot, such as that of the
previous frame's last symbol, which can still come in after the fall, is
ignored. At the end of stage one of symbol 2 (position 71), where the
descriptor of data symbol 0 would first carry ``eq_valid``, a frame with two
passes is released and any other loses its lock. The FFT gives a verdict at
most 378 cycles after the job starts, and the job of symbol 1 starts within
the cycle budget of 43 samples after its ``sym_done``, so both verdicts are in
well before position 71 of symbol 2. A frame started by a fall that is not
solid is also provisional: ``lock`` is low for it until it is released, and a
provisional frame that is dropped raises no event.

``tests/units/psync/detector_rate.py`` renders the detector of the model in
numpy on 8,000 streams side by side (without the derotation, which a
constant frequency offset does not change) and counts the falls with the
arming power by their keep run and strong count. Every fall with a keep run
of 32 is then run again through the model itself on its own stream:

================================  ==============  =====  ============  =====  ===========
source                            samples         falls  keep run 32   solid  most strong
================================  ==============  =====  ============  =====  ===========
Gaussian noise, 16 to 1,200 LSB   7.2 x 10^9      854    2             0      8
uniform noise, +-20 to +-64 LSB   5.4 x 10^9      1,512  2             0      11
frames without noise              6.1 x 10^9      3,165  5             0      9
frames at 20 dB                   6.1 x 10^9      2,904  3             0      11
================================  ==============  =====  ============  =====  ===========

The frames are an S1, an S2 and D data symbols of random bits, QPSK with 13,
16-QAM with 7 and 64-QAM with 5, at a data-symbol rms of 400 LSB; a solid fall
within 40 samples of the end of an S2 belongs to it and is left out, and
every one of their 1.75 x 10^7 S2 gave exactly one solid fall. No fall of
noise or data was solid, and the most strong samples of a run with a keep run
of 32 was 3 of the 24. In the model the four noise falls each gave a
provisional frame that was dropped 220 samples later without a lock or a data
symbol, and the eight data falls left their frames as they were.

``tests/units/psync/first_lock.py`` starts a searching channel on 150
samples of its own noise, followed by S1, S2 and four data symbols of random
bits, with a random offset of up to 0.3 subcarrier (2,000 trials a row, seed
2028). A fall is an armed run that ends with the arming power, solid frames
lock at once, provisional ones are locked (verified) or dropped by the guard
test, and a fall without the keep run is turned down:

=====  =====  ==========  =====  =====  ========  =======  ===========
rms    noise  fading      falls  solid  verified  dropped  turned down
=====  =====  ==========  =====  =====  ========  =======  ===========
400    none   none        2,000  2,000  0         0        0
400    none   Rayleigh    1,979  1,859  83        16       12
400    20 dB  none        2,000  2,000  0         0        0
400    20 dB  K = 3 dB    1,959  1,812  104       18       25
400    20 dB  Rayleigh    1,916  1,578  188       88       58
400    16 dB  none        2,000  1,997  2         1        0
400    14 dB  none        2,000  1,866  134       0        0
400    12 dB  none        2,000  855    1,139     3        3
400    10 dB  none        2,000  71     1,814     8        107
400    10 dB  K = 3 dB    1,525  377    807       120      221
400    10 dB  Rayleigh    1,346  346    553       222      225
32     none   none        2,000  2,000  0         0        0
32     20 dB  none        2,000  2,000  0         0        0
32     20 dB  Rayleigh    927    900    4         23       0
32     10 dB  none        1,996  42     1,833     8        113
=====  =====  ==========  =====  =====  ========  =======  ===========

The other rows lie between those shown. The script fails if a frame without
fading at 20 dB or more is not locked. Fading at 32 LSB takes the S2 under
the arming floor in about half the trials. The keep run turns down about 5% of
the S2 at 10 dB, 15% to 17% at 10 dB with fading and up to 3% at 20 dB with
Rayleigh fading. The guard test drops 0.4% of the frames at 10 dB without
fading, one of 4,000 at 14 and 16 dB, 0.9% (K = 3 dB) to 4.6% (Rayleigh) at
20 dB with fading and 0.8% under Rayleigh fading without noise, where data
symbol 0 or 1 lies in a deep fade. Such a transmission is locked at a later S2, whose frame is
confirmed without the test.

``tests/units/psync/guard_test.py`` measures the guard test of the FFT. Of
2 x 10^7 slots of white complex Gaussian bins, as the FFT gives them for white
noise of any distribution, with the magnitude of the model, 113 passed (once
in 1.8 x 10^5), and none of 8,000 slots of Gaussian (16 and 200 LSB rms) and
uniform (+-20 and +-512 LSB) noise through stage one and the FFT of the model.
A frame of noise needs both of its data symbols 0 and 1 to pass, about once
in 3 x 10^10 for independent symbols. Data symbols 0 and 1 of first frames
(64-QAM, a random offset of up to 0.5 spacing) all passed without noise, at
20 dB and at 10 dB (400, 400 and 392 symbols, with a guard ratio of at most
0.43 at 10 dB against the 0.45 of the test), 72 of 88 passed at 6 dB, and 98%
to 99% at 20 dB and 83% at 10 dB under flat fading.

``tests/units/psync/next_transmission.py`` runs the model chain on one frame
at 400 LSB with its closing S1 and S2, a gap of zeros and a second
transmission of two frames with its closing S1 and S2 at 400, 200, 100, 50 or
32 LSB, 13 data symbols a frame, each transmission through its own AWGN and
at its own offset: +0.01 and +0.01, +0.45 and -0.45, -0.4 and +0.4, -0.3 and
+0.3, +0.1 and -0.2, and +0.485 and -0.485 spacing (steps of 0 to 0.97).
Over gaps of 0 to 300 samples in steps of 5, without noise and at 20 dB, in
QPSK, 16-QAM and 64-QAM (10,980 runs, 65,880 codewords) it delivered 65,798
codewords as sent and 79 other packets, so it fails. At steps up to 0.9 one
run lost codewords: the first frame of a 16-QAM transmission at -0.4 spacing
and 20 dB (gap 250, 200 LSB), which the bit-accurate chain does not decode
while the floating-point receiver does, although every S2 of the run was
taken in place. At the step of 0.97 the S2 of the second transmission fell on
the old frame's symbol grid at gaps of 0, 5 and 70 to 80 samples, was taken
for a burst, and the first frame of that transmission was lost with a packet
of ``tuser`` set, in 39 of the 1,830 runs of that step.

``tests/units/psync/noise_lock.py`` runs the model itself on an enabled
channel (16-QAM, 7 data symbols) with 1.1 x 10^8 samples of Gaussian noise
(11 levels from 16 LSB rms, the arming floor, to 1,448 LSB rms, full scale)
and as many of uniform noise (10 levels from +-12 to +-2,047 LSB). No lock
and no provisional frame came, and no data symbol was handed to the tracker.
The script fails when a data symbol is handed over, and with the keep run
taken away and the guard test forced to pass it failed at four levels, each
with a frame of 7 data symbols.

A DC offset is a 32-periodic signal to the detector. Noise with a DC offset
of about its own rms or more arms it and can give a solid fall, whose frame
raises the lock and is dropped 220 samples later, since DC is a guard bin.

Quiet symbols after S2
~~~~~~~~~~~~~~~~~~~~~~

A transmission ends with the S1 and S2 of a frame without data, after which
the channel carries zeros or noise, at worst the noise that the transmission
itself had. The power of data symbols 0 and 1 is therefore checked against
that of the S2, and a channel whose two symbols are both quiet loses its lock
before the frame gives a data symbol to the tracker.

=================  ======  =========================================================
name               value   use
=================  ======  =========================================================
``reference``      3/8     of the arming mean, 4.3 dB under it
``QUIET_FIRST``    40      first position of symbols 0 and 1 that is counted
``QUIET_BOUND``    16      least count of loud samples that keeps a symbol loud
=================  ======  =========================================================

At every accepted fall of an enabled channel, first lock and confirmation
alike, ``reference`` (23 bits) is set to ``(arming >> 2) + (arming >> 3)``,
and ``loud_count`` (5 bits, saturating at 16) and ``faint`` are cleared. All
three are held in the frame bank of the channel. Every sample compares its
``R`` with the reference of its channel in ``PH_ABS``. From position 40 to 74
of data symbols 0 and 1, which is 35 samples each, ``loud_count`` counts the
samples whose ``R`` reaches the reference. At position 74 of symbol 0,
``faint`` records whether fewer than 16 were loud, and the count restarts. At
position 74 of symbol 1 a channel with ``faint`` set and fewer than 16 loud
samples loses its lock, as at a miss. Its last descriptors are those of
symbols 0 and 1, which describe the preceding S1 and S2 (``eq_valid`` low),
so the frame gives no tracker job with data and no packet.

A transmission that begins within about 134 samples of the closing S2 fills
the counted samples of symbol 0 or 1 with its S1, and the lock is kept. Its
first S2 is then taken as a new frame (see above), wherever it comes.

The count starts at position 40 because ``R`` contains the sample 32 back.
Up to about position 30 that sample lies in S2, so ``R`` stays near half the
power of S2 on any input, and the leak takes about eight more samples to
follow the input.

The arming mean measures S2 over the same 16 samples whatever follows it. A
data symbol carries about 2.8 times the power of S2 (``R`` near ``A^2 / 4``
against an arming mean near ``0.088 A^2``), 8.8 dB above the reference.
Noise 10 dB under the signal has a mean ``R`` near ``0.025 A^2`` against an
arming mean near ``0.14 A^2`` at that SNR, 3.2 dB under the reference. The
count over 35 samples takes the fluctuation of ``R`` out of the decision, and
asking both symbols to be quiet keeps a real frame whose symbol 0 alone
fades.

``tests/units/psync/quiet_symbol.py`` runs the model on frames of S1, S2 and
two data symbols of random bits, back to back at an rms of 400 LSB with a
random offset of up to 0.3 subcarrier (2,000 S2 a row, seed 2025), with AWGN
and with the flat fading of ``model/channel.py`` at a doppler of 0.08
spacing, K = 3 dB and Rayleigh. It also runs a frame and its closing S1 and S2
followed by four quiet symbols (500 a row), where AWGN is the noise of the
whole transmission going on after it. An S2 is taken when the detector
accepts it. Each entry of the first table gives the S2 taken and those whose
lock the rule dropped:

=======  =================  =============  =============  =============
noise    fading             QPSK           16-QAM         64-QAM
=======  =================  =============  =============  =============
none     none               2,000 / 0      2,000 / 0      2,000 / 0
none     Rician, K = 3 dB   1,998 / 5      1,996 / 4      1,998 / 4
none     Rayleigh           1,970 / 4      1,977 / 7      1,967 / 5
30 dB    none               2,000 / 0      2,000 / 0      2,000 / 0
30 dB    Rician, K = 3 dB   1,994 / 5      1,991 / 1      1,995 / 4
30 dB    Rayleigh           1,972 / 6      1,977 / 6      1,966 / 6
20 dB    none               2,000 / 0      2,000 / 0      2,000 / 0
20 dB    Rician, K = 3 dB   1,956 / 4      1,943 / 3      1,937 / 1
20 dB    Rayleigh           1,892 / 5      1,878 / 11     1,870 / 5
10 dB    none               1,936 / 0      1,933 / 1      1,911 / 1
10 dB    Rician, K = 3 dB   1,383 / 14     1,392 / 9      1,385 / 14
10 dB    Rayleigh           1,181 / 103    1,210 / 91     1,152 / 92
=======  =================  =============  =============  =============

==========================  ========================  =====  =========
after the closing S2        level under the signal    taken  dropped
==========================  ========================  =====  =========
zeros                                                 500    500
uniform +-2 LSB             46.0 dB                   500    500
uniform +-5 LSB             39.0 dB                   500    500
uniform +-10 LSB            33.4 dB                   500    500
uniform +-20 LSB            27.6 dB                   500    500
uniform +-40 LSB            21.7 dB                   500    500
uniform +-60 LSB            18.2 dB                   500    500
uniform +-80 LSB            15.7 dB                   500    500
AWGN                        20 dB                     500    500
AWGN                        17 dB                     500    500
AWGN                        15 dB                     500    500
AWGN                        12 dB                     500    500
AWGN                        10 dB                     470    470
AWGN                        8 dB                      329    327
AWGN                        6 dB                      83     82
==========================  ========================  =====  =========

Uniform noise of +-k LSB has an rms of ``sqrt(2 k (k + 1) / 3)``, and its
level is given against the rms of 400 LSB of the data symbols.

A lock counts as dropped here when the quiet-symbol rule drops it, or the
guard test drops the frame of an S2 that was a new lock. Without fading and
from 20 dB no real S2 taken lost its lock (18,000 S2), nor any of 2,000 taken
at a data-symbol rms of 40 LSB (QPSK, no noise), and at 10 dB 2 of 5,780
did. Under fading the rules drop a real frame whose channel fades by about 9
dB between the S2 and the second halves of symbols 0 and 1: 31 of 17,808 S2
taken (0.17%) with Rician fading at 20 dB or more, 55 of 17,469 (0.31%) with
Rayleigh fading, and 323 of 7,703 at 10 dB. Frames whose S2 is not found at
all are about as many with Rician fading (0.13% without noise) and more with
Rayleigh fading (1.4% without noise, 40% at 10 dB).

Zeros, uniform noise up to +-80 LSB (15.7 dB under the signal) and AWGN 10 dB
or more under it dropped the lock after every closing S2 taken. AWGN 8 dB
under the signal kept 2 of 329 locks, and 6 dB kept 1 of 83. A lock that is
kept tracks one more frame from that input.

Frame tracking
--------------

======================  =====================================================================
event                   action
======================  =====================================================================
fall while searching    accepted after a keep run of 32: if the channel is enabled, a new
                        frame, with the fall sample in data symbol 0 at the position given
                        above, the configuration taken, ``sym_valid`` and descriptor history
                        cleared; the frame is held, and provisional unless the fall is solid
fall while locked       accepted in the S2 of the frame after position 71, or in the next
                        symbol up to position 31 (``CONFIRM_LAST``); if the channel is
                        enabled, then as above with history kept, not held
fall while locked,      accepted after a keep run of 32 when solid and not a burst (at
outside the window      positions 0 to 8 or 72 to 74 within 7 degrees of 180), at any
                        symbol, as a new frame with history cleared, held
end of stage one of     a held frame whose data symbols 0 and 1 both passed the guard test
symbol 2                is released (a provisional one raises its lock); any other loses
                        its lock
accepted fall, channel  no lock: a searching channel stays searching, a locked one loses
disabled                its lock at the fall; no frequency estimate, configuration kept
no fall by position 31  lock lost, at position 31 of the symbol after the expected S2
quiet data symbols 0    lock lost at position 74 of symbol 1
and 1
gap word                lock lost on every channel, run counters and fill counters cleared
======================  =====================================================================

``cfg_chan_en`` is read only at an accepted fall, with modulation and frame
length, so an enable written during a frame changes nothing until the next
S2: a channel disabled after its S2 tracks the frame to its end and loses its
lock at the fall of the next S2 (or at position 31 after it if none is
found), and a channel enabled during a frame locks at its next S2. The frequency estimate is requested only at an accepted fall of
an enabled channel.

A frame of ``D`` data symbols is tracked as symbols 0 to ``D - 1`` (data),
``D`` (S1) and ``D + 1`` (S2). Other falls outside the acceptance window are
ignored. Every symbol after the lock is transformed, sync symbols included.
An accepted fall times the frame again, so each S2 corrects the timing. The
FFT window of a symbol is positions 8 to 71, which is 3 samples before the
end of the cyclic prefix when the run starts 37 samples into S2. The measured
spread is given below. A frame with ``D`` below 2 is tracked with
``D = 2``, and modulation 3 is taken as QPSK.

Stage one
---------

Positions 40 to 71 of a locked channel carry ``x[m + 32]`` for ``m`` = 0 to
31, and the delay line returns ``x[m]``. Each gives two writes to slot
``slot[c]`` (the channel's symbol count modulo 4):

=============  ================================  ========================================================
address        value                             rounding
=============  ================================  ========================================================
``{c, m}``     ``(x[m] + x[m+32]) / 2``          ``(u + v + 1) >> 1``, each part
``{c, m+32}``  ``(x[m] - x[m+32]) W64^m / 2``    CORDIC rotation by ``-1024 m``, then ``(b + 1) >> 1``
=============  ================================  ========================================================

The sum is written in phase 4 and the difference in phase 7 of later slots,
so a channel's sums and differences each keep their order but may interleave.
Position 71 completes the symbol, and ``sym_done`` follows one cycle after its
last write. ``sym_valid`` has bit 3 set and bits 2, 1, 0 set when at least 1,
2, 3 symbols were transformed before ``s`` since the lock. ``eq_valid``,
``eq_mod`` and ``eq_first`` describe symbol ``s - 2`` and are zero for a
symbol transformed before the lock or for S1 and S2.

Word format and scaling
-----------------------

==================  =========  ==========================================================
signal              format     value (``x`` is the input in LSB, ``theta`` the derotation)
==================  =========  ==========================================================
input ``i``, ``q``  s12        ``x``
derotated ``r``     2 x s16    ``8 x e^(-j theta)``, magnitude at most 23170 (gain +0.03%)
stage one           2 x s16    ``(r[m] +- r[m+32]) / 2``, magnitude at most 23170
correlation ``P``   2 x s25    ``r[n] conj(r[n-32]) / 256``, leaky mean
power ``R``         s25        ``(|r[n]|^2 + |r[n-32]|^2) / 512``, leaky mean
frequency ``freq``  s16        ``32768 F`` (``F`` in subcarrier spacings)
==================  =========  ==========================================================

An input at the 12-bit limit (magnitude up to 2896 on the diagonal) stays
inside every format above, so no stage saturates. The test streams use an rms
of 400 LSB, which leaves about 14 dB for the peaks of S1 and S2.

CORDIC
------

``cordic`` takes an operation in any cycle: ``in_vector`` (0 rotation, 1
vectoring), ``in_x`` and ``in_y`` (s18) and ``in_z`` (16 bits, 2^16 per
turn). The results ``out_x``, ``out_y`` (s18) and ``out_z`` are valid 18
cycles after the issue. Operands are held in the input register between
issues, and each stage is clocked only when an operation passes it.

The inputs are shifted left by three guard bits into 21 bits. A quarter turn
brings the angle (rotation) or the vector (vectoring) within 90 degrees, then
14 micro-rotations follow, one a stage, with arctangents rounded to the
16-bit angle unit (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5,
3, 1). The CORDIC gain is removed with ``2^-1 + 2^-3 - 2^-6 - 2^-9`` (two
stages), which leaves a gain of 1.0003, and the result is rounded back to
the input scale. Rotation of random inputs below 2^14 per part was within 8.3
LSB of exact (the gain error is most of it), and vectoring of inputs below
2^15 per part (magnitude at least 50) within 4.4 angle units.

Clock gates
-----------

Every bank that holds its value in most cycles is clocked through a
``clock_gate`` (see :doc:`../power`). A bank of the sample slot is enabled in
the phase that loads it, and a per-channel bank only by the steps of its own
channel. The CORDIC stages follow ``advance``, the issue flag delayed by one
cycle a stage, so an operation clocks each stage once as it passes. Gates of
banks with an asynchronous reset have ``!rst_n`` in their enable. ``phase``,
the valid flags, ``advance``, ``part_valid``, groups under 8 flops and the
lock, provisional and held flags with the verdict counters (``probe_slot``,
``passed``, 48 flops), which a verdict can change in any cycle, stay on
``clk``. Every gate takes ``scan_en`` as its test enable, which opens it
during scan shift.

========================================  ======================================================  =======
instance                                  enable                                                  flops
========================================  ======================================================  =======
``g_correlation[0..7].u_cg_correlation``  ``update`` for channel c                                8 x 75
``g_frame[0..7].u_cg_frame``              ``decide`` for channel c or a gap word, or reset        8 x 110
``g_frame[0..7].u_cg_snap``               ``decide`` for channel c                                8 x 60
``g_oscillator[0..7].u_cg_freq``          sample of channel c with ``apply_freq``, or reset       8 x 16
``g_oscillator[0..7].u_cg_freq_next``     vectoring result of channel c in ``PH_DONE``, or reset  8 x 19
``g_oscillator[0..7].u_cg_oscillator``    sample of channel c, or reset                           8 x 29
``u_cg_compare``                          ``PH_COMPARE``                                          156
``u_cg_context``                          ``PH_ROTATE``                                           34
``u_cg_decision``                         ``PH_DECIDE``                                           17
``u_cg_descriptor``                       ``PH_DONE``                                             12
``u_cg_fill``                             ``in_valid``, or reset                                  48
``u_cg_handover``                         ``PH_HANDOVER``                                         17
``u_cg_input``                            ``fifo_pop``                                            28
``u_cg_level``                            ``PH_LEVEL``                                            25
``u_cg_magnitude``                        ``PH_ABS``                                              77
``u_cg_past``                             ``PH_PAST``                                             96
``u_cg_prod_energy``                      phases 10 to 13                                         26
``u_cg_prod_im``                          phases 8 and 9                                          25
``u_cg_prod_re``                          phases 6 and 7                                          25
``u_cg_stage_one``                        ``PH_DECIDE`` or ``PH_SECOND``                          43
``u_cg_step``                             ``PH_LEAK``                                             78
``u_cg_twiddle``                          ``PH_TWIDDLE``                                          102
``u_cg_update``                           ``update`` (``PH_UPDATE`` with a valid sample)          74
``u_cg_vec``                              accepted S2 in ``PH_DECIDE``                            66
``u_cordic.g_stage[0..13].u_cg_stage``    ``advance[k+1]``                                        14 x 60
``u_cordic.u_cg_gain``                    ``advance[15]``                                         100
``u_cordic.u_cg_load``                    ``in_valid``, CORDIC issue                              59
``u_cordic.u_cg_out``                     ``advance[16]``                                         52
``u_cordic.u_cg_quarter``                 ``advance[0]``, issue delayed one cycle                 60
``u_multiplier.u_cg_part``                ``in_valid``, phases 4 to 11                            38
``u_multiplier.u_cg_product``             ``part_valid``, phases 5 to 12                          24
========================================  ======================================================  =======

Checks in the RTL
-----------------

Concurrent assertions check that the derotated sample and the rounded
difference fit 16 bits, that no S2 is accepted while a vectoring request is
still waiting, and that no sample takes its new frequency before the
vectoring that produces it has returned.

Verification
------------

``tests/units/psync_fft/run.sh`` builds the unit bench (psync, FFT, the SRAM
wrappers with their behavioural macros and a stand-in tracker) and runs five
streams made by the transmitter and channel of the model. The bench compares
every stage-one write, every descriptor, every lock change, every
transformed slot and the FFT's guard verdict of every job with the model, and
checks that no control output is unknown after reset. With the verdict
inverted in the RTL it failed at the first job of every stream.

=============  ============================================================  =====  =======  ======
stream         content                                                       words  symbols  result
=============  ============================================================  =====  =======  ======
``full``       channel 3 alone in every slot, 20 dB, CFO +0.3, three         1600   18       match
               frames of 4
``shared``     eight channels with 0 to 19 idle cycles between words,        7680   51       match
               20 dB, CFO -0.3 to +0.3, channel 6 disabled, a gap word
``aligned``    eight symbol-aligned channels at 20 dB, frames of 2           6640   64       match
``low``        channel 5 alone at 10 dB, 64-QAM, every S2 timed by the       1345   15       match
               fall
``staggered``  odd channels half a symbol (37 samples) behind even ones,     6640   64       match
               so that stage-one writes meet transform results on port 0
               of the same SRAM; 500 such cycles, longest job 377 cycles
=============  ============================================================  =====  =======  ======

The bench prints ``FIGURE port0_collisions``, the cycles in which a stage-one
write took port 0 of the slot being transformed while a transform result
waited; ``staggered`` fails if there are none (``full`` and ``low`` have none).

The runs pass in Verilator, and the first four also in the four-state
simulator (``staggered`` was run in Verilator only). The
``aligned`` stream found the two vectorings in flight, which the first
version did not allow, when the assertion on waiting requests stopped the run.

``tests/units/psync`` runs ``psync`` alone on 29,908 sample words written by
``stimulus.py`` into ``tests/cases/psync_unit`` from the model. The first
6,108 are random and full-scale words, small words whose leak rounds a
negative sum, a gap word, two frame streams that lock and move the frequency,
and idle slots between words. The other 23,800 start with a gap word and give
eight channels, in turn, frames of three data symbols that show the rules of
the detector and the frame tracker:

=======  ===========================================================================  ============
channel  stream                                                                       rule
=======  ===========================================================================  ============
0        150 zero samples, two frames and the closing S1 and S2, then zeros; data     minimum power,
         symbol 1 of the first frame is a burst on four odd subcarriers, which holds  phase
         keep for the whole symbol and must not restart the frame
2        the same with uniform noise of +-3 LSB for the zeros                         minimum power
3        a random data symbol, then two frames whose first data symbol makes the      window,
         fall come 16 samples into it: locked and confirmed, both timed by the rise;  guard test
         later a lone S1 and S2 at 10 dB followed by noise as loud as the signal:
         a provisional frame, dropped at position 71 of symbol 2
5        three frames at an rms of 80 LSB and 20 dB, which lock; later a lone clean   minimum power,
         S1 and S2 followed by loud noise: a solid lock, dropped in the same way      guard test
6        three frames, disabled 100 samples after the first S2 and enabled 100        enable
         after the second: the first frame is tracked, the lock is lost at the
         second S2 and taken again at the third
7        three frames, disabled to 100 samples after the first S2: locked at the      enable
         second
1        two frames through AWGN 12 dB under the signal, which goes on, and 28        quiet symbols,
         samples after the closing S1 and S2 a transmission of one frame: the first   provisional
         S2 is not solid, so the first frame is provisional and released by the       frame, solid
         guard test; the first S2 of the second transmission is not solid either
         and is turned down, so the old frame misses its next S2 and the closing S2
         of the second transmission locks again; the lock is lost at position 74 of
         the second symbol after it
4        150 zero samples, two frames at an rms of 32 LSB, the least at which         minimum power,
         every frame is delivered, and the closing S1 and S2, then 28 zero samples    new
         and a transmission of one frame 0.97 spacing higher: every frame is kept     transmission
         and the second transmission is locked at its first S2
=======  ===========================================================================  ============

Channels 6 and 7 also lead with 150 zero samples (7 disabled). Every channel ends in zeros or noise long
enough for the lock to be lost after the closing sync symbols. The case holds
the enable of every word, which the bench shows on ``cfg_chan_en`` while the
word is decided, and the FFT's verdict on every slot that the model completes,
which the bench gives on the ``band_*`` inputs four words later. At every update the bench compares ``corr_re``, ``corr_im``
and ``power`` of the updated channel exactly with ``model/psync.py`` and
checks that the other seven channels keep theirs; after every decision it
compares the lock of all eight channels and the position, symbol, frame
length and modulation of the decided channel. ``make -C tests/units/psync``
checks that the committed case is what the model writes today and runs the
bench in the simulator and in Verilator. ``make -C tests/units/psync
mutant-2`` shows it failing on bit 0 of channel 4's ``corr_im`` stuck at 0,
on channel 4 alone. ``make -C tests/units/psync rules-before`` runs it in
Verilator on the RTL with each rule undone
(``tests/cases/psync_rules/before_*.patch``), and checks
that it fails on the channels of the rule and first on one of them:

=====================  ===================================  ================================================
patch                  RTL                                  first failure; channels that fail
=====================  ===================================  ================================================
``min_power``          a fall accepted whatever its         word 6,765, channel 2 locked in noise; 0, 2, 3,
                       arming mean                          4, 6
``arming_power``       ``high`` needs ``R >= 128``          word 8,515, channel 4 not locked at its first
                                                            S2; 4
``fall_window``        ``FALL_LAST = 12``                   word 8,038, channel 3 timed by the fall; 1, 3
``enable``             lock dropped on every sample of a    word 9,311, channel 6 unlocked in its frame; 6
                       disabled channel
``quiet_symbol``       no loss of lock after quiet          word 15,102, channel 3 locked in the zeros
                       symbols                              after its closing S2; every channel
``quiet_reference``    data symbol 0 alone against the      word 14,502, channel 3 unlocked one symbol
                       power of the fall over 16            early; every channel
``new_transmission``   no fall outside the window taken     word 15,939, channel 4 keeps the old frame at
                       by a locked channel                  the first S2 after its gap; 4
``plateau``            no keep run asked for                word 1,050, channel 2 locked in the random
                                                            words; 0, 1, 2
``solid``              any plateau fall outside the window  word 14,738, channel 1 takes the first S2 of
                       taken by a locked channel            its second transmission; 1
``provisional``        the lock raised at every new S2      word 7,314, channel 1 locked at a first S2
                                                            that is not solid; 1, 3
``verify``             a held frame released whatever the   word 20,870, channel 3 keeps the frame of its
                       verdicts                             lone S2; 3, 5
``held``               a frame of a solid S2 not held       word 24,481, channel 5 keeps the frame of its
                                                            lone S2; 5
``opposed``            any phase taken by a locked channel  word 9,724, channel 0 restarted by the burst;
                                                            0
=====================  ===================================  ================================================

``tests/units/psync_fft/detector.py`` runs the model alone on 30
single-channel streams for each modulation and noise level (random CFO within
+-0.3 spacing, frames of 2 to 8 data symbols, three frames and the closing
sync symbols, AWGN, rms 150 LSB). It fails on a missed or false S2, a late
window or a CFO error above 0.05 spacing at 20 dB. It failed as intended with
the window moved to positions 11 to 74.

=======  =====  ======  ======  =====  =======  =========================  =================
data     SNR    S2      missed  false  by rise  window start: count        CFO error rms/max
=======  =====  ======  ======  =====  =======  =========================  =================
QPSK     20 dB  120     0       0      65       6: 1, 7: 55, 8: 49, 9: 15  0.0070 / 0.0159
QPSK     15 dB  120     0       0      51       6: 1, 7: 65, 8: 32, 9: 22  0.0129 / 0.0301
QPSK     10 dB  120     2       0      17       4 to 9: 114, 10 to 12: 4   0.0247 / 0.0554
64-QAM   20 dB  120     0       0      83       6: 1, 7: 37, 8: 48, 9: 34  0.0068 / 0.0159
64-QAM   15 dB  120     0       0      70       6: 1, 7: 46, 8: 32, 9: 41  0.0129 / 0.0301
64-QAM   10 dB  120     2       0      18       4 to 9: 108, 10 to 12: 10  0.0247 / 0.0556
=======  =====  ======  ======  =====  =======  =========================  =================

The window start is the sample of the symbol at which the FFT window begins,
and the body proper begins at 11. Channel delay spread, fading and sample
clock offset were not part of these runs.

The chain of unit models in ``model/receiver.py``, run with ``model/fft.py``
for stages 2 to 6, decodes all 123 packets of the nine cases in
``tests/cases/``, which include fading and CFO up to 0.75 spacing.

Limits
------

- A trial synthesis of an earlier version of the unit alone, with about 245
  bits of state per channel, gave 16,600 cells (4,000 registers) at the slow
  corner, of which the CORDIC is 4,900, and met 12 ns by the estimate of the
  tool. Most of the rest is the state of eight channels with its read
  multiplexers, now about 279 bits each. The unit was not synthesized alone
  again.
- The window starts 2 to 4 samples early in the usual case and up to 5 early
  at 15 and 20 dB. At 10 dB the frame is mostly timed by the fall, and a
  window can start up to one sample late.
- A channel that carries a steady 32-periodic signal stays armed, and its
  frequency sum wraps. No such signal is expected on the air.
- After the sync symbols that end a transmission, a channel loses its lock at
  position 74 of the second symbol after the closing S2 when the input there
  is quiet. With the closing S2 timed by the rise, that is the 150th sample
  after the closing S2 (the 151st when the run starts 38 samples into S2).
  Noise less than 10 dB under the signal can keep the lock. The channel then
  tracks one more frame of its length ``D`` and loses the lock at position 31
  of the symbol after that frame's expected S2, on the ``75 (D + 2) + 32``-th
  sample after the closing S2.
- A real frame whose channel fades by about 9 dB between its S2 and the two
  symbols after it loses its lock (0.17% and 0.31% of the S2 taken under
  flat fading at a doppler of 0.08 spacing, K = 3 dB and Rayleigh, with the
  frames that the guard test drops after it).
- A frame on white noise needs a fall with the keep run (about once in 3 x
  10^9 samples) and two passes of the guard test (each about once in
  1.8 x 10^5 symbols of white noise). Noise whose guard subcarriers are much
  weaker than its used ones, such as a band-limited channelizer output, and a
  tone on a used subcarrier can pass the test, and give frames and packets.
  Noise with a DC offset of about its rms or more gives solid falls that raise
  the lock for 220 samples, and no packet.
- The keep run turns down about 5% of the first S2 of a transmission at 10 dB
  and 15% to 17% at 10 dB with fading, and the guard test drops 0.4% of first
  frames at 10 dB and 0.5% to 1.8% at 20 dB under flat fading, where data
  symbol 0 or 1 lies in a deep fade. Such a transmission is locked at a later
  S2. A provisional first frame raises the lock 220 samples after its S2.
- A locked channel takes a new transmission only at a solid S2 (about half of
  them at 12 dB and few at 10 dB without fading), and not at one about 0.96
  spacing or more from its frequency that falls at positions 0 to 8 or 72 to
  74 of its symbol grid, which it takes for a burst. If the S1 of such a
  transmission keeps the old lock through the quiet-symbol rule, the old
  frame is tracked to its missed S2, gives one packet with ``tuser`` set, and
  the first frame of the new transmission is lost.
- At low SNR the fall of a frame's own S2 can come at positions 69 to 71 of
  the S2 by the frame's count, before the window. A solid one is taken as a
  new frame, the S2 completes no symbol, and the descriptor of the last data
  symbol is not sent, so the codeword that ends there is lost. One that is not
  solid is ignored, and the frame is confirmed by a later fall in the window or
  loses its lock at position 31 of the next symbol.
- A steady tone on an even subcarrier, about as strong as the data, gives solid
  falls at the channel's phase and can restart a tracked frame.
- No S2 under a data-symbol rms of about 27 LSB is taken. The floor applies
  to the arming samples, so a weak S2 is timed as a strong one.
- A searching channel holds the frequency of its last lock (0 after a reset)
  until four samples after the fall, so a late fall leaves more of the first
  data symbol's window derotated with it.
