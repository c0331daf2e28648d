Release 1.0
===========

Release 1.0 of Bearberry-FLRX is the layout of commit 8916bab, rebuilt from
an empty build folder and signed off in run r05, and judged again with the
release bars in run r06 (``signoff run signoff/flrx.toml --release``). Both
runs gave SIGNOFF PASS, r06 with 30 checks passed and frozen, rebuilt,
levels and faults having nothing to judge. The pending list is empty. Later
commits of the release change documents, unit benches, proofs and CI only,
so ``make`` rebuilds the same layout.

What is signed off
------------------

The block closes at 83.3 MHz on ``core_clk`` with a setup slack of
+1.294 ns at ss and a hold slack of +0.091 ns at ff, in both modes and at the
three corners that the sign-off times. Every asynchronous pin has a recovery
check in both modes at ss and ff, and a removal check too, except the eight
synchronizer inputs in ``func``, whose removal is cut with its reason. The ``core_clk`` insertion is
3.301 ns at ss against 3.5 ns, the skew of every domain is within 0.6 ns and
the core reset releases in 8.131 ns against 12 ns. The outline is
2892.48 x 2233.12 um (6.459e6 um2) with the keep-out free below met5. The
static IR drop is 0.104% at worst. The hand-off views are built by ``make
handoff`` and described in :doc:`integration`.

Open items
----------

=========================================  ===========================================================
item                                       figure
=========================================  ===========================================================
mutants the sign-off counts as survivors   2, 21, 25 and 95 of 30; 21 caught by the ``clkctl`` unit
                                           bench, 2 and 95 proved equivalent by the project's proofs,
                                           25 without a test
coverage points not reached                2 lines and 8 branches, listed in :doc:`verification`
RTL match resting on random cycles         361 of 33,644 compare points
metal density                              not checked
SRAM timing, power and IR drop             estimates from typical-only views
``scan_clk`` insertion from its port       6.330 ns at ss against 3.5 ns, a miss (per tree from
                                           its mux: 3.295 ns)
placed instances against the plan          55,080 against 38,000 (corrected to about 53,000)
throughput                                 16.00 core cycles per sample, the limit
gated clocks on the netlist                not observed; on the RTL only
=========================================  ===========================================================
