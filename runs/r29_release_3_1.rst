Run r29: release 3.1
====================

Commit 55f8f5b, cloned into an empty folder with an empty build folder and
built by ``make signoff SIGNOFF_FLAGS=--record JOBS=12``, which ran for
5,354 s and exited 0. The command builds the one layout at 10 ns and signs
off ``flrx_100mhz`` and then ``flrx`` on it, with ``make checks``, ``make
handoff-check`` and ``make equiv-synth`` beside them. Runs r30 and r31 then
judged the same build with the release bars, ``signoff run
signoff/flrx.toml -j 12 --release`` in 2,534 s and ``signoff run
signoff/flrx_100mhz.toml -j 12 --release`` in 2,234 s.

======================  ==============================================================
configuration           verdict
======================  ==============================================================
``flrx`` (83.3 MHz)     SIGNOFF PASS: 29 passed, 5 with nothing to judge
``flrx_100mhz``         SIGNOFF PASS: 29 passed, 5 with nothing to judge
(100 MHz)
``flrx``, release bars  SIGNOFF PASS: 30 passed, the record check (19 of 19) included, 4 with nothing to judge
(r30)
``flrx_100mhz``,        SIGNOFF PASS: 30 passed, the record check (19 of 19) included, 4 with nothing to judge
release bars (r31)
======================  ==============================================================

The RTL, the constraints and the flow are those of release 3.0, and the
layout is the same. The routed DEF of both runs has one sha256::

    a453f834aab96994bae440f1bc451e03e9cbe81791dc4a1b3937dab85793f5d9  r27 build/flrx/13_eco.def
    a453f834aab96994bae440f1bc451e03e9cbe81791dc4a1b3937dab85793f5d9  r29 build/flrx/13_eco.def

A clean clone of the same commit ran ``.ci/run`` with an empty home folder
beside r29 on the machine and passed its 29 steps in 3,173 s.

Every layout, timing and power figure of r29 is therefore that of r27
(:doc:`r27_release_3_0`), and the table at the end lists those that the
sign-off printed again.

Testbench at both grades
------------------------

In release 3.0 four runs of the testbench missed at 10 ns. Their bounds were
counted in core cycles set at 12 ns, while the samples keep their pace in ns,
and two of them waited for phases between ``core_clk`` and ``smp_clk`` or
``rec_clk`` that at 10 ns move by a few ps a cycle. The diff of
``tb/flrx_tb.sv`` against release 3.0 (commit b2ded48) has 67 hunks, grouped
here by the change that they make:

========  ============  ===========================================================================
hunks     3.0 lines     change
========  ============  ===========================================================================
1         276           ``stream_cycles()``: a bound in ns as core cycles of the run
2 to 3    277 to 285    phase of ``restart_edge`` scheduled by a source restart
4 to 8    1059 to 1242  a wait or run bound paced by the sample stream, now in ns
9 to 14   1309 to 1401  ``stopreset``: four frames, ``rec`` round first, ``GAPS`` around it, relock
15 to 42  1559 to 2939  a wait or run bound paced by the sample stream, now in ns
43 to 48  2945 to 3079  phase of ``restart_edge`` scheduled by a source restart
49        3084          a wait or run bound paced by the sample stream, now in ns
50 to 53  3087 to 3222  ``rec_lost``: phase B from the period, miss without 1 ns
54 to 59  3328 to 3376  a wait or run bound paced by the sample stream, now in ns
60 to 63  3399 to 3449  ``rec_lost``: phase B from the period, miss without 1 ns
64 to 65  3453 to 3528  a wait or run bound paced by the sample stream, now in ns
66 to 67  3640 to 3642  watchdog in ns, read after the period is set
========  ============  ===========================================================================

* ``stream_cycles()`` converts a bound in ns at the run's ``core_clk``
  period. Each bound in ns is the bound of release 3.0 in cycles times 12 ns,
  so at 12 ns the runs have the bounds of 3.0. These are the waits for lock,
  for packets, for a stalled beat, for ``DECODED``, for ``DROPPED`` and for
  ``GAPS`` after a stream gap, the run bounds of ``stopreset8``,
  ``smp_reset8`` and ``rec_lost`` (4,080,000 ns, 340,000 cycles at 12 ns and
  408,000 at 10 ns) and the watchdog. Waits that the core paces stay in
  cycles, as does the 50,000-cycle bound of ``stopreset``, which the
  requirements set in cycles.
* ``stopreset``: one channel at full rate sends a frame in 105 us, so five
  frames cannot finish within 50,000 cycles of 10 ns. The case generator
  writes four frames, and each ``rec`` round comes in the first frame of its
  round, at slot +250, before the ``cfg`` round at +400, where in 3.0 it came
  in the frame after the lost one. The review added two checks: ``GAPS``
  must not change across a ``rec`` round, and after the last round channel 0
  must lock again on the closing sync symbols with ``GAPS`` at 1.
* ``restart_edge``: the ``smp_clk`` generator can stop at the end of a low
  phase and start again at a set time. Where the slip of ``smp_clk`` against
  ``core_clk`` cannot bring every phase within eight edges (at 10 ns, 6 ps a
  cycle), an ``smp`` probe restarts the source at the phase while
  ``smp_stop_ack`` is high, and a ``core`` probe first retunes ``smp``
  (request, acknowledge, source stopped and restarted at the phase, request
  released, one sample taken to carry the gap flag, ``GAPS`` one up). The
  search for the phase misses after eight edges.
* ``rec_lost``: phase B is 1.5 ns before the next ``core_clk`` edge, which is
  10.5 ns at 12 ns as before and 8.5 ns at 10 ns, where 10.5 ns would lie in
  the next cycle. A fall that eight cycles cannot keep 1 ns from a
  ``rec_clk`` edge is a miss.
* The watchdog reads the period after time zero and is in ns.

No check, compared packet or counter, miss condition, stop count, probed
phase or the 12th-edge rule was removed, and no branch on the period skips a
check. The only branches on the period choose the way a phase is reached
and print the number of source restarts.

Cycles of each run
------------------

Core cycles of each run alone in the clock monitor build of ``make checks``
in r29, against the bound at each period. The bound of the runs without a
bound of their own is the watchdog. The runs marked sign-off are taken from
the sign-off bench of each grade in r29, and ``pair`` from the four-state
testbench of ``make checks``.

===========================  ============  =======  =========  =======  =========
run                          3.0 at 12 ns  12 ns    bound      10 ns    bound
===========================  ============  =======  =========  =======  =========
``stopreset``                48,085        37,971   50,000     45,517   50,000
``stopreset8``               305,391       305,391  340,000    366,137  408,000
``smp_reset8``               305,383       305,383  340,000    366,135  408,000
``rec_lost``                 305,561       305,561  340,000    366,345  408,000
``restart_edge``             25,939        25,939   400,000    41,127   480,000
``reset_alone``              48,171        48,171   400,000    57,505   480,000
``copyout``                  48,217        48,217   400,000    57,545   480,000
``stops``                    30,549        30,549   400,000    36,335   480,000
``gap``                      30,594        30,594   400,000    36,396   480,000
``registers``                34,701        34,701   400,000    40,691   480,000
``stop_reset_order``         21,827        21,827   400,000    25,857   480,000
``workload`` (sign-off)      362,307       362,307  1,500,000  427,611  1,800,000
``corners`` (sign-off)       238,622       238,622  400,000    286,022  480,000
``aligned`` (sign-off)       137,293       137,293  400,000    163,635  480,000
``backpressure`` (sign-off)  135,049       135,049  400,000    161,379  480,000
``rs_errors`` (sign-off)     82,899        82,899   400,000    99,113   480,000
``codeword_end`` (sign-off)  41,933        41,933   400,000    49,971   480,000
``pair`` (four-state)        45,539        45,539   400,000    54,299   480,000
===========================  ============  =======  =========  =======  =========

At 12 ns against release 3.0
----------------------------

At 12 ns every log of the runs of release 3.0 was compared with that of r27,
line by line, leaving out the simulator's own lines and the header line that
names the ``stopreset`` case, which ``gap``, ``stops``, ``stop_reset_order``
and ``registers`` also read (its samples are a new draw of the generator's
noise). Every run alone in the clock monitor build, every entry of the
four-state testbench and every entry of the sign-off bench of ``flrx`` gave
the log of r27, except ``stopreset`` and the entry in which ``stopreset8``
follows it.

============================================  ======================  ======================
figure at 12 ns                               r27 (release 3.0)       r29
============================================  ======================  ======================
stop acknowledged by edge, ``stopreset`` and  4                       4
``stopreset8``
clock held from edge, shortest phases before  4, 50.0% and 50.0%      4, 50.0% and 50.0%
the hold and after a restart
``restart_edge`` first edge taken: ``smp``    2 and 2, 6 and 6, 5     the same
stop, ``smp`` reset, FIFO overfilled,         and 5, 5 and 4
``core`` reset
``restart_edge`` sample at the 12th edge      taken at every restart  the same
``reset_alone`` sample at edge 12 after the   taken                   taken
``smp`` and ``core`` resets
``rec_lost``: resets with ``LOST`` as         11 of 11, 3             11 of 11, 3
expected, packets delivered
``stopreset8`` alone: delivered, cut, lost    15, 1, 4                15, 1, 4
``smp_reset8``: delivered, cut, lost          5, 0, 15                5, 0, 15
``GAPS`` and ``LOST`` after each round,       as due                  the same
every run but ``stopreset``
``stopreset``: packets, delivered, lost       5, 3, 2                 4, 2, 2
``stopreset`` core cycles                     48,085                  37,971
============================================  ======================  ======================

In the sign-off entry ``+test=stopreset +then=stopreset8`` the second run
starts after a second power-on reset when the first has ended. ``stopreset``
now ends at another time, so ``stopreset8`` runs from another phase of
``smp_clk`` and ``rec_clk``. Its rounds move by up to 14 cycles, it ends at
305,378 cycles against 305,388 in r27, and packet 0 of channel 7, cut by the
second ``rec`` round in both, was cut after 7 beats against 6. Its packets
(15 delivered, 1 cut, 4 lost), ``GAPS`` and ``LOST`` are those of r27.

Review
------

A fresh review read the diff against release 3.0
before the sign-off and worked four cases at 10 ns (``restart_edge`` at core
phases 0 and 8 ns, ``rec_lost`` at phase B, the first round of
``smp_reset8``, and the last restart and end of ``stopreset``). The findings
and what was done for each are in :doc:`../doc/design_review` (R1 to R10).
Three were serious, and each has a run:

===========================  ==========================================================================
finding                      run
===========================  ==========================================================================
R1, nothing required after   The fault ``stopreset_dead_after_reset.patch`` (no sample taken after the
the last round of            second core reset) passed the four-frame run before the fix. With the
``stopreset``                relock check it misses at both periods, channel 0 not locked again by
                             cycle 49,600 and ``GAPS`` at 0. The good RTL relocks at cycle 37,907 at
                             12 ns and 45,453 at 10 ns.
R2, a packet lost to a       ``stopreset_rec_flush.patch`` now misses at both periods with ``GAPS``
``rec`` round excused        from 1 to 2 across each ``rec`` round, besides the held packets that do
                             not reach beat 5.
R3, the chained              The sign-off bench of r29 at 12 ns against r27, in the section above.
``stopreset8`` at 12 ns
===========================  ==========================================================================

The eight other bad inputs of the clock monitor build were run once at
10 ns on the runs that their checks read, and each missed as at 12 ns: the
logic clock gate (leaf pulses at 0.0% of the period), the late root gate
(acknowledge at edge 8, clocks held from edge 7), both pointers left behind
by a flush, samples dropped at a full FIFO without the gap flag, ``LOST``
counted at every ``rec`` reset, and the ``smp`` reset that flushes the stream
FIFO or clears the counters. ``make stopreset-clocks-bad`` reads each miss at
both periods from commit 1a75096 on. That commit also corrects two patterns
of the target that no longer matched what the runs print (the late root
gate's miss in the combined log, which the leaf monitors' misses crowd out,
and the ``LOST`` count of ``stopreset8_lost_every_reset``), so the target as
a whole could not have passed before.

Checks at 10 ns
---------------

=============================================  =========================================================
check at 10 ns, r29                            result
=============================================  =========================================================
sign-off bench of ``flrx_100mhz``              19 of 19 items passed, every run ``BENCH PASS``
gatesim, synthesized and routed netlists       24 of 24 passed, every entry from three random starts and
                                               all ones
coverage                                       lines 99.9% (2,240 of 2,242), branches 99.2% (989 of 997)
mutants                                        26 of 30 caught (86.7%), control 20 of 20 (100%), one
                                               proved equivalent; the survivors 2, 18, 26 and 29 are
                                               those of 12 ns and are caught by unit benches
four-state testbench (``make checks``)         13 of 13 entries passed, and 13 of 13 at 12 ns
clock monitor build (``make checks``)          11 of 11 runs passed, 249 bank gates with no miss, stop
                                               edges 4, phases 50.0% before the hold and after a
                                               restart, and 11 of 11 at 12 ns
``make rec-lost-bad``                          9 of 11 resets miss ``LOST`` on the uncounted cut, at
                                               both periods (run beside r29 on commit 55f8f5b)
=============================================  =========================================================

The four survivors are the same mutants at both grades: the ``psync``
correlation bit, the tracker's vector bit, the ``rec`` reset edge counter and
the unreset flush ``done`` of the sample FIFO. The unit benches of
``tests/units`` catch them, as they do at 12 ns (``make -C tests/units/psync
mutant-2``, ``make -C tests/units/tracker_vector mutant-18``, ``make -C
tests/units/clocking mutant-21 mutant-25``), and CI runs them.

Figures
-------

The sign-off of each grade printed the figures of r27 again, to the last
digit of the report. ``runs/signoff.csv`` holds them as recorded by r29. The
only new row is ``bench_stop_ack_cycles_max`` of ``flrx_100mhz`` (4), which
r27 could not record because its bench failed at 10 ns.

========================================  ==========================  ==========================
figure, r29                               83.3 MHz                    100 MHz
========================================  ==========================  ==========================
setup, ``func``, ss / tt / ff             +2.618 / +4.141 / +4.495    +0.678 / +3.201 / +3.555
hold, ``func``, ff                        +0.099                      +0.099
setup / hold, ``shift`` and ``capture``   +11.249 / +0.062            +11.249 / +0.062
power on the workload (mW, estimate)      78.70                       84.69
clock network plus registers (mW)         23.95                       28.15
static IR drop, worst rail (estimate)     0.262%                      0.315%
clock skew, clock slew                    0.621 ns, 136.9 ps          0.621 ns, 136.9 ps
========================================  ==========================  ==========================

Not checked
-----------

* ``stopreset`` proves the receiver after its last round by a relock on the
  closing sync symbols, not by a decoded packet, because its four frames end
  there.
* At 10 ns ``restart_edge`` reaches its phases by source restarts, so its
  ``smp`` stops are 74 against 38 at 12 ns, and the ``smp`` side after a
  restart does not see the phase wrap every six edges as at 12 ns. The phases
  probed are those chosen at 12 ns.
* The ``rec_clk`` offsets of the ``rec_lost`` falls at 10 ns are those that
  the drift of 2 ps a cycle gave.
* ``make stopreset-clocks-bad`` as amended in commit 1a75096 ran whole after
  the release run, on the same RTL and testbench, and passed: every fault
  failed the runs at both periods with the miss that the target reads.
* ``make equiv-final`` was not run.
