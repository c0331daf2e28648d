Channel tracker, equalizer and demapper
=======================================

The channel tracker (``tracker``, instance ``u_tracker``) estimates the channel
of one channel-symbol from the pilots of the four window slots, equalizes the
data subcarriers of symbol ``s - 2`` and hands them to the demapper
(``eqdemap``, instance ``u_tracker.u_eqdemap``), which turns them into 4-bit
soft values for the deinterleaver. Both run on the gated ``core_clk`` with the
synchronized core reset. The bit-accurate model is ``model/tracker.py``.

=========================  ==============================================================
module                     function
=========================  ==============================================================
``tracker``                job sequencer, window reads, operand selection, accumulators,
                           pilot estimates and the data subcarrier pipeline
``tracker_multiplier``     16 x 16 signed multiplier in two stages, four instances
``tracker_vector``         eight-step vectoring CORDIC for the timing slope
``tracker_phasor``         e^(-j angle) from a 65-entry quarter-wave sine table
``tracker_subcarrier``     position, SRAM offset, left pilot and weight of each data
                           subcarrier
``eqdemap``                normalisation by the pilot energy, max-log LLRs, pair order
=========================  ==============================================================

Ports
-----

==================  ===  =====  =========================================================
port                dir  width  meaning
==================  ===  =====  =========================================================
``clk``             in   1      gated ``core_clk``
``rst_n``           in   1      synchronized core reset, active low
``trk_start``       in   1      pulse: start a job with the fields below
``trk_chan``        in   3      channel
``trk_slot``        in   2      slot of the newest symbol ``s``
``trk_valid``       in   4      bit ``i``: the slot of ``s - 3 + i`` holds a symbol
``trk_eq_valid``    in   1      ``s - 2`` is a data symbol
``trk_eq_mod``      in   2      its modulation (3 is taken as QPSK)
``trk_eq_first``    in   1      it is the first data symbol of its frame
``trk_rd_en``       out  1      read of all four window SRAMs (registered)
``trk_rd_addr``     out  9      read address, ``{chan, bitrev6(bin)}`` (registered)
``win_rd_data0-3``  in   32     ``{re, im}`` from the wrappers' capture registers
``trk_done``        out  1      pulse: the job is finished (registered)
``llr_valid``       out  1      a pair is presented (registered)
``llr_chan``        out  3      its channel
``llr_pair``        out  8      ``{c1[3:0], c0[3:0]}``
``llr_first``       out  1      the first pair of a frame
==================  ===  =====  =========================================================

The data of a read is taken from ``win_rd_data`` two cycles after the cycle in
which ``trk_rd_en`` is high, which is the first cycle after the wrapper's
capture edge. Only ``trk_valid[0]`` is used. The other three bits are set for
every job with ``trk_eq_valid``, because symbols ``s - 2`` to ``s`` have all
been transformed by then.

A job without ``trk_eq_valid`` reads nothing and raises ``trk_done`` on the
next cycle.

Job sequence
------------

A job runs four passes. The passes with reads use periods of three cycles, one
window read a period, and the four multipliers take new operands in every cycle
of a period, so a period holds 12 products. Operations are tagged when their
operands are selected, and the tag reaches the accumulators with the products,
four cycles later.

============  ======  ==================================================================
pass          cycles  work
============  ======  ==================================================================
correlate     31      eight pilot reads, lag-1 and lag-2 correlation, pilot energy of
                      ``s - 2``, spacing-8 and spacing-4 pilot products
vector        20      level, Doppler class, weights, two vectoring runs, timing slope
estimate      37      eight pilot reads, time interpolation, derotation of each pilot
equalize      139     42 data reads, derotation, frequency interpolation,
                      Y conj(H) and \|H\|^2
============  ======  ==================================================================

``trk_done`` is seen 228 cycles after the edge that takes ``trk_start``, and the
last pair leaves the demapper 12 cycles after that. With the FFT's 340 cycles
this gives 568 of the 688 cycles of a channel-symbol, which leaves 120 cycles.
Each pass begins with three cycles that only prefetch, and ends when its last
tag has reached the accumulators.

Estimation
----------

Pilots and correlation
~~~~~~~~~~~~~~~~~~~~~~

The pilots are read in ascending ``k``. ``P_i`` is the pilot of symbol
``s - 3 + i``, taken from slot ``(trk_slot + 1 + i) mod 4``. The correlate pass
sums over the eight pilots:

* ``lag1 = Re(P1 conj(P2) + P2 conj(P3))``
* ``lag2 = Re(P1 conj(P3))``
* ``energy = |P1|^2``
* ``spacing8 = P1(k) conj(P1(k - 8))`` for ``k`` = -16, -8, 16, 24
* ``spacing4 = P1(2) conj(P1(-2))``

All products are exact, and the sums are 34 to 37 bits wide, which holds eight
pilots at full scale.

Doppler class and time weights
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ratio ``lag2 / lag1`` follows ``J0(4 pi fd T) / J0(2 pi fd T)`` for Jakes
fading and does not depend on the noise, which lowers both lags alike. The
class is the first row whose test holds (``2 lag2 >= lag1 - (lag1 >> n)``, with
``lag1 > 0``), else class 3.

=====  ====  ======  =========  ===============  ===============
class  n     ratio   fd T       s-3 valid        s-3 left out
=====  ====  ======  =========  ===============  ===============
0      6     0.984   0.023      96 75 54 31      0 172 86 -2
1      4     0.9375  0.046      94 83 58 21      0 201 85 -30
2      2     0.75    0.093      63 119 89 -15    0 220 71 -35
3      none  none    0.15       44 155 92 -35    0 243 32 -19
=====  ====  ======  =========  ===============  ===============

The ratio and ``fd T`` columns give the upper edge of each class. The weights
are in 1/256 for symbols ``s - 3`` to ``s``. For each class they are the
Wiener solution ``w = (R + sigma^2 I)^-1 r`` for the estimate of symbol
``s - 2``, where ``R(m) = J0(2 pi fd T m)`` at the class's upper ``fd T``
(0.15 for class 3, which is 1.25 kHz at the 120 us symbol) and ``sigma^2`` is
0.01 (20 dB). The solution is scaled to a sum of one so that the estimate is
unbiased, rounded, and the rounding remainder is put on the ``s - 2`` tap.
``derive_time_weights()`` in the model recomputes the table, and
``python3 model/tracker.py`` fails when it differs from the constants. The second set is used when
``trk_valid[0]`` is clear, and also for the first data symbol of a frame,
because its ``s - 3`` slot holds S2, which the psync transformed before it
restarted its timing at the frame start. With the second set the pilots of
``s - 3`` enter the multipliers as zero, because that slot may not have been
written since the lock, and an unknown value times a zero weight would still
be unknown in simulation.

Timing slope
~~~~~~~~~~~~

A window that starts ``d`` samples early turns subcarrier ``k`` by
``-2 pi k d / 64``. The angle of ``spacing8`` is eight times the step between
subcarriers and is unique for ``|d| < 4``. The angle of ``spacing4`` is four
times the step and decides between the two turns that the spacing-8 angle
allows, which extends the range to ``|d| < 5``. The decision is made only when
the spacing-8 angle is more than a quarter turn from zero (``|d| > 2``), so
that a faded symbol near the usual window position keeps its slope.

Both sums are shifted right by ``level - 14`` (``level`` is the position of the
leading one of ``energy``), which keeps them within 16 bits because neither
exceeds ``energy``. The vectoring CORDIC folds the left half-plane and runs
eight steps, giving angles in 1/4096 turn. The slope is the spacing-8 angle,
with 4096 added when the other turn is chosen, divided by 128 with rounding,
so it is in 1/256 turn per subcarrier (-32 to 32, four units a sample).

Pilot estimates
~~~~~~~~~~~~~~~

Each pilot is estimated at ``s - 2`` as ``H = round(sum w_i P_i / 512)``,
which is half the pilot scale and fits 16 bits because the weights' absolute
sum stays below two. It is then derotated to ``G = round(H v / 4096)`` with
``v = e^(-j angle)`` and ``angle = slope (k + 25) mod 256``. ``G`` is a quarter
of the pilot scale, so neighbouring pilots differ by less than 2^15. The
phasor table holds ``round(2047 sin(2 pi i / 256))`` for ``i`` = 0 to 64.

Equalization
~~~~~~~~~~~~

For each of the 42 data subcarriers, in ascending ``k``:

* ``Y' = round(Y v / 4096)``, the received value derotated by the same phasor
* ``G_k = G_left + round(a (G_right - G_left) / 64)``, where ``a`` is the
  distance from the left pilot in 1/64 of the pilot spacing (8, 6 or 4
  subcarriers), and ``k`` = -25 and 25 take the pilots -24 and 24
* ``Z = Y' conj(G_k)`` and ``E = |G_k|^2``

``Z`` is about ``2 E X`` for the sent point ``X``. The rotation by ``v`` leaves
a common phase on ``Y'`` and ``G_k`` that cancels in ``Z``. ``Z`` fits 30 bits
and ``E`` 28 bits for any 16-bit input.

Demapping
---------

The demapper scales ``Z`` and ``E`` by the pilot energy of ``s - 2``. With
``level`` and the bit below it (``mantissa``), each value becomes
``round(x c / 2^shift)`` with ``c = 3`` when ``mantissa`` is set and 4
otherwise, and ``shift = max(level - g, 0)``, saturated to 14 bits. The
constant ``g`` is 9, 10 and 11 for QPSK, 16-QAM and 64-QAM. The normalised
values carry three fractional bits. One shifter serves the real part, the
imaginary part and ``E`` in three consecutive cycles.

With ``z`` the normalised real or imaginary part and ``e`` the normalised
energy, the soft values (positive favours 0) are:

==========  ==========================  ==============================================
modulation  boundary ``t``              per axis, first bit first
==========  ==========================  ==============================================
QPSK        none                        ``z``
16-QAM      ``e + e/4 + e/64``          ``z``, ``|z| - t``
64-QAM      ``e + e/4 - e/64``          ``z``, ``|z| - t``, ``||z| - t| - t/2``
==========  ==========================  ==============================================

The boundaries approximate ``4/sqrt(10) e`` and ``8/sqrt(42) e``. Each value
is rounded to ``(x + 4) >> 3`` and limited to -7 to +7. The in-phase bits come
before the quadrature bits, and the pairs leave on consecutive cycles, one
pair a subcarrier for QPSK, two for 16-QAM and three for 64-QAM. ``llr_first``
marks the first pair of a job with ``trk_eq_first``.

For an average channel a QPSK value is about 2.8 to 4.2, and one level step of
16-QAM or 64-QAM about 5 to 7.5 before rounding. The spread comes from the
mantissa, which leaves a factor of 1.5.

Scale and overflow
------------------

Every intermediate value is sized for 16-bit bins at full scale, so no value
wraps. Saturation happens only in the demapper, at 2^13 in units of 1/8, far
beyond the ±7 of the output. The result does not depend on the input scale as
long as ``level`` is at least ``g`` (a pilot amplitude of 16 LSB for
64-QAM). Below that the shift stays at zero and the soft values shrink. The
estimate ``G`` has two bits less resolution than the input, which at an input
amplitude of 100 LSB still leaves about 35 dB of quantization signal-to-noise.

Clock gates
-----------

The operand registers and the four multipliers share ``pipeline_load``, which
is high while an operation is issued or still in the tags. Each result bank is
enabled by the operation in ``tag_pair`` that writes it, and the accumulators
also by ``accumulator_clear``. The equalizer and demapper stages are enabled
by their bit of ``stage``. See :doc:`../power` for the load of each gate.
``u_eqdemap.u_cg_job`` clocks flops with an asynchronous reset but has no
reset term in its enable. Every gate takes ``scan_en`` as its test enable,
which opens it during scan shift.

=================================================  ======================================================  ======
instance                                           enable                                                  flops
=================================================  ======================================================  ======
``g_channel[0..7].u_cg_channel``                   ``OP_ROTATE_PILOT`` for pilot i                         8 x 32
``g_multiplier[0..3].u_multiplier.u_cg_pipeline``  ``pipeline_load``                                       4 x 81
``u_cg_angle``                                     ``phasor_load`` (``ESTIMATE`` or ``EQUALIZE``)          8
``u_cg_angle8``                                    ``VECTOR``, period 10                                   12
``u_cg_difference``                                ``EQUALIZE``, step 2                                    32
``u_cg_eqd``                                       ``OP_PRODUCT``                                          88
``u_cg_gain``                                      ``OP_INTERPOLATE`` with ``interpolate``                 32
``u_cg_gain_energy``                               ``OP_INTERPOLATE`` with ``energy``                      28
``u_cg_held_gain``                                 ``OP_INTERPOLATE``                                      32
``u_cg_lag1``                                      ``accumulator_clear`` or ``OP_LAG1``                    37
``u_cg_lag2``                                      ``accumulator_clear`` or ``OP_LAG2``                    72
``u_cg_left``                                      ``EQUALIZE``, step 1                                    10
``u_cg_level``                                     ``VECTOR``, period 0                                    9
``u_cg_part``                                      ``OP_TAPS_LOW``                                         54
``u_cg_pilot``                                     ``OP_TAPS_HIGH``                                        32
``u_cg_pipeline``                                  ``pipeline_load`` (an operation issued or in the tags)  224
``u_cg_previous``                                  ``CORRELATE``, step 2                                   32
``u_cg_rotated``                                   ``OP_ROTATE_DATA``                                      32
``u_cg_spacing4``                                  ``accumulator_clear`` or ``OP_SPACING4``                68
``u_cg_spacing8``                                  ``accumulator_clear`` or ``OP_SPACING8``                68
``u_cg_trk_rd_addr``                               step 0                                                  9
``u_cg_weight``                                    ``VECTOR``, period 2                                    40
``u_phasor.u_cg_phasor``                           ``phasor_load``                                         24
``u_vector.u_cg_vector``                           ``start`` or ``busy``                                   48
``u_eqdemap.u_cg_boundary``                        ``stage[4]``                                            80
``u_eqdemap.u_cg_job``                             ``eqd_valid``                                           11
``u_eqdemap.u_cg_llr``                             ``stage[7]``                                            24
``u_eqdemap.u_cg_norm_energy``                     ``norm_load``, element 2 or 3                                14
``u_eqdemap.u_cg_norm_im``                         ``norm_load``, element 1                                14
``u_eqdemap.u_cg_norm_re``                         ``norm_load``, element 0                                14
``u_eqdemap.u_cg_outer``                           ``stage[6]``                                            32
``u_eqdemap.u_cg_ring``                            ``stage[5]``                                            48
``u_eqdemap.u_cg_shifter``                         ``shifter_load``                                        70
=================================================  ======================================================  ======

Verification
------------

``tests/units/tracker`` loads the four window SRAMs behind their wrappers,
runs 18 jobs and compares every pair, with its channel and first flag, against
``model/tracker.py``. The jobs are written by ``stimulus.py`` into
``tests/cases/tracker_unit``. They cover the three modulations and code 3,
every Doppler class, both weight sets, a job without ``trk_eq_valid``, timing
offsets from two late to four early with both outcomes of the turn decision,
a two-path channel, inputs near full scale, tiny inputs, noise alone and an
all-zero window. ``make -C tests/units/tracker`` checks that the committed
case is what the model writes today, then runs the testbench in the simulator
and in Verilator.

===========================================  =============================
check                                        result
===========================================  =============================
pairs equal to the model, 18 jobs            1,596 of 1,596, both simulators
cycles from ``trk_start`` to ``trk_done``    228 (budget 250)
one expected value changed                   fails, 1 mismatch
interpolation rounding constant set to zero  fails, 74 mismatches
===========================================  =============================

``tests/units/tracker_vector`` runs the CORDIC vectoring of the tracker
(``tracker_vector``) on 4,724 vectors written by ``vectors.py`` into
``tests/cases/tracker_vector``: zero, the axes and diagonals, full scale,
negative x, random vectors over the tracker's range and over the whole port,
starts cut short by a new start, back-to-back starts and held results. The
expected angle comes from a model of the unit's 18-bit registers, which the
generator compares with ``vector_angle`` of ``model/tracker.py`` wherever no
register wraps. Inputs above a magnitude of about 79,600 wrap the registers
(66 of the vectors), where the angle differs from the floating model; the
tracker keeps both inputs below 2^15 by its scaling, which this bench does
not check. ``make -C tests/units/tracker_vector mutant-18`` shows the bench
failing with every read of ``y[0]`` inverted.

``python3 model/tracker.py`` runs the model on flat Rayleigh fading (16
paths) or a static channel with a random phase, over 200 symbols. The table
gives the raw bit error rate of the tracker with the window on time and four
samples early, each beside that of a receiver that knows the channel (known).

==========  =====  ===========  =======  =======  =======  =======
modulation  SNR    fading       on time  known    4 early  known
==========  =====  ===========  =======  =======  =======  =======
QPSK        10 dB  static       3.5e-3   8.3e-4   3.8e-3   7.1e-4
QPSK        10 dB  fd T 0.005   1.5e-2   9.2e-3   2.1e-2   1.0e-2
QPSK        10 dB  fd T 0.05    3.9e-2   2.5e-2   4.1e-2   2.5e-2
16-QAM      18 dB  static       2.1e-3   1.8e-4   2.4e-3   1.5e-4
16-QAM      18 dB  fd T 0.005   7.8e-3   4.7e-3   8.0e-3   4.9e-3
16-QAM      18 dB  fd T 0.05    2.3e-2   1.5e-2   2.4e-2   1.5e-2
64-QAM      28 dB  static       4.0e-5   0        4.0e-5   0
64-QAM      28 dB  fd T 0.005   1.3e-3   4.8e-4   1.4e-3   5.4e-4
64-QAM      28 dB  fd T 0.05    8.2e-3   3.9e-3   7.8e-3   4.0e-3
==========  =====  ===========  =======  =======  =======  =======

A timing offset costs nothing within the slope's range. The loss against the
known channel comes from the noise on eight pilots, which the linear
interpolation in frequency does not average. In a deep fade at 10 dB about
4% of the symbols get a wrong slope.

Synthesis of ``tracker`` with ``eqdemap`` at ss, 100 C, 1.60 V with the
12.0 ns clock gives 11,793 cells, 1,983 of them registers, and 118,220 um2,
with the clock met by the layout estimate (0.16 ns to spare). Each multiplier
is 759 cells, the vectoring CORDIC 542 and the demapper 1,582. The estimate
leaves the buffering of wide register enables to the layout. No gate-level
simulation, layout or equivalence check of the unit has been run.
