Release 3.2
===========

Release 3.2 of Bearberry-FLRX repairs five faults seen at the ports of
``flrx`` and lays the block out again, with the recovery and removal report
generated from the handed-over layout. Run r33 built commit 32f1f3f from
an empty build folder with ``make signoff SIGNOFF_FLAGS=--record``
(``runs/r33_release_3_2.rst``).

=========================  ========================================
configuration              r33
=========================  ========================================
``flrx`` (83.3 MHz)        SIGNOFF PASS, 29 checks passed
``flrx_100mhz`` (100 MHz)  SIGNOFF PASS, 29 checks passed
own checks                 all passed but one row of the figures
                           check: ``scan_clk`` 3.467 ns from its
                           port against the 3.4 ns kept (limit 3.5)
=========================  ========================================

Because that own check failed, ``make signoff`` exited 1 and the release is
not signed off by the project's own rule. The miss stands in ``tb/pending``.

What changed
------------

* The S2 detector of the psync takes a sample as high only when its power R
  is 128 or more, so silence and noise of a few LSB no longer arm a channel.
  A channel then does not lock on input weaker than a data-symbol rms of
  about 34 LSB.
* A fall up to 30 samples into the symbol after an S2 is timed from the
  start of the high run, and a locked channel accepts it up to position 31,
  where the window was 12 samples.
* The channel enable is taken with the modulation and frame length at an
  accepted S2. A channel disabled during a frame delivers that frame and
  loses its lock at its next S2.
* After every accepted S2 the psync counts the samples of positions 40 to 74
  of the next symbol whose power reaches 1/16 of the S2's, and drops the
  lock with fewer than 16. After the S1 and S2 that close a transmission,
  silence and noise 22 dB or more under the signal drop the lock at the 75th
  sample, and the frame that the channel would otherwise track gives no
  packet.
* The reads of ``LOCK``, ``EVENTS``, ``IRQ_STATUS`` and the counters are
  masked while the core domain is in reset, also while ``core_clk`` is
  stopped. The reset scan mux of each domain is a cell of its own
  (``reset_mux``), so that the flow always finds the root of the planned core
  reset tree.
* The testbench has nine new runs, one or more for each fault, and each test
  runs in a fork of its own, which cut the sign-off's bench from 599 s to
  about 120 s.
* ``make signoff`` writes ``doc/recovery_removal.rst`` for both grades from
  the routed layout and checks that it names the layout's commit.
* The core clock trunk has 22 taps with spokes of about six stages.
* The interface states the outcomes and boundaries that it left open or
  stated wrongly, and the stream FIFO unit bench expects the window that the
  RTL implements.

A fresh review read the repairs before the release run. It found the
tracker's pilot test, tried first for the closing frame, losing real frames
under fading, and the test was taken out (see :doc:`design_review`).

Results
-------

=========================================  =========================  =========================
figure, run r33                            83.3 MHz (12 ns)           100 MHz (10 ns)
=========================================  =========================  =========================
testbench runs passed                      19 of 19                   19 of 19
gatesim, both netlists                     24 of 24                   24 of 24
line / branch coverage                     99.9% / 99.2%              99.9% / 99.2%
mutants caught, all / control              86.7% / 100%               86.7% / 100%
setup, ``func``, ss                        +2.375                     +0.435
hold, ``shift``, ff                        +0.083                     +0.083
power, typical (estimate)                  79.58 mW                   85.72 mW
core recovery / removal, ss                +7.444 / +0.379            +5.504 / +0.379
=========================================  =========================  =========================

Open items are listed in the README.
