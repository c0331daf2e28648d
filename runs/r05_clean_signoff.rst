r05: clean rebuild and sign-off with insertion margin
=====================================================

Commit 8916bab was cloned into an empty folder, with an empty build folder,
and built and signed off by the make target itself::

    make signoff SIGNOFF_FLAGS=--record JOBS=12 THREADS=8

The target rebuilt every stage from synthesis to the hand-off views (32
minutes in all, with the sign-off run and the project's checks), and the
sign-off wrote the row in ``runs/signoff.csv``.

Verdict: SIGNOFF PASS. 29 checks passed, and frozen, rebuilt, levels, faults
and record have nothing to judge (no frozen start, no rebuilt view, no
hardened block, no planted fault, and record wrote its figures). The project's
checks (``make checks``: reset check, scan shift, figures, recovery and
removal, port budgets, stop and restart run) and ``make handoff-check`` all
passed on the same layout.

Clock trunk
-----------

In r04 the routed ``core_clk`` insertion at ss was 3.450 ns against 3.5 ns.
The latest sink was a far SRAM pin that three delay cells had taken past every
register, and the latest registers were behind a tap that had been delayed to
the mean arrival of the latest tap while its own spread was wider. The latest
tap itself held 1,020 sinks and took a fourth tree level. The root stage took
0.63 ns, because one root drove the feeder and all 18 tap inputs (0.34 pF).

Four changes went into one run, each judged at the clock stage first:

* Two roots, each with its own feeder and nine tap inputs. The root stage
  fell from 0.63 to 0.56 ns, for 0.04 ns more in the root gate.
* Tap clusters capped at 1.25 times the mean count (708 sinks).
* Taps balanced on their latest register instead of the mean, and far SRAM
  pins and the ungated ``core`` branch never delayed past the latest register.
* Trunk wires at the default width with twice the spacing. The extracted
  capacitance fell by a fifth (0.16 to 0.14 fF/um on the feeder, 0.22 to
  0.19 fF/um on a met3 tap wire).

A cap on the builder's distance between buffers (400 um) was also tried at the
clock stage. The builder then buffered the tap wires and the taps came up to
0.8 ns later, so it was dropped.

=======================================  ===========  ===========
segment of the latest register path, ss  r04          r05
=======================================  ===========  ===========
port to clock mux                        0.026 ns     0.027 ns
clock mux and root gate                  0.651 ns     0.698 ns
root and feeder to the tap input         0.626 ns     0.558 ns
tap driver, balancing buffer, wire       0.909 ns     0.752 ns
builder root, level and leaf             1.223 ns     1.266 ns
latest register                          3.434 ns     3.301 ns
latest sink of any kind                  3.450 ns     3.301 ns
=======================================  ===========  ===========

The margin against 3.5 ns is 0.199 ns.

Constraints
-----------

The shift constraints bounded the reset ports and cut their hold, so no
asynchronous pin had a removal check in ``shift``. The tester now changes the
resets at the falling edge of ``scan_clk`` (half the period, counted from the
mean clock arrival like the other port budgets), and every one of the 1,601
asynchronous pins has a recovery and a removal check at ss and ff in both
modes, with 8 removal checks in ``func`` cut with their reason. A first
clean run with that edge given on the ideal clock failed the sign-off's sdc
check, because no port budget covered it; the budget of 50% is now stated in
the specification and the configuration.

Count of asynchronous pins
--------------------------

The recovery and removal check now counts the asynchronous pins by the clear
and preset functions of their Liberty cells and checks the count against the
``RESET_B`` and ``SET_B`` pins by name: 1,601 both ways on r05. An earlier
record gave 1,593 pins on the trial database and 298 on a routed one. The
check's pin search had not changed between them, and the old search gives
1,601 on r04. The step from 1,593 to 1,601 is the asynchronous clear given to
the two ``reset_edges`` flops of each of the four clock controls after the
trial. The figure of 298 is not explained. That routed database is no longer
kept, and its 5,284 ``core_clk`` sinks point to an early netlist without the
preamble synchronizer and the FFT, which would still have had about 594
asynchronous pins.

Excerpt of the sign-off log::

  PASS  rtl          7 of 7 items passed, 790 s
        note: not a full proof: 361 of 33644 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 1521 s
        note: density was not checked
  PASS  coverage     14 of 14 items passed, 329 s
        lines 99.91 % (at least 90), 2221 of 2223 covered
        branches 99.281 % (at least 90), 1104 of 1112 covered
  PASS  mutants      2 of 2 items passed, 649 s
        all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
        control 95 % (at least 70), 19 of 20 caught
  PASS  goals        3 of 3 items passed, 0 s
        die_area_um2 6.4593e+06 (at least 6.39e+06, at most 6.52e+06)
  figures: synth_cells=44678 die_area_um2=6.4593e+06 power_mw=148.27 period_ns=12
           setup_slack_ns=1.2941 hold_slack_ns=0.091405 bench_cycles_per_sample=16
  SIGNOFF PASS flrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==============  ==============
figure                          r04             r05
==============================  ==============  ==============
verdict                         PASS            PASS
setup slack, ss                 +1.077 ns       +1.294 ns
hold slack, ff                  +0.084 ns       +0.091 ns
``core_clk`` insertion, ss      3.450 ns        3.301 ns
``core_clk`` skew, ss           0.333 ns        0.371 ns
core reset release, ss          8.172 ns        8.131 ns
worst removal, ff               0.107 ns        0.107 ns
lines, branches                 99.0, 97.8 %    99.9, 99.3 %
mutants, control mutants        26, 18          27, 19
power (estimate)                148.70 mW       148.27 mW
==============================  ==============  ==============

Not checked or estimated
------------------------

* Metal density was not checked by the DRC run, and the SRAMs are black boxes
  to DRC and LVS.
* Timing, power and IR drop through the SRAMs are estimates, because the
  SRAMs have typical-only views.
* 361 of 33,644 compare points of the RTL match rest on random cycles.
* The sign-off still counts mutants 2, 21, 25 and 95 as survivors. Mutant 21
  is caught by the ``clkctl`` unit bench, 2 and 95 are proved equivalent by
  the project's own proofs, and 25 has no test (see ``doc/verification.rst``).
