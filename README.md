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

**Release 2.2** is signed off: SIGNOFF PASS in run r23
([runs/r23_release_2_2.rst](runs/r23_release_2_2.rst)), on commit 9cf4b91,
rebuilt from an empty build folder by `make signoff SIGNOFF_FLAGS=--record`,
which exited 0 with the project's checks, the capture simulation, the
hand-off check of all three modes and the equivalence of the hand-off
netlist with the RTL passing inside it, and SIGNOFF PASS with the release
bars (`--release`) in run r24 on the same build. Release 2.2 is new base
layers with a timed scan capture ([doc/release_2.2.rst](doc/release_2.2.rst)):
a third timing mode, `capture`, in which `scan_en` is timed from `scan_clk`
to the scan enable of every flop and the test enable of every bank gate, the
test protocol in the specification, a four-level `scan_en` buffer tree, hold
repaired in all three modes together, and a capture cycle simulated on the
hand-off netlist (`make scan-capture`). It keeps the RTL of 2.1, the pin map
and outline of release 1.1, the function of release 1.3 and the
enable-based clock gating of release 2.0, with 249 bank clock gates in the
RTL, each an integrated clock gate (`sdlclkp`) with `scan_en` as its test
enable ([doc/power.rst](doc/power.rst)). At the typical corner on the
workload the block draws 78.4 mW (goal 126, 2.1: 78.7), of which the clock
network and the registers 23.7 mW (goal 43, 2.1: 23.9). The picture is the
layout of r23, with the bank clock gates and their copies in blue and the
spare clusters in green.

Every figure below comes from run r23 on commit 9cf4b91. Timing, power and
IR drop through the SRAMs are estimates, because the SRAMs have typical-only
views; SRAM power is their Liberty part plus 4.0 mW per macro stated outside
it. Times are in ns. Slack, port skew, clock slew, IR and power figures are
the sign-off's; recovery and removal pin by pin, per-domain clock, reset,
port budget and `scan_en` figures, the capture simulation and the area come
from the project's checks (`make checks`) on the same layout, which `make
signoff` runs beside the sign-off.

| target | limit | measured (r23, commit 9cf4b91) |
|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 with nothing to judge (r23); release bars SIGNOFF PASS, 30 checks passed, the record check against r23 included (r24, same build) |
| power, typical corner, workload (estimate) | <= 126 mW; kept within r20 + 2% (80.26) | 78.43 mW: clock network 18.55, registers 5.11, combinational 5.05, SRAMs 49.72 (9.72 from their Liberty, 40.0 stated), of which leakage 0.13 |
| clock network plus registers | <= 43 mW; kept within r20 + 2% (24.39) | 23.66 mW |
| setup, `func`, ss / tt / ff | >= 0 at 12 ns | +0.905 / +4.227 / +4.560 |
| hold and removal, `func`, ss / tt / ff (the sign-off's hold figure) | >= 0 | +0.258 / +0.152 / +0.097 |
| setup, `shift`, ss / tt / ff | >= 0 at 40 ns | +7.351 / +12.658 / +14.833 |
| hold, `shift`, ss / tt / ff | >= 0 | +0.424 / +0.211 / +0.098 |
| setup, `capture`, ss / tt / ff | >= 0 at 40 ns | +7.351 / +12.658 / +14.833 |
| hold, `capture`, ss / tt / ff | >= 0 | +0.424 / +0.211 / +0.098 |
| `scan_en` to the 11,008 scan enables, setup ss / hold ff (`make capture-report`) | 40% budget | +14.153 / +0.628 (setup at ff +20.008, hold at ss +1.984) |
| `scan_en` to the 2,083 test enables of bank gates and copies, setup ss / hold ff | 40% budget | +13.966 / +0.782 (setup at ff +19.961, hold at ss +2.539) |
| enable pins off the `scan_en` tree | none | 0 |
| hold cells that capture alone needs, by class (`make capture-power`) | counted | 0 cross-domain, 0 SRAM, 0 within one domain: 0 um2, 0.0000 mW at tt; the ECO's capture pass added 2 `clkbuf_1` (7.51 um2) for two `shift` port ends |
| capture cycle on the hand-off netlist (`make scan-capture`) | every known bit as the synthesized netlist predicts; every position at both values | 32 patterns, 0 mismatches, 347,880 bits compared, 4,376 masked behind SRAM reads, 10,836 of 11,008 positions compared at both values (all 11,008 loaded at both) |
| recovery, `func`, ss / ff | >= 0 | worst +4.920 / +9.272; 1,629 of 1,629 asynchronous pins checked |
| removal, `func`, ss / ff | >= 0 | worst +0.297 / +0.108; 1,621 of 1,629 pins, 8 cut with their reason (the reset ports) |
| AXI4-Lite inputs, setup ss / hold ff | 10 ns budget | +11.136 / +0.237 |
| AXI4-Lite outputs, setup ss / hold ff | 12 ns budget | +8.434 / +0.215 |
| sample inputs, setup ss / hold ff | 20 ns budget | +24.982 / +0.192 |
| `m_axis_tready`, setup ss / hold ff | 9 ns budget | +7.299 / +0.286 |
| AXI4-Stream outputs, setup ss / hold ff | 9 ns budget | +8.567 / +0.230 |
| `status_lock`, `irq`, setup ss / hold ff | 5.4 ns budget | +3.756 / +0.294 |
| scan ports and, in `shift` and `capture`, the functional inputs | 40% budgets | met (sign-off slack, sdc and port skew pass) |
| port registers' spread from their mean | core 0.5, cfg 0.72, smp 1.5, rec 0.6, scan 1.2 | worst 0.218 (sign-off's port skew) |
| skew, ss: core / cfg / smp / rec, every register gated or not | <= 0.6 | 0.394 / 0.266 / 0.289 / 0.153 |
| insertion, ss: core / cfg / smp / rec, bank gates as stages | <= 3.5; core kept <= 3.35 | 3.223 / 1.897 / 2.687 / 1.557 |
| insertion in `shift` from each mux, ss | <= 3.5 | 3.202 / 1.867 / 1.968 / 1.249 |
| `scan_clk` insertion from its port / spread over its sinks, `shift`, ss | <= 3.5, kept <= 3.4 / <= 0.6 | 3.327 / 0.469 |
| clock slew at tt | <= 150 ps | 122.5 ps |
| reset release, ss: core / cfg / smp / rec | core 12, others one cycle | 6.116 / 0.750 / 1.106 / 1.203 |
| stop: edges to a held clock | <= 6 | 4 (`stopreset` and `stopreset8`) |
| shortest phase after a restart, at the root and at every gated leaf | >= 45% of the period | 50.0% (RTL, clock monitors; 249 bank gates, 2,684,573 leaf pulses, 0 misses) |
| outline | die area 6.39e6 to 6.52e6 um2 | 2892.48 x 2233.12 um, 6.459e6 um2 (that of 1.1) |
| aspect | 1.3:1, wider east-west | 1.295:1 |
| starting utilization, cells and macros over the core less the keep-out | <= 46.00% | 45.29% on the scanned netlist with the `scan_en` tree of the scan stage, 45.19% on the synthesized netlist at its scan twins, both with the spare cells (`make area`); 46.94% after the back end, taps and fill out |
| keep-out, 250 x 200 um north-east | no cells, no met1 to met4 | met5 only (`make handoff-check`, LEF and GDS) |
| pin map | every pin as in the 1.1 table | 221 of 221 pins equal in layer, shape and position (`make handoff-check`) |
| spare cells | every register within 150 um of a complete cluster; about 1% to 2% of the placed instances | 68 clusters, 1,020 cells (1.94%), none in use, farthest register 140.3 um (floorplan check, placement) |
| every register in a scan chain | all | 8 chains, 5 lockup latches; scan shift simulated on the netlist (`SCAN PASS`) |
| `LOST` at a `rec` reset | every packet that the reset keeps from leaving whole, counted once | exact at all 11 resets of `rec_lost` (locked bench); `stream_fifo_tb` with the reset cases of 1.3, two listed misses |
| static IR drop, worst rail | <= 3% | 0.228% (estimate) |
| placed instances | planned 38,000, corrected to about 53,000 at N = 16 | 56,226 with 1,020 spare cells (44,388 after synthesis); 11,008 registers |
| throughput | <= 16 core cycles per sample | 16.00 |
| line / branch coverage | >= 90% | 99.9% / 99.2% |
| testbench in the four-state simulator | every run passes | 13 of 13 (`make checks`) |
| metal density, whole block | clear area >= 40% (li1 to met4), >= 24% (met5) | highest metal 40.6% (met5), 34.6% (met2) |
| hand-off netlist against the RTL | equivalent | proved by a chain: the synthesized netlist against the RTL (`make equiv-synth`) and the hand-off netlist against the synthesized one (sign-off's `equiv`, 6 of 6 items, no point undecided) |
| mutants caught, all / control | >= 85% / >= 70% | 26 of 30 (86.7%) / 20 of 20 (100%) by the locked bench; the four survivors and the stuck sample-word bit of commit 2abc08e are caught by unit benches ([doc/verification.rst](doc/verification.rst)) |

The planned 38,000 instances were an estimate. The trial synthesis put the
psync with its CORDIC, the tracker and the FFT well above the plan, which had
not sized them, so the planned size was corrected to about 53,000 placed cells
at N = 16 add-compare-select units ([runs/r01_trial_netlist.rst](runs/r01_trial_netlist.rst)).
N = 8 cannot carry the load. Eight symbol-aligned 64-QAM channels complete 16
Viterbi blocks in one symbol, which must be decoded within about 15,000 core
cycles. At N = 8 that takes 16,384 cycles before any overhead, and 8,192 at
N = 16. Release 2.2 places 56,226 instances, the clock gates and their copies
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

A release is the layout that `make signoff` builds from its commit. Later
commits of a release change documents and run records only. At the head,
`make signoff` builds and signs off release 2.2 alone. Release 1.3 is rebuilt
from commit 261dd80 and 1.2 from 7640c5e, but both checkouts fail the lock
check against the present lock, which holds the testbench of 1.3: 7640c5e
differs in `signoff/flrx_eco1.limits.toml` (missing) and `tb/flrx_tb.sv`,
261dd80 in `tb/flrx_tb.sv` (seen with `signoff lock` on both checkouts).
`runs/signoff.csv` holds the figures recorded by r23 for `flrx` and, from
r13, those of the configuration `flrx_eco1` of 1.3, which the head no longer
has.

## Closed and open

Closed in release 2.2: the test protocol in the specification (`scan_mode`
held, shift, one capture pulse at 25 MHz, the tester's times for `scan_en`,
`scan_in`, `scan_out`, the functional ports, resets, stop requests and the
SRAMs); the `capture` mode in the sign-off and the hand-off views with its
clock and port budgets, and `make handoff-check` reading all three modes;
the `scan_en` buffer tree, timed to 11,008 scan enables and 2,083 test
enables with none off the tree; hold repaired in all three modes together,
with the cells that capture alone needs counted by class (none) and their
power (0 mW); a fresh review of the plan with its findings (C1 to C12,
[doc/design_review.rst](doc/design_review.rst)) and W1 closed; the capture
simulation on the hand-off netlist with its two bad inputs; the worst paths
of each mode on record ([runs/r23_release_2_2.rst](runs/r23_release_2_2.rst));
the integration notes with the three SDC files and the test protocol
([doc/integration.rst](doc/integration.rst)). Kept from release 2.1 and
judged again on the new layout: power and clock plus registers within r20 +
2%, every `func` and `shift` check at every corner and every port budget
passing, the kept clock margins, skew within 0.6 ns per domain, the pin map,
outline and die of 1.1, the spare clusters, every register in a scan chain,
the starting utilization under 46.00% with the `scan_en` tree counted, the
locked bench 19 of 19 with `rec_lost`, and `make signoff` exiting 0 with the
equivalence chain. From earlier releases: the area check and its analysis
([doc/area.rst](doc/area.rst)), the proof chain of the hand-off netlist
([doc/verification.rst](doc/verification.rst)), the unit benches that catch
mutants 2 and 18 and a stuck sample-word bit, the 1.3 change in `rtl/` and
the locked 1.3 testbench, 249 bank gates with every register of a domain in
its skew, the `LOST` rule of 1.3, the `smp` reset alone at the eight-channel
load and the sample port's 12th-edge rule
([doc/stop_reset_restart.rst](doc/stop_reset_restart.rst)), recovery and
removal on every asynchronous pin ([doc/recovery_removal.rst](doc/recovery_removal.rst)),
the hand-off views and the testbench in the four-state simulator.

Open:

* At-speed (transition) capture on the functional clocks is not provided.
  The capture is a stuck-at capture at 25 MHz on `scan_clk`.
* `func` setup at ss is +0.905 ns and `func` removal at ff +0.097 ns, against
  +1.062 and +0.100 in release 2.1; `shift` setup at ss is +7.351 against
  +9.529, and several port budgets keep a little less slack than in 2.1
  (table in [runs/r23_release_2_2.rst](runs/r23_release_2_2.rst)). All pass;
  the figures are lower because the layout is new. The sign-off's clock skew
  figure is 0.593 ns (0.556 in 2.1), a figure with no limit of its own.
* The capture simulation runs with unit delays on one capture pulse; 3,282
  registers sit behind bank gates that stay closed in every pattern, and 172
  positions see one value only in 32 patterns. `make checks` runs it, CI
  does not, because CI builds no routed layout.
* The ECO's capture pass, which loads all three modes, also mends `shift`
  ends that the pass before it left under the margin (two in r23). It logs
  them, but a later ECO can still leave such ends to the last pass.
* The 46% of the plan was reported for 1.2 and 1.3 as their figure, and 47.0%
  for 2.0, where both were figures of something else. At the floorplan's
  measure the netlist of 1.2, which 1.3 keeps, lay at 46.13%, above the
  target. Those releases stay as signed off.
* The sign-off's `rtl` check still leaves 332 compare points to random
  cycles. The chain of `make equiv-synth` and the sign-off's `equiv` check
  proves them, and the direct comparison of the hand-off netlist with the
  RTL (`make equiv-final`) gave no answer on the 1,919 gate copies of release
  2.0 (run r17), so it is not part of `make signoff`; it was not run on the
  1,834 copies of 2.2.
* The kept clock margins hold with little room: 0.127 ns of the 3.35 ns
  kept for `core_clk` insertion and 0.073 ns of the 3.4 ns kept for
  `scan_clk` from its port (0.137 and 0.089 ns in 2.1), with a `scan_clk`
  spread of 0.469 ns against 0.6. A new placement can move a tap by more
  than that.
* The locked bench still catches 26 of 30 mutants; the four survivors are
  caught only by unit benches, which the sign-off does not run.
* `stream_fifo_tb` lists two misses, `flush end +3` and `flush end +1 copy`,
  where the RTL counts a packet that the written rule excludes.
* Eight branch points stay unreached in the sign-off's coverage of the
  top-level bench, each with its reason in
  [doc/verification.rst](doc/verification.rst); `rtl/stream_fifo.sv:240` is
  reached only by a unit bench.
* The tracker's CORDIC vectoring wraps its 18-bit registers for inputs above
  a magnitude of about 79,600, which its 17-bit port allows; the tracker is
  taken to keep both inputs below 2^15 by its scaling, which no test checks.
* The reset skew between the stream FIFO's request register and
  `m_axis_tvalid`, on which the `LOST` count relies, is bounded only by the
  `rec` reset release figure (1.203 ns), with no limit of its own.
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
* The design is 56,226 placed instances, 1,020 of them spare cells, against
  the plan's 38,000.
* Throughput is exactly 16.00 core cycles per sample, with no margin.
* The gated clocks and the crossing FIFO pointers are observed only on the
  RTL; on the netlists the stop runs check the acknowledge bound, the
  counters and the packets.
* Synthesis warns (SV-265) on the per-word gated arrays of
  `rs_chien_forney`; the sign-off's RTL check maps them.
* `runs/signoff.csv` keeps the rows of `flrx_eco1`, which no configuration
  of the head reads.

The RTL of releases 2.1 and 2.2 is that of commit 22707c6 (the smp side of
the sample FIFO gated again); `rtl/` has not changed since.

## Using the repository

| command | what it does |
|---|---|
| `make model` | regenerate the test cases from the reference model |
| `make bench` | the sign-off checks lock, design and bench on the RTL |
| `make place` | synthesis, floorplan, scan and placement |
| `make ci` | what CI runs (`.ci/run`) |
| `make signoff` | rebuild release 2.2 to GDS, and run the whole sign-off, the project's own checks and the first link of the equivalence chain |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC views, and their check |
| `make checks` | the project's own checks on the latest layout ([doc/units/own_checks.rst](doc/units/own_checks.rst)) |
| `make recovery-removal-report` | regenerate [doc/recovery_removal.rst](doc/recovery_removal.rst) |
| `make mutant-proofs-bad` | the harness of the mutant proofs on its bad inputs: an output difference found, an induction that does not pass, a gated clock into logic refused |
| `make -C tests/units/clocking` | the unit benches of the clocking and FIFO blocks, `stream_fifo_tb` among them |
| `make -C tests/units/clocking mutant-21 mutant-25` | the unit benches that catch surviving mutants 26 and 29 of 2.0 (21 and 25 of 1.0) |
| `make -C tests/units/psync mutant-2`, `make -C tests/units/tracker_vector mutant-18`, `make -C tests/units/clocking mutant-13` | the unit benches that catch surviving mutants 2 and 18 of 2.0 and the stuck sample-word bit |
| `make -C tests/units/eqdemap` | the proof that the lower clamp of `norm_energy` is never taken, and its bad input |
| `make area`, `make area-bad` | the starting utilization and the area by class and unit ([doc/area.rst](doc/area.rst)), and the check on its bad inputs |
| `make equiv-synth`, `make equiv-synth-bad` | the synthesized netlist against the RTL, the first link of the hand-off netlist's proof, and the link on a swapped gate |
| `make scan-capture`, `make scan-capture-bad` | a capture cycle on the hand-off netlist against the synthesized netlist, and the check on a flop's scan enable tied high and a broken D pin |
| `make capture-report`, `make capture-power` | `scan_en` slack to every scan and test enable in `capture`, the hold cells of capture by class, and their power from a sign-off run |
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
