Release 3.1
===========

Release 3.1 of Bearberry-FLRX signs off both speed grades on the layout of
release 3.0. Its RTL, flow, constraints and routed layout are those of 3.0:
the routed DEF of run r29 has the sha256 of run r27 (a453f834...f5d9). What
changed is the testbench, which now runs at both grades, and the project's
checks, which run it at both. Run r29 built commit 55f8f5b from an empty
build folder with ``make signoff SIGNOFF_FLAGS=--record``, which signed off
both configurations, and runs r30 and r31 judged the same build with the
release bars (``runs/r29_release_3_1.rst``).

=========================  ===============================  ========================================
configuration              r29                              release bars
=========================  ===============================  ========================================
``flrx`` (83.3 MHz)        SIGNOFF PASS, 29 checks passed   SIGNOFF PASS, 30 checks passed (r30)
``flrx_100mhz`` (100 MHz)  SIGNOFF PASS, 29 checks passed   SIGNOFF PASS, 30 checks passed (r31)
=========================  ===============================  ========================================

What changed
------------

* Every wait of the testbench that the sample stream paces is bounded in ns
  and counted in core cycles of the run's period. The stream keeps its pace
  in ns at both grades, and at 12 ns every bound is the number of cycles of
  release 3.0.
* ``stopreset`` must stay within 50,000 core cycles at both grades. A
  single channel at full rate cannot send five frames in 500 us, so the case
  generator now writes four, and each ``rec`` round takes place in the first
  frame of its round, before the ``cfg`` round. Every domain is still
  stopped, reset and restarted twice under load. The run reads ``GAPS``
  around each ``rec`` round and, after the last round, requires channel 0 to
  lock again on the closing sync symbols. Every other case is regenerated
  byte for byte.
* ``rec_lost`` takes phase B 1.5 ns before the next ``core_clk`` edge (10.5 ns
  at 12 ns, 8.5 ns at 10 ns), and a fall that no cycle puts 1 ns from a
  ``rec_clk`` edge is a miss.
* ``restart_edge`` reaches each core phase within eight ``smp_clk`` edges. At
  12 ns the slip of 2.006 ns a cycle brings it, as before. At 10 ns the slip
  is 6 ps, so the bench stops ``smp_clk`` at its source while ``smp`` is held,
  or in a retune with ``smp_stop_req`` raised first, and starts it again at
  the phase.
* ``make checks`` runs the four-state testbench and the clock monitor build
  at 12 and 10 ns, and ``make rec-lost-bad`` and every bad input of the
  clock monitor build run at both periods. A new bad input,
  ``stopreset_dead_after_reset.patch``, shows the relock check failing.
* ``tb/pending`` is empty.

A fresh review read the change before the release run, and two findings
against ``stopreset`` were fixed before the release run (see
:doc:`design_review`).

Results
-------

=========================================  =========================  =========================
figure, run r29                            83.3 MHz (12 ns)           100 MHz (10 ns)
=========================================  =========================  =========================
testbench runs passed                      19 of 19                      19 of 19
gatesim, both netlists                     24 of 24                      24 of 24
line / branch coverage                     99.9% / 99.2%                      99.9% / 99.2%
mutants caught, all / control              86.7% / 100%                      86.7% / 100%
``stopreset`` core cycles (bound 50,000)   37,971                     45,517
stop acknowledged by edge (limit 6)        4                          4
shortest phase after a restart             50.0%                      50.0%
setup, ``func``, ss                        +2.618 at 12 ns                      +0.678 at 10 ns
=========================================  =========================  =========================

The ``stopreset`` cycles and the clock phases come from the clock monitor
build of ``make checks`` in r29. At 12 ns every run other than ``stopreset``
gives the packets, counters, stop edges, restart phases and first samples
taken of release 3.0. Open items are listed in the README.
