Run r27: release 3.0
====================

Commit 1c8c34a, cloned into an empty folder with an empty build folder and
built by ``make signoff SIGNOFF_FLAGS=--record JOBS=12`` (8 threads, the
default), which ran for 4,582 s and exited 0. The command builds the one
layout at 10 ns and signs off both configurations on it, ``flrx_100mhz``
first and then ``flrx``, with ``make checks``, ``make handoff-check`` and
``make equiv-synth`` beside them. Every layout figure below is from this
build. Run r28 then judged the same build with the release bars, ``signoff run
signoff/flrx.toml -j 12 --release --out build/signoff/release``, in 2,219 s.

======================  ==============================================================
configuration           verdict
======================  ==============================================================
``flrx`` (83.3 MHz)     SIGNOFF PASS: 29 passed, 5 with nothing to judge
``flrx_100mhz``         SIGNOFF OPEN: 25 passed, open bench, coverage, mutants and
(100 MHz)               gatesim (tb/pending), 4 with nothing to judge
``flrx``, release bars  SIGNOFF PASS: 30 passed, the record check (19 of 19) included, 4 with nothing to judge
(r28)
======================  ==============================================================

The four open checks of ``flrx_100mhz`` are one cause. The locked testbench
bounds four runs in core cycles calibrated at 12 ns (``stopreset`` 50,000,
``stopreset8``, ``smp_reset8`` and ``rec_lost`` 340,000), and two of them wait
for a phase between ``core_clk`` and ``smp_clk`` or ``rec_clk``. The samples
keep their pace in ns, so at 10 ns the runs need about 20% more core cycles
(``stopreset8`` 305,391 at 12 ns, about 366,000 at 10 ns), and because
50.006 ns is five core cycles and 6 ps and 19.998 ns two cycles less 2 ps, the
phase searches move a few ps a cycle and run the case data out. The same
runs fail on both netlists (gatesim), and coverage and mutants need every run
to pass. The RTL and the function of the two grades are the same, and the
``flrx`` configuration runs the testbench, coverage, mutants and gatesim at
12 ns on the same netlists. The testbench is locked, so the four items stay
open with their reasons in ``tb/pending``.

Run r26, on commit 6c875f3, had built the layout with the reset tree held
from the scan stage. Its own checks stopped ``make signoff``: ``scan_clk``
reached its latest register 3.496 ns from its port in ``shift`` at ss, against
the kept 3.4 ns, because the gated ``smp`` branch took a fourth tree level
(latency 1.30 to 1.41 ns, 10,366 um of wire, against three levels and
8,103 um without the tree). Commit abd708e builds the tree in the clock
stage, and r27 is the first full build with it. Run r26 was stopped in its
``flrx`` sign-off.

Timing at 10 ns
---------------

Setup in ``func`` at ss, the survey of the release layout beside that of the
2.2 layout (run r25), by ``scripts/timing_survey.tcl`` on the sign-off's
layout and parasitics::

    slack (ns)      2.2 layout (r25)   release layout (r27)
    below -1.5      0                  0
    -1.5 to -1.0    1                  0
    -1.0 to -0.5    54                 0
    -0.5 to +0.0    471                0
    +0.0 to +0.5    568                0
    +0.5 to +1.0    750                86
    +1.0 to +1.5    777                748
    +1.5 to +2.0    606                1,236
    +2.0 to +3.0    1,171              2,037
    +3.0 to +5.0    3,772              3,170
    +5.0 and above  18,241             19,261

=============  ==========  ==========  =========================================
class          r25 worst   r27 worst   endpoints in r27
=============  ==========  ==========  =========================================
inside         -1.035      +0.678      20,135
between        -0.506      +1.524      1,651
sram_read      +2.573      +2.390      272 (estimate)
sram_in        +0.333      +1.709      440 (estimate)
gate_enable    +1.302      +1.774      2,191
recovery       +3.189      +5.627      1,621
port           +1.938      +2.627      228
=============  ==========  ==========  =========================================

The 834 endpoints within 1.5 ns of failing all lie inside units (psync 350,
tracker 195, viterbi 192, fft 70, eqdemap 19, status 8). The worst is the
psync frequency update from ``u_psync.freq[6][0]`` to
``u_psync.freq_next[6][15]``, +0.678 ns, 19 cells of which 9 full adders and
XORs. It is above the +0.3 ns at which the specification splits the add, so
the RTL stays as it is. No path has a multicycle exception (0 counted).

Worst paths
-----------

Each grade's three worst setup endpoints at ss and three worst hold endpoints
at ff in each mode, by ``scripts/worst_paths.py`` from the sign-off's
reports. Cells are counted by kind with their delay in ns.

83.3 MHz grade (``flrx``)::

    func setup ss_100C_1v60
      +2.618 ns  u_psync.freq[6][0]$_DFF_PP0_ (core_clk) -> u_psync.freq_next[6][15]$_DFF_PP0_ (core_clk; rising edge-triggered flip-flop clocked by core_clk)
          launch clock 2.89 ns; data 8.24 ns in 20 cells (adder/xor 9 x 5.71, logic 9 x 1.54, register 1 x 0.80, buffer 1 x 0.18); largest net 20 fF
      +2.679 ns  u_tracker.left[1]$_DFF_P_ (core_clk) -> u_tracker.difference_re[15]$_DFF_P_ (core_clk; rising edge-triggered flip-flop clocked by core_clk)
          launch clock 2.96 ns; data 8.43 ns in 23 cells (logic 16 x 5.04, buffer 4 x 1.41, adder/xor 2 x 1.17, register 1 x 0.82); largest net 72 fF
      +2.689 ns  u_psync.u_cordic.out_z[1]$_DFF_P_ (core_clk) -> u_psync.freq_next[0][15]$_DFF_PP0_ (core_clk; rising edge-triggered flip-flop clocked by core_clk)
          launch clock 2.85 ns; data 8.31 ns in 18 cells (adder/xor 9 x 5.64, logic 7 x 1.55, register 1 x 0.81, buffer 1 x 0.31); largest net 51 fF
    func hold ff_n40C_1v95
      +0.099 ns  u_psync.corr_re[199]$_DFF_P_ (core_clk) -> u_psync.smaller[22]$_DFF_P_ (core_clk; rising edge-triggered flip-flop clocked by core_clk)
          launch clock 0.91 ns; data 0.21 ns in 1 cells (register 1 x 0.21); largest net 8 fF
      +0.101 ns  u_psync.prod_im[4]$_DFF_P_ (core_clk) -> u_psync.ctx_a_gap$_DFF_P_ (core_clk; rising edge-triggered flip-flop clocked by core_clk)
          launch clock 0.90 ns; data 0.21 ns in 1 cells (register 1 x 0.21); largest net 8 fF
      +0.103 ns  u_clkctl_cfg.u_reset_sync.stage2$_DFF_PN0_ (cfg_clk) -> u_clkctl_cfg.async_rst_n_q$_DFFE_PP0P_ (cfg_clk; removal check against rising-edge clock cfg_clk)
          launch clock 0.57 ns; data 0.37 ns in 3 cells (register 1 x 0.19, mux 1 x 0.12, buffer 1 x 0.06); largest net 16 fF
    shift setup ss_100C_1v60
      +11.249 ns  core_rst_n (scan_clk) -> u_psync.g_oscillator[2].u_cg_freq.u_gate_4 (scan_clk; rising clock gating-check end-point clocked by scan_clk)
          launch clock 3.00 ns; data 6.33 ns in 18 cells (buffer 15 x 5.55, logic 2 x 0.59, mux 1 x 0.19); largest net 359 fF
      +11.271 ns  core_rst_n (scan_clk) -> u_psync.g_oscillator[2].u_cg_freq.u_gate_5 (scan_clk; rising clock gating-check end-point clocked by scan_clk)
          launch clock 3.00 ns; data 6.33 ns in 18 cells (buffer 15 x 5.55, logic 2 x 0.59, mux 1 x 0.19); largest net 359 fF
      +11.272 ns  core_rst_n (scan_clk) -> u_psync.g_oscillator[2].u_cg_freq.u_gate_3 (scan_clk; rising clock gating-check end-point clocked by scan_clk)
          launch clock 3.00 ns; data 6.33 ns in 18 cells (buffer 15 x 5.55, logic 2 x 0.59, mux 1 x 0.19); largest net 359 fF
    shift hold ff_n40C_1v95
      +0.062 ns  u_stream_fifo.rd_gray[3]$_DFFE_PP0P_ (scan_clk) -> u_stream_fifo.g_pointer_sync[3].u_rd_sync.u_sync.stage1$_DFF_P_ (scan_clk; rising edge-triggered flip-flop clocked by scan_clk)
          launch clock 0.96 ns; data 0.21 ns in 1 cells (register 1 x 0.21); largest net 11 fF
      +0.072 ns  u_stream_fifo.rd_gray[2]$_DFFE_PP0P_ (scan_clk) -> u_stream_fifo.g_pointer_sync[2].u_rd_sync.u_sync.stage1$_DFF_P_ (scan_clk; rising edge-triggered flip-flop clocked by scan_clk)
          launch clock 0.95 ns; data 0.22 ns in 1 cells (register 1 x 0.22); largest net 14 fF
      +0.082 ns  u_stream_fifo.rd_gray[0]$_DFFE_PP0P_ (scan_clk) -> u_stream_fifo.g_pointer_sync[0].u_rd_sync.u_sync.stage1$_DFF_P_ (scan_clk; rising edge-triggered flip-flop clocked by scan_clk)
          launch clock 0.95 ns; data 0.22 ns in 1 cells (register 1 x 0.22); largest net 13 fF
    capture setup ss_100C_1v60
      +11.249 ns  core_rst_n (scan_clk) -> u_psync.g_oscillator[2].u_cg_freq.u_gate_4 (scan_clk; rising clock gating-check end-point clocked by scan_clk)
          launch clock 3.00 ns; data 6.33 ns in 18 cells (buffer 15 x 5.55, logic 2 x 0.59, mux 1 x 0.19); largest net 359 fF
      +11.271 ns  core_rst_n (scan_clk) -> u_psync.g_oscillator[2].u_cg_freq.u_gate_5 (scan_clk; rising clock gating-check end-point clocked by scan_clk)
          launch clock 3.00 ns; data 6.33 ns in 18 cells (buffer 15 x 5.55, logic 2 x 0.59, mux 1 x 0.19); largest net 359 fF
      +11.272 ns  core_rst_n (scan_clk) -> u_psync.g_oscillator[2].u_cg_freq.u_gate_3 (scan_clk; rising clock gating-check end-point clocked by scan_clk)
          launch clock 3.00 ns; data 6.33 ns in 18 cells (buffer 15 x 5.55, logic 2 x 0.59, mux 1 x 0.19); largest net 359 fF
    capture hold ff_n40C_1v95
      +0.062 ns  u_stream_fifo.rd_gray[3]$_DFFE_PP0P_ (scan_clk) -> u_stream_fifo.g_pointer_sync[3].u_rd_sync.u_sync.stage1$_DFF_P_ (scan_clk; rising edge-triggered flip-flop clocked by scan_clk)
          launch clock 0.96 ns; data 0.21 ns in 1 cells (register 1 x 0.21); largest net 11 fF
      +0.072 ns  u_stream_fifo.rd_gray[2]$_DFFE_PP0P_ (scan_clk) -> u_stream_fifo.g_pointer_sync[2].u_rd_sync.u_sync.stage1$_DFF_P_ (scan_clk; rising edge-triggered flip-flop clocked by scan_clk)
          launch clock 0.95 ns; data 0.22 ns in 1 cells (register 1 x 0.22); largest net 14 fF
      +0.082 ns  u_stream_fifo.rd_gray[0]$_DFFE_PP0P_ (scan_clk) -> u_stream_fifo.g_pointer_sync[0].u_rd_sync.u_sync.stage1$_DFF_P_ (scan_clk; rising edge-triggered flip-flop clocked by scan_clk)
          launch clock 0.95 ns; data 0.22 ns in 1 cells (register 1 x 0.22); largest net 13 fF

100 MHz grade (``flrx_100mhz``)::

    func setup ss_100C_1v60
      +0.678 ns  u_psync.freq[6][0]$_DFF_PP0_ (core_clk) -> u_psync.freq_next[6][15]$_DFF_PP0_ (core_clk; rising edge-triggered flip-flop clocked by core_clk)
          launch clock 2.89 ns; data 8.24 ns in 20 cells (adder/xor 9 x 5.71, logic 9 x 1.54, register 1 x 0.80, buffer 1 x 0.18); largest net 20 fF
      +0.739 ns  u_tracker.left[1]$_DFF_P_ (core_clk) -> u_tracker.difference_re[15]$_DFF_P_ (core_clk; rising edge-triggered flip-flop clocked by core_clk)
          launch clock 2.96 ns; data 8.43 ns in 23 cells (logic 16 x 5.04, buffer 4 x 1.41, adder/xor 2 x 1.17, register 1 x 0.82); largest net 72 fF
      +0.749 ns  u_psync.u_cordic.out_z[1]$_DFF_P_ (core_clk) -> u_psync.freq_next[0][15]$_DFF_PP0_ (core_clk; rising edge-triggered flip-flop clocked by core_clk)
          launch clock 2.85 ns; data 8.31 ns in 18 cells (adder/xor 9 x 5.64, logic 7 x 1.55, register 1 x 0.81, buffer 1 x 0.31); largest net 51 fF
    func hold ff_n40C_1v95
      +0.099 ns  u_psync.corr_re[199]$_DFF_P_ (core_clk) -> u_psync.smaller[22]$_DFF_P_ (core_clk; rising edge-triggered flip-flop clocked by core_clk)
          launch clock 0.91 ns; data 0.21 ns in 1 cells (register 1 x 0.21); largest net 8 fF
      +0.101 ns  u_psync.prod_im[4]$_DFF_P_ (core_clk) -> u_psync.ctx_a_gap$_DFF_P_ (core_clk; rising edge-triggered flip-flop clocked by core_clk)
          launch clock 0.90 ns; data 0.21 ns in 1 cells (register 1 x 0.21); largest net 8 fF
      +0.103 ns  u_clkctl_cfg.u_reset_sync.stage2$_DFF_PN0_ (cfg_clk) -> u_clkctl_cfg.async_rst_n_q$_DFFE_PP0P_ (cfg_clk; removal check against rising-edge clock cfg_clk)
          launch clock 0.57 ns; data 0.37 ns in 3 cells (register 1 x 0.19, mux 1 x 0.12, buffer 1 x 0.06); largest net 16 fF
    shift setup ss_100C_1v60
      +11.249 ns  core_rst_n (scan_clk) -> u_psync.g_oscillator[2].u_cg_freq.u_gate_4 (scan_clk; rising clock gating-check end-point clocked by scan_clk)
          launch clock 3.00 ns; data 6.33 ns in 18 cells (buffer 15 x 5.55, logic 2 x 0.59, mux 1 x 0.19); largest net 359 fF
      +11.271 ns  core_rst_n (scan_clk) -> u_psync.g_oscillator[2].u_cg_freq.u_gate_5 (scan_clk; rising clock gating-check end-point clocked by scan_clk)
          launch clock 3.00 ns; data 6.33 ns in 18 cells (buffer 15 x 5.55, logic 2 x 0.59, mux 1 x 0.19); largest net 359 fF
      +11.272 ns  core_rst_n (scan_clk) -> u_psync.g_oscillator[2].u_cg_freq.u_gate_3 (scan_clk; rising clock gating-check end-point clocked by scan_clk)
          launch clock 3.00 ns; data 6.33 ns in 18 cells (buffer 15 x 5.55, logic 2 x 0.59, mux 1 x 0.19); largest net 359 fF
    shift hold ff_n40C_1v95
      +0.062 ns  u_stream_fifo.rd_gray[3]$_DFFE_PP0P_ (scan_clk) -> u_stream_fifo.g_pointer_sync[3].u_rd_sync.u_sync.stage1$_DFF_P_ (scan_clk; rising edge-triggered flip-flop clocked by scan_clk)
          launch clock 0.96 ns; data 0.21 ns in 1 cells (register 1 x 0.21); largest net 11 fF
      +0.072 ns  u_stream_fifo.rd_gray[2]$_DFFE_PP0P_ (scan_clk) -> u_stream_fifo.g_pointer_sync[2].u_rd_sync.u_sync.stage1$_DFF_P_ (scan_clk; rising edge-triggered flip-flop clocked by scan_clk)
          launch clock 0.95 ns; data 0.22 ns in 1 cells (register 1 x 0.22); largest net 14 fF
      +0.082 ns  u_stream_fifo.rd_gray[0]$_DFFE_PP0P_ (scan_clk) -> u_stream_fifo.g_pointer_sync[0].u_rd_sync.u_sync.stage1$_DFF_P_ (scan_clk; rising edge-triggered flip-flop clocked by scan_clk)
          launch clock 0.95 ns; data 0.22 ns in 1 cells (register 1 x 0.22); largest net 13 fF
    capture setup ss_100C_1v60
      +11.249 ns  core_rst_n (scan_clk) -> u_psync.g_oscillator[2].u_cg_freq.u_gate_4 (scan_clk; rising clock gating-check end-point clocked by scan_clk)
          launch clock 3.00 ns; data 6.33 ns in 18 cells (buffer 15 x 5.55, logic 2 x 0.59, mux 1 x 0.19); largest net 359 fF
      +11.271 ns  core_rst_n (scan_clk) -> u_psync.g_oscillator[2].u_cg_freq.u_gate_5 (scan_clk; rising clock gating-check end-point clocked by scan_clk)
          launch clock 3.00 ns; data 6.33 ns in 18 cells (buffer 15 x 5.55, logic 2 x 0.59, mux 1 x 0.19); largest net 359 fF
      +11.272 ns  core_rst_n (scan_clk) -> u_psync.g_oscillator[2].u_cg_freq.u_gate_3 (scan_clk; rising clock gating-check end-point clocked by scan_clk)
          launch clock 3.00 ns; data 6.33 ns in 18 cells (buffer 15 x 5.55, logic 2 x 0.59, mux 1 x 0.19); largest net 359 fF
    capture hold ff_n40C_1v95
      +0.062 ns  u_stream_fifo.rd_gray[3]$_DFFE_PP0P_ (scan_clk) -> u_stream_fifo.g_pointer_sync[3].u_rd_sync.u_sync.stage1$_DFF_P_ (scan_clk; rising edge-triggered flip-flop clocked by scan_clk)
          launch clock 0.96 ns; data 0.21 ns in 1 cells (register 1 x 0.21); largest net 11 fF
      +0.072 ns  u_stream_fifo.rd_gray[2]$_DFFE_PP0P_ (scan_clk) -> u_stream_fifo.g_pointer_sync[2].u_rd_sync.u_sync.stage1$_DFF_P_ (scan_clk; rising edge-triggered flip-flop clocked by scan_clk)
          launch clock 0.95 ns; data 0.22 ns in 1 cells (register 1 x 0.22); largest net 14 fF
      +0.082 ns  u_stream_fifo.rd_gray[0]$_DFFE_PP0P_ (scan_clk) -> u_stream_fifo.g_pointer_sync[0].u_rd_sync.u_sync.stage1$_DFF_P_ (scan_clk; rising edge-triggered flip-flop clocked by scan_clk)
          launch clock 0.95 ns; data 0.22 ns in 1 cells (register 1 x 0.22); largest net 13 fF

The ``shift`` and ``capture`` paths are the same in both grades, since the
test constraints do not depend on the grade. The worst ``shift`` setup
endpoints are the bank-gate enables that the core reset port reaches in
``shift`` through the scan bypass of the synchronizer and the reset tree,
6.33 ns of data (9.62 ns in run r23).

Figures of both grades
----------------------

Sign-off lines of ``flrx`` (83.3 MHz)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        19 of 19 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    10 of 10 items passed
    PASS  placement    4 of 4 items passed
    PASS  coverage     12 of 12 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  corners      15 of 15 items passed
    PASS  slack        72 of 72 items passed
    PASS  grid         7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       24 of 24 items passed
    PASS  sdc          33 of 33 items passed
    PASS  power        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS flrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off lines of ``flrx_100mhz`` (100 MHz)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  bench        15 of 19 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    10 of 10 items passed
    PASS  grid         7 of 7 items passed
    OPEN  mutants      0 of 1 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  power        6 of 6 items passed
    PASS  electrical   28 of 28 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      15 of 15 items passed
    PASS  slack        72 of 72 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          33 of 33 items passed
    OPEN  gatesim      16 of 24 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN flrx_100mhz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

===========================================  ==========================  ==========================
figure                                       83.3 MHz                    100 MHz
===========================================  ==========================  ==========================
setup, ``func``, ss / tt / ff                +2.618 / +4.141 / +4.495    +0.678 / +3.201 / +3.555
hold, ``func``, ss / tt / ff                 +0.334 / +0.176 / +0.099    +0.334 / +0.176 / +0.099
setup, ``shift`` and ``capture``, ss         +11.249                     +11.249
hold, ``shift`` and ``capture``, ff          +0.062                      +0.062
power on the workload, tt (mW, estimate)     78.70                       84.69
clock network plus registers (mW)            23.95                       28.15
IR drop, worst rail (estimate)               0.262%                      0.315%
clock slew at tt (ps)                        136.9                       136.9
port skew (ns)                               0.245                       0.245
sign-off's clock skew figure (ns)            0.621                       0.621
===========================================  ==========================  ==========================

From ``make checks`` on the same layout (constraints of the 100 MHz grade):
per-domain insertion at ss core 3.168 (kept 3.35), cfg 1.970, smp 2.622 and
rec 1.621 ns with skew 0.419, 0.180, 0.207 and 0.137 ns; ``scan_clk`` 3.312 ns
from its port (kept 3.4) with a spread of 0.545 ns; core reset release
3.252 ns at ss (limit 10); recovery on 1,629 of 1,629 asynchronous pins with
the worst at +5.530 ns (ss) and removal at +0.109 ns (ff); ``scan_en`` at
+14.682 / +0.519 ns to the 11,008 scan enables and +14.311 / +0.811 ns to the
2,210 test enables, none off the tree; the capture simulation with 32
patterns and 0 mismatches; the area check at 45.42%. The port budgets at
12 ns were measured by ``CORE_PERIOD_NS=12.0 make port-slack`` on the same
build (AXI4-Lite outputs +8.983 ns at ss, status +4.384 ns), and at 10 ns by
``make checks`` (+5.103 and +2.444 ns). The floorplan check on the placement
gave 69 spare clusters, 1,035 cells, the farthest register 139.6 um away.

Cost of the grade
-----------------

Against release 2.2 (run r23), both at 83.3 MHz:

==============================  ============  ============  ==========
figure                          r23 (2.2)     r27 (3.0)     change
==============================  ============  ============  ==========
cells after synthesis           44,388        46,701        +5.2%
registers                       11,008        11,008        0
placed cells                    56,216        57,698        +2.6%
cell area (um2)                 650,375       650,963       +0.09%
starting utilization            45.29%        45.42%        +0.13 pt
utilization, sign-off           47.61%        47.62%        +0.01 pt
power (mW, estimate)            78.43         78.70         +0.27
clock plus registers (mW)       23.66         23.95         +0.29
hold buffers                    171, 821 um2  155, 826 um2  -16 cells
hold cells of capture alone     2 (port)      0             -2
==============================  ============  ============  ==========

The grade adds 2,313 cells in synthesis, which maps for 10 ns, and the
planned reset tree (90 cells, 1,505 um2) in place of 157 repeaters of
placement. Hold cells by class: the cells that capture alone needs are 0 in
every class (cross-domain, SRAM, within a domain, port), and the 155 hold
buffers of the clock stage and the ECO serve ``func`` and ``shift``. At
100 MHz the same layout draws 84.69 mW, of which 28.15 mW in the clock
network and the registers.
