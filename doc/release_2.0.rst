Release 2.0
===========

Release 2.0 of Bearberry-FLRX is new base layers. It keeps the pin map, the
outline and the die of release 1.1, has the function of release 1.3, and
recovers power by enable-based clock gating in the RTL. It is the layout that
``make signoff`` builds from commit 5472391. Run r17 built it from an empty
build folder and signed it off with SIGNOFF PASS; run r18 judged the same
build with the release bars, also SIGNOFF PASS (``runs/r17_release_2_0.rst``).
The pending list is empty.

What changed
------------

* The 1.3 change to ``LOST`` (``eco/rtl.patch``) is folded into ``rtl/``, and
  the bench runs ``rec_lost`` after ``copyout``. The testbench is that of 1.3,
  as locked. The scripts of ``eco/`` that find a patch and map it onto spare
  cells stay as the flow for the next metal-only change
  (:doc:`units/metal_only_change`).
* 249 bank clock gates, each the kit's latch-based integrated clock gate
  (``sdlclkp``) in the one wrapper ``rtl/clock_gate.sv``, with ``scan_en`` as
  its test enable. Where a gate alone holds a register, the register's hold
  path is dropped, so the enable is functional. The root stop gates and their
  single clock paths are as before. :doc:`power` gives each gate with its
  bank, enable, flop count, load and expected saving, and the registers left
  on the free clock with their reasons; :doc:`design_review` records the
  review of the plan.
* The clock stage splits each bank gate into copies of at most 16 registers
  and about 38 fF, builds the ``core_clk`` trunk with 20 taps and spokes below
  them, gives far taps a second driver, puts a delay cell in front of the
  leaf of each ungated group, moves the ``smp_clk`` mux and root gate to the
  registers behind them and balances the ``scan_clk`` feeds toward the latest
  domain (:doc:`units/clock_tree`).
* In ``shift`` the functional inputs are timed from ``scan_clk`` instead of
  held at 0 by case analysis, which had closed some gates in OpenSTA
  (:doc:`units/constraints`). No timing exception was added.

Results
-------

At the typical corner on the workload, with the activity of the final
netlist, the block draws 78.69 mW (goal 126 mW; 1.2: 148.85 mW), and the clock
network and registers 23.91 mW (goal 43 mW; 1.2: 65.80 mW). SRAM power is an
estimate from their typical-only models. Timing closes at 83.3 MHz with
+1.062 ns of setup at ss and +0.100 ns of hold at ff in ``func``. Every 1.3
target is met with its limit, and the kept margins hold: ``core_clk``
insertion 3.213 ns at ss (3.35 ns kept), ``scan_clk`` insertion from its port
3.311 ns (3.4 ns kept) with a spread of 0.556 ns, every domain's skew within
0.6 ns with gated and ungated registers together. The hand-off check finds
221 of 221 pins as in the 1.1 table, and the floorplan check every register
within 150 um of a complete spare cluster (140.4 um at worst). The locked
bench passes on the RTL and on both netlists, and the leaf clock monitors see
no short phase behind any of the 249 gates in the stop and reset runs. The
table against 1.2 and 1.3 is in the run record.

Open
----

* The project's own equivalence proof of the hand-off netlist
  (``make equiv-final``) gives no answer on the gate copies, so ``make
  signoff`` exits 1 while the sign-off passes.
* The starting utilization at the kept outline is 47.0%, against the 46% of
  the plan. Corrected in release 2.1: that figure is one of the layout, and
  the netlist of 2.0 lies at 45.22% at the floorplan's measure (:doc:`area`).
* The kept clock margins hold with 0.137 ns (``core_clk``) and 0.089 ns
  (``scan_clk``) to spare.
* Four mutants survive the locked bench (26 of 30 caught); two least
  significant datapath bits are reached by no test (:doc:`verification`).
* The items left open in earlier releases that still stand are listed in the
  README.
