# Bearberry-FLRX

Bearberry-FLRX is an eight-channel LDACS forward-link receiver block for a
ground monitor. It takes one interleaved stream of 12-bit I/Q samples at
5 MS/s, finds and tracks the frames of each channel (preamble synchronizer
with a shared CORDIC, 64-point FFT, channel tracker, equalizer and soft
demapper, deinterleaver, K = 7 Viterbi decoder, RS(60,50) decoder), and sends
the decoded bytes to a recorder on a 32-bit AXI4-Stream port. It is configured
over AXI4-Lite. The block is one flat sky130hd design with ten SRAM macros,
four independent clock domains and a scan mode, closed at 83.3 MHz on the
core clock.

![placed layout](doc/layout.png)

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 checks passed) | r04, fa5e3e9 |
| core_clk setup slack, ss | >= 0 ns at 12 ns | +1.077 ns | r04, fa5e3e9 |
| hold slack, ff | >= 0 ns | +0.084 ns | r04, fa5e3e9 |
| core_clk insertion, ss | <= 3.5 ns | 3.450 ns | r04, fa5e3e9 |
| core_clk skew, ss | <= 0.6 ns | 0.333 ns | r04, fa5e3e9 |
| core reset release, ss | <= 12 ns | 8.172 ns | r04, fa5e3e9 |
| core cycles per sample | <= 16 | 16.00 | r04, fa5e3e9 |
| line and branch coverage | >= 90 % | 99.0 %, 97.8 % | r04, fa5e3e9 |
| mutants caught | >= 85 % | 26 of 30 (86.7 %) | r04, fa5e3e9 |
| synthesized cells | plan 38,000 (locked limit 76,000) | 44,678 | r04, fa5e3e9 |
| power (estimate, typical-only SRAM models) | - | 148.7 mW | r04, fa5e3e9 |

The design is signed off: every check of the sign-off command passed in run
r04 ([runs/r04_signoff_pass.rst](runs/r04_signoff_pass.rst)), the pending
list (`signoff/pending`) is empty, and the project's own checks (`make
checks`) passed on the same layout. Timing, power and IR drop through the
SRAMs are estimates, because the SRAMs have typical-only views.

Open: the design is 44,678 cells after synthesis against the plan's 38,000,
so the plan's size is low. Six mutants survive, and 22 lines and 24 branches are
not reached by any bench run; both are listed in
[doc/verification.rst](doc/verification.rst). Metal density was not checked.

RTL freeze is declared at commit fa5e3e9 (the RTL is that of commit
84f8ab2). From here on an RTL change needs a reason from a report, a review or
a failing test, and is recorded in [runs/](runs/index.rst).

## Using the repository

| command | what it does |
|---|---|
| `make model` | regenerate the test cases from the reference model |
| `make bench` | the sign-off checks lock, design and bench on the RTL |
| `make place` | synthesis, floorplan, scan and placement |
| `make ci` | what CI runs (`.ci/run`) |
| `make signoff` | rebuild to GDS and run the whole sign-off and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC views |

The test command is `.ci/run`. The project needs the installed sign-off
command `signoff`, whose verdict is the project's sign-off, and the tools
listed in [tools/README.rst](tools/README.rst), which also says which tool
runs each step. OpenROAD, Verilator, KLayout and Python 3 with NumPy do the
rest. `build/` is where every result goes.

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and
[doc/integration.rst](doc/integration.rst) has the notes for chip
integration. The runs that decided something are recorded in
[runs/](runs/index.rst).
