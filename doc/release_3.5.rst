Release 3.5
===========

Release 3.5 of Bearberry-FLRX mends three faults of the preamble synchronizer
seen at the ports of ``flrx`` and lays the block out again. Run r44 built
commit 3066e17 from an empty build folder with ``make signoff
SIGNOFF_FLAGS=--record`` (``runs/r44_release_3_5.rst``).

=========================  ========================================
configuration              r44
=========================  ========================================
``flrx`` (83.3 MHz)        SIGNOFF PASS, 29 checks passed
``flrx_100mhz`` (100 MHz)  SIGNOFF PASS, 29 checks passed
own checks                 all passed
=========================  ========================================

``make signoff`` exited 0 after 4,252 s, so the release is signed off by the
project's own rule as well. On the same build the release bar of ``flrx``
passed (run r45, SIGNOFF PASS, 30 checks with the record check, 19 of 19
figures), and so did that of ``flrx_100mhz`` (run r46, SIGNOFF PASS, 30
checks, 19 of 19).

What changed
------------

* The detector counts the samples of its keep run whose ratio reaches 7/8
  (``strong_count``). A fall is solid when 24 of them precede it, as every S2
  without fading does from 20 dB, and as no fall of noise or data did in
  2.5 x 10^10 rendered samples.
* A locked channel takes a fall outside the window of its frame as the S2 of
  a new transmission only when it is solid, so the frame's own data symbols no
  longer restart it. It turns a solid fall down only where a burst on odd
  subcarriers gives it, on the frame's symbol grid within 7 degrees of 180,
  so a new transmission at a step of up to about 0.96 spacing is taken at its
  first S2 after any gap, and a larger step except where its S2 falls on the
  grid. The test of a positive real part is gone.
* The FFT sums the magnitudes of the last stage's outputs over the 14 guard
  bins and the 50 used bins of every job, and gives the psync a verdict
  (``band_*``): pass when the guard sum is under 1/8 of the used sum. A new
  frame is held until data symbols 0 and 1 have both passed, and is dropped
  with its lock otherwise, before data symbol 0 would go to the tracker.
  White noise passes about once in 1.8 x 10^5 symbols. A frame started by an
  S2 that is not solid is provisional and raises ``LOCK`` only when released.
* The testbench has seven new runs, ``own_data_qam16``, ``own_data_qam64``,
  ``noise_lcg_a``, ``noise_lcg_b``, ``noise_lcg_c``, ``noise_lcg_a64`` and
  ``step29_qam64``, each of which failed on release 3.4. The psync unit bench
  has five new before-patches, and the psync and FFT unit bench compares the
  FFT's verdicts.

A fresh review read the repair before the release run. It found a new
transmission about one spacing off turned down as a burst, which led to the
grid rule, solid frames of DC and tones that were not held, which led to
holding every new frame, and noise shaped in the guard band that passes the
guard test, which stays open (see :doc:`design_review`).

The new logic costs about 0.17 points of starting utilization. The FFT's
magnitude is registered before it is summed and the verdict comes from
registers already held, so the scanned netlist stands at 45.97% against the
46.00% that the core is sized for.

``runs/signoff.csv`` holds the figures of the last sign-off runs made with
``--record``: those of ``flrx`` and ``flrx_100mhz`` from r44 (release 3.5),
and those of ``flrx_eco1`` (release 1.3) from r13, a configuration that the
head no longer has. Sign-off's record check compares every later run of
``flrx`` and ``flrx_100mhz`` with them.
