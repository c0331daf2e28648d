Release 3.4
===========

Release 3.4 of Bearberry-FLRX mends two faults of the preamble synchronizer
seen at the ports of ``flrx`` and lays the block out again. Run r40 built
commit 1faf1eb from an empty build folder with ``make signoff
SIGNOFF_FLAGS=--record`` (``runs/r40_release_3_4.rst``).

=========================  ========================================
configuration              r40
=========================  ========================================
``flrx`` (83.3 MHz)        SIGNOFF PASS, 29 checks passed
``flrx_100mhz`` (100 MHz)  SIGNOFF PASS, 29 checks passed
own checks                 all passed
=========================  ========================================

``make signoff`` exited 0 after 5,563 s, so the release is signed off by the
project's own rule as well. On the same build the release bar of ``flrx``
passed (run r41, SIGNOFF PASS, 30 checks with the record check, 19 of 19
figures). The bar of ``flrx_100mhz`` was not run.

What changed
------------

* A fall of the S2 detector starts a frame, as a first lock or as a new lock
  of a locked channel, only when at least 32 samples in a row held the keep
  ratio before it (``steady``). The S2 plateau gives about 40, and a run of
  zero-mean noise that arms the detector almost never does, so an enabled
  channel that receives noise alone gives no packet and no count. The model
  found no lock in 2.2 x 10^8 samples of Gaussian and uniform noise from the
  arming floor to full scale, and a numpy rendering of the detector two such
  falls in 10^10 samples.
* A locked channel takes a fall outside the window of its frame as the S2 of
  a new transmission, at any symbol and level, when it has the same keep run
  and its summed correlation has a positive real part. A transmission within
  half a spacing of the last one that follows a closing S2 after any gap is
  therefore delivered whole, with no other packet. The relock after a quiet
  symbol 0 of release 3.3, with its test against the reference, is gone.
* The feed of ``scan_clk`` starts the ``smp`` feed with the only repeater on
  the port net beside the ``core_clk`` mux, and the ``smp`` and ``rec``
  clock muxes are ``mux2_8``, so the latest ``scan_clk`` register comes
  3.323 ns after the port at ss.
* The testbench has three new runs, ``noise_alone``, ``next98_qam16`` and
  ``next28_qam64``, each of which failed on release 3.3, and the psync unit
  bench has three new before-patches.

A fresh review read the repair before the release run. It found a new
transmission a quarter spacing off the old one losing its first frame, which
led to the wider phase test, and stated the limits that remain (see
:doc:`design_review`).

``runs/signoff.csv`` holds the figures of the last sign-off runs made with
``--record``: those of ``flrx`` and ``flrx_100mhz`` from r40 (release 3.4),
and those of ``flrx_eco1`` (release 1.3) from r13, a configuration that the
head no longer has. Sign-off's record check compares every later run of
``flrx`` and ``flrx_100mhz`` with them.
