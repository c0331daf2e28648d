Runs r42 to r46: release 3.5
============================

Commit 3066e17, cloned into an empty folder with an empty build folder and
built by ``make signoff SIGNOFF_FLAGS=--record JOBS=12``, which ran for
4,252 s and exited 0. The command builds the layout at 10 ns and signs
off ``flrx_100mhz`` and then ``flrx`` on it, with ``make checks``, the
recovery and removal page and its commit check, ``make handoff-check`` and
``make equiv-synth`` beside them. Runs r42 and r43 had built earlier commits
the same way and were stopped (below).

=======================  ==============================================================
configuration            verdict
=======================  ==============================================================
``flrx`` (83.3 MHz)      SIGNOFF PASS: 29 passed, 5 with nothing to judge
``flrx_100mhz``          SIGNOFF PASS: 29 passed, 5 with nothing to judge
(100 MHz)
own checks               every check passed, the area check and the kept insertion
                         margins included
=======================  ==============================================================

Release 3.5 mends three faults of the preamble synchronizer seen at the
ports. Each has runs of the project's own testbench that failed on the RTL of
release 3.4 (commit 6cd1453) and pass on this one.

Faults and their tests
----------------------

==========================  =====================================  ==========================================
fault                       repair                                 test, and how it failed on 3.4
==========================  =====================================  ==========================================
a locked channel restarts   a locked channel takes a fall          ``own_data_qam16`` (input A of the fault):
its frame on a fall in its  outside its window as a new frame      packets 1 and 2 carry the data of
own data symbols            only when it is solid, 24 samples of   codewords 2 and 3 (word 0 97be597d for
                            its keep run at 7/8                    6a3f8da4), packet 3 never comes,
                            (``strong_count``)                     ``DECODED`` 3; ``own_data_qam64`` (input
                                                                   B): packet 1 carries codeword 2 (word 0
                                                                   0a39305f for 06480244), ``DECODED`` 2
noise alone on an enabled   every new frame is held from the       ``noise_lcg_a``, ``noise_lcg_b``,
channel locks and gives a   tracker until the FFT finds data       ``noise_lcg_c`` (streams a, b, c) and
packet                      symbols 0 and 1 nearly empty in their  ``noise_lcg_a64`` (stream a at 64-QAM,
                            guard subcarriers, and one started     D 5): an unexpected packet on channel 3
                            by a fall that is not solid raises no  (sequence bytes 247, 210, 127, 147),
                            lock until then                        ``DECODED`` 1, ``FAILED`` 1, ``EVENTS``
                                                                   0x7
a new transmission more     the phase test of a positive real      ``step29_qam64`` (the fault's input):
than half a spacing off,    part is gone; a solid fall is turned   packet 2 with ``tuser`` 1 (word 0
soon after a closing S2,    down only where a burst gives it, on   1b79fddc for 42d60203), ``FAILED`` 1
loses its first frame       the symbol grid within 7 degrees of
                            180
==========================  =====================================  ==========================================

The seven runs failed on 3.4 in sign-off's bench at 12 and at 10 ns, and
each also alone in the four-state simulator at both periods, with the same
misses, and every other run of the chains that they join passed. The cases
reproduce the fault's inputs exactly: on the model of 3.4, input A locks at
152, confirms at 827 and takes new locks at 1,237 and 1,500; input B locks at
154, confirms at 676 and takes new locks at 937 and 1,205; the three noise
streams lock at 403, 3,599 and 5,612 and miss 705 samples later; and the two
transmissions at +0.4 and -0.4 spacing miss at 1,756 and lock at 1,905. On the
model of this release the same inputs give no new lock in the data, a
provisional frame on each noise stream that is dropped 220 samples later, and
a lock of the second transmission at its first S2 (1,382).

The scripts of the model were run on the model of this release, and each new
check was seen to fail on a bad input:

=============================  ==================================================  ========================================
script                         result                                              bad input that failed it
=============================  ==================================================  ========================================
``detector_rate.py frames``    1.23 x 10^10 samples, 8 falls of data with the      ``STEADY_MIN`` 16 and ``STRONG_MIN`` 6:
                               keep run of 32, none solid (most strong 3), every   a lock in the model at a noise fall
                               S2 one solid fall; the 8 run again through the
                               model leave their frames as they were
``detector_rate.py noise``     1.26 x 10^10 samples, 4 falls with the keep run,    (the same run)
                               none solid; in the model each a provisional frame
                               dropped 220 samples later, no lock, no data
``guard_test.py``              white noise passes once in 1.8 x 10^5 slots; every  the guard sum shifted by 1 instead of 3:
                               data symbol 0 and 1 at 20 dB and 10 dB without      white noise passes too often
                               fading passes
``first_lock.py``              every frame without fading locked from 20 dB        the verdict forced to fail: every row
                               (table on the psync page)                           without fading fails
``noise_lock.py``              2.2 x 10^8 samples, no lock, no provisional frame,  no keep run and the verdict forced to
                               no data symbol                                      pass: frames of 7 data symbols at four
                                                                                   levels
``next_transmission.py``       65,798 of 65,880 codewords, 79 other packets:       fails on the design (the misses in the
                               fails, the misses listed below                      column to the left)
``quiet_symbol.py``            every closing S2 at 10 dB or more drops its lock    (an earlier count of drops failed at
                               before data                                         12 and 10 dB, below)
=============================  ==================================================  ========================================

``next_transmission.py`` fails on two kinds of run. At a step of 0.97
spacing the second transmission's S2 fell on the old frame's symbol grid at
gaps of 0, 5 and 70 to 80 samples, was taken for a burst and lost its first
frame with a packet of ``tuser`` set (39 of 1,830 runs of that step). And one
run at -0.4 and +0.4 spacing (16-QAM, 200 LSB, 20 dB, gap 250) lost the two
codewords of its first transmission, which the bit-accurate chain does not
decode and the floating-point receiver decodes with no error; the model of
3.4 gives the same packets and the same lock events there, so the miss lies
in the chain after the psync and is left open. ``quiet_symbol.py`` first
counted only the quiet-symbol rule as a drop and failed at 12 and 10 dB,
where a closing S2 that is a new lock is dropped by the guard test instead;
it now counts both.

Changes on the way
------------------

The S2 detector alone cannot tell a weak S2 from noise: in a numpy rendering
of it and in ``first_lock.py``, the count of samples at 7/8 that makes an S2
solid is reached by every S2 without fading from 20 dB, by about 43% at 12 dB
and by 4% at 10 dB, so a
solid test alone would have lost most first frames at 10 dB, where two cases
of the testbench (``rs_errors``, ``tail_awgn10``) lock. The data symbols
after a lock carry what noise lacks, empty guard subcarriers, and the FFT
transforms symbols 0 and 1 before symbol 0 goes to the tracker, so the frame
is held until then. White noise passes that test once in 1.8 x 10^5 symbols.

Run r42 built commit 3fa2ca8, where only a frame of an S2 that was not solid
was held and a solid fall within 14 degrees of 180 was taken for a burst
anywhere. It was stopped in the flow twice within minutes, when the FFT's
verdict registers were taken off a clock gate of their own (2ee3a83) and when
every new frame was made held (e7b07d3), because a solid S2 followed by a DC
offset or a tone handed a frame over unchecked, which the review then found
as well (R5). The build of e7b07d3 signed ``flrx_100mhz`` off with 29
checks (setup +0.150 ns at 10 ns, 63,308 placed cells, 11,702 registers),
and was stopped in the ``flrx`` sign-off when ``next_transmission.py`` and
the review found a new transmission near one spacing taken for a burst (R1).

Run r43 built b6e8f11, which takes a solid fall for a burst only on the
frame's symbol grid and within 7 degrees of 180. ``make checks`` failed on
three figures the project keeps:

::

    area_report: FAIL, starting utilization of the synthesized netlist 46.03% is above 46.00%
    area_report: FAIL, starting utilization of the scanned netlist 46.14% is above 46.00%
    insertion_kept         core_clk  ss          3.390 ns       3.350  FAIL
    insertion_port_kept    scan_clk  ss          3.482 ns       3.400  FAIL

The flow's synthesis gave 19,200 um2 more than that of release 3.4 with the
same script, against about 10,000 um2 for the new logic of the psync and
the FFT synthesized alone for area, and most of the excess lay in the FFT
(+11,000), whose magnitude and sum followed the write queue's push within one
cycle. Commit 3066e17 registers the magnitude before it is summed, keeps one
balance instead of two sums, gives the verdict from registers already held,
forms 7 R where it is compared and reads the channel's flags at the decision,
for the same rules. Its synthesis gave 45.72% at the scan twins against
45.87% for b6e8f11 and 45.55% for release 3.4. r43 was stopped in the
``flrx_100mhz`` sign-off, and r44 rebuilt 3066e17 from an empty folder.

Release bars
------------

On the build of r44, ``signoff run signoff/CONFIG.toml --release`` judged
the grades with the record check against ``runs/signoff.csv`` as r44 wrote
it:

=====  =================  ==========================================  =======
run    configuration      verdict                                     seconds
=====  =================  ==========================================  =======
r45    ``flrx``           SIGNOFF PASS, 30 checks, record 19 of 19    1,940
r46    ``flrx_100mhz``    SIGNOFF PASS, 30 checks, record 19 of 19    1,924
=====  =================  ==========================================  =======

Figures
-------

==================================  ================  ================  ================  ================
figure                              r40, 83.3 MHz     r44, 83.3 MHz     r40, 100 MHz      r44, 100 MHz
==================================  ================  ================  ================  ================
setup, func, ss                     +2.847            +2.543            +0.907            +0.603
hold, func, ff                      +0.093            +0.096            +0.093            +0.096
hold, shift, ff                     +0.075            +0.081            +0.075            +0.081
power, mW (estimate)                79.86             80.68             86.04             87.01
IR drop, % (estimate)               0.200             0.173             0.240             0.208
placed cells                        60,134            60,990            60,134            60,990
registers                           11,519            11,664            11,519            11,664
line / branch coverage, %           99.9 / 99.2       99.9 / 99.2       99.9 / 99.2       99.9 / 99.2
mutants caught, %                   86.7              86.7              86.7              86.7
clock slew at tt, ps                123.5             136.1             123.5             136.1
core insertion, ss                  3.268             3.281             the same          the same
``scan_clk`` from its port, ss      3.323             3.332             the same          the same
core reset release, ss              3.814             4.143             the same          the same
starting utilization, scanned       45.70             45.97             the same          the same
==================================  ================  ================  ================  ================

The bench of each grade passed 19 of 19 runs, the seven new ones included,
gatesim 24 of 24 on both netlists, and the four-state bench every entry at
each period. The coverage report leaves the same eight points unreached as
in r40, none of them in the psync or the FFT. The four mutant survivors are
those of release 3.4, with the psync one at ``psync.sv:630``. The psync has
95 registers more (the strong count, the held and provisional flags, the
probe slots and verdict counts and three compare-stage copies) and the FFT
50 (the last-stage flags, the registered magnitude, the balance and
``band_wait``). The capture mode alone needs two hold cells on port paths
(``clkbuf_1``), where r40 needed one. Recovery and removal are on
:doc:`../doc/recovery_removal`: 2,216 asynchronous pins, worst core recovery
+6.691 / +4.751 ns at ss for 83.3 / 100 MHz, worst removal +0.368 at ss and
+0.104 at ff.

A CI rehearsal on d69b588, a clean clone with an empty home folder run
beside the sign-off of r44, passed all 30 steps in 1,675 s. The commits after
it change documents, run records and generated pages.

Not run or not met
------------------

* Fault 2 is mended for white noise. Noise whose guard subcarriers are weaker
  than its used ones, and a tone on a used subcarrier, pass the guard test
  and can give packets (review finding R2); no test of the project covers
  such noise.
* ``next_transmission.py`` fails: at a step of 0.97 spacing on the symbol
  grid (39 of 1,830 runs), and on one first frame that the bit-accurate chain
  does not decode (above). The second was not looked into.
* At 10 dB a locked channel misses about 1 S2 in 28 in ``weak_lanes.py``,
  against 1 in 120 on release 3.4, since a fall of its own S2 just before
  the window that is not solid is ignored; the guard test drops first frames
  in deep fades (0.9% to 4.6% at 20 dB). Both lie outside the stated
  conditions.
* The review ran the models and a bench of its own for ``fft.sv``, not the
  repository's benches; the RTL paths of the psync were simulated by the unit
  benches and the testbench only.
* The psync and the FFT were synthesized alone for area only, not for the
  pages. ``make checks-bad`` was not run whole.
