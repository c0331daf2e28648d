FFT
===

The FFT (``fft``, instance ``u_fft``) completes the 64-point transform that the
psync starts. For each symbol-done descriptor it runs radix-2
decimation-in-frequency stages 2 to 6 in place on the symbol's slot, one
butterfly every two cycles, reading through port 1 and writing through port 0
of the window SRAMs. It then hands the slot to the tracker and forwards the
tracker's reads until ``trk_done``. It owns the four window SRAM ports, and
the psync's stage-one writes pass through it and take port 0 before its own
writes. Two 17 x 16 multipliers (``fft_multiplier``, three stages each) rotate
the differences. The unit runs on the gated ``core_clk`` with the synchronized
core reset. The bit-accurate model is ``model/fft.py``.

Ports
-----

=====================  ===  =====  ==========================================================
port                   dir  width  use
=====================  ===  =====  ==========================================================
``st1_*``              in          stage-one writes of the psync (see :doc:`psync`)
``sym_*``, ``eq_*``    in          symbol-done descriptor, queued
``win_wr_en``          out  4      port 0 write of ``window_ram0`` to ``window_ram3``
``win_wr_addr``        out  9      {chan, offset}, shared
``win_wr_data``        out  32     {re[15:0], im[15:0]}, shared
``win_rd_en``          out  1      port 1 read of all four SRAMs
``win_rd_addr``        out  9      one address for all four
``win_rd_data0..3``    in   32     capture registers, valid two cycles after ``win_rd_en``
``trk_start``          out  1      pulse when the slot is transformed
``trk_chan``           out  3      channel of the job
``trk_slot``           out  2      slot of symbol ``s``
``trk_valid``          out  4      ``sym_valid`` of the job
``trk_eq_valid``       out  1      descriptor of ``s - 2`` as received
``trk_eq_mod``         out  2
``trk_eq_first``       out  1
``trk_rd_en``          in   1      tracker read, honoured between ``trk_start`` and ``trk_done``
``trk_rd_addr``        in   9      tracker read address
``trk_done``           in   1      the tracker no longer needs the slot of ``s - 3``
``band_done``          out  1      pulse one cycle after ``trk_start``: the guard verdict of the job
``band_chan``          out  3      channel of the job
``band_slot``          out  2      slot of the job
``band_pass``          out  1      the guard bins of the slot are nearly empty
=====================  ===  =====  ==========================================================

The ``trk_*`` descriptor outputs hold their values from ``trk_start`` until
the next job starts.

Jobs
----

Descriptors enter a queue of eight. When the FFT is idle it takes the oldest,
runs the five stages on ``window_ram<slot>`` at addresses ``chan*64`` to
``chan*64 + 63``, waits until its last word is written, and raises
``trk_start`` for one cycle. While the tracker owns the slot,
``win_rd_en`` and ``win_rd_addr`` follow ``trk_rd_en`` and ``trk_rd_addr``
and no other job starts. ``trk_done`` returns the FFT to idle, and the next
job can start in the following cycle.

Butterflies
-----------

Stage ``k`` (2 to 6) has a span ``h = 64 >> k``. Its butterfly ``i`` (0 to 31)
pairs the offsets ``low`` and ``low + h``, where ``low`` is ``i`` with a zero
inserted at bit ``log2(h)``, and uses the twiddle exponent
``e = (i mod h) * 2^(k-1)``. The butterflies run in index order, stage by
stage. For the words ``u`` at ``low`` and ``v`` at ``low + h``:

=================  =======================================================================
result             value
=================  =======================================================================
offset ``low``     ``(u + v + 1) >> 1`` for each part
offset ``low+h``   ``(d_re c + d_im s + 2^14) >> 15`` and ``(d_im c - d_re s + 2^14) >> 15``,
                   with ``d = u - v`` (17 bits)
=================  =======================================================================

with ``c = round(16384 cos(2 pi e / 64))`` and ``s = round(16384 sin(2 pi e /
64))``, so the twiddle is ``W64^e`` in Q14. After stage 6, bin ``b`` is at
offset ``bitrev6(b)``.

Scaling
-------

Every stage, stage one included, halves its results, so the slot holds the
transform of the derotated body divided by 64. The derotated sample is eight
times the input (see :doc:`psync`), so a subcarrier of complex amplitude ``A``
in input LSB gives a bin of ``8 A``. The transmitter's data symbols at an rms
of 400 LSB give bins of about 453 for a unit symbol. A bin can reach at most
``8 x 2896 = 23170``, the magnitude of a full-scale input, so no stage
overflows. A random 16-bit body taken through the stage-one arithmetic and the
model of the five stages came within 2.1 LSB of the exact transform divided by
64, for bins of rms 322.

Pipeline and write queue
------------------------

The low word of a butterfly is read in an even cycle ``t`` and the high word
in ``t + 1``. The sum is ready at ``t + 4`` and the rotated difference at
``t + 9``, so the two never need the write path in the same cycle. Results go
to a write queue of eight words, or straight to port 0 when the queue is empty
and no stage-one write is presented. A stage-one write always takes port 0,
and the queue waits.

A counter reserves two words for every butterfly from its first read until its
results are written, and a butterfly is started only while at most six are
reserved. The queue therefore never overflows, and at most four butterflies
are in flight. A butterfly of stage ``k + 1`` reads results of stage ``k``
butterflies at least 24 positions earlier in the sequence, which have then
been written, so no read can see an old word. Reads and writes of one job
touch only its own channel and slot. The psync's next writes for that channel
go to the slot of ``s - 3``, from 43 samples after ``sym_done``, which is what
the cycle budget below protects.

Guard test
----------

While the last stage runs, the magnitude ``max(|re|,|im|) + (min >> 2) +
(min >> 3)`` of every result it pushes is registered and then added into a
24-bit balance, once for a used bin and eight times negated for a guard bin
(bins 0 and 26 to 38, DC and the 13 subcarriers outside ``+-25``). A bin is
the 6-bit reversal of its offset. The balance is cleared when a job starts.
One cycle after ``trk_start`` the FFT gives ``band_done`` with
``band_pass`` set when the balance is above zero, that is when the guard sum
is under 1/8 of the used sum (a guard mean under 0.45 of the used mean), for
the job's channel and slot, which hold until the next job starts. An OFDM symbol
leaves its guard bins empty but for noise and leakage, and white noise fills
all 64 alike. The psync takes the verdicts on data symbols 0 and 1 of a new
frame (see :doc:`psync`) and ignores the others. The verdict of a job is
given at most 378 cycles after its start, well before the psync needs it at
the end of stage one of symbol 2.

Cycle budget
------------

A job takes 331 cycles from its start to ``trk_start`` when no stage-one
write competes for port 0, and at most 359 cycles in the unit runs with
stage-one traffic from eight channels. Port 0 carries the 320 result words of
the job, and the psync takes at most two of every 16 cycles, so a job cannot
take more than about 320 x 16 / 14 + 11 = 377 cycles. Eight symbol-aligned
channels give the sizing case of 688 cycles per channel-symbol for the FFT and
the tracker together, so the tracker must take at most 688 - 377 = 311
cycles from ``trk_start`` to ``trk_done``.

Clock gates
-----------

The butterfly pipeline is gated stage by stage from the ``age`` shift
register, which carries ``issue_high`` one bit further each cycle, and the two
multipliers are enabled while any of ``age[2]`` to ``age[5]`` is set. Each
word of the descriptor queue and of the write queue has a gate of its own,
enabled by a write at its tail. See :doc:`../power` for the load of each gate.
Every gate takes ``scan_en`` as its test enable, which opens it during scan
shift. The balance (24 flops), the registered magnitude (19 flops),
``band_wait`` and ``diff_final_late`` stay on ``clk``.

==================================  =============================================================  ======
instance                            enable                                                         flops
==================================  =============================================================  ======
``g_queue[0..7].u_cg_queue``        ``sym_done`` with ``queue_tail`` = i                           8 x 13
``g_wq[0..7].u_cg_wq``              queued result (``push``, not ``bypass``) with ``wq_tail`` = i  8 x 38
``u_cg_age1``                       ``issue_high``                                                 17
``u_cg_butterfly``                  ``age[1]``                                                     112
``u_cg_job``                        ``queue_take``                                                 13
``u_cg_low``                        ``age[0]``                                                     32
``u_cg_rot_im``                     ``age[6]``                                                     16
``u_cg_rot_re``                     ``age[5]``                                                     23
``u_multiplier_cos.u_cg_pipeline``  ``age[2]`` to ``age[5]``                                       173
``u_multiplier_sin.u_cg_pipeline``  ``age[2]`` to ``age[5]``                                       173
==================================  =============================================================  ======

Checks in the RTL
-----------------

Concurrent assertions check that the descriptor queue never overflows, that
the write reservation stays within eight words, that the tracker reads only
while it owns the slot and the job pipeline is then empty, that a stage-one
write never hits the slot of the running job, that the rotated
differences fit 16 bits, and that a sum and a rotated difference are never
pushed in the same cycle, which the guard sum relies on, and that no result
of the next job is summed before the verdict is taken.

Verification
------------

The unit bench of :doc:`psync` reads every transformed slot through the
tracker port in offset order and compares all 64 words with the model, and
compares the ``trk_*`` descriptor and the ``band_*`` verdict of every job. Its tracker stand-in holds
each slot for 160 cycles.

===========  =====  =============  ================  ======================  ======
stream       jobs   words checked  longest job       longest from sym_done   result
===========  =====  =============  ================  ======================  ======
``full``     18     1152           331 cycles        332 cycles              match
``shared``   51     3264           355 cycles        356 cycles              match
``aligned``  64     4096           359 cycles        3620 cycles             match
``low``      15     960            331 cycles        332 cycles              match
===========  =====  =============  ================  ======================  ======

Trial synthesis of the unit alone at the slow corner, before the guard test
was added, gave 4,570 cells (991 registers) and met 12 ns by the estimate of
the tool.
