Release 2.2
===========

Release 2.2 of Bearberry-FLRX is new base layers with the pin map, outline
and die of release 1.1, the function of release 1.3 and the clock gating of
release 2.0, and a timed scan capture. Its RTL and synthesized netlist are
those of 2.1; its constraints, flow and layout are new. Run r23 built commit
9cf4b91 from an empty build folder with ``make signoff
SIGNOFF_FLAGS=--record``, which gave SIGNOFF PASS and exited 0, and run r24
judged the same build with the release bars (``runs/r23_release_2_2.rst``).
The pending list is empty.

What changed
------------

* The test protocol is part of the specification (:doc:`specification`,
  Scan test): ``scan_mode`` held at 1 for the whole test, shift with
  ``scan_en`` at 1, one capture pulse of ``scan_clk`` with ``scan_en`` at 0
  (a stuck-at capture at 25 MHz), the tester's times for ``scan_en``,
  ``scan_in`` and the functional inputs (3.5 to 16 ns after the
  ``scan_clk`` port edge) and for ``scan_out`` (strobed from 27.5 ns), the
  functional inputs and stop requests applied with each pattern's load and
  held through its capture, the functional outputs not strobed, the resets
  released and changed only at a falling edge, and the SRAMs clocked on
  ``scan_clk`` with their outputs unknown to pattern generation.
* A third timing mode, ``capture`` (``constraints/capture.sdc``), in the
  sign-off and in the hand-off views. ``scan_mode`` is held at 1 and
  ``scan_en`` is timed from ``scan_clk`` with its 40% budget to the scan
  enable of each of the 11,008 scan flops and to the test enable of the 249
  bank gates and their 1,834 copies. Every register path under
  ``scan_clk``, across the functional domains and to and from the SRAMs
  included, has its setup check at ss and its hold check at ss and ff, with
  no clock group and no exception between registers. ``make handoff-check``
  reads all three SDC files.
* ``scan_en`` is distributed by a four-level buffer tree (leaves, branches,
  trunks and a root by the port) that the scan stage builds before
  placement and the clock stage builds again on the final places
  (:doc:`units/backend`).
* Hold is repaired with all three modes loaded together, in the clock stage
  and in a third ECO pass, and the cells that capture alone needs are
  counted by class. Capture alone needed none.
* ``make scan-capture`` simulates a capture cycle on the hand-off netlist:
  32 random patterns loaded through the eight chains, one capture pulse with
  ``scan_en`` at 0, and an unload compared with the synthesized netlist
  evaluated one cycle from the loaded state, with the bits behind an SRAM
  read masked and counted. ``make scan-capture-bad`` shows it failing on a
  flop's scan enable tied high and on a broken capture ``D`` path. ``make
  checks`` runs it; CI does not, because CI builds no routed layout.
* ``make capture-report`` gives the worst ``scan_en`` setup and hold to the
  scan and test enables at ss and ff and fails on an enable pin off the
  tree (``make capture-report-bad``); ``make capture-power`` adds the power
  of the capture hold cells.
* A review of the protocol, the capture constraints and the hold plan, with
  three worked cases, is recorded in :doc:`design_review` (C1 to C12), and
  the review's W1 is closed.
* The integration notes give the three SDC files and the test protocol
  (:doc:`integration`).

Results
-------

From run r23. At the typical corner on the workload the block draws
78.43 mW (goal 126 mW, 2.1: 78.69), and the clock network and registers
23.66 mW (goal 43 mW, 2.1: 23.91); SRAM power is an estimate from their
typical-only models. Timing closes at 83.3 MHz with +0.905 ns of setup at
ss and +0.097 ns of hold at ff in ``func`` (2.1: +1.062 and +0.100). In
``capture``, setup is +7.351 ns at ss and hold +0.098 ns at ff; ``scan_en``
reaches the scan enables with +14.153 ns of setup at ss and +0.628 ns of
hold at ff, and the test enables with +13.966 and +0.782 ns. The kept
margins hold: ``core_clk`` insertion 3.223 ns at ss (3.35 kept), ``scan_clk``
insertion from its port 3.327 ns (3.4 kept) with a spread of 0.469 ns, and
every domain's skew over its registers 0.394 ns at most. The starting
utilization is 45.29% (46.00% allowed) with the ``scan_en`` tree counted.
The hand-off check finds 221 of 221 pins as in the 1.1 table, and every
register lies within 140.3 um of a complete spare cluster. The table
against r20 and the worst paths of each mode are in the run record.

Open
----

* At-speed (transition) capture on the functional clocks is not provided.
  The capture is a stuck-at capture at 25 MHz on ``scan_clk``.
* ``func`` setup at ss (+0.905 ns) and ``func`` removal at ff (+0.097 ns)
  are 0.157 ns and 0.003 ns below those of 2.1, on the new layout; both
  pass.
* The capture simulation uses unit delays and one capture pulse. 3,282
  registers sit behind bank gates that stay closed in every pattern, and
  172 chain positions see one value only in 32 patterns.
* The sign-off's ``rtl`` check leaves 332 compare points to random cycles,
  which the chain proves.
* The kept clock margins hold with 0.127 ns (``core_clk``) and 0.073 ns
  (``scan_clk``) to spare.
* The items left open in earlier releases that still stand are listed in the
  README.
