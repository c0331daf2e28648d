Run r23: release 2.2
====================

Commit 9cf4b91, cloned into an empty folder with an empty build folder and
built by ``make signoff SIGNOFF_FLAGS=--record JOBS=12`` (8 threads, the
default), which exited 0 after 2,583 s. The sign-off verdict was SIGNOFF
PASS: 29 checks passed, and ``frozen``, ``rebuilt``, ``levels``, ``faults``
and ``record`` had nothing to judge. ``make checks`` (the capture simulation,
the ``scan_en`` report and the area check included), ``make handoff-check``
with all three modes and ``make equiv-synth`` passed inside the same command.
The run wrote its 17 figures to ``runs/signoff.csv``.

The RTL and the synthesized netlist are those of release 2.1 (44,388 cells).
The layout is new: the ``scan_en`` tree of the scan stage takes part in
placement, and the clock stage and the ECO repair hold in three modes. The
routed DEF has sha256 6e22f8c3..., and every layout figure below is from this
build. Run r22 had built the same flow from commit 93f93be in a working
folder; its timing, ``scan_en`` and capture figures are equal to those below
in every digit that its record gives.

Run r24 then judged the same build folder with the release bars,
``signoff run signoff/flrx.toml -j 12 --release --out
build/signoff/release``, in 1,835 s::

    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS flrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compared the run with the figures that r23 had just
written.

Sign-off lines of r23::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        19 of 19 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    4 of 4 items passed
    PASS  coverage     12 of 12 items passed
    PASS  crossings    10 of 10 items passed
    PASS  electrical   28 of 28 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      15 of 15 items passed
    PASS  slack        72 of 72 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 332 of 33753 compare points rest on 20000 random cycles
    PASS  power        6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          33 of 33 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS flrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``slack`` check has 72 items against 48 in r20, and ``clocks`` 24
against 19, because ``capture`` is a third mode. Own checks inside ``make
signoff``::

    insertion_kept         core_clk  ss          3.223 ns       3.350  pass
    insertion_port_kept    scan_clk  ss          3.327 ns       3.400  pass
    spread                 scan_clk  ss          0.469 ns       0.600  pass
    capture: 11008 positions, 11008 loaded at both values, 10836 expected at both values unmasked
    capture: 352256 unload bits, 347880 compared, 4376 masked
    CAPTURE 32 patterns, 10836 positions seen at both values
    CAPTURE PASS
    enable_pins_off_tree       -              ss              0 -    pass
    scan_en_setup              flop           ss         14.153 ns   pass
    scan_en_setup              gate           ss         13.966 ns   pass
    scan_en_hold               flop           ff          0.628 ns   pass
    scan_en_hold               gate           ff          0.782 ns   pass
    area_report: scanned netlist before placement 45.29% with the spare cells, 46.34% with the taps as well
    area_report: PASS, starting utilization 45.29% at most, within 46.00%
    check_handoff: 26 passed, 0 failed
    read_handoff_sdc: PASS func: 4 clocks
    read_handoff_sdc: PASS shift: 1 clocks
    read_handoff_sdc: PASS capture: 1 clocks
    Verdict: EQUIVALENT (exit 0): ... scan_en=0, scan_mode=0 ... boxes, compared at their pins alone: 10
    equiv: PASS (16 s)

The 332 compare points that the ``rtl`` check leaves to random cycles (333
in r20) are proved by the chain: ``make equiv-synth`` proves the synthesized
netlist equal to the RTL, and the ``equiv`` check proves the hand-off netlist
equal to the synthesized netlist with every point decided
(:doc:`../doc/verification`).

After the run, on the same build folder: ``make capture-power`` (the hold
cells of capture with their power from the sign-off's power table),
``scripts/worst_paths.py build/signoff/flrx/timing``, ``make
check-floorplan`` on ``8_place``, ``scripts/power_breakdown.py`` as in
:doc:`../doc/power`, and ``scripts/recovery_removal_report.py`` on the
outputs of ``make checks``, which regenerated
:doc:`../doc/recovery_removal`.

Against release 2.1
-------------------

r20 is release 2.1 on commit bff7f92. Power is at the typical corner on the
workload run, with the activity of the final netlist. Every SRAM figure, and
the totals that hold one, is an estimate from the typical-only SRAM models,
with 4.0 mW per macro stated outside their Liberty. Times in ns at ss unless
a corner is named.

==========================================  ================================  ================================
figure                                      r20 (2.1)                         r23 (2.2)
==========================================  ================================  ================================
power (goal <= 126 mW; kept <= 78.69 + 2%)  78.69 mW                          78.43 mW
clock network                               18.79 mW                          18.55 mW
registers                                   5.12 mW                           5.11 mW
clock plus registers (goal <= 43 mW; kept   23.91 mW                          23.66 mW
<= 23.91 + 2%)
combinational                               5.05 mW                           5.05 mW
SRAMs, Liberty part / stated                9.72 / 40.0 mW                    9.72 / 40.0 mW
psync / tracker / viterbi                   9.483 / 4.036 / 3.793 mW          9.385 / 3.968 / 3.779 mW
leakage                                     0.13 mW                           0.13 mW
starting utilization, synthesized           45.19%                            45.19%
starting utilization, scanned               45.22%                            45.29% (the ``scan_en`` tree
                                                                              of the scan stage counted)
utilization after the back end              47.01%                            46.94%
gate copies / clock tree                    43,207.69 / 11,285.82 um2         41,289.60 / 11,502.28 um2
hold buffers / repair                       993.45 / 58,828.92 um2            820.79 / 50,004.21 um2
scan insertion (tree, lockups, port         not split                         469 cells, 6,222.22 um2
buffers)
bank gates in the RTL / copies              249 / 1,919                       249 / 1,834
setup ``func`` ss / tt / ff                 +1.062 / +4.074 / +4.477          +0.905 / +4.227 / +4.560
hold and removal ``func`` ss / tt / ff      +0.360 / +0.176 / +0.100          +0.258 / +0.152 / +0.097
setup ``shift`` ss / tt / ff                +9.529 / +13.940 / +15.662        +7.351 / +12.658 / +14.833
hold ``shift`` ss / tt / ff                 +0.438 / +0.213 / +0.103          +0.424 / +0.211 / +0.098
setup ``capture`` ss / tt / ff              not timed                         +7.351 / +12.658 / +14.833
hold ``capture`` ss / tt / ff               not timed                         +0.424 / +0.211 / +0.098
``scan_en`` to scan enables, setup ss /     not timed                         +14.153 / +0.628 (setup at ff
hold ff                                                                       +20.008, hold at ss +1.984)
``scan_en`` to test enables, setup ss /     not timed                         +13.966 / +0.782 (setup at ff
hold ff                                                                       +19.961, hold at ss +2.539)
enable pins on the ``scan_en`` tree         no tree                           11,008 scan, 2,083 test, 0 off
hold cells that capture alone needs         not timed                         0 (no area, 0.0000 mW at tt)
recovery ``func`` ss / ff                   +5.793 / +9.584                   +4.920 / +9.272
removal ``func`` ss / ff                    +0.378 / +0.100                   +0.297 / +0.108
insertion: core / cfg / smp / rec           3.213 / 2.046 / 2.555 / 1.560     3.223 / 1.897 / 2.687 / 1.557
skew: core / cfg / smp / rec                0.480 / 0.244 / 0.213 / 0.317     0.394 / 0.266 / 0.289 / 0.153
insertion in ``shift`` from each mux        3.190 / 2.012 / 2.064 / 1.300     3.202 / 1.867 / 1.968 / 1.249
``scan_clk`` from its port, spread          3.311, 0.556                      3.327, 0.469
clock skew, sign-off figure                 0.556                             0.593
clock slew at tt                            130.6 ps                          122.5 ps
port skew, sign-off figure                  0.297                             0.218
reset release: core / cfg / smp / rec       5.148 / 0.901 / 1.582 / 1.145     6.116 / 0.750 / 1.106 / 1.203
AXI4-Lite inputs, setup ss / hold ff        +10.988 / +0.235                  +11.136 / +0.237
AXI4-Lite outputs, setup ss / hold ff       +8.010 / +0.224                   +8.434 / +0.215
sample inputs, setup ss / hold ff           +25.390 / +0.252                  +24.982 / +0.192
``m_axis_tready``, setup ss / hold ff       +7.402 / +0.264                   +7.299 / +0.286
AXI4-Stream outputs, setup ss / hold ff     +8.759 / +0.216                   +8.567 / +0.230
``status_lock``, ``irq``, setup ss / hold   +3.826 / +0.340                   +3.756 / +0.294
ff
cells after synthesis / placed              44,388 / 57,053                   44,388 / 56,226
spare clusters / cells / farthest register  67 / 1,005 / 140.4 um             68 / 1,020 / 140.3 um
registers                                   11,008                            11,008
die                                         2892.48 x 2233.12 um              2892.48 x 2233.12 um
pins as in the 1.1 table                    221 of 221                        221 of 221
static IR drop, VPWR / VGND                 0.250% / 0.217%                   0.228% / 0.166%
mutants, all / control                      26/30, 20/20                      26/30, 20/20
hand-off netlist against the RTL            chain, every point proved         chain, every point proved
==========================================  ================================  ================================

The psync, tracker and viterbi rows are the power of the three largest units
(``scripts/power_breakdown.py``). The placed count is every instance of
``13_eco`` except taps and fill, macros included, as ``make area`` classes
them. The spare row comes from the floorplan check on ``8_place``. The port
rows are the project's ``port_slack`` figures, the clock rows those of its
figures check (every register, gated or not, late derate of 5%).

What moved, and why
-------------------

* The layout is new, so every slack moved. ``func`` setup at ss lost
  0.157 ns (1.3% of the period) on the same adder chains of the psync as in
  2.1, and ``func`` removal at ff lost 0.003 ns; both pass. The ``shift``
  setup at ss lost 2.18 ns on the path from ``core_rst_n`` to the
  oscillator bank gates' enables, a reset wire of 32 buffers across the
  psync, with 7.35 ns still to spare at 40 ns.
* The repair of the 2.1 flow had buffered the ``scan_en`` net itself. The
  four-level tree of the scan stage now does that, so placement repair
  added 8,471 cells (50,004 um2) against 58,829 um2 in 2.1, and the layout
  holds 827 fewer instances. The scan stage's tree is counted in the
  starting utilization (45.29%, 0.07 points above 2.1).
* The clock stage made 85 fewer gate copies, on the new places of the
  registers; skew and insertion of every domain stay within their limits,
  and the ``scan_clk`` spread fell from 0.556 to 0.469 ns.
* The sign-off's clock skew figure rose from 0.556 to 0.593 ns. It is a
  figure without a limit of its own; the skew that the specification limits
  is the per-domain skew over every register, 0.394 ns at most.

Worst paths
-----------

From the sign-off's own reports of r23 (``timing/MODE/CORNER/setup.rpt``
and ``hold.rpt``), by ``scripts/worst_paths.py``: for each mode, the three
worst setup endpoints at ss and the three worst hold endpoints at ff. Times
in ns; every path below is on one clock (``core_clk``, ``rec_clk`` or
``scan_clk``).

=======  =====  ======  ==================================  ==================================  =================================================
mode     check  slack   startpoint                          endpoint                            stages
=======  =====  ======  ==================================  ==================================  =================================================
func     setup  +0.905  ``u_psync.u_cordic.out_z[1]``       ``u_psync.freq_next[6][14]``        CORDIC angle into the frequency update: 13 adder
                                                                                                and XOR cells take 8.67 of 10.25 ns
func     setup  +0.999  ``u_psync.u_cordic.out_z[0]``       ``u_psync.freq_next[4][15]``        the same adder chain, 10 adder and XOR cells,
                                                                                                6.85 of 9.88 ns
func     setup  +1.076  ``u_psync.u_cordic.out_z[1]``       ``u_psync.freq_next[7][12]``        the same adder chain, 8 adder and XOR cells,
                                                                                                6.94 of 9.76 ns
func     hold   +0.097  ``u_clkctl_rec.async_rst_n_q``      ``u_stream_fifo.sent_bin[0]``       removal: reset register and its select mux,
                                                                                                0.43 ns
func     hold   +0.097  ``u_clkctl_rec.async_rst_n_q``      ``u_stream_fifo.sent_bin[1]``       the same
func     hold   +0.097  ``u_clkctl_rec.async_rst_n_q``      ``u_stream_fifo.sent_gray[1]``      the same
shift    setup  +7.351  ``core_rst_n``                      ``u_psync.g_oscillator[2].``        reset port to a bank gate's enable: 32 buffers
                                                            ``u_cg_freq.u_gate_3``              take 9.62 of 10.22 ns, a long reset wire
shift    setup  +7.353  ``core_rst_n``                      ``..u_cg_freq.u_gate_2``            the same
shift    setup  +7.354  ``core_rst_n``                      ``..u_cg_freq.u_gate_4``            the same
shift    hold   +0.098  ``u_psync.snap_re[32]``             ``u_psync.snap_re[141]``            chain hop, the clock-to-output alone (0.20 ns)
shift    hold   +0.101  ``u_psync.snap_im[127]``            ``u_psync.snap_im[97]``             chain hop (0.19 ns)
shift    hold   +0.105  ``u_stream_fifo.memory[195]``       ``u_stream_fifo.memory[359]``       chain hop (0.19 ns)
capture  setup  +7.351  ``core_rst_n``                      ``..u_cg_freq.u_gate_3``            as in ``shift``
capture  setup  +7.353  ``core_rst_n``                      ``..u_cg_freq.u_gate_2``            as in ``shift``
capture  setup  +7.354  ``core_rst_n``                      ``..u_cg_freq.u_gate_4``            as in ``shift``
capture  hold   +0.098  ``u_psync.snap_re[32]``             ``u_psync.snap_re[141]``            as in ``shift``
capture  hold   +0.101  ``u_psync.snap_im[127]``            ``u_psync.snap_im[97]``             as in ``shift``
capture  hold   +0.105  ``u_stream_fifo.memory[195]``       ``u_stream_fifo.memory[359]``       as in ``shift``
=======  =====  ======  ==================================  ==================================  =================================================

The ``func`` setup paths at ss are what limits 83.3 MHz: the adder chains
from the psync's shared CORDIC angle into the per-channel frequency update.
The worst capture endpoints are those of ``shift``, because the scan flops'
checks on ``D`` carry no condition on the scan enable, so ``shift`` already
times every register path that ``capture`` times, and the ``scan_en`` paths
that ``capture`` adds keep 13.966 ns or more at ss.

Hold cells of capture
---------------------

``make capture-power`` on this build classes the hold cells of the clock
stage and the ECO by the mode and path class that needed them. Capture alone
needed none: cross-domain 0, SRAM 0, within one domain 0, so their area is
0 um2 and their power 0.0000 mW at tt. The ECO's capture pass, which loads
all three modes before any change, named two ``shift`` ends under its margin
of 0.1 ns (``u_regs.have_w`` from ``s_axil_*`` and
``u_clkctl_smp.u_stop_sync.stage1`` from ``smp_stop_req``) and added two
``clkbuf_1`` (``hold11658`` and ``hold11659``, 7.51 um2) for them; the report
classes them as port paths.

Bad inputs on this build
------------------------

After the sign-off, on the same build folder, ``make scan-capture-bad`` (267
s) and ``make capture-report-bad`` both passed, that is, each check failed
on its bad input as required::

    capture case sce: 3 1013 u_viterbi.phase[0]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 SCE=1'b1, fault visible in 16 patterns
    CAPTURE chain 3 length 2039: 64304 bits compared, 944 masked, 16 mismatches, 2031 positions seen at both values
    capture case d: 3 1438 u_fft.even_cycle$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 D=1'b0, fault visible in 19 patterns
    CAPTURE chain 3 length 2039: 64304 bits compared, 944 masked, 19 mismatches, 2030 positions seen at both values
    capture_report: deint_ram0.u_cg_capture.u_gate/SCE is not on the scan_en tree
    enable_pins_off_tree       -              ss              1 -    FAIL
    enable_pins_off_tree       -              ff              1 -    FAIL

Every mismatch of each case falls at the position that the case names (16
at chain 3 position 1013, 19 at position 1438), as many as the patterns in
which the case predicts the fault to be visible.

Not run or not judged
---------------------

The unit benches and their mutant targets are not part of ``make signoff``;
CI runs them, and a rehearsal of CI on commit 9cf4b91 from a clean clone
with an empty home folder passed all 26 steps in 1,369 s. The rest of
``make checks-bad`` was not run on this build. The direct comparison ``make
equiv-final`` was not run.
