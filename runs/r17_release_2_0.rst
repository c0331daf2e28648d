Run r17: release 2.0
====================

Commit 5472391, cloned into an empty folder with an empty build folder and
built by ``make signoff SIGNOFF_FLAGS=--record JOBS=12`` (8 threads, the
default). The sign-off verdict was SIGNOFF PASS: 29 checks passed, and
``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to
judge. The run wrote its 17 figures to ``runs/signoff.csv``. ``make checks``
and ``make handoff-check`` passed inside the same command. ``make
equiv-final`` ended without an answer, so ``make signoff`` itself exited 1
(see Open below). The routed DEF is byte for byte the one the working tree
built from the same sources (sha256 f872dc2c...).

Run r18 then judged the same build folder with the release bars,
``signoff run signoff/flrx.toml -j 12 --release``::

    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS flrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release counts the locked bench alone, as this configuration has no
other, and compares every figure with those that r17 recorded.

Sign-off lines::

    PASS  lock         3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        19 of 19 items passed
    PASS  coverage     12 of 12 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       19 of 19 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    PASS  power        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 2 (all): rtl/psync.sv:596: u_psync.corr_im[100] stuck at 0
            note: survivor 18 (all): rtl/tracker_vector.sv:61: u_tracker.u_vector.y[0] inverted
            note: survivor 26 (all): rtl/clkctl.sv:78: u_clkctl_rec.reset_edges[0] inverted
            note: survivor 29 (all): rtl/fifo_flush.sv:39: u_sample_fifo.u_smp_flush.done is never reset
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS flrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks (``make figures`` on the routed layout, ss, with the SPEF of the
run)::

    insertion_kept         core_clk  ss   3.213 ns   3.350  pass
    skew                   core_clk  ss   0.480 ns   0.600  pass
    insertion_port_kept    scan_clk  ss   3.311 ns   3.400  pass
    spread                 scan_clk  ss   0.556 ns   0.600  pass
    leaf clocks: 249 bank gates, 2684573 pulses, shortest high 50.0% and low 50.0% of the period, 0 misses
    check_handoff: PASS pin_table: 221 signal pins match flow/pin_table.csv in direction, layer, shape and position
    read_handoff_sdc: PASS func: 4 clocks
    read_handoff_sdc: PASS shift: 1 clocks
    equiv: FAIL, no answer (196 s)

Against releases 1.2 and 1.3
----------------------------

r11 is release 1.2 and r13 release 1.3 (the 1.2 base layers with a
metal-only change). Power is at the typical corner on the workload run, with
the activity of each run's final netlist. Every SRAM figure, and the totals
that hold one, is an estimate from the typical-only SRAM models, with
4.0 mW per macro stated outside their Liberty.

====================================  ==================  ==================  ==================
figure                                r11 (1.2)           r13 (1.3)           r17 (2.0)
====================================  ==================  ==================  ==================
power (goal <= 126 mW)                148.85 mW           148.94 mW           78.69 mW
clock network                         24.52 mW            24.6 mW             18.79 mW
registers                             41.28 mW            41.3 mW             5.12 mW
clock plus registers (goal <= 43)     65.80 mW            65.9 mW             23.91 mW
combinational                         5.43 mW             5.4 mW              5.05 mW
SRAMs, Liberty part                   37.62 mW            37.6 mW             9.72 mW
SRAMs, stated                         40.0 mW             40.0 mW             40.0 mW
bank clock gates in the RTL           0                   0                   249
gates after the clock stage           0                   0                   2,036 on
                                                                              registers, 16
                                                                              on SRAM ports
gated clock sinks                     0                   0                   10,228 of
                                                                              11,033
setup ``func`` ss / tt / ff           -                   +1.242 / +3.830     +1.062 / +4.074
                                                          / +4.356 ns         / +4.477 ns
hold ``func`` ss / tt / ff            -                   +0.381 / +0.186     +0.360 / +0.176
                                                          / +0.099 ns         / +0.100 ns
setup / hold ``shift``, ss / ff       -                   +12.797 /           +9.529 /
                                                          +0.067 ns           +0.103 ns
insertion ss: core / cfg / smp / rec  3.251 / - ns        3.252 / 1.878       3.213 / 2.046
                                                          / 1.944 /           / 2.555 /
                                                          1.701 ns            1.560 ns
skew ss: core / cfg / smp / rec       0.350 / - ns        0.346 / 0.240       0.480 / 0.244
                                                          / 0.067 /           / 0.213 /
                                                          0.162 ns            0.317 ns
``scan_clk`` from its port, spread    3.293, 0.369        3.296, 0.373        3.311, 0.556
                                      ns                  ns                  ns
clock slew at tt (limit 150 ps)       -                   -                   130.6 ps
reset release ss: core / cfg / smp /  -                   8.182 / 0.595       5.148 / 0.901
rec                                                       / 1.134 /           / 1.582 /
                                                          1.289 ns            1.145 ns
cells after synthesis                 44,678              44,678              44,388
placed cells                          55,809              55,809              57,053
registers                             -                   -                   11,008
spare clusters                        70, 1,050           70, 1,050           67 complete,
                                      cells               cells, 89 in        1,005 cells,
                                                          use                 farthest
                                                                              register
                                                                              140.4 um
starting utilization (plan 46%)       46%                 46%                 47.0%
die                                   6.459e6 um2         6.459e6 um2         6.459e6 um2
static IR drop, worst rail            -                   0.103%              0.250%
mutants, all / control                -                   27/30, 19/20        26/30, 20/20
====================================  ==================  ==================  ==================

A dash stands where the record of that run has no figure. The gate figures
of r17 come from the log of the clock stage (``build/flrx/9_cts.log``) and
the figures check; the unit figures below come from ``scripts/power_breakdown.py``
on the power folder of the run.

=================  ======================  ======================
unit               r13 (mW): clock,        r17 (mW): clock,
                   register, logic, total  register, logic, total
=================  ======================  ======================
``u_psync``        9.149, 16.023, 1.288,   7.045, 1.267, 1.172,
                   26.460                  9.483
``u_tracker``      3.679, 6.234, 0.645,    2.690, 0.696, 0.649,
                   10.559                  4.036
``u_viterbi``      2.041, 4.200, 1.634,    1.648, 0.707, 1.438,
                   7.875                   3.793
``u_fft``          2.169, 3.901, 0.527,    1.673, 0.657, 0.489,
                   6.596                   2.819
``u_rs``           1.803, 2.944, 0.006,    1.218, 0.573, 0.005,
                   4.752                   1.796
``u_stream_fifo``  1.554, 2.879, 0.001,    1.595, 0.243, 0.001,
                   4.434                   1.838
``u_eqdemap``      0.820, 1.308, 0.048,    0.468, 0.185, 0.039,
                   2.176                   0.693
``u_status``       0.608, 0.693, 0.001,    0.574, 0.058, 0.001,
                   1.302                   0.632
``u_deint``        0.458, 0.672, 0.003,    0.399, 0.223, 0.004,
                   1.133                   0.626
``u_sample_fifo``  0.335, 0.629, 0.032,    0.260, 0.161, 0.033,
                   0.996                   0.454
``u_regs``         0.229, 0.346, 0.000,    0.160, 0.038, 0.000,
                   0.574                   0.198
clock control      0.169, 0.101, 0.000,    0.217, 0.101, 0.000,
                   0.270                   0.318
``u_axis``         0.075, 0.104, 0.002,    0.034, 0.003, 0.002,
                   0.181                   0.039
ten SRAM wrappers  1.391, 1.342, 1.241,    0.775, 0.205, 1.221,
(Liberty part of   37.620, 41.594          9.721, 11.922
the macros)
=================  ======================  ======================

The registers fall from 41.3 to 5.1 mW because most of them are now clocked
only when their bank loads. The SRAMs' Liberty part falls from 37.6 to
9.7 mW because their Liberty charges a clock edge with both chip selects off
the same energy as an access, and the port gates stop those edges
(:doc:`../doc/power`). The clock network falls less, from 24.5 to 18.8 mW: the
trunk, taps, spokes and gates still run at 83.3 MHz, and the gates add their
own clock pins.

Open
----

* ``make equiv-final`` gave no answer: the checker found no relation between
  the registers of the hand-off netlist and those of the reference, and
  listed 205 gate copies without a partner. Settings tried on the same netlist (copies of clock gates allowed,
  clock gates read as enables, the settled mode, the four resets named)
  gave no answer either. The
  sign-off's own RTL comparison passed (``equiv``, 6 of 6), and the placed
  netlist, which has no gate copies, is proved equal to the RTL by ``make
  equiv`` in CI.
* The kept margins hold with less room than in 1.3: 0.137 ns of the 3.35 ns
  kept for ``core_clk`` and 0.089 ns of the 3.4 ns for ``scan_clk``, whose
  spread is 0.556 ns against 0.6 ns.
* The starting utilization at the kept outline is 47.0% against the plan's
  46%; the gates and their copies add cells and the outline stays that of 1.1.
  Corrected in run r19: 47.0% is a figure of the layout (taps and placement
  repair in), the netlist of this run lies at 45.22% at the floorplan's
  measure, and the 46% of the r11 and r13 columns is the target, not a
  measure (:doc:`../doc/area`).
