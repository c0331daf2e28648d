r03: first full sign-off
========================

Commit 59825f1 (flow and RTL as committed; built from a clean build folder with
``make signoff JOBS=12 THREADS=8``, about 5 minutes to GDS and 27 minutes of
sign-off).

Verdict: SIGNOFF FAIL (not signed off). 27 groups passed; rtl, drc and record
failed; frozen, rebuilt, levels and faults not applicable.

Excerpt of the sign-off log::

  FAIL  rtl    4 of 6 items passed
        fail registers: 52 of 10974 registers' next states differ from the RTL: u_deint.dropping[0] ...
        fail macros: 2 of 532 macro inputs differ from the RTL: deint_ram1.u_macro/csb0, deint_ram0.u_macro/csb0
  FAIL  drc    3 of 4 items passed
        fail rule/npc.2: 5 of 'npc.2 : min. npc spacing ...'
  ERROR record runs/signoff.csv has no row for flrx
  figures: synth_cells=44651 die_area_um2=6.4593e+06 power_mw=147.93 period_ns=12
           setup_slack_ns=0.91177 hold_slack_ns=0.088759 bench_cycles_per_sample=16

Clock trees (flow/figures.tcl, ss): core_clk insertion 3.409 ns against 3.5,
skew 0.351 ns against 0.6. Reset release (ff): core 3.410 ns against 12.
Recovery and removal: no negative slack (worst ss removal 0.357 ns; SRAM
paths are estimates from typical-only views). The project's own checks
(xcheck, scan shift, figures, recovery and removal) passed.
Power 147.93 mW is an estimate: the SRAMs have typical-only models.
