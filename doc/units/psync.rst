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
``cfg_chan_en``        in   8      channel enables, read for every sample of the channel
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
``lock``               out  8      lock of each channel, registered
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
right by the smallest even amount that brings them below 2^15.

Positions count 0 to 74 from the start of a symbol. The fall marks the end
of S2 only roughly, because the first samples of the next symbol can hold the
ratio up for a while. With 64-QAM data at 30 dB it came 0 to 5 samples after
S2, and once 11. The start of the high run depends only on S1, S2, noise and
the channel, and came 37 or 38 samples into S2 in 636 of 638 model runs at 20
and 30 dB. The detector therefore counts the samples since the run began,
and at the fall takes the run start as position 37 of S2 when that places the
fall sample at position 0 to 12 of the next symbol. Otherwise (a dip in the
plateau restarted the run) the fall sample is taken as position 1.

Frame tracking
--------------

======================  =====================================================================
event                   action
======================  =====================================================================
fall while searching    lock, with the fall sample in data symbol 0 at the position given
                        above, the configuration taken, ``sym_valid`` and descriptor
                        history cleared
fall while locked       accepted in the S2 of the frame after position 71, or in the next
                        symbol up to position 13, then as above with history kept
no fall by position 13  lock lost, at position 13 of the symbol after the expected S2
channel disabled        lock lost on the channel's next sample
gap word                lock lost on every channel, run counters and fill counters cleared
======================  =====================================================================

A frame of ``D`` data symbols is tracked as symbols 0 to ``D - 1`` (data),
``D`` (S1) and ``D + 1`` (S2). Falls outside the acceptance window are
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
the valid flags, ``advance``, ``part_valid`` and groups under 8 flops stay on
``clk``. Every gate takes ``scan_en`` as its test enable, which opens it
during scan shift.

========================================  ======================================================  =======
instance                                  enable                                                  flops
========================================  ======================================================  =======
``g_correlation[0..7].u_cg_correlation``  ``update`` for channel c                                8 x 75
``g_frame[0..7].u_cg_frame``              ``decide`` for channel c or a gap word, or reset        8 x 46
``g_frame[0..7].u_cg_snap``               ``decide`` for channel c                                8 x 60
``g_oscillator[0..7].u_cg_freq``          sample of channel c with ``apply_freq``, or reset       8 x 16
``g_oscillator[0..7].u_cg_freq_next``     vectoring result of channel c in ``PH_DONE``, or reset  8 x 19
``g_oscillator[0..7].u_cg_oscillator``    sample of channel c, or reset                           8 x 29
``u_cg_compare``                          ``PH_COMPARE``                                          111
``u_cg_context``                          ``PH_ROTATE``                                           34
``u_cg_decision``                         ``PH_DECIDE``                                           17
``u_cg_descriptor``                       ``PH_DONE``                                             12
``u_cg_fill``                             ``in_valid``, or reset                                  48
``u_cg_handover``                         ``PH_HANDOVER``                                         17
``u_cg_input``                            ``fifo_pop``                                            28
``u_cg_level``                            ``PH_LEVEL``                                            25
``u_cg_magnitude``                        ``PH_ABS``                                              76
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
every stage-one write, every descriptor, every lock change and every
transformed slot with the model, and checks that no control output is unknown
after reset.

=============  ============================================================  =====  =======  ======
stream         content                                                       words  symbols  result
=============  ============================================================  =====  =======  ======
``full``       channel 3 alone in every slot, 20 dB, CFO +0.3, three         1600   18       match
               frames of 4
``shared``     eight channels with 0 to 19 idle cycles between words,        7680   51       match
               20 dB, CFO -0.3 to +0.3, channel 6 disabled, a gap word
``aligned``    eight symbol-aligned channels at 20 dB, frames of 2           6640   64       match
``low``        channel 5 alone at 10 dB, 64-QAM, two frames timed by the     1345   15       match
               rise and two by the fall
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

``tests/units/psync`` runs ``psync`` alone on 6,108 sample words written by
``stimulus.py`` into ``tests/cases/psync_unit`` from the model: random and
full-scale words, small words whose leak rounds a negative sum, a gap word,
two frame streams that lock and move the frequency, and idle slots between
words. At every update the bench compares ``corr_re``, ``corr_im`` and
``power`` of the updated channel exactly with ``model/psync.py`` and checks
that the other seven channels keep theirs. ``make -C tests/units/psync``
checks that the committed case is what the model writes today and runs the
bench in the simulator and in Verilator. ``make -C tests/units/psync
mutant-2`` shows it failing on bit 0 of channel 4's ``corr_im`` stuck at 0,
on channel 4 alone.

``tests/units/psync_fft/detector.py`` runs the model alone on 30
single-channel streams for each modulation and noise level (random CFO within
+-0.3 spacing, frames of 2 to 8 data symbols, three frames and the closing
sync symbols, AWGN, rms 150 LSB). It fails on a missed or false S2, a late
window or a CFO error above 0.05 spacing at 20 dB. It failed as intended with
the window moved to positions 11 to 74.

=======  =====  ======  ======  =====  =======  =========================  =================
data     SNR    S2      missed  false  by rise  window start: count        CFO error rms/max
=======  =====  ======  ======  =====  =======  =========================  =================
QPSK     20 dB  120     0       0      115      6: 1, 7: 5, 8: 48, 9: 66   0.0071 / 0.0170
QPSK     15 dB  120     0       0      90       6: 1, 7: 19, 8: 39, 9: 61  0.0128 / 0.0304
QPSK     10 dB  120     1       0      23       4 to 9: 114, 10 to 12: 5   0.0248 / 0.0561
64-QAM   20 dB  120     0       0      102      6: 1, 7: 18, 8: 48, 9: 53  0.0069 / 0.0176
64-QAM   15 dB  120     0       0      89       6: 1, 7: 24, 8: 34, 9: 61  0.0130 / 0.0304
64-QAM   10 dB  120     2       0      21       4 to 9: 106, 10 to 12: 12  0.0248 / 0.0561
=======  =====  ======  ======  =====  =======  =========================  =================

The window start is the sample of the symbol at which the FFT window begins,
and the body proper begins at 11. Channel delay spread, fading and sample
clock offset were not part of these runs.

The chain of unit models in ``model/receiver.py``, run with ``model/fft.py``
for stages 2 to 6, decoded all 68 packets of the cases ``workload``,
``stopreset``, ``aligned``, ``codeword_end``, ``rs_errors`` and ``pair`` in
``tests/cases/``, which include fading and CFO up to 0.04 spacing.

Limits
------

- Trial synthesis of the unit alone at the slow corner gave 16,600 cells
  (4,000 registers), of which the CORDIC is 4,900, and met 12 ns by the
  estimate of the tool. Most of the rest is the state of eight channels (about
  245 bits each) with its read multiplexers.
- The window starts 2 to 3 samples early in the usual case and up to 5 early
  at 15 and 20 dB. At 10 dB the frame is mostly timed by the fall, and a
  window can start up to one sample late.
- A channel that carries a steady 32-periodic signal stays armed, and its
  frequency sum wraps. No such signal is expected on the air.
- After the sync symbols that end a transmission, the lock is lost at
  position 13 of the symbol after the next expected S2.
