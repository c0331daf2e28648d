Run r16: first full build of release 2.0
========================================

Commit 89a6049, cloned into an empty folder and built by ``make signoff
SIGNOFF_FLAGS=--record JOBS=12 THREADS=8``. The verdict was SIGNOFF FAIL,
with 26 checks passed and two failed (``clocks`` and ``electrical``). The own
checks failed as well. The figures were not committed to ``runs/signoff.csv``,
because the run is not a release. A run r15 on commit c976142 before it had
also failed the ``rtl`` check (multi-clock memories left by the register read
of the RTL), ``crossings`` (no entry for ``taken_gray``), ``coverage`` (two
exclusions that no longer matched) and ``mutants`` (25 of 30); r16 passed
those four.

Sign-off lines::

    PASS  rtl          7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  slack        48 of 48 items passed
    PASS  power        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  goals        5 of 5 items passed
    FAIL  clocks       17 of 19 items passed
            fail slew/func/tt_025C_1v80: 153 ps (at most 150)
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 16 pins over; worst
            core_trunk_tap_0_net_spoke_9/A 0.8069 ns (at most 0.75)

Own checks (``make figures`` on the routed layout, ss)::

    insertion_kept         core_clk  ss   3.364 ns   3.350  FAIL
    skew                   core_clk  ss   0.499 ns   0.600  pass
    insertion_port         scan_clk  ss   3.709 ns   3.500  FAIL
    spread                 scan_clk  ss   0.818 ns   0.600  FAIL
    equiv-final: INCONCLUSIVE (no relation found between the registers)
    read_handoff_sdc: FAIL shift: check_setup reports open paths

===============================  ==============  ==============  ==============
figure, typical corner           r11 (1.2)       r13 (1.3)       r16 (2.0 trial)
===============================  ==============  ==============  ==============
power                            148.85 mW       148.94 mW       76.39 mW
clock network                    24.52 mW        24.6 mW         16.61 mW
registers                        41.28 mW        41.3 mW         5.10 mW
clock plus registers (goal 43)   65.80 mW        65.9 mW         21.71 mW
combinational                    5.43 mW         5.4 mW          4.96 mW
SRAMs (estimate)                 77.62 mW        77.6 mW         49.71 mW
setup / hold func, ss            -               +1.242/+0.381   +0.619/+0.370
placed cells                     -               55,809          56,326
die                              6.459e6 um2     6.459e6 um2     6.459e6 um2
===============================  ==============  ==============  ==============

SRAM figures are estimates from typical-only models. Both power goals were
met in r16. The gate count there was 249 bank gates in the RTL, split into
about 1,700 copies by the clock stage.

Causes and the changes made after the run, none of them built yet:

* ``scan_clk`` insertion in shift: the gates of the smp side of the sample
  FIFO deepened the ``smp_clk`` tree, which ``scan_clk`` reaches over its
  longest feed. Commit 2abc08e takes those gates out.
* ``core_clk`` insertion kept at 3.35 ns: the latest register behind a gate
  is 14 ps past the margin after routing. Commit 2abc08e lets the routed
  stage trim a tap's balancing buffers as long as the skew stays within
  0.55 ns. Whether that is enough is open.
* Slews: tap 0 drives 12 spokes at the end of a long wire (0.807 ns at ss),
  and some gates exceed the 150 ps clock slew at tt. Not yet mended.
* ``equiv-final`` and the shift SDC of the hand-off views were not looked at.
