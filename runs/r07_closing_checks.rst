r07: sign-off with the closing checks
=====================================

Commit 1100624 was cloned into an empty folder, with an empty build folder,
and built and signed off by the make target itself::

    make signoff SIGNOFF_FLAGS=--record JOBS=12 THREADS=8

The target took 35 minutes and exited 0. Verdict: SIGNOFF PASS, 29 checks
passed, and frozen, rebuilt, levels, faults and record have nothing to judge.
The RTL and every flow input are those of r05, and the routed DEF is
identical to r05's byte for byte, so every layout figure of r05 stands, and
the row written to ``runs/signoff.csv`` is unchanged. The GDS differs from
r05's only in its header date.

Since r05 the target also runs four more checks, and all passed on this
layout: every testbench run in the four-state simulator, the metal density of
the GDS, and the equivalence of the hand-off netlist with the RTL, besides the
checks of r05 (reset check, scan shift, figures, recovery and removal, port
budgets, stop and restart run, hand-off views).

Sample port after a reset
-------------------------

The interface said that every port accepts transfers from the fifth edge after
its reset input rises. The sample port does not, because the sample FIFO is
flushed after an ``smp`` or ``core`` reset and drops samples until the
handshake between the domains has ended. A probe of the top-level testbench,
judged by ``GAPS``, found the first sample taken at the 9th ``smp_clk`` edge
after an ``smp`` reset rises and at the 5th after a ``core`` reset. The FIFO
unit bench found the 10th edge at worst over six overlapping orders of the two
resets, each at four release phases. The interface now gives the 12th edge
after the latest reset rise or restart, and ``reset_alone`` presents one
sample at exactly that edge after each of the two resets and requires it to
be counted. A copy of the bench with the sample moved to the 4th edge, inside
the reset, failed with the miss. The RTL did not change.

Mutant 25
---------

Mutant 25 (the answer of the ``smp`` side of the sample FIFO flush without
its reset) changes no port that the top-level testbench can judge. The
testbench also runs on the gate netlist, so it holds no checks inside the
design. The sample FIFO unit bench now checks the flush handshake on both
sides, and fails on the mutant at power-up and in every overlapping case with
``core`` released first (``make -C tests/units/clocking mutant-25``, also a CI
step). The sign-off still counts 25 as a survivor.

Excerpt of the sign-off log::

  PASS  bench        19 of 19 items passed, 143 s
  PASS  coverage     14 of 14 items passed, 332 s
  PASS  mutants      2 of 2 items passed, 694 s
        note: survivor 25 (all): rtl/fifo_flush.sv:39: u_sample_fifo.u_smp_flush.done is never reset
  PASS  rtl          7 of 7 items passed, 835 s
        note: not a full proof: 361 of 33644 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 1553 s
        note: density was not checked
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS flrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Excerpt of the project's checks::

  four-state bench: +test=reset_alone passed        (13 of 13 runs passed)
  layer  metal  clear  limit
  m2      0.344    0.656   0.40  pass
  m5      0.406    0.594   0.24  pass
  DENSITY PASS
  Verdict: EQUIVALENT (exit 0) ... cells of the candidate that only load a net let off: 89
  equiv: PASS (9 s)

================================  ==============  ==============
figure                            r05             r07
================================  ==============  ==============
verdict                           PASS            PASS
setup slack ss, hold slack ff     +1.294, +0.091  +1.294, +0.091
``reset_alone`` core cycles       48,175          48,171
lines, branches                   99.9, 99.3 %    99.9, 99.3 %
mutants, control mutants          27, 19          27, 19
testbench in four states          not run         13 of 13 pass
metal density, highest layer      not checked     met5 40.6 %
hand-off netlist equivalence      not run         EQUIVALENT
================================  ==============  ==============

Not checked or estimated
------------------------

* The density deck judges each metal over the whole block. The windowed and
  minimum densities depend on the chip's fill and are not checked. The SRAMs
  are black boxes to DRC and LVS.
* Timing, power and IR drop through the SRAMs are estimates, because the
  SRAMs have typical-only views.
* The 12th-edge rule of the sample port is tested at the ports after one
  ``smp`` and one ``core`` reset, each at one timing, and not after a stop.
* The sign-off counts mutants 2, 21, 25 and 95 as survivors. 21 and 25 are
  caught by unit benches, and 2 and 95 are proved by the project's own proofs.
