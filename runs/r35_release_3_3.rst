Runs r34 and r35: release 3.3
=============================

Commit bde5c36, cloned into an empty folder with an empty build folder and
built by ``make signoff SIGNOFF_FLAGS=--record JOBS=12``, which ran for
4,551 s and exited 0. The command builds the layout at 10 ns and signs
off ``flrx_100mhz`` and then ``flrx`` on it, with ``make checks``, the
recovery and removal page and its commit check, ``make handoff-check`` and
``make equiv-synth`` beside them. Run r34 had built commit 28c2c7c the same
way and was stopped during its sign-off of ``flrx_100mhz``, after that
sign-off's ``rtl`` check had failed (below).

=======================  ==============================================================
configuration            verdict
=======================  ==============================================================
``flrx`` (83.3 MHz)      SIGNOFF PASS: 29 passed, 5 with nothing to judge
``flrx_100mhz``          SIGNOFF PASS: 29 passed, 5 with nothing to judge
(100 MHz)
own checks               every check passed, the ``scan_clk`` margin included
=======================  ==============================================================

Release 3.3 repairs two faults of the preamble synchronizer seen at the
ports. Each has tests of the project's own testbench that failed on the RTL
of release 3.2 (commit a93aefd) and pass on this one.

Faults and their tests
----------------------

==========================  =====================================  ==========================================
fault                       repair                                 tests, and how they failed on 3.2
==========================  =====================================  ==========================================
a closing S1 and S2         data symbols 0 and 1 after every S2    ``tail_awgn15``, ``tail_awgn10`` (QPSK, two
followed by the channel's   are measured against 3/8 of the S2's   frames, then 1,275 samples of the same
own noise gives packets     arming mean, and the lock falls at     AWGN): a third packet with ``tuser`` 1,
                            the end of symbol 1 when both are      ``DECODED`` 3, ``FAILED`` 1, ``EVENTS``
                            quiet                                  0x7, ``irq`` high
weak lanes above the        the power floor applies to the mean    ``weak40`` (QPSK, 40 LSB): 1 of 2 packets;
stated minimum lose frames  of the 16 arming samples, so a weak    ``weak36_qam64`` (36 LSB): 3 of 4, packet
                            S2 is timed by its run as a strong     1 wrong with ``tuser`` 1;
                            one                                    ``weak36_qam16`` (36 LSB): 3 of 4
==========================  =====================================  ==========================================

The runs failed on 3.2 at 12 and at 10 ns alike, in the sign-off's bench.
Some of the lines they printed::

    tail_awgn15: unexpected packet on channel 0, sequence byte 156, after 2 of 2 expected
    tail_awgn15: counter 050 is 3, expected 2
    tail_awgn15: EVENTS 00000007 after the tail
    weak40: channel 0 gave 1 of 2 packets
    weak36_qam64: packet 1 of channel 0: tuser 1, expected 0

In the model chain, runs of 16 frames at 36 to 44 LSB failed 2 to 6 of 6
runs per modulation with the floor of 3.2, and deliver every frame now from
30 LSB without noise and at 30 and 20 dB (``tests/units/psync/weak_lanes.py``).
After a closing S2, AWGN 10 dB or more under the signal drops every lock
(``tests/units/psync/quiet_symbol.py``), where a model run of the rule of 3.2
on the same kind of stream kept 396 of 500 locks at 17 dB and all 500 at
15 dB.

Changes on the way
------------------

The reference of the quiet-symbol rule was chosen in the model. Measured
against the power of the fall sample, as in 3.2, no threshold separated the
two: at half of it, noise 10 dB under the signal still kept 9 of 467 closing
S2, and Rician fading dropped 4 of 997 real ones. The fall sample mixes S2
with whatever follows it. The arming samples measure S2 alone. Against 3/8
of their mean, noise at 10 dB kept none and fading dropped about as many
real frames on symbol 0 alone, and asking both symbols 0 and 1 to be quiet
cut those drops to 0.17% (Rician) and 0.23% (Rayleigh) of the S2 taken. A
noise estimate from the arming samples (``R`` minus the correlation level)
was tried as well, and at twice the estimate noise at 10 dB kept 38 of 470
locks. It was not taken.

A fresh review of the first repair (commit 73f6fcd) found that holding the
lock through symbol 1 cost a new transmission that began within 134 samples
of the previous closing S2 its first frame (:doc:`../doc/design_review`,
R1). A channel whose symbol 0 was quiet now takes a later fall as a new lock
(5d4e644). Without the comparison with the reference,
``quiet_symbol.py`` then found a run of uniform noise of +-20 LSB (arming
mean 72) relocking a channel after its closing S2 once in 500.

The first trial layout of the new RTL failed the sign-off's electrical check
of the 100 MHz grade::

    fail slew/func/ss_100C_1v60: 2 pins over; worst reset_core_trunk_0/A 0.8193 ns (at most 0.75), reset_core_trunk_1/A 0.817 ns (at most 0.75)

Placement had put the core reset mux 600 um below the middle of the core,
and the root of the planned reset tree, placed at the mux, drove 2.15 mm of
wire to its two trunks. The root now sits among its trunks (375272d), and
the next trial passed electrical (28 of 28) and slack (72 of 72).

Run r34's ``rtl`` check failed::

    fail registers: 10 of 11531 registers' next states differ from the RTL: u_psync.cur_after_faint, u_psync.cur_quiet, u_psync.faint[0], u_psync.faint[1], u_psync.faint[2] and 5 more

while ``make equiv-synth`` proved the same netlist equal to the RTL. The new
flag ``faint`` was an unpacked array of single bits, which the sign-off's
read of the RTL turns into a vector with channel 0 in bit 7, so the check
paired each flop with another channel's. A module of eight such bits showed
the same order. ``faint`` is now packed, as the project's other per-channel
arrays behind clock gates are (bde5c36).

Release bars
------------

On the build of r35, ``signoff run CONFIG --release`` judged each grade
with the record check against ``runs/signoff.csv`` as r35 wrote it:

=====  =================  ==========================================  =======
run    configuration      verdict                                     seconds
=====  =================  ==========================================  =======
r36    ``flrx``           SIGNOFF PASS, 30 checks, record 19 of 19    2,207
r37    ``flrx_100mhz``    SIGNOFF PASS, 30 checks, record 19 of 19    1,953
=====  =================  ==========================================  =======

Clock insertion
---------------

The layouts of this release put ``scan_clk`` at its latest register at
these times after the port, at ss (the figures check keeps 3.4 ns under the
specification's 3.5)::

    first trial layout of 73f6fcd        insertion_port  scan_clk  ss  3.488 ns
    trial layout with the root moved     insertion_port  scan_clk  ss  3.496 ns
    trial layout of 5d4e644 (and r34)    insertion_port  scan_clk  ss  3.404 ns
    run r35                              insertion_port  scan_clk  ss  3.318 ns

The core's latest register came 3.239 to 3.266 ns after its port in all of
them. The ``scan_clk`` figure is that of the latest domain after the feeds
are balanced in the clock stage, and moved by up to 0.18 ns between layouts
whose core tree barely moved. Run r35 meets the kept margin with 0.082 ns,
and ``tb/pending`` is empty again. No layout was made for the margin alone.

Recovery and removal
--------------------

``make signoff`` wrote ``doc/recovery_removal.rst`` from the routed 13_eco
for both grades, and ``make recovery-removal-commit`` passed on it. The
core reset now reaches its last pin 5.261 ns after the synchronizer at ss,
against 3.248 in r33, because the inverter at the scan mux drives the wire
to the root among the trunks; that costs the core's recovery slack the same
2 ns.

======================  ====================  ====================
figure                  83.3 MHz              100 MHz
======================  ====================  ====================
asynchronous pins       2,053                 2,053
worst recovery, ss/ff   +5.571 / +9.508       +3.631 / +7.568
worst removal, ss/ff    +0.388 / +0.108       +0.388 / +0.108
======================  ====================  ====================

Figures
-------

==================================  ================  ================  ================  ================
figure                              r33, 83.3 MHz     r35, 83.3 MHz     r33, 100 MHz      r35, 100 MHz
==================================  ================  ================  ================  ================
setup, func, ss                     +2.375            +3.007            +0.435            +1.067
hold, func, ff                      +0.101            +0.095            +0.101            +0.095
hold, shift, ff                     +0.083            +0.082            +0.083            +0.082
power, mW (estimate)                79.58             79.95             85.72             86.17
IR drop, % (estimate)               0.166             0.206             0.199             0.247
placed cells                        59,060            59,994            59,060            59,994
registers                           11,217            11,466            11,217            11,466
line / branch coverage, %           99.9 / 99.2       99.9 / 99.2       99.9 / 99.2       99.9 / 99.2
mutants caught, %                   86.7              86.7              86.7              86.7
clock slew at tt, ps                124.8             144.1             124.8             144.1
core insertion, ss                  3.232             3.239             the same          the same
``scan_clk`` from its port, ss      3.467             3.318             the same          the same
core reset release, ss              3.248             5.261             the same          the same
==================================  ================  ================  ================  ================

The bench of each grade passed 19 of 19 runs, the five new ones included,
gatesim 24 of 24 on both netlists, and the four-state bench 13 of 13 entries
at each period. The four mutant survivors are those of release 3.2. The
psync's new state is 249 registers (``arming``, the wider ``reference``,
``faint`` and their compare-stage copies).

Not run or not met
------------------

* The quiet-symbol rule drops about 0.2% of the real S2 taken under flat
  fading at a doppler of 0.08 spacing (model runs above); the review's R1
  is answered, and the fade drops stand as an open item.
* The unit alone was not synthesized again; the layout's synthesis and the
  sign-off's timing cover the new logic.
* The review ran the model and the unit bench, not the top-level testbench;
  the RTL ran the cases of the testbench.
* ``make checks-bad`` was not run whole; ``psync-rules-before`` and
  ``recovery-removal-commit-bad`` ran in the CI rehearsal on 28c2c7c, which
  passed every step in 1,870 s. Commit bde5c36 changes only the declaration
  of ``faint`` after it, and its unit bench, rules-before and the top-level
  bench passed again. A second rehearsal on 2234f8a, with the records of
  r35, passed every step in 1,823 s.
