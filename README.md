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

**Release 2.1** is signed off: SIGNOFF PASS in run r20
([runs/r20_release_2_1.rst](runs/r20_release_2_1.rst)), on commit bff7f92,
rebuilt from an empty build folder by `make signoff SIGNOFF_FLAGS=--record`,
which exited 0 with the project's checks, the hand-off check and the
equivalence of the hand-off netlist with the RTL passing inside it, and
SIGNOFF PASS with the release bars (`--release`) in run r21 on the same
build. Release 2.1 is the base layers of 2.0, rebuilt byte for byte from the
same RTL, constraints and flow: the pin map and outline of release 1.1, the
function of release 1.3 and the enable-based clock gating of release 2.0, with
249 bank clock gates in the RTL, each an integrated clock gate (`sdlclkp`)
with `scan_en` as its test enable ([doc/power.rst](doc/power.rst)). It adds
the area check and its analysis ([doc/area.rst](doc/area.rst)), the proof
chain of the hand-off netlist, unit benches for the test holes of 2.0 and
the integration notes of 2.1 ([doc/release_2.1.rst](doc/release_2.1.rst)).
At the typical corner on the workload the block draws 78.7 mW (goal 126,
1.2: 148.9), of which the clock network and the registers 23.9 mW (goal 43,
1.2: 65.8). The picture is the layout of r20, with the bank clock gates and
their copies in blue and the spare clusters in green.

**Release 2.2** (scan capture timed and closed) is built but not yet signed
off as a whole. It adds a third timing mode, `capture`, in which `scan_en`
is timed from `scan_clk` to the scan enable of every flop and the test
enable of every bank gate, with the test protocol in the specification, a
four-level `scan_en` buffer tree, hold repair in all three modes together,
and a capture cycle simulated on the hand-off netlist (`make
scan-capture`). Run r22 built its layout from commit 93f93be and passed the
sign-off's timing group in all three modes
([runs/r22_capture_layout.rst](runs/r22_capture_layout.rst)); the whole
sign-off of 2.2 from a clean checkout had not ended when this page was
written. The rows marked r22 below come from that run; the rest are those of
release 2.1.

Every figure below comes from run r20 on commit bff7f92. Timing, power and
IR drop through the SRAMs are estimates, because the SRAMs have typical-only
views; SRAM power is their Liberty part plus 4.0 mW per macro stated outside
it. Times are in ns. Slack, port skew, clock slew, IR and power figures are
the sign-off's; recovery and removal pin by pin, per-domain clock, reset and
port budget figures and the area come from the project's checks (`make
checks`) on the same layout, which `make signoff` runs beside the sign-off.

| target | limit | measured (r20, commit bff7f92) |
|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 with nothing to judge (r20); release bars SIGNOFF PASS, 30 checks passed, the record check against r20 included (r21, same build) |
| power, typical corner, workload (estimate) | <= 126 mW | 78.69 mW: clock network 18.79, registers 5.12, combinational 5.05, SRAMs 49.72 (9.72 from their Liberty, 40.0 stated), of which leakage 0.13 |
| clock network plus registers | <= 43 mW | 23.91 mW |
| setup, `func`, ss / tt / ff | >= 0 at 12 ns | +1.062 / +4.074 / +4.477 |
| hold and removal, `func`, ss / tt / ff (the sign-off's hold figure) | >= 0 | +0.360 / +0.176 / +0.100 |
| setup, `shift`, ss / tt / ff | >= 0 at 40 ns | +9.529 / +13.940 / +15.662 |
| hold, `shift`, ss / tt / ff | >= 0 | +0.438 / +0.213 / +0.103 |
| recovery, `func`, ss / ff | >= 0 | worst +5.793 / +9.584; 1,629 of 1,629 asynchronous pins checked |
| removal, `func`, ss | >= 0 | worst +0.378; 1,621 of 1,629 pins, 8 cut with their reason (the reset ports) |
| AXI4-Lite inputs, setup ss / hold ff | 10 ns budget | +10.988 / +0.235 |
| AXI4-Lite outputs, setup ss / hold ff | 12 ns budget | +8.010 / +0.224 |
| sample inputs, setup ss / hold ff | 20 ns budget | +25.390 / +0.252 |
| `m_axis_tready`, setup ss / hold ff | 9 ns budget | +7.402 / +0.264 |
| AXI4-Stream outputs, setup ss / hold ff | 9 ns budget | +8.759 / +0.216 |
| `status_lock`, `irq`, setup ss / hold ff | 5.4 ns budget | +3.826 / +0.340 |
| scan ports and, in `shift`, the functional inputs | 40% budgets | met (sign-off slack, sdc and port skew pass) |
| setup, `capture`, ss / tt / ff (r22, commit 93f93be) | >= 0 at 40 ns | +7.351 / +12.658 / +14.833 |
| hold, `capture`, ss / tt / ff (r22) | >= 0 | +0.424 / +0.211 / +0.098 |
| `scan_en` to scan enables, setup ss / hold ff (r22, `make capture-report`) | 40% budget | +14.153 / +0.628 |
| `scan_en` to test enables of bank gates and copies, setup ss / hold ff (r22) | 40% budget | +13.966 / +0.782 |
| hold cells that capture alone needs (r22) | none set | 0 in the clock stage and the ECO; the ECO's capture pass added 2 `clkbuf_1` (7.51 um2) for two `shift` port ends |
| capture cycle on the hand-off netlist (r22, `make scan-capture`) | every known bit as the synthesized netlist predicts | 32 patterns, 0 mismatches, 10,836 of 11,008 positions compared at both values, bits behind SRAM reads masked and counted |
| port registers' spread from their mean | core 0.5, cfg 0.72, smp 1.5, rec 0.6, scan 1.2 | worst 0.297 (sign-off's port skew) |
| skew, ss: core / cfg / smp / rec, every register gated or not | <= 0.6 | 0.480 / 0.244 / 0.213 / 0.317 |
| insertion, ss: core / cfg / smp / rec, bank gates as stages | <= 3.5; core kept <= 3.35 | 3.213 / 2.046 / 2.555 / 1.560 |
| insertion in `shift` from each mux, ss | <= 3.5 | 3.190 / 2.012 / 2.064 / 1.300 |
| `scan_clk` insertion from its port / spread over its sinks, `shift`, ss | <= 3.5, kept <= 3.4 / <= 0.6 | 3.311 / 0.556 |
| clock slew at tt | <= 150 ps | 130.6 ps |
| reset release, ss: core / cfg / smp / rec | core 12, others one cycle | 5.148 / 0.901 / 1.582 / 1.145 |
| stop: edges to a held clock | <= 6 | 4 (`stopreset` and `stopreset8`) |
| shortest phase after a restart, at the root and at every gated leaf | >= 45% of the period | 50.0% (RTL, clock monitors; 249 bank gates, 2,684,573 leaf pulses, 0 misses) |
| outline | die area 6.39e6 to 6.52e6 um2 | 2892.48 x 2233.12 um, 6.459e6 um2 (that of 1.1) |
| aspect | 1.3:1, wider east-west | 1.295:1 |
| starting utilization, cells and macros over the core less the keep-out | <= 46.00% | 45.22% on the scanned netlist, 45.19% on the synthesized netlist at its scan twins, both with the spare cells (`make area`); 47.01% after the back end, taps and fill out |
| keep-out, 250 x 200 um north-east | no cells, no met1 to met4 | met5 only (`make handoff-check`, LEF and GDS) |
| pin map | every pin as in the 1.1 table | 221 of 221 pins equal in layer, shape and position (`make handoff-check`) |
| spare cells | every register within 150 um of a complete cluster; about 1% to 2% of the placed instances | 67 clusters, 1,005 cells (1.88%), none in use, farthest register 140.4 um (floorplan check, placement) |
| every register in a scan chain | all | 8 chains, 5 lockup latches; scan shift simulated on the netlist (`SCAN PASS`) |
| `LOST` at a `rec` reset | every packet that the reset keeps from leaving whole, counted once | exact at all 11 resets of `rec_lost` (locked bench); `stream_fifo_tb` with the reset cases of 1.3, two listed misses |
| static IR drop, worst rail | <= 3% | 0.250% (estimate) |
| placed instances | planned 38,000, corrected to about 53,000 at N = 16 | 57,053 with 1,005 spare cells (44,388 after synthesis); 11,008 registers |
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
N = 16. Release 2.1 places 57,053 instances, the clock gates and their copies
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

A release is the layout that `make signoff` builds from its commit. Later
commits of a release change documents and run records only. At the head,
`make signoff` builds and signs off release 2.1 alone. Release 1.3 is rebuilt
from commit 261dd80 and 1.2 from 7640c5e, but both checkouts fail the lock
check against the present lock, which holds the testbench of 1.3: 7640c5e
differs in `signoff/flrx_eco1.limits.toml` (missing) and `tb/flrx_tb.sv`,
261dd80 in `tb/flrx_tb.sv` (seen with `signoff lock` on both checkouts).
`runs/signoff.csv` holds the figures recorded by r20 for `flrx` and, from
r13, those of the configuration `flrx_eco1` of 1.3, which the head no longer
has.

## Closed and open

Closed in release 2.1: the starting utilization measured as the floorplan
measures it, 45.22% at most against 46.00%, with a check in `make checks`
and CI that fails above 46.00% and is shown failing on four bad inputs; the
area of 1.3 and 2.0 by class and by unit, before and after the back end
([doc/area.rst](doc/area.rst)), with the recovery candidates and their review
([doc/design_review.rst](doc/design_review.rst)), none built because the
target is met; `make signoff` exits 0 from a clean checkout, with the
hand-off netlist proved equal to the RTL by a chain of two complete proofs,
the first link shown failing on a swapped gate
([doc/verification.rst](doc/verification.rst)); unit benches that catch
mutants 2 and 18 and a stuck sample-word bit, each with a make target that
CI runs; the lower clamp of `norm_energy` (`rtl/eqdemap.sv:228`) proved
unreachable and `taken_gray`'s held-beat arm (`rtl/stream_fifo.sv:240`)
reached by the stream FIFO bench, with the older coverage reasons at their
present line numbers; the integration notes of 2.1 alone
([doc/integration.rst](doc/integration.rst)). Every 2.0 figure is kept, since
the layout is the same (routed DEF sha256 f872dc2c...). From earlier
releases: the 1.3 change in `rtl/` and the locked 1.3 testbench (19 of 19),
249 bank gates with every register of a domain in its skew, both power
goals, the kept `core_clk` and `scan_clk` insertion margins, the pin map,
outline and die of 1.1, spare clusters, every register in a scan chain, the
`LOST` rule of 1.3, the `smp` reset alone at the eight-channel load and the
sample port's 12th-edge rule
([doc/stop_reset_restart.rst](doc/stop_reset_restart.rst)), recovery and
removal on every asynchronous pin ([doc/recovery_removal.rst](doc/recovery_removal.rst)),
the hand-off views and the testbench in the four-state simulator.

Closed in the work of release 2.2, signed off only in the timing group so
far (r22): the test protocol in the specification (`scan_mode` held, shift,
one capture pulse at 25 MHz, the tester's times for `scan_en`, `scan_in`,
`scan_out`, the functional ports, resets, stop requests and the SRAMs); the
`capture` mode in the sign-off and the hand-off views with its clock and port
budgets; the `scan_en` buffer tree, timed to 11,008 scan enables and 2,083
test enables; hold repaired in all three modes together with the cells of
capture counted (none needed); a fresh review of the plan with its findings
(C1 to C12, [doc/design_review.rst](doc/design_review.rst)); the capture
simulation on the hand-off netlist with its two bad inputs; the worst paths
of each mode on record.

Open:

* Release 2.2 is not yet signed off by a whole sign-off from a clean
  checkout (`make signoff SIGNOFF_FLAGS=--record` and `--release`); its run
  record, release note, power figures and layout picture wait for that run.
  The integration notes describe the three SDC files and the test protocol,
  but their figures are still those of r20.
* At-speed (transition) capture on the functional clocks is not provided.
* In r22, `func` setup at ss is +0.905 ns and `func` removal at ff
  +0.097 ns, against +1.062 and +0.100 in release 2.1, and the sign-off's
  clock skew figure is 0.593 ns against the 0.6 ns kept.
* The capture simulation runs with unit delays on one capture pulse; 3,282
  registers sit behind bank gates that stay closed in every pattern, and 172
  positions see one value only in 32 patterns. `make checks` runs it, CI
  does not, because CI builds no routed layout.
* The 46% of the plan was reported for 1.2 and 1.3 as their figure, and 47.0%
  for 2.0, where both were figures of something else. At the floorplan's
  measure the netlist of 1.2, which 1.3 keeps, lay at 46.13%, above the
  target. Those releases stay as signed off.
* The sign-off's `rtl` check still leaves 333 compare points to random
  cycles. The chain of `make equiv-synth` and the sign-off's `equiv` check
  proves them, and the direct comparison of the hand-off netlist with the
  RTL (`make equiv-final`) gives no answer on the 1,919 gate copies, so it is
  not part of `make signoff`.
* The kept clock margins hold with less room than in 1.3: 0.137 ns of the
  3.35 ns kept for `core_clk` insertion, 0.089 ns of the 3.4 ns kept for
  `scan_clk` from its port, and a `scan_clk` spread of 0.556 ns against 0.6.
  A new placement can move a tap by more than that.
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
  `rec` reset release figure (1.145 ns), with no limit of its own.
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
* The design is 57,053 placed instances, 1,005 of them spare cells, against
  the plan's 38,000.
* Throughput is exactly 16.00 core cycles per sample, with no margin.
* The gated clocks and the crossing FIFO pointers are observed only on the
  RTL; on the netlists the stop runs check the acknowledge bound, the
  counters and the packets.
* Synthesis warns (SV-265) on the per-word gated arrays of
  `rs_chien_forney`; the sign-off's RTL check maps them.
* `runs/signoff.csv` keeps the rows of `flrx_eco1`, which no configuration
  of the head reads.

The RTL of release 2.1 is that of commit 22707c6 (the smp side of the sample
FIFO gated again); `rtl/` has not changed since.

## Using the repository

| command | what it does |
|---|---|
| `make model` | regenerate the test cases from the reference model |
| `make bench` | the sign-off checks lock, design and bench on the RTL |
| `make place` | synthesis, floorplan, scan and placement |
| `make ci` | what CI runs (`.ci/run`) |
| `make signoff` | rebuild release 2.1 to GDS, and run the whole sign-off, the project's own checks and the first link of the equivalence chain |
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
