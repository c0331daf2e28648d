Release 3.0
===========

Release 3.0 of Bearberry-FLRX is new base layers for two speed grades on one
layout: the 83.3 MHz grade of release 2.2 and a 100 MHz grade, with
``core_clk`` at 10 ns and ``cfg_clk`` at 20 ns. It keeps the outline, the
221-pin map and the die of release 1.1, the function and RTL of release 2.2
and its test protocol. Run r27 built commit 1c8c34a from an empty build
folder with ``make signoff SIGNOFF_FLAGS=--record``, which signed off both
configurations on the one layout, and run r28 judged the 83.3 MHz grade on
the same build with the release bars (``runs/r27_release_3_0.rst``).

The 83.3 MHz configuration (``signoff/flrx.toml``) gave SIGNOFF PASS with
29 checks passed in r27 and SIGNOFF PASS (30 checks, the record check against r27 included) with the release bars in r28. The
100 MHz configuration (``signoff/flrx_100mhz.toml``) gave SIGNOFF OPEN and is
not signed off: its timing, layout, power and physical checks pass, and four
runs of the locked testbench miss at 10 ns, with gatesim, coverage and
mutants after them, for the testbench's bounds in core cycles calibrated at
12 ns (``tb/pending``). ``make signoff`` exited 0.

What changed
------------

* ``constraints/func.sdc`` takes the grade's core period from
  ``CORE_PERIOD_NS`` (10 ns by default, the grade for which the layout is
  built). ``cfg_clk``, the setup uncertainties (3% of each period), the
  stop, reset and crossing bounds follow it, and every port budget keeps its
  value in ns. ``signoff/flrx_100mhz.toml`` signs off the 100 MHz grade
  beside ``signoff/flrx.toml``, both on ``signoff/flrx_common.toml``, and
  ``design_100mhz.json`` (written by ``scripts/design_grade.py``) runs the
  testbench at 10 ns.
* Synthesis, placement, the clock stage and repair run with the 10 ns
  constraints. The survey of run r25 showed that the layout of 2.2 misses
  10 ns on 526 endpoints (worst -1.035 ns), every one a path between
  registers, and that the same netlist placed at 10 ns meets it. The RTL is
  unchanged, and no multicycle path was added.
* The core reset, which placement's repair had made a chain of repeaters up
  to 22 levels deep, is a planned buffer tree from one inverter at the
  synchronizer's mux, built in the clock stage and kept out of repair.
* The hand-off views give the ``func`` constraints and the timing models of
  each grade (``flrx.func.sdc``, ``flrx_slow.lib`` and ``flrx_fast.lib`` at
  83.3 MHz, ``flrx_100mhz.func.sdc``, ``flrx_100mhz_slow.lib`` and
  ``flrx_100mhz_fast.lib`` at 100 MHz) and ``make handoff-check`` reads all
  of them (:doc:`integration`).
* ``scripts/timing_survey.tcl`` and ``scripts/timing_survey.py`` give the
  slack of every endpoint, its histogram, and the endpoints near failing by
  unit and path class with the two worst paths of each class.
* The specification gives both grades (clock table, budgets inside the
  block, reset release, kept margins) and the closure plan by path class. A
  review of the plan with five worked cases is recorded in
  :doc:`design_review`.
* CI runs the testbench of both configurations.

Results
-------

======================================  =========================  =========================
figure, run r27                         83.3 MHz                   100 MHz
======================================  =========================  =========================
verdict                                 SIGNOFF PASS               SIGNOFF OPEN
setup, ``func``, ss                     +2.618                     +0.678
hold, ``func``, ff                      +0.099                     +0.099
setup and hold, ``shift``, ss / ff      +11.249 / +0.062           +11.249 / +0.062
power on the workload (mW, estimate)    78.70                      84.69
clock network plus registers (mW)       23.95                      28.15
core reset release at ss (ns)           3.252 (limit 12)           3.252 (limit 10)
======================================  =========================  =========================

The layout keeps the kept clock margins (core insertion 3.168 ns against
3.35, ``scan_clk`` 3.312 ns from its port against 3.4), 221 of 221 pins, the
die of 1.1, 69 spare clusters with every register within 139.6 um, every
register in one of the eight chains and 0.315% of IR drop at most. Against
release 2.2 at 83.3 MHz the grade costs 2,313 cells after synthesis (46,701
against 44,388), no register, 0.13 points of starting utilization (45.42%)
and 0.27 mW (78.70 against 78.43 mW).

Open items are listed in the README. The chief one is the 100 MHz grade's
testbench: the locked testbench must be calibrated for 10 ns before that
grade can be signed off.

