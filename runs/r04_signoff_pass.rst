r04: sign-off passes
====================

Commit fa5e3e9, built from an empty build folder with
``make eco gds views layout-picture THREADS=8`` (about 5 minutes) and signed
off with ``signoff run signoff/flrx.toml -j 12 --record`` (29 minutes). The
row it wrote is ``runs/signoff.csv``.

Verdict: SIGNOFF PASS. 29 checks passed. frozen, rebuilt, levels and faults
have nothing to judge (no frozen start, no rebuilt view, no hardened block,
no planted fault), and record wrote its figures.

Causes and fixes
----------------

The three failures of r03 were closed as follows.

The register-level match of the layout against the RTL (rtl) paired none of
the deinterleaver's queue, drop and write-RAM flops. Synthesis named the
flops of these unpacked arrays ``[channel][bit]``, while the sign-off's RTL
reader flattened each array and numbered its bits in one index. The
registers that they feed (``ev_overrun``, ``reading_ram``, the Viterbi's
fetch state and the SRAM enables) then could not be proved either. The four
arrays are now packed vectors, so both sides name each flop by its flat bit.
The bench and the Viterbi unit bench pass unchanged.

All five npc.2 faults were an ``and2_0`` abutting a mirrored ``buf_1``,
``o21ai_0`` or ``o21ai_1``. No tie cell was involved. ``and2_0`` is now barred
from synthesis and repair.

The record row is written by this run.

The first build with these fixes (commit 1a506df) passed sign-off, but the
project's clock figures put the routed ``core_clk`` insertion at 3.560 ns
against the 3.5 ns of the specification. Four taps had taken a balancing
buffer for less than a whole step of shortfall and ended up to 0.2 ns after
the latest tap. A tap now takes a buffer only for a whole step, and the sinks
are split into 18 clusters instead of 16, which halves the western tap (see
the clock tree document). The routed insertion is 3.450 ns.

Excerpt of the sign-off log::

  PASS  rtl          7 of 7 items passed, 854 s
        note: not a full proof: 363 of 33644 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 1641 s
        note: density was not checked
  PASS  coverage     14 of 14 items passed
        lines 99.01 % (at least 90), 2201 of 2223 covered
        branches 97.842 % (at least 90), 1088 of 1112 covered
  PASS  mutants      2 of 2 items passed
        all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
  figures: synth_cells=44678 die_area_um2=6.4593e+06 power_mw=148.7 period_ns=12
           setup_slack_ns=1.0772 hold_slack_ns=0.084161 bench_cycles_per_sample=16
  SIGNOFF PASS flrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  =========  ============  =========
figure                         r03        1a506df       r04
=============================  =========  ============  =========
verdict                        FAIL       PASS          PASS
setup slack, ss                +0.912 ns  +0.942 ns     +1.077 ns
hold slack, ff                 +0.089 ns  +0.091 ns     +0.084 ns
``core_clk`` insertion, ss     3.409 ns   3.560 ns      3.450 ns
``core_clk`` skew, ss          0.351 ns   0.441 ns      0.333 ns
core reset release, ss         not kept   8.552 ns      8.172 ns
synthesized cells              44,651     44,678        44,678
power (estimate)               147.93 mW  148.21 mW     148.70 mW
=============================  =========  ============  =========

The project's own checks (``make checks``: four-state reset simulation, scan
shift through all eight chains, clock and reset figures, recovery and
removal) passed on the r04 layout. The worst removal slack is 0.107 ns at ff
and 0.386 ns at ss, and the worst recovery slack is 2.913 ns at ss.

Not checked or estimated
------------------------

* Metal density was not checked by the DRC run, and the SRAMs are black boxes
  to DRC and LVS.
* Timing, power and IR drop through the SRAMs are estimates, because the
  SRAMs have typical-only views.
* The IR drop is static, with ideal supplies on the met5 pin shapes.
* 363 compare points of the RTL match rest on random cycles, not a proof.
* Scan capture and at-speed test were not simulated.
