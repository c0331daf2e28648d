Runs r38 to r41: release 3.4
============================

Commit 1faf1eb, cloned into an empty folder with an empty build folder and
built by ``make signoff SIGNOFF_FLAGS=--record JOBS=12``, which ran for
5,563 s and exited 0. The command builds the layout at 10 ns and
signs off ``flrx_100mhz`` and then ``flrx`` on it, with ``make checks``, the
recovery and removal page and its commit check, ``make handoff-check`` and
``make equiv-synth`` beside them. Runs r38 and r39 had built commits ffa8132
and 8fba1e3 the same way and were stopped (below).

=======================  ==============================================================
configuration            verdict
=======================  ==============================================================
``flrx`` (83.3 MHz)      SIGNOFF PASS: 29 passed, 5 with nothing to judge
``flrx_100mhz``          SIGNOFF PASS: 29 passed, 5 with nothing to judge
(100 MHz)
own checks               every check passed, the ``scan_clk`` margin included
=======================  ==============================================================

Release 3.4 mends two faults of the preamble synchronizer seen at the ports.
Each has a run of the project's own testbench that failed on the RTL of
release 3.3 (commit db5db8d) and passes on this one.

Faults and their tests
----------------------

==========================  =====================================  ==========================================
fault                       repair                                 test, and how it failed on 3.3
==========================  =====================================  ==========================================
noise alone on an enabled   a fall starts a frame only after 32    ``noise_alone`` (channel 3, 16-QAM, D 7,
channel gives packets       samples in a row that held ``keep``    12,000 samples of uniform +-64 LSB from
                            (``steady``), which the S2 plateau     the 64-bit congruential generator at 87):
                            gives and noise almost never does      a packet with ``tuser`` 1 (sequence byte
                                                                   146), ``DECODED`` 1, ``FAILED`` 1,
                                                                   ``EVENTS`` 0x7
a new transmission soon     a locked channel takes a fall          ``next98_qam16`` (one frame, 98 zeros,
after a closing S2 loses    outside its window as a new frame at   two frames at half the level): packet 1
its first frame and gives   any symbol, with the same keep run     with ``tuser`` 1, ``FAILED`` 1;
a packet never sent         and a positive real part of its        ``next28_qam64`` (two frames, 28 zeros,
                            correlation                            two frames): packet 2 with ``tuser`` 1,
                                                                   ``FAILED`` 1
==========================  =====================================  ==========================================

The runs failed on 3.3 at 12 and at 10 ns alike, in the bench of the
sign-off (``make bench``). Some of the lines they printed::

    noise_alone: unexpected packet on channel 3, sequence byte 146, after 0 of 0 expected
    noise_alone: counter 050 is 1, expected 0
    next98_qam16: packet 1 of channel 3: tuser 1, expected 0
    next28_qam64: packet 2 of channel 0: tuser 1, expected 0

In the model the two noise streams of the fault locked at samples 8,371 and
59,317 with the psync of 3.3 and give no lock now.
``tests/units/psync/noise_lock.py`` failed on the model of 3.3 with 3 x 10^7
samples of each kind (6 locks, each handing a frame of 7 data symbols to the
tracker) and passes on 2.2 x 10^8 samples now, with no lock.
``tests/units/psync/next_transmission.py`` failed on the model of 3.3 at
gaps up to 50 samples at equal levels and up to 110 samples 6 dB weaker, and
passes now at every gap from 0 to 300 samples in steps of 3 and every level from 32 to 400 LSB, without noise and at 20 dB (18,180 codewords, no other packet).

Changes on the way
------------------

The S2 detector alone cannot tell noise from a real S2 at 10 dB. In a numpy
rendering of the detector, the falls of noise had a summed correlation as
coherent as that of a real S2 at 10 dB (0.83 of the power at most, against a
median of 0.80), and a run that arms on noise has been coherent for 20 to 30
samples. What noise does not give is the 43-sample plateau of S2: the keep
run before a noise fall was 32 at most in 10^10 samples, and that of a real
S2 about 40 at high SNR. A power test on data symbols 0 and 1 against the S2
was looked at and left out, because fading at a doppler of 0.08 spacing moved
that ratio below any useful threshold in 5% to 15% of the real S2.

Run r38 built ffa8132, which took a new lock of a locked channel within 45
degrees of zero phase. A fresh review of that RTL (:doc:`../doc/design_review`,
release 3.4) found a second transmission 0.26 spacing or more off the first
losing its first frame, and r38 was stopped in the ``flrx_100mhz`` sign-off.
Commit 8fba1e3 takes a positive real part, 90 degrees either way.

Run r39 built 8fba1e3. Its ``flrx_100mhz`` sign-off had passed every check
up to its mutants when the log was last read, and the folder was emptied for
r40 before its verdict line was read. The figures check of ``make checks``
failed::

    insertion_port         scan_clk  ss          3.766 ns       3.500  FAIL
    insertion_port_kept    scan_clk  ss          3.766 ns       3.400  FAIL

Global placement had put the ``smp`` logic against the west edge, 2.3 mm of
feed from the ``scan_clk`` port, and the ``smp`` registers came 3.645 ns
after the port in ``shift``. The balancing delayed the other feeds to match,
and an antenna buffer and a later delay cell on the ``rec`` feed took the
``rec`` registers to 3.766 ns. Run r39 was stopped. Four trial clock stages
from its placement gave:

==========================================================  ====================
clock stage                                                 ``scan_clk`` at ss
==========================================================  ====================
r39: a ``clkbuf_8`` branch at the port starts every feed    3.766 ns
far feeds on the port net, ``mux2_8`` at the far muxes      3.415 ns
the same with repeaters every 1,000 um                      3.586 ns (clock stage)
near feeds on the first far repeater                        3.392 ns
the port net with the core mux and the ``smp`` repeater     3.323 ns
only, the others on that repeater (1faf1eb)
==========================================================  ====================

Every further load on the port net delayed the ``core_clk`` mux (four loads
cost it 0.066 ns), and a repeater costs more than a millimetre of the trunk
wire. Run r40 rebuilt the last of them from an empty folder and gave the same
3.323 ns.

Release bars
------------

On the build of r40, ``signoff run signoff/flrx.toml --release`` judged the
83.3 MHz grade with the record check against ``runs/signoff.csv`` as r40
wrote it:

=====  =================  ==========================================  =======
run    configuration      verdict                                     seconds
=====  =================  ==========================================  =======
r41    ``flrx``           SIGNOFF PASS, 30 checks, record 19 of 19    2,928
=====  =================  ==========================================  =======

The bar of ``flrx_100mhz`` was not run, for want of time in the session.

Recovery and removal
--------------------

``make signoff`` wrote ``doc/recovery_removal.rst`` from the routed 13_eco
for both grades, and ``make recovery-removal-commit`` passed on it. The core
reset reaches its last pin 3.814 ns after the synchronizer at ss, against
5.261 in r35, with the root placed among its trunks as in release 3.3.

======================  ====================  ====================
figure                  83.3 MHz              100 MHz
======================  ====================  ====================
asynchronous pins       2,101                 2,101
worst recovery, ss/ff   +6.866 / +10.007      +4.926 / +8.067
worst removal, ss/ff    +0.379 / +0.106       +0.379 / +0.106
======================  ====================  ====================

Figures
-------

==================================  ================  ================  ================  ================
figure                              r35, 83.3 MHz     r40, 83.3 MHz     r35, 100 MHz      r40, 100 MHz
==================================  ================  ================  ================  ================
setup, func, ss                     +3.007            +2.847            +1.067            +0.907
hold, func, ff                      +0.095            +0.093            +0.095            +0.093
hold, shift, ff                     +0.082            +0.075            +0.082            +0.075
power, mW (estimate)                79.95             79.86             86.17             86.04
IR drop, % (estimate)               0.206             0.200             0.247             0.240
placed cells                        59,994            60,134            59,994            60,134
registers                           11,466            11,519            11,466            11,519
line / branch coverage, %           99.9 / 99.2       99.9 / 99.2       99.9 / 99.2       99.9 / 99.2
mutants caught, %                   86.7              86.7              86.7              86.7
clock slew at tt, ps                144.1             123.5             144.1             123.5
core insertion, ss                  3.239             3.268             the same          the same
``scan_clk`` from its port, ss      3.318             3.323             the same          the same
core reset release, ss              5.261             3.814             the same          the same
==================================  ================  ================  ================  ================

The bench of each grade passed 19 of 19 runs, the three new ones included,
gatesim 24 of 24 on both netlists, and the four-state bench passed every
entry at each period. The four mutant survivors are those of release 3.3,
with the psync one at ``psync.sv:614``. The psync has 53 registers more:
``steady`` of eight channels and its compare-stage copy, less the flag
``cur_after_faint``. The
capture mode alone needs one hold cell on a port path (``hold13665``, a
``clkbuf_1``), where r35 needed none.

Not run or not met
------------------

* Zero-mean noise can still raise a lock in the order of once in 5 x 10^9
  samples, and such a lock gives a packet with ``tuser`` set. The fault asked
  that noise never give a packet and that a lock raised by noise be dropped
  before its frame gives a data symbol to the tracker; the release meets the
  first to that rate and does not meet the second. Noise with a DC offset of
  about its rms or more still locks.
* The keep run costs first locks at 10 dB (about 5%, 14% to 17% with fading),
  and at 10 dB an own S2 that falls before its window loses the codeword of
  the frame's last data symbol (review finding R3).
* The unit alone was not synthesized again; the layout's synthesis and the
  sign-off's timing cover the new logic.
* The review ran the models, not the RTL or the top-level testbench.
* ``make checks-bad`` was not run whole. The CI rehearsal on 1faf1eb, the
  layout commit, passed all 30 steps in 2,073 s; the commits after it change
  documents, run records and the generated recovery and removal page.
* The ``--release`` run of ``flrx_100mhz`` was not made (above).
