r11 and r12: release 1.2
========================

Commit 7640c5e was cloned into an empty folder, with an empty build folder
and the lock folder beside it, and built and signed off by the make target
itself::

    make signoff SIGNOFF_FLAGS=--record JOBS=12 THREADS=8

The target took 35 minutes and exited 0. Verdict: SIGNOFF PASS, 29 checks
passed, lock included, and frozen, rebuilt, levels, faults and record with
nothing to judge. Since r09 the commit adds the fixed pin map, the spare
clusters, the 20-tap core trunk, the bench runs ``smp_reset8`` and
``restart_edge`` and documents; the RTL is unchanged. The routed DEF is
identical byte for byte (sha256 2a6dc5ba...) to that of a trial build of
commit 68d32cb, which has the same flow, made before the release from
another clean checkout. The row written to ``runs/signoff.csv`` carries the
new layout's figures.

Run r12 judged the same build folder with the release bars::

    signoff run signoff/flrx.toml -j 10 --release --out build/signoff/release

It took 25 minutes and gave SIGNOFF PASS with 30 checks passed, the record
check among them against the row that r11 wrote, and frozen, rebuilt, levels
and faults with nothing to judge::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  gatesim      24 of 24 items passed, 781 s
  PASS  drc          3 of 3 items passed, 1484 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS flrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off
--------

Excerpt of r11::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        19 of 19 items passed, 238 s
  PASS  coverage     14 of 14 items passed, 456 s
  PASS  slack        48 of 48 items passed, 490 s
  PASS  power        6 of 6 items passed, 610 s
  PASS  gatesim      24 of 24 items passed, 620 s
  PASS  clocks       19 of 19 items passed, 637 s
  PASS  rtl          7 of 7 items passed, 880 s
        note: not a full proof: 362 of 33635 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 1412 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS flrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off bench has twelve entries, ``smp_reset8`` after
``stop_reset_order`` and ``restart_edge`` after ``gap`` among them, and each
passed. The gatesim check ran all twelve on the synthesized and the routed
netlist, from three random starts and from all ones, and every run passed.
The spare cells need no entry in the sign-off configuration: structure,
placement, clocks, constrained, electrical and the rest passed with them.

The project's checks
--------------------

All passed: every bench run in the four-state simulator (13 of 13), the
reset check, the scan shift simulation, the clock figures, recovery and
removal, the port budgets, the stop and reset runs with the clock and FIFO
monitors (``smp_reset8`` and ``restart_edge`` added), the metal density, the
hand-off check with its new ``pin_table`` item, and the hand-off
equivalence::

  insertion_kept         core_clk  ss          3.251 ns       3.350  pass
  skew                   core_clk  ss          0.350 ns       0.600  pass
  insertion_port_kept    scan_clk  ss          3.293 ns       3.400  pass
  spread                 scan_clk  ss          0.369 ns       0.600  pass
  spare_flops            -         ss            140 -            -  count
  smp_reset8: FIFO pointers at the flush value on both sides in 2 of 2 FIFO flushes
  smp_reset8: 20 packets expected, 5 delivered whole and compared with the model, 0 differed, 0 cut, 15 lost
  DENSITY PASS
  check_handoff: PASS pin_table: 221 signal pins match flow/pin_table.csv in direction, layer, shape and position (221 shapes)
  check_handoff: 24 passed, 0 failed
  equiv: PASS (13 s)

The floorplan check is not part of ``make signoff`` (CI runs it on the
placement). It was run by hand on the placement of r11, and its ``spares``
item was also read on the routed DEF; the other items of that check are
written for the placement and do not apply to a routed database::

  check_floorplan: PASS spares: 70 complete clusters, 1050 spare cells (1.92% of 54656 instances), 10978 registers, farthest 142.1 um (at most 150), 0 farther, faults: none
  check_floorplan: 10 passed, 0 failed
  (routed DEF) check_floorplan: PASS spares: 70 complete clusters, 1050 spare cells (1.88% of 55819 instances), 10978 registers, farthest 142.1 um (at most 150), 0 farther, faults: none

With ``tests/cases/floorplan_spare_removed.tcl`` on the same placement the
item failed: cluster 30 removed, 233 registers farther than 150 um, the worst
at 243.7 um.

Against release 1.1
-------------------

=======================================  ===================  ===================
figure                                   r09 (1.1)            r11 (1.2)
=======================================  ===================  ===================
verdict                                  PASS                 PASS
placed cells (sign-off)                  54,655               55,809, of which
                                                              1,050 spare cells
cell area                                659,967 um2          674,074 um2
utilization after the back end           47.1%                47.3%
wire length                              2.497e6 um           2.516e6 um
setup ``func`` ss, hold ff               +1.143, +0.099       +1.242, +0.098
``core_clk`` insertion, skew, ss         3.203, 0.336         3.251, 0.350
``scan_clk`` insertion from port, spread 3.299, 0.400         3.293, 0.369
skew ``cfg``, ``smp``, ``rec``, ss       0.204, 0.057, 0.162  0.239, 0.067, 0.138
core reset release, ss                   7.886                8.140
static IR drop VPWR, VGND (estimate)     0.092%, 0.109%       0.093%, 0.103%
power, typical (estimate)                148.0 mW             148.8 mW
pins against the 1.1 table               (the table)          221 of 221 equal
lines, branches                          99.9, 99.3 %         99.9, 99.3 %
mutants, control mutants                 27, 19               27, 19
bench entries in the sign-off            12                   12, ``smp_reset8``
                                                              and
                                                              ``restart_edge``
                                                              added as second
                                                              runs
=======================================  ===================  ===================

Times are in ns. The ``core_clk`` tree has 20 taps in place of 18 (see
``doc/units/clock_tree.rst``).

Power at the typical corner
---------------------------

From the sign-off's power check of r11 (the run ``+test=workload``, mode
``func``, tt 25 C 1.80 V, activity from a run without cell delays). The SRAM
figure is an estimate: 37.62 mW from their typical Liberty and 4.0 mW a macro
stated in the sign-off limits.

============================  ========  =====
group                         mW        share
============================  ========  =====
clock network                 24.52     16.5%
registers                     41.28     27.7%
combinational logic           5.43      3.6%
SRAMs (10, estimate)          77.62     52.1%
total                         148.85    100%
of which leakage              0.128     0.1%
internal, without the stated  91.31
SRAM part
switching                     17.41
============================  ========  =====

Internal, switching and leakage power add up to the total less the
40.0 mW stated for the SRAMs. The 1,050 spare cells draw 5.3 nW, all of it leakage, in the
per-instance table of that check.

While r12 ran, ``make checks-bad THREADS=4`` ran on the same build folder
(37 minutes, exit 0): every bad input made its check fail,
the three new stop and reset patches among them. On the release layout the
figures check with six buffers ahead of the ``core_clk`` mux reads::

  insertion_port         scan_clk  ss          4.158 ns       3.500  FAIL
  spread                 scan_clk  ss          1.236 ns       0.600  FAIL

and the new runs read, on their bad inputs::

  MISS 4057035000 smp_reset8: channel 5 packet 0 (slots 85 to 7877) was not delivered, and no stop or reset allows its loss
  MISS 1630227000 smp_reset8 smp round 1: GAPS reads 1, expected 2
  MISS 6243000 restart_edge: smp stop, restarted at core phase 0.0 ns: the sample at smp_clk edge 12 after smp_stop_ack fell was dropped

CI's own script (``.ci/run``) ran on a clean clone of commit 7640c5e with an
empty home folder while r11 was building, in 11 minutes, and passed.

Not run for the release: the proofs of mutants 2 and 95 (``make
mutant-proofs``), whose inputs did not change since they were last run.
