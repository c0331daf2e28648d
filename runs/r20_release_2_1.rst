Run r20: release 2.1
====================

Commit bff7f92, cloned into an empty folder with an empty build folder and
built by ``make signoff SIGNOFF_FLAGS=--record JOBS=12`` (8 threads, the
default), which exited 0 after 2,085 s. The sign-off verdict was SIGNOFF
PASS: 29 checks passed, and ``frozen``, ``rebuilt``, ``levels``, ``faults``
and ``record`` had nothing to judge. ``make checks`` (the area check
included), ``make handoff-check`` and ``make equiv-synth`` passed inside the
same command. The run wrote its 17 figures to ``runs/signoff.csv``, which
came out equal to those of r17.

The RTL, constraints and flow are those of release 2.0, and the routed DEF is
byte for byte the one of r17 (sha256 f872dc2c...), so every layout figure
below equals that of r17. The layout picture is the same file as well.

Run r21 then judged the same build folder with the release bars,
``signoff run signoff/flrx.toml -j 12 --release --out
build/signoff/release``, in 1,522 s::

    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS flrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off lines::

    PASS  lock         3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        19 of 19 items passed
    PASS  coverage     12 of 12 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       19 of 19 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 333 of 33753 compare points rest on 20000 random cycles
    PASS  power        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS flrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks inside ``make signoff``::

    insertion_kept         core_clk  ss          3.213 ns       3.350  pass
    insertion_port_kept    scan_clk  ss          3.311 ns       3.400  pass
    spread                 scan_clk  ss          0.556 ns       0.600  pass
    area_report: scanned netlist before placement 45.22% with the spare cells, 46.27% with the taps as well
    area_report: PASS, starting utilization 45.22% at most, within 46.00%
    check_handoff: 24 passed, 0 failed
    read_handoff_sdc: PASS func: 4 clocks
    read_handoff_sdc: PASS shift: 1 clocks
    Verdict: EQUIVALENT (exit 0): ... scan_en=0, scan_mode=0 ... boxes, compared at their pins alone: 10
    equiv: PASS (14 s)

The 333 compare points that the ``rtl`` check leaves to random cycles are
proved by the chain: ``make equiv-synth`` proves the synthesized netlist equal
to the RTL, and the ``equiv`` check proves the hand-off netlist equal to the
synthesized netlist with every point decided (:doc:`../doc/verification`).

Against release 2.0
-------------------

r17 is release 2.0 on commit 5472391. Power is at the typical corner on the
workload run, with the activity of the final netlist. Every SRAM figure, and
the totals that hold one, is an estimate from the typical-only SRAM models,
with 4.0 mW per macro stated outside their Liberty. The area figures come
from ``make area`` (:doc:`../doc/area`), which r17 did not have; its column
gives the same script on the r17 build.

========================================  ================================  ================================
figure                                    r17 (2.0)                         r20 (2.1)
========================================  ================================  ================================
power (goal <= 126 mW)                    78.69 mW                          78.69 mW
clock network                             18.79 mW                          18.79 mW
registers                                 5.12 mW                           5.12 mW
clock plus registers (goal <= 43 mW)      23.91 mW                          23.91 mW
combinational                             5.05 mW                           5.05 mW
SRAMs, Liberty part / stated              9.72 / 40.0 mW                    9.72 / 40.0 mW
psync / tracker / viterbi                 9.483 / 4.036 / 3.793 mW          9.483 / 4.036 / 3.793 mW
starting utilization, synthesized         45.19%                            45.19%
starting utilization, scanned             45.22%                            45.22%
utilization after the back end            47.01%                            47.01%
synthesized cells, spares in              540,264.41 um2                    540,264.41 um2
flops at their scan twins                 298,901.67 um2                    298,901.67 um2
clock gates / adder cells                 5,697.96 / 33,848.71 um2          5,697.96 / 33,848.71 um2
gate copies / clock tree                  43,207.69 / 11,285.82 um2         43,207.69 / 11,285.82 um2
hold buffers / repair                     993.45 / 58,828.92 um2            993.45 / 58,828.92 um2
bank gates in the RTL / copies            249 / 1,919                       249 / 1,919
gates on registers / SRAM ports           2,152 / 16                        2,152 / 16
setup ``func`` ss / tt / ff               +1.062 / +4.074 / +4.477 ns       +1.062 / +4.074 / +4.477 ns
hold and removal ``func`` ss / tt / ff    +0.360 / +0.176 / +0.100 ns       +0.360 / +0.176 / +0.100 ns
setup / hold ``shift``, ss / ff           +9.529 / +0.103 ns                +9.529 / +0.103 ns
insertion ss: core / cfg / smp / rec      3.213 / 2.046 / 2.555 / 1.560 ns  3.213 / 2.046 / 2.555 / 1.560 ns
skew ss: core / cfg / smp / rec           0.480 / 0.244 / 0.213 / 0.317 ns  0.480 / 0.244 / 0.213 / 0.317 ns
``scan_clk`` from its port, spread        3.311, 0.556 ns                   3.311, 0.556 ns
reset release ss: core / cfg / smp / rec  5.148 / 0.901 / 1.582 / 1.145 ns  5.148 / 0.901 / 1.582 / 1.145 ns
cells after synthesis / placed            44,388 / 57,053                   44,388 / 57,053
registers                                 11,008                            11,008
die                                       2892.48 x 2233.12 um              2892.48 x 2233.12 um
static IR drop, worst rail                0.250%                            0.250%
mutants, all / control                    26/30, 20/20                      26/30, 20/20
hand-off netlist against the RTL          no direct proof                   chain, every point proved
========================================  ================================  ================================

The psync, tracker and viterbi rows are the power of the three largest units
(``scripts/power_breakdown.py``). The power of every unit and the area of
every unit and class are equal in both runs: the breakdowns of r17 and r20
differ in no line, and the area by unit is the 2.0 column of
:doc:`../doc/area`. The sign-off's ``equiv`` and ``rtl`` checks
passed in both runs; r17 had no proof of the points that ``rtl`` leaves to
random cycles.

The record of r17 gave the gates after the clock stage as 2,036 on registers
and 16 on SRAM ports. Counted on the routed database, 2,152 of the 2,168 bank
gates and copies drive registers, 4 drive SRAM clock pins and 12 drive an
SRAM clock buffer, so the 16 on SRAM ports stand and the register figure was
short by 116.

Not run or not judged
---------------------

The unit benches and their mutant targets are not part of ``make signoff``.
They passed in the working tree before the run and are run by CI. The
direct comparison ``make equiv-final`` was not run.
