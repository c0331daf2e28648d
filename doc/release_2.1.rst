Release 2.1
===========

Release 2.1 of Bearberry-FLRX is new base layers with the pin map, outline
and die of release 1.1, the function of release 1.3 and the clock gating of
release 2.0. Its RTL, constraints and flow are those of 2.0, and the layout
that ``make signoff`` builds from commit bff7f92 is that of 2.0 byte for byte
(routed DEF sha256 f872dc2c...). Run r20 built it from an empty build folder
and signed it off with SIGNOFF PASS, and ``make signoff`` exited 0. Run r21
judged the same build with the release bars, also SIGNOFF PASS
(``runs/r20_release_2_1.rst``). The pending list is empty.

What changed
------------

* The starting utilization is measured as the floorplan measures it, on the
  synthesized netlist at its scan twins and on the scanned layout, each with
  the spare cells. ``make area`` fails above 46.00%, and ``make area-bad``
  shows it failing on four bad inputs. Release 2.1 lies at 45.22% at most.
  The 47.0% that release 2.0 reported was a figure of the layout, with taps
  and placement repair. :doc:`area` gives the area of 1.3 and 2.0 by class
  and by unit, before and after the back end, and the recovery candidates,
  none of which is built. :doc:`design_review` holds the review of that plan.
* The hand-off netlist is proved equal to the RTL by a chain: ``make
  equiv-synth`` proves the synthesized netlist equal to the RTL, and the
  sign-off's ``equiv`` check proves the hand-off netlist equal to the
  synthesized one and fails on any undecided point. ``make signoff`` runs the
  first link in place of the direct comparison, which gives no answer on the
  gate copies (:doc:`verification`).
* Unit benches of ``psync`` (correlation sums against the model) and of the
  tracker's CORDIC vectoring, and a sample FIFO case that compares every
  word, catch mutants 2 and 18 of 2.0 and a stuck sample-word bit. The lower
  clamp of ``norm_energy`` is proved unreachable, and the held-beat arm of
  ``taken_gray`` is reached by the stream FIFO bench. CI runs each of them.
* The integration notes describe release 2.1 alone (:doc:`integration`).

Results
-------

Every figure of release 2.0 holds, since the layout is the same. At the
typical corner on the workload the block draws 78.69 mW (goal 126 mW), and
the clock network and registers 23.91 mW (goal 43 mW); SRAM power is an
estimate from their typical-only models. Timing closes at 83.3 MHz with
+1.062 ns of setup at ss and +0.100 ns of hold at ff in ``func``. The kept
margins hold: ``core_clk`` insertion 3.213 ns at ss (3.35 ns kept),
``scan_clk`` insertion from its port 3.311 ns (3.4 ns kept) with a spread of
0.556 ns. The hand-off check finds 221 of 221 pins as in the 1.1 table, and
every register lies within 140.4 um of a complete spare cluster. The table
against r17 is in the run record.

Open
----

* The sign-off's ``rtl`` check leaves 333 compare points to random cycles,
  which the chain proves. The direct comparison of the hand-off netlist
  gives no answer.
* The kept clock margins hold with 0.137 ns (``core_clk``) and 0.089 ns
  (``scan_clk``) to spare.
* The locked bench catches 26 of 30 mutants; the survivors are caught by
  unit benches, which the sign-off does not run.
* The items left open in earlier releases that still stand are listed in the
  README.
