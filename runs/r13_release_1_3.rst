r13 and r14: release 1.3
========================

Why
---

Release 1.2 loses packets at a ``rec`` reset without counting them. The
bench run ``rec_lost`` (``eco/tb.patch``), applied to the 1.2 RTL, misses at
all eleven of its resets (``make eco1-rec-lost-bad``)::

  MISS rec_lost reset 1 (whole packet behind the port, phase A): LOST rose by 0, expected 2
  MISS rec_lost reset 2 (whole packet waiting, port idle, phase A): LOST rose by 0, expected 1
  MISS rec_lost reset 3 (last beat presented, phase A): LOST rose by 0, expected 1
  MISS rec_lost reset 5 (copy in progress behind the port, phase A): LOST rose by 1, expected 2
  MISS rec_lost reset 11 (whole packet and a copy behind the port, phase B): LOST rose by 1, expected 3
  MISS rec_lost: DECODED 20 is not the 3 packets delivered whole plus LOST 3
  BENCH FAIL 12 misses

On the second bad input, ``tests/cases/rec_lost/uncounted_cut.patch`` on the
patched RTL, which counts a packet as taken once its first beat is
presented, it misses at the nine resets with a packet on the port and passes
at the two with the port idle. Release 1.3 carries the fix as a metal-only
change on the 1.2 base layers (``doc/release_1.3.rst``).

How
---

Commit 261dd80 was cloned into an empty folder, with an empty build folder
and the lock folder beside it, and built and signed off by the make target::

    make signoff SIGNOFF_FLAGS=--record JOBS=12 THREADS=8

The target took 82 minutes and exited 0. It rebuilt release 1.2, whose
routed DEF is identical byte for byte to that of r11 (sha256 2a6dc5ba...),
then the change (DEF sha256 4f1d26b6..., identical to a trial of the same
commit's scripts in another build folder), and signed off both. The 1.2
configuration gave SIGNOFF PASS with 29 checks, as in r11, and the
configuration of the change::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 273 s
  PASS  bench        19 of 19 items passed, 316 s
  PASS  crossings    8 of 8 items passed, 338 s
  PASS  frozen       12 of 12 items passed, 488 s
        note: clock_tree: frozen.except allows 16 changes
  PASS  electrical   19 of 19 items passed, 819 s
  PASS  slack        48 of 48 items passed, 829 s
  PASS  coverage     14 of 14 items passed, 890 s
  PASS  mutants      2 of 2 items passed, 1310 s
  PASS  drc          3 of 3 items passed, 2030 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS flrx_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The rows of both written to ``runs/signoff.csv`` are those of this run.

Run r14 judged the same build folder with the release bars::

    signoff run signoff/flrx_eco1.toml -j 12 --release --out build/signoff/release_eco1

It took 29 minutes and gave SIGNOFF PASS with 31 checks passed, the record
check among them against the rows that r13 wrote::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       12 of 12 items passed, 449 s
  PASS  gatesim      24 of 24 items passed, 900 s
  PASS  drc          3 of 3 items passed, 1755 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS flrx_eco1: 31 passed; not applicable: rebuilt, levels, faults

The change
----------

From ``build/flrx_eco1/14_spare_eco.summary`` of r13::

  Spares used: 89 (47 for the patch, 42 in 33 repeaters)
  Nets touched and rerouted: 132 (132 differ from release 1.2)
  changed layers: li1 mcon met1 met2 met3 via via2
  kept layers changed: none
  compare_layers: PASS
  antenna_violations 0
  fill_conflicts 0
  14_spare_eco: PASS

The patch is 16 registers, the changed input of the copier's ``ev_lost`` and
31 gates after the mapping onto spare types, with 33 repeaters of 42 spare
buffers and inverters. Sign-off's frozen check found the ports, placement,
base layers, pins, pin order, outline and clock tree unchanged but for the 16
used spare flops that join the clock trees, and met4, via3, met5 and via4
unchanged. Its figures are 0 cells added, removed, resized and moved and 133
nets rerouted (the stage counts 132; sign-off also counts one tie net whose
connections changed order).

The bench of the patched RTL, with ``rec_lost`` after ``copyout``::

  rec_lost reset 1: whole packet behind the port, phase A (...), LOST expected 2 read 2
  rec_lost reset 11: whole packet and a copy behind the port, phase B (...), LOST expected 3 read 3
  rec_lost: DECODED 20, LOST 17, delivered whole 3
  rec_lost: LOST rose as expected at 11 of 11 resets

The project's checks
--------------------

All passed on both layouts. On the change: the four-state bench (13 of 13,
``rec_lost`` included), the reset check, the clock figures, recovery and
removal, the port budgets, the stop and reset runs with the clock and FIFO
monitors, the metal density, the hand-off check and the hand-off
equivalence against the patched RTL::

  insertion_kept         core_clk  ss          3.252 ns       3.350  pass
  skew                   core_clk  ss          0.346 ns       0.600  pass
  insertion_port_kept    scan_clk  ss          3.296 ns       3.400  pass
  spread                 scan_clk  ss          0.373 ns       0.600  pass
  # total func ss recovery 1611 of 1611, bound 8, cut 0, missing 0
  port_slack: axis_ready     hold   ff       0.229  pass  m_axis_tready to spare_47_flop0/D
  DENSITY PASS
  check_handoff: 24 passed, 0 failed
  equiv: PASS (46 s)

Recovery and removal count 1,611 pins, the 1,601 of 1.2 and the ten used
spare flops with a reset. The six without a reset have ``RESET_B`` on the
cluster's tie-high output and are listed as tied. The scan chains are those
of 1.2, so the scan shift simulation ran once, on 1.2. The stop and reset
runs with the monitors do not include ``rec_lost``.

The floorplan check is not part of ``make signoff``. Its spares item, run by
hand on the DEF of the change (same sha256), fails, as the rule that only
unused clusters count requires::

  check_floorplan: FAIL spares: 58 complete clusters, 12 in use, 957 unused spare cells (1.71% of 55819 instances), 10994 registers, farthest 998.6 um (at most 150), 2099 farther

Against release 1.2
-------------------

=======================================  ===================  ===================
figure                                   r11 (1.2)            r13 (1.3)
=======================================  ===================  ===================
verdict                                  PASS                 PASS (both)
setup ``func`` ss / tt / ff              +1.242 / +3.830 /    +1.242 / +3.830 /
                                         +4.356               +4.356
hold ``func`` ss / tt / ff               +0.362 / +0.174 /    +0.381 / +0.186 /
                                         +0.099               +0.099
setup ``shift`` ss / ff                  +12.798 / +16.804    +12.797 / +16.804
hold ``shift`` ss / ff                   +0.362 / +0.103      +0.381 / +0.067
recovery ``func`` / ``shift``, ss        +3.163 / +10.322     +3.133 / +10.291
``core_clk`` insertion, skew, ss         3.251, 0.350         3.252, 0.346
``scan_clk`` at port, spread             3.293, 0.369         3.296, 0.373
skew ``cfg``, ``smp``, ``rec``, ss       0.239, 0.067, 0.138  0.240, 0.067, 0.162
registers (sign-off)                     10,974               10,990
placed cells                             55,809               55,809
spare cells in use                       0                    89 in 12 clusters
masks changed                            -                    li1, mcon, met1,
                                                              via, met2, via2,
                                                              met3
nets rerouted                            -                    133 (sign-off)
wire length                              2.516e6 um           2.529e6 um
power, typical (estimate)                148.85 mW            148.94 mW
lines, branches                          99.9, 99.3 %         99.9, 99.2 %
mutants, control mutants                 27 of 30, 19 of 20   27 of 30, 19 of 20
``LOST`` at the 11 resets of             17 expected, 3 read  17 expected, 17
``rec_lost``                             (1.2 RTL)            read
=======================================  ===================  ===================

The mutants that survive the sign-off of the change are numbered 2, 22, 26
and 95; 22 and 26 are the ``clkctl`` and ``fifo_flush`` mutations that carry
numbers 21 and 25 in 1.2, because the patch adds mutation points before them.
The unit benches that catch 21 and 25 run on the 1.2 RTL.

Not checked
-----------

The worst slew of the change is at its limit, 0.750 ns at an input of
``spare_32_and2`` in the flow's report, and sign-off's electrical check
passed it. Hold in ``shift`` at ff fell from +0.103 to +0.067 ns, at the
used spare flop ``spare_37_flop1`` (``taken_gray[0]``). The
floorplan check's spares item fails as shown above.
