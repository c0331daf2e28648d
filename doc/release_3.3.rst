Release 3.3
===========

Release 3.3 of Bearberry-FLRX repairs two faults of the preamble
synchronizer seen at the ports of ``flrx`` and lays the block out again. Run
r34 built commit bde5c36 from an empty build folder with ``make signoff
SIGNOFF_FLAGS=--record`` (``runs/r34_release_3_3.rst``).

=========================  ========================================
configuration              r35
=========================  ========================================
``flrx`` (83.3 MHz)        SIGNOFF PASS, 29 checks passed
``flrx_100mhz`` (100 MHz)  SIGNOFF PASS, 29 checks passed
own checks                 all passed
=========================  ========================================

``make signoff`` exited 0, so the release is signed off by the project's own
rule as well. On the same build the release bars passed for ``flrx`` (run
r36, 30 checks with the record check) and ``flrx_100mhz`` (run r37,
SIGNOFF PASS, 30 checks).

What changed
------------

* The S2 detector's power floor applies to the mean power of the 16 samples
  that arm it (64, a data-symbol rms of about 27 LSB without noise) instead
  of to every high sample (128). The high run of a weak S2 is no longer cut
  by dips of its plateau, so the frame is timed as that of a strong one.
  Every frame is delivered from a data-symbol rms of 32 LSB, without noise
  and with noise 20 dB or more under the signal.
* After every accepted S2 the psync compares data symbols 0 and 1 with 3/8
  of the S2's arming mean, and drops the lock at the end of symbol 1 when
  fewer than 16 of positions 40 to 74 of each reach it. After the S1 and S2
  that close a transmission, silence and noise 10 dB or more under the
  signal, the transmission's own noise included, drop the lock at the 150th
  sample and give no packet.
* A channel whose symbol 0 after an S2 was quiet takes the next S2 as a new
  lock wherever it comes, when its arming mean reaches that reference, so a
  transmission that begins about 65 samples or more after the previous one's
  closing S2 is delivered whole.
* The root of each planned reset tree is placed among its trunk buffers.
* The testbench has five new runs, ``tail_awgn15``, ``tail_awgn10``,
  ``weak40``, ``weak36_qam64`` and ``weak36_qam16``, each of which failed on
  release 3.2.

A fresh review read the first repair before the release run. It found a new
transmission that began shortly after a closing S2 losing its first frame,
which led to the new lock after a quiet symbol 0 (see :doc:`design_review`).

``runs/signoff.csv`` holds the figures of the last sign-off runs made with
``--record``: those of ``flrx`` and ``flrx_100mhz`` from r35 (release 3.3),
and those of ``flrx_eco1`` (release 1.3) from r13, a configuration that the
head no longer has. Sign-off's record check compares every later run of
``flrx`` and ``flrx_100mhz`` with them.
