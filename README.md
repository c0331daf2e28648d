# Bearberry-FLRX

Bearberry-FLRX is an eight-channel LDACS forward-link receiver block for a
ground monitor. It takes one interleaved stream of 12-bit I/Q samples at
5 MS/s, finds and tracks the frames of each channel (preamble synchronizer
with a shared CORDIC, 64-point FFT, channel tracker, equalizer and soft
demapper, deinterleaver, K = 7 Viterbi decoder, RS(60,50) decoder), and sends
the decoded bytes to a recorder on a 32-bit AXI4-Stream port. It is configured
over AXI4-Lite. The block is one flat sky130hd design with ten SRAM macros,
four independent clock domains and a scan mode. One layout serves two speed
grades: 83.3 MHz and 100 MHz on the core clock.

![routed layout](doc/layout.png)

**Release 3.1** signs off both grades on the layout of release 3.0
([doc/release_3.1.rst](doc/release_3.1.rst)). Its testbench runs at both
grades: the waits that the sample stream paces are bounded in ns, the
`stopreset` case has four frames, and the phase probes reach their phases at
10 ns by restarting `smp_clk` at its source. The RTL, the flow and the routed
layout are those of release 3.0. Run r29
([runs/r29_release_3_1.rst](runs/r29_release_3_1.rst)) rebuilt commit
55f8f5b from an empty build folder with `make signoff SIGNOFF_FLAGS=--record`,
and runs r30 and r31 judged the same build with the release bars:

* **83.3 MHz (`signoff/flrx.toml`): SIGNOFF PASS, 29 checks passed** (r29),
  and SIGNOFF PASS, 30 checks passed with the record check, with the release
  bars (r30).
* **100 MHz (`signoff/flrx_100mhz.toml`): SIGNOFF PASS, 29 checks passed**
  (r29), and SIGNOFF PASS, 30 checks passed with the record check, with the
  release bars (r31).

`make signoff` exited 0 after 5,354 s. The project's checks, the capture
simulation, the hand-off check of both grades and the equivalence of the
hand-off netlist with the RTL pass inside it. The routed DEF equals that of
release 3.0 (run r27) byte for byte, and so does the picture that r29 drew
of it, with the bank clock gates and their copies in blue and the spare
clusters in green.

Every figure below comes from run r29 on commit 55f8f5b, from the sign-off
of the grade named or from the project's checks on the same layout. Timing,
power and IR drop through the SRAMs are estimates, because the SRAMs have
typical-only views; SRAM power is their Liberty part plus 4.0 mW per macro
stated outside it. Times are in ns. Per-domain clock, reset, port budget and
`scan_en` figures, recovery and removal, the capture simulation and the area
come from `make checks`, whose constraints are those of the 100 MHz grade
unless the row says otherwise.

| target | 83.3 MHz limit | 83.3 MHz measured | 100 MHz limit | 100 MHz measured |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (r29); release bars SIGNOFF PASS, 30 checks passed with the record check (r30) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (r29); release bars SIGNOFF PASS, 30 checks passed with the record check (r31) |
| power, typical corner, workload (estimate) | <= 126 mW | 78.70 mW: clock network 18.82, registers 5.12, combinational 5.04, SRAMs 49.71 | <= 126 mW | 84.69 mW: clock network 22.38, registers 5.77, combinational 5.49, SRAMs 51.04 |
| clock network plus registers | <= 43 mW | 23.95 mW | <= 43 mW | 28.15 mW |
| setup, `func`, ss / tt / ff | >= 0 at 12 ns | +2.618 / +4.141 / +4.495 | >= 0 at 10 ns | +0.678 / +3.201 / +3.555 |
| hold and removal, `func`, ss / tt / ff | >= 0 | +0.334 / +0.176 / +0.099 | >= 0 | +0.334 / +0.176 / +0.099 |
| setup, `shift` and `capture`, ss / tt / ff | >= 0 at 40 ns | +11.249 / +14.803 / +16.219 | >= 0 at 40 ns | +11.249 / +14.803 / +16.219 |
| hold, `shift` and `capture`, ss / tt / ff | >= 0 | +0.404 / +0.153 / +0.062 | >= 0 | +0.404 / +0.153 / +0.062 |
| `scan_en` to the 11,008 scan enables, setup ss / hold ff | 40% budget | as 100 MHz | 40% budget | +14.682 / +0.519 (`make capture-report`) |
| `scan_en` to the 2,210 test enables of bank gates and copies, setup ss / hold ff | 40% budget | as 100 MHz | 40% budget | +14.311 / +0.811; 0 enable pins off the tree |
| hold cells that capture alone needs | counted | as 100 MHz | counted | none in any class (cross-domain, SRAM, within a domain, port) |
| capture cycle on the hand-off netlist (`make scan-capture`) | every known bit as predicted | as 100 MHz | as 83.3 MHz | 32 patterns, 0 mismatches, 347,800 bits compared, 4,456 masked, 10,838 of 11,008 positions at both values |
| recovery, `func`, ss / ff | >= 0 | as 100 MHz, a longer period | >= 0 | worst +5.530 / +8.191; 1,629 of 1,629 asynchronous pins |
| removal, `func`, ss / ff | >= 0 | as 100 MHz | >= 0 | worst +0.365 / +0.109; 1,621 of 1,629, 8 cut with their reason |
| AXI4-Lite inputs, setup ss / hold ff | 10 ns budget, 13.3 inside | +11.253 / +0.200 | 10 ns budget, 9.4 inside | +7.373 / +0.200 |
| AXI4-Lite outputs, setup ss / hold ff | 12 ns budget, 11.3 inside | +8.983 / +0.235 | 12 ns budget, 7.4 inside | +5.103 / +0.235 |
| sample inputs, setup ss / hold ff | 20 ns budget | +25.405 / +0.280 | 20 ns budget | +25.405 / +0.280 |
| `m_axis_tready`, setup ss / hold ff | 9 ns budget | +7.231 / +0.253 | 9 ns budget | +7.231 / +0.253 |
| AXI4-Stream outputs, setup ss / hold ff | 9 ns budget | +8.498 / +0.240 | 9 ns budget | +8.498 / +0.240 |
| `status_lock`, `irq`, setup ss / hold ff | 5.4 ns budget, 6.24 inside | +4.384 / +0.318 | 5.4 ns budget, 4.3 inside | +2.444 / +0.318 |
| port registers' spread from their mean (sign-off's port skew) | per domain | 0.245 | per domain | 0.245 |
| skew, ss: core / cfg / smp / rec | <= 0.6 | 0.419 / 0.180 / 0.207 / 0.137 | <= 0.6 | the same layout and trees |
| insertion, ss: core / cfg / smp / rec | <= 3.5; core kept <= 3.35 | 3.168 / 1.970 / 2.622 / 1.621 | the same | the same |
| `scan_clk` from its port / spread, `shift`, ss | <= 3.5, kept <= 3.4 / <= 0.6 | 3.312 / 0.545 | the same | the same |
| clock slew at tt (sign-off) | <= 150 ps | 136.9 ps | <= 150 ps | 136.9 ps |
| core reset release at ss | 12 ns | 3.252 | 10 ns | 3.252 (planned tree) |
| reset release at ss: cfg / smp / rec | one cycle | 0.889 / 1.260 / 1.200 | one cycle | the same |
| stop: edges to a held clock | <= 6 | 4 (`stopreset`, `stopreset8` at 12 ns) | <= 6 | 4 (`stopreset`, `stopreset8` at 10 ns) |
| shortest phase after a restart, root and every gated leaf | >= 45% | 50.0% (RTL clock monitors at 12 ns, 249 bank gates, 0 misses) | >= 45% | 50.0% (RTL clock monitors at 10 ns, 249 bank gates, 0 misses) |
| outline, aspect | die 6.39e6 to 6.52e6 um2, 1.3:1 | 2892.48 x 2233.12 um (6.459e6 um2), 1.295:1, that of 1.1 | the same | the same |
| starting utilization | <= 46.00% | 45.42% on the scanned netlist, 45.32% on the synthesized netlist at its scan twins, both with the spare cells (`make area`); 46.95% after the back end | the same | the same |
| pin map | as the 1.1 table | 221 of 221 pins (`make handoff-check`) | the same | the same |
| spare cells | every register within 150 um of a cluster | 69 clusters, 1,035 cells (1.90%), none in use, farthest register 139.6 um | the same | the same |
| every register in a scan chain | all | 8 chains, 5 lockup latches; scan shift simulated on the netlist (`SCAN PASS`) | the same | the same |
| static IR drop, worst rail | <= 3% | 0.262% (estimate) | <= 3% | 0.315% (estimate) |
| placed instances | planned about 53,000 | 57,698 with 1,035 spare cells (46,711 after synthesis, 11,008 registers) | the same | the same |
| throughput | <= 16 core cycles per sample | 16.00 | <= 16 | 16.00 |
| sample port after a restart: first sample taken / rule edge | taken at edge 12 | every restart of `restart_edge` took the 12th-edge sample, first edges 2 to 6 | taken at edge 12 | every restart took the 12th-edge sample, first edges 2 to 7 |
| line / branch coverage | >= 90% | 99.9% / 99.2% (2,240 of 2,242 lines, 989 of 997 branches) at 12 ns | >= 90% | 99.9% / 99.2% (2,240 of 2,242 lines, 989 of 997 branches) at 10 ns |
| mutants caught, all / control | >= 85% / >= 70% | 26 of 30 (86.7%) / 20 of 20 (100%) at 12 ns; the four survivors are caught by unit benches | >= 85% / >= 70% | 26 of 30 (86.7%) / 20 of 20 (100%) at 10 ns, the same four survivors, caught by unit benches |
| hand-off netlist against the RTL | equivalent | proved by the chain of `make equiv-synth` and the sign-off's `equiv` (6 of 6) | the same | the same netlist, `equiv` 6 of 6 |
| metal density, whole block | clear >= 40% (li1 to met4), >= 24% (met5) | highest metal 40.6% (met5), 34.5% (met2) | the same | the same |

The planned 38,000 instances were an estimate. The trial synthesis put the
psync with its CORDIC, the tracker and the FFT well above the plan, which had
not sized them, so the planned size was corrected to about 53,000 placed cells
at N = 16 add-compare-select units ([runs/r01_trial_netlist.rst](runs/r01_trial_netlist.rst)).
N = 8 cannot carry the load. Eight symbol-aligned 64-QAM channels complete 16
Viterbi blocks in one symbol, which must be decoded within about 15,000 core
cycles. At N = 8 that takes 16,384 cycles before any overhead, and 8,192 at
N = 16. Release 3.0 places 57,698 instances, the clock gates and their copies
included.

## Releases

| release | commit | sign-off runs | release note |
|---|---|---|---|
| 1.0 | 8916bab | r05 (`make signoff`), r06 (`--release`) | [doc/release_1.0.rst](doc/release_1.0.rst) |
| 1.1 | 2984720 | r09 (`make signoff`), r10 (`--release`) | [doc/release_1.1.rst](doc/release_1.1.rst) |
| 1.2 | 7640c5e | r11 (`make signoff`), r12 (`--release`) | [doc/release_1.2.rst](doc/release_1.2.rst) |
| 1.3 | 261dd80 | r13 (`make signoff`, both configurations), r14 (`--release`) | [doc/release_1.3.rst](doc/release_1.3.rst); the base layers of 1.2 with a metal change |
| 2.0 | 5472391 | r17 (`make signoff`), r18 (`--release`) | [doc/release_2.0.rst](doc/release_2.0.rst); new base layers with the pin map of 1.1 and the function of 1.3 |
| 2.1 | bff7f92 | r20 (`make signoff`, exit 0), r21 (`--release`) | [doc/release_2.1.rst](doc/release_2.1.rst); new base layers with the pin map of 1.1, the function of 1.3 and the gating of 2.0, equal to those of 2.0 |
| 2.2 | 9cf4b91 | r23 (`make signoff`, exit 0), r24 (`--release`) | [doc/release_2.2.rst](doc/release_2.2.rst); new base layers with the pin map of 1.1, the function of 1.3, the gating of 2.0 and the `capture` mode, the `scan_en` tree and the hold of three modes |
| 3.0 | 1c8c34a | r27 (`make signoff`, both grades), r28 (`--release`, 83.3 MHz) | [doc/release_3.0.rst](doc/release_3.0.rst); new base layers for two grades, 83.3 MHz signed off and 100 MHz open, with the pin map of 1.1, the RTL and function of 2.2, and a planned core reset tree |
| 3.1 | 55f8f5b | r29 (`make signoff`, both grades), r30 and r31 (`--release`, each grade) | [doc/release_3.1.rst](doc/release_3.1.rst); the base layers of 3.0, both grades signed off, with the testbench at both grades |

A release is the layout that `make signoff` builds from its commit. Later
commits of a release change documents and run records only, and for 3.1 also
the bad-input target of the clock monitor build (commit 1a75096), which no
build or sign-off reads. At the head,
`make signoff` builds release 3.1 and signs off both of its configurations.
Release 3.0 is rebuilt from commit 1c8c34a, with the same routed DEF; its
sign-off lock check passes against the present lock (seen with `signoff lock`
on that checkout), but its testbench is that of 3.0, so its 100 MHz
configuration stays open there.
Release 2.2 is rebuilt from commit 9cf4b91, whose flow builds it unchanged;
its sign-off lock check fails against the present lock, which now holds
`signoff/flrx_100mhz.limits.toml` as well, and passes with that file copied
into the checkout (seen with `signoff lock` on it). Release 1.3 is rebuilt
from commit 261dd80 and 1.2 from 7640c5e, but both checkouts fail the lock
check against the present lock, which holds the testbench of 1.3: 7640c5e
differs in `signoff/flrx_eco1.limits.toml` (missing) and `tb/flrx_tb.sv`,
261dd80 in `tb/flrx_tb.sv` (seen with `signoff lock` on both checkouts).
`runs/signoff.csv` holds the figures recorded by r29 for `flrx` and
`flrx_100mhz` and, from r13, those of the configuration `flrx_eco1` of 1.3,
which the head no longer has.

## Closed and open

Closed in release 3.1: the testbench runs at both grades. Every wait that
the sample stream paces is bounded in ns and counted at the run's period,
so at 12 ns every bound is the number of cycles of 3.0. `stopreset` runs a
case of four frames (cut at the case generator, every other case
regenerated byte for byte) within 50,000 core cycles at both grades, with
each domain stopped, reset and restarted twice and a relock required after
the last round. `rec_lost` takes phase B 1.5 ns before the next core edge,
and `restart_edge` restarts `smp_clk` at its source at the probed phase
where the slip at 10 ns cannot bring it. A fresh review of the change found
two weakened checks in `stopreset`, both fixed with a bad input each
([doc/design_review.rst](doc/design_review.rst)). At 12 ns every run but
`stopreset` gives the figures of 3.0. The clock monitors of `make checks`,
the four-state testbench, gatesim on both netlists, coverage and mutants run
at 10 ns as well as at 12 ns, and `tb/pending` is empty. The 100 MHz grade
is signed off.

Closed in release 3.0: the survey of the 100 MHz grade (run r25), the
closure plan by path class and its review, synthesis, placement, the clock
stage and repair at 10 ns with every timing check of both grades met, the
core reset as a planned buffer tree, and the specification and integration
notes with the constraints and timing models of each grade.

Open:

* `stopreset`, shortened to fit 50,000 core cycles at 10 ns, loses its last
  packet to its last round, so after that round it requires a relock on the
  closing sync symbols, not a decoded packet. In the sign-off entry
  `stopreset` then `stopreset8`, the second run starts at another clock phase
  than in 3.0, so at 12 ns its cycles and one cut beat differ from r27 with
  the same packets, `GAPS` and `LOST` (run record r29).
* At 10 ns `restart_edge` reaches its phases by restarting `smp_clk` at its
  source, so its `smp` stops are 74 against 38 at 12 ns, and the phases that
  it probes are those chosen at 12 ns.
* `make stopreset-clocks-bad` runs every bad input of the clock monitor
  build at both periods from commit 1a75096 on, after the release build.
  Two of its patterns had stopped matching what the runs print. The amended
  target was run whole after r29 on the same RTL and passed (run record r29).
* The sign-off's clock skew figure is 0.621 ns in both grades, a figure with no limit of its
  own; every domain's skew is 0.419 ns at most.
* The `smp_clk` pin carries 134.3 fF of the chip's load in the slow model,
  because it drives the wire to its mux without a buffer beside the port
  ([doc/integration.rst](doc/integration.rst)).
* The psync frequency update is the worst path at 10 ns (+0.678 ns at ss). The
  specification splits its add over two phases if a later layout leaves it
  below +0.3 ns.
* At-speed (transition) capture on the functional clocks is not provided.
  The capture is a stuck-at capture at 25 MHz on `scan_clk`.
* Release 3.0 at commit 1c8c34a keeps its testbench, so its 100 MHz
  configuration stays open there. Release 2.2 is rebuilt from commit
  9cf4b91, whose flow is unchanged; its sign-off lock check fails against the
  present lock only because the lock now holds
  `signoff/flrx_100mhz.limits.toml`, which that checkout's configuration does
  not read (with the file copied in, `signoff lock` passes on that checkout).
* Kept from release 2.2: the capture simulation runs with unit delays on one
  capture pulse, and CI does not run it; the ECO's capture pass can mend
  `shift` ends left by the pass before; the sign-off's `rtl` check leaves 332
  compare points to random cycles, proved by the equivalence chain, and
  `make equiv-final` was not run on release 3.1; the four survivors of the
  testbench's mutants, the same at both grades, are caught only by unit
  benches; the other items listed for release 2.2 below stand unchanged.

Open since earlier releases:

* The 46% of the plan was reported for 1.2 and 1.3 as their figure, and 47.0%
  for 2.0, where both were figures of something else. At the floorplan's
  measure the netlist of 1.2, which 1.3 keeps, lay at 46.13%, above the
  target. Those releases stay as signed off.
* The kept clock margins hold with little room: 0.182 ns of the 3.35 ns
  kept for `core_clk` insertion and 0.088 ns of the 3.4 ns kept for
  `scan_clk` from its port, with a `scan_clk` spread of 0.545 ns against 0.6.
  A new placement can move a tap by more than that (run r26 went 0.096 ns
  over the `scan_clk` margin).
* Eight branch points stay unreached in the sign-off's coverage of the
  top-level bench, each with its reason in
  [doc/verification.rst](doc/verification.rst); `rtl/stream_fifo.sv:240` is
  reached only by a unit bench.
* The tracker's CORDIC vectoring wraps its 18-bit registers for inputs above
  a magnitude of about 79,600, which its 17-bit port allows; the tracker is
  taken to keep both inputs below 2^15 by its scaling, which no test checks.
* The reset skew between the stream FIFO's request register and
  `m_axis_tvalid`, on which the `LOST` count relies, is bounded only by the
  `rec` reset release figure (1.200 ns), with no limit of its own.
* Metal density is checked over the whole block only (`make density`); the
  windowed and minimum densities depend on the chip's fill. The SRAMs are
  black boxes to DRC and LVS.
* The sample port's 12th-edge rule is tested with one sample presented to
  an idle port at each restart, not a stream, after stops of one length, at
  two phases each; the margin below the 12th edge assumes that a sample
  taken at one edge is taken at every later one.
* `smp_reset8` begins its first round 13 slots after a span ends, so the
  loss of a sample taken just before the reset falls, which the `smp` rule
  does not allow, is not probed.
* The spare clusters are checked on the placement by the floorplan check
  (run by CI), not on the routed layout.
* The rules for packets across a `core` or `rec` reset set no time by which a
  packet must have started, so a loss before such a round is excused by it
  ([doc/stop_reset_restart.rst](doc/stop_reset_restart.rst)).
* The design is 57,698 placed instances, 1,035 of them spare cells, against
  the plan's 38,000.
* Throughput is exactly 16.00 core cycles per sample, with no margin.
* The gated clocks and the crossing FIFO pointers are observed only on the
  RTL; on the netlists the stop runs check the acknowledge bound, the
  counters and the packets.
* Synthesis warns (SV-265) on the per-word gated arrays of
  `rs_chien_forney`; the sign-off's RTL check maps them.
* `runs/signoff.csv` keeps the rows of `flrx_eco1`, which no configuration
  of the head reads.

The RTL of releases 2.1, 2.2, 3.0 and 3.1 is that of commit 22707c6 (the smp
side of the sample FIFO gated again); `rtl/` has not changed since.

## Using the repository

| command | what it does |
|---|---|
| `make model` | regenerate the test cases from the reference model |
| `make bench` | the sign-off checks lock, design and bench on the RTL, for both grades |
| `make place` | synthesis, floorplan, scan and placement |
| `make ci` | what CI runs (`.ci/run`) |
| `make signoff` | rebuild release 3.1 to GDS, sign off both grades one after the other, and run the project's own checks, which write [doc/recovery_removal.rst](doc/recovery_removal.rst), and the first link of the equivalence chain |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC views, and their check |
| `make checks` | the project's own checks on the latest layout ([doc/units/own_checks.rst](doc/units/own_checks.rst)) |
| `make recovery-removal-report` | regenerate [doc/recovery_removal.rst](doc/recovery_removal.rst) from the routed layout, as `make signoff` does; `make recovery-removal-commit` checks that it names the layout's commit |
| `make mutant-proofs-bad` | the harness of the mutant proofs on its bad inputs: an output difference found, an induction that does not pass, a gated clock into logic refused |
| `make -C tests/units/clocking` | the unit benches of the clocking and FIFO blocks, `stream_fifo_tb` among them |
| `make -C tests/units/clocking mutant-21 mutant-25` | the unit benches that catch surviving mutants 26 and 29 of 2.0 (21 and 25 of 1.0) |
| `make -C tests/units/psync mutant-2`, `make -C tests/units/tracker_vector mutant-18`, `make -C tests/units/clocking mutant-13` | the unit benches that catch surviving mutants 2 and 18 of 2.0 and the stuck sample-word bit |
| `make -C tests/units/eqdemap` | the proof that the lower clamp of `norm_energy` is never taken, and its bad input |
| `make area`, `make area-bad` | the starting utilization and the area by class and unit ([doc/area.rst](doc/area.rst)), and the check on its bad inputs |
| `make equiv-synth`, `make equiv-synth-bad` | the synthesized netlist against the RTL, the first link of the hand-off netlist's proof, and the link on a swapped gate |
| `make scan-capture`, `make scan-capture-bad` | a capture cycle on the hand-off netlist against the synthesized netlist, and the check on a flop's scan enable tied high and a broken D pin |
| `make capture-report`, `make capture-power` | `scan_en` slack to every scan and test enable in `capture`, the hold cells of capture by class, and their power from a sign-off run |
| `scripts/timing_survey.tcl`, `scripts/timing_survey.py` | the setup slack of every endpoint of a layout, its histogram and the endpoints near failing by unit and path class |
| `make equiv-final` | compare the hand-off netlist with the RTL directly (no answer on the gate copies) |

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
