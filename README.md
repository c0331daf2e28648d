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
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: rtl, drc, record open (signoff/pending) | r03, 59825f1 |
| core_clk setup slack, ss | >= 0 ns at 12 ns | +0.912 ns | r03, 59825f1 |
| hold slack, ff | >= 0 ns | +0.089 ns | r03, 59825f1 |
| core_clk insertion, ss | <= 3.5 ns | 3.409 ns | r03, 59825f1 |
| core_clk skew | <= 0.6 ns | 0.351 ns | r03, 59825f1 |
| core cycles per sample | <= 16 | 16.00 | r03, 59825f1 |
| synthesized cells | plan 38,000 (locked limit 76,000) | 44,651 | r03, 59825f1 |
| power (estimate, typical-only SRAM models) | - | 147.93 mW | r03, 59825f1 |

Closed: function (bench 19/19, coverage, mutants, gatesim), timing, clocks,
electrical, power, IR, LVS, antenna, routing, equivalence. Open: rtl register
matching in the deinterleaver, five npc.2 DRC faults, the sign-off record
row. The design is not signed off. RTL freeze is not yet declared.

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
