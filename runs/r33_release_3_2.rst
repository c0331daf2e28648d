Runs r32 and r33: release 3.2
=============================

Commit 32f1f3f, cloned into an empty folder with an empty build folder and
built by ``make signoff SIGNOFF_FLAGS=--record JOBS=12``, which ran for
5,654 s and exited 2, the code that make gives a failed recipe. The command builds the layout at 10 ns and signs
off ``flrx_100mhz`` and then ``flrx`` on it, with ``make checks``, the
recovery and removal page and its commit check, ``make handoff-check`` and
``make equiv-synth`` beside them.
Run r32 had built commit 0ff5df4 the same way and was stopped during its
83.3 MHz sign-off, after ``flrx_100mhz`` had passed (SIGNOFF PASS, 29 checks),
because its own checks failed on the clock insertion (below).

=======================  ==============================================================
configuration            verdict
=======================  ==============================================================
``flrx`` (83.3 MHz)      SIGNOFF PASS: 29 passed, 5 with nothing to judge
``flrx_100mhz``          SIGNOFF PASS: 29 passed, 5 with nothing to judge
(100 MHz)
own checks               every check passed but the figures check, which failed on one
                         row: ``insertion_port_kept scan_clk ss 3.467 ns 3.400 FAIL``
=======================  ==============================================================

Release 3.2 repairs five faults seen at the ports and adds one result. Each
fault has a test of the project's own testbench that failed on the RTL of
release 3.1 (commit df199a4) and passes on this one.

Faults and their tests
----------------------

==========================  =====================================  ==========================================
fault                       repair                                 test, and how it failed on 3.1
==========================  =====================================  ==========================================
a transmission after        ``high`` needs the power R to be 128   ``lead_zero``, ``lead_noise``: packet 0 of
silence loses its first     or more, so zeros and noise of a few   channel 0 with ``tuser`` 1 and wrong
frame                       LSB no longer arm a channel            content, ``FAILED`` 1
the frame that closes a     the psync drops the lock when the      ``tail_zero``: a second packet,
transmission gives packets  symbol after an S2 is quiet, and the   ``DECODED`` 2; ``tail_noise20``,
                            tracker suppresses a frame whose       ``tail_noise40``: a second packet,
                            first data symbol has no pilots        ``DECODED`` 2, ``FAILED`` 1, ``EVENTS``
                                                                   7, ``irq`` high
a late S2 fall mistimes     a fall up to 30 samples into the next  ``late_first`` (fall 17 samples in, while
its frame                   symbol is timed from the start of the  searching) and ``late_locked`` (15 in,
                            high run, and a locked channel         while locked): 2 of 3 packets, one with
                            accepts it up to position 31           ``tuser`` 1
disabling a channel during  the enable is taken with the           ``disable``: the lock fell at the
a frame loses the frame     configuration at an accepted S2        channel's next sample after each write
                                                                   (slots 161 and 3051), 0 of 3 packets
core-domain registers read  the read data of ``LOCK``,             ``reset_reads``: with ``core_clk``
old values during a core    ``EVENTS``, ``IRQ_STATUS`` and the     stopped and ``core_rst_n`` held low,
reset                       counters is masked while the core      ``LOCK`` read 0x40, ``EVENTS`` and
                            domain is in reset                     ``IRQ_STATUS`` 0x5, ``DECODED`` and
                                                                   ``GAPS`` 1
==========================  =====================================  ==========================================

The runs failed on 3.1 at 12 and at 10 ns alike, in a Verilator build of
the testbench with the sign-off's options. Some of the lines they printed::

    MISS lead_zero: packet 0 of channel 0: tuser 1, expected 0
    MISS lead_zero: counter 058 is 1, expected 0
    MISS tail_zero: unexpected packet on channel 0, sequence byte 0, after 1 of 1 expected
    MISS tail_noise20: EVENTS 00000007 after the tail
    MISS late_first: channel 0 gave 2 of 3 packets
    MISS disable at sample 160 of frame 0: lock of channel 2 fell at slot 161, before the S2 at slot 1200
    MISS core reset while core is stopped: register 040 reads 00000040

The second half of ``reset_reads`` reads the same registers with
``core_clk`` running, from the second ``cfg_clk`` edge after the fall of
``core_rst_n``. Release 3.1 already read zero there, because a read's data
is taken a few edges after its address, by which time the synchronous reset
has cleared the registers, so that half did not fail on 3.1.

Changes on the way
------------------

The tracker took a pilot test of each frame's first data symbol first
(commit b5b86c8). The testbench then showed ``tail_noise20`` still failing,
because its noise passed the test, which over eight pilots lets a few per
cent of noise windows through::

    MISS 1627121000 unexpected packet on channel 0, sequence byte 10, after 1 of 1 expected
    MISS 1735179000 tail_noise20: counter 050 is 2, expected 1

The psync therefore drops the lock after a quiet symbol (commit f8452bb):
silence and noise 22 dB or more under the signal after a closing S2 drop the
lock at position 74 of the next symbol, before any tracker job with data.
The fresh review then showed the pilot test losing real frames under fading
(:doc:`../doc/design_review`, Q1), and it was taken out (commit afa3fdb).

The mask of the core register reads first read the core reset net
(f853332). A trial layout of that commit showed the flow's message ``tree:
the reset of core has no inverting scan mux, and is left to repair``:
synthesis had built the reset's scan mux as a non-inverting ``mux2``, and
the planned core reset tree was not built. The mask then took the reset
register's output (7e1cdce), and the tree was built again, but the trial
layout of 785bef2 lost it once more (a ``mux2_8`` on the reset path, and the
clock stage stopped with ``func_slow max -0.958 (12 failing)``). The scan mux
of each domain's reset is now a cell of its own, ``reset_mux`` (02ee53b), and
the trial layout of that commit built the tree (``1604 loads behind the
inverter, 1 on the mux``) and passed the sign-off's slack and electrical
checks of the 100 MHz grade (setup +0.392 ns, hold +0.072 ns).

With the new runs the testbench's main coroutine held every test twice and
reached 233,000 lines of C++, and its file took over 20 CPU minutes to
compile. Each test now runs from one call in a fork of its own (05d5e0d,
47286d2), and the sign-off's bench builds and runs in about 120 s, against
599 s for the testbench of 3.1. The four-state bench printed the same cycles
and packets for every entry at 12 ns before and after.

The ``disable`` run first counted its wait for the lock to fall down from
the moving slot, so it looked halfway, at slot 1,273, before the S2's fall at
1,276 (103951e). It now waits to 150 samples after the S2's start; on the
repaired RTL the lock falls at slots 1,280, 3,530 and 5,781, and on 3.1 the
run still fails as above.

Clock insertion
---------------

The first build of the repaired RTL (run r32, 20 taps, spokes of about eight
stages) gave these rows of the figures check::

    insertion_kept         core_clk  ss          3.352 ns       3.350  FAIL
    insertion_port         scan_clk  ss          3.538 ns       3.500  FAIL
    insertion_port_kept    scan_clk  ss          3.538 ns       3.400  FAIL

The latest core register was ``window_ram2.u_macro/clk0`` at 3.352 ns, behind
``core_trunk_tap_5``, a ``clkbuf_16`` of 16 loads that took 0.8 ns. The
``scan_clk`` feeds of the other domains are balanced to the core's latest
register, so the core tree sets the ``scan_clk`` figure. Trial layouts from
the placement of r32 gave:

=====================================  ==============  ===============
core trunk                             core_clk, ss    scan_clk, ss
=====================================  ==============  ===============
20 taps, spokes of eight (r32)         3.352           3.538
24 taps                                3.344           3.672
22 taps, three roots                   3.248           3.685
20 taps, three roots                   3.379           3.616
22 taps                                3.263           3.484
23 taps                                3.251           3.699
22 taps, spokes of six (r33)           3.232           3.467
=====================================  ==============  ===============

Run r33 has the last. It meets the specification's 3.5 ns, and misses the
3.4 ns that the figures check keeps for ``scan_clk`` by 0.067 ns, which
``tb/pending`` lists. No further layout was made.

Recovery and removal
--------------------

``make signoff`` wrote ``doc/recovery_removal.rst`` from the routed 13_eco
for both grades, and ``make recovery-removal-commit`` passed on it::

    layout_commit: PASS doc/recovery_removal.rst names the layout's commit d5e6223

======================  ====================  ====================
figure                  83.3 MHz              100 MHz
======================  ====================  ====================
asynchronous pins       1,829                 1,829
worst recovery, ss/ff   +7.444 / +10.134      +5.504 / +8.194
worst removal, ss/ff    +0.379 / +0.107       +0.379 / +0.107
======================  ====================  ====================

Figures
-------

==================================  ================  ================  ================  ================
figure                              r29, 83.3 MHz     r33, 83.3 MHz     r29, 100 MHz      r33, 100 MHz
==================================  ================  ================  ================  ================
setup, func, ss                     +2.618            +2.375            +0.678            +0.435
hold, func, ff                      +0.099            +0.101            +0.099            +0.101
hold, shift, ff                     +0.062            +0.083            +0.062            +0.083
power, mW (estimate)                78.70             79.58             84.69             85.72
IR drop, % (estimate)               0.262             0.166             0.315             0.199
placed cells                        57,698            59,060            57,698            59,060
registers                           11,008            11,217            11,008            11,217
line / branch coverage, %           99.9 / 99.2       99.9 / 99.2       99.9 / 99.2       99.9 / 99.2
mutants caught, %                   86.7              86.7              86.7              86.7
``stopreset`` core cycles           37,971            37,971            45,517            45,517
core insertion, ss                  3.168             3.232             the same          the same
``scan_clk`` from its port, ss      3.312             3.467             the same          the same
==================================  ================  ================  ================  ================

The bench of each grade passed 19 of 19 runs, the nine new ones included,
and gatesim 24 of 24 on both netlists. The four mutant survivors are those
of release 3.1.

Not run or not met
------------------

* The ``--release`` runs of the sign-off were not made for this release.
* The figures check fails on the ``scan_clk`` margin that it keeps (above).
* The running-clock half of ``reset_reads`` did not fail on release 3.1.
* The review ran the model, not the RTL, on its cases; the RTL ran the cases
  of the testbench.
* ``make checks-bad`` was not run whole; ``recovery-removal-commit-bad``,
  ``psync-rules-before`` and ``stream-fifo-bad`` ran in the CI rehearsal.
