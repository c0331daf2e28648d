r09 and r10: release 1.1
========================

Commit 2984720 was cloned into an empty folder, with an empty build folder
and the lock folder beside it, and built and signed off by the make target
itself::

    make signoff SIGNOFF_FLAGS=--record JOBS=12 THREADS=8

The target took 38 minutes and exited 0. Verdict: SIGNOFF PASS, 29 checks
passed, lock included, and frozen, rebuilt, levels, faults and record with
nothing to judge. The routed DEF is identical to that of r08 byte for byte
(sha256 48a7ef0d...), so every layout figure of r08 stands. Since r08 the
commit adds the eight-channel stop and reset run ``stopreset8`` to the bench,
the wire length at which a ``scan_clk`` feed is cut (3 mm), the pin map and
documents. The row written to ``runs/signoff.csv`` carries the new layout's
figures.

Run r10 judged the same build folder with the release bars::

    signoff run signoff/flrx.toml -j 12 --release

It took 35 minutes and gave SIGNOFF PASS with 30 checks passed, the record
check among them against the row that r09 wrote, and frozen, rebuilt, levels
and faults with nothing to judge::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 2070 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS flrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off
--------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        19 of 19 items passed, 191 s
  PASS  coverage     14 of 14 items passed, 297 s
  PASS  slack        48 of 48 items passed, 508 s
  PASS  gatesim      24 of 24 items passed, 560 s
  PASS  clocks       19 of 19 items passed, 666 s
  PASS  mutants      2 of 2 items passed, 780 s
        note: survivor 25 (all): rtl/fifo_flush.sv:39: u_sample_fifo.u_smp_flush.done is never reset
  PASS  drc          3 of 3 items passed, 1664 s
  SIGNOFF PASS flrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The gatesim check ran ``stopreset`` followed by ``stopreset8`` on the
synthesized and the routed netlist from four starts each, and every run
passed, in 20.0 to 26.0 s of wall time.

The project's checks
--------------------

All passed: every bench run in the four-state simulator (13 of 13), the
reset check, the scan shift simulation, the clock figures, recovery and
removal, the port budgets, the stop and reset runs with the clock and FIFO
monitors (``stopreset8`` with 15 packets delivered, one cut and 4 lost as the
rules allow, pointers at zero on both sides after every flush), the metal
density, the hand-off check and the hand-off equivalence::

  insertion_port         scan_clk  ss          3.299 ns       3.500  pass
  spread                 scan_clk  ss          0.400 ns       0.600  pass
  insertion_port         scan_clk  ff          1.160 ns       3.500  pass
  DENSITY PASS
  check_handoff: 23 passed, 0 failed
  equiv: PASS (7 s)

=================================  ==============  ==============
figure                             r05 (1.0)       r09 (1.1)
=================================  ==============  ==============
verdict                            PASS            PASS
``scan_clk`` insertion, spread     6.330, 0.555    3.299, 0.400
``core_clk`` insertion, ss         3.301           3.203
setup ``func`` ss, hold ff         +1.294, +0.091  +1.143, +0.099
placed cells                       55,080          54,655
power, typical (estimate)          148.3 mW        148.0 mW
lines, branches                    99.9, 99.3 %    99.9, 99.3 %
mutants, control mutants           27, 19          27, 19
bench runs in the sign-off         12              12, ``stopreset8`` added to ``stopreset``
=================================  ==============  ==============

After r09, ``make checks-bad`` ran on the same build folder (26 minutes, exit
0): every bad input made its check fail. On the release layout the figures
check with six buffers ahead of the ``core_clk`` mux reads::

  insertion_port         scan_clk  ss          4.110 ns       3.500  FAIL
  spread                 scan_clk  ss          1.178 ns       0.600  FAIL

Not run for the release: the proofs of mutants 2 and 95 (``make
mutant-proofs``), whose inputs did not change since they were last run.
