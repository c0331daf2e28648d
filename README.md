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

**State of release 2.0 (not signed off).** The RTL now holds the 1.3 change
and enable-based clock gating ([doc/power.rst](doc/power.rst)). Its first
full build, run r16 on commit 89a6049
([runs/r16_release_2_0_trial.rst](runs/r16_release_2_0_trial.rst)), met both
power goals (76.4 mW against 126, clock plus registers 21.7 mW against 43, at
the typical corner, SRAM figures estimated) and passed 26 sign-off checks, but
ended SIGNOFF FAIL on clock slew (153 ps against 150 at tt) and slew at the
spokes of one tap (0.807 ns against 0.75 at ss); the own checks missed the
`core_clk` insertion margin (3.364 ns against 3.35), the `scan_clk` insertion
from its port (3.709 ns against 3.5) and spread, and the hand-off equivalence
gave no answer. Changes made after r16 are not built yet. The picture is that
of r16, with the bank clock gates in blue and the spare clusters in green.
The table below is still that of release 1.3.

Every figure below comes from run r13 ([runs/r13_release_1_3.rst](runs/r13_release_1_3.rst)):
commit 261dd80, rebuilt from an empty build folder by `make signoff` and
signed off with SIGNOFF PASS. This is release 1.3: the base layers of
release 1.2, rebuilt byte for byte, with a metal-only change on spare cells
that makes `LOST` count every packet that a recorder reset loses
([doc/release_1.3.rst](doc/release_1.3.rst)). The picture marks the spare
clusters in green and the spare cells that the change uses in red. Timing,
power and IR drop through the SRAMs are estimates, because the SRAMs have
typical-only views. Times are in ns. Slack, recovery and removal, port skew
and IR figures are the sign-off's; per-domain clock, reset and port budget
figures come from the project's checks (`make eco1-checks`) on the same
layout.

| target | limit | measured (r13, commit 261dd80) |
|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (`flrx_eco1`), and 29 for the rebuilt 1.2 (`flrx`); release bars of the change passed (r14, 31 checks) |
| setup, `func`, ss / tt / ff | >= 0 at 12 ns | +1.242 / +3.830 / +4.356 |
| hold, `func`, ss / tt / ff | >= 0 | +0.381 / +0.186 / +0.099 |
| setup, `shift`, ss / ff | >= 0 at 40 ns | +12.797 / +16.804 |
| hold, `shift`, ss / ff | >= 0 | +0.381 / +0.067 |
| recovery / removal, `func`, ss | >= 0 | +3.133 / +0.356 |
| recovery / removal, `func`, ff | >= 0 | +8.521 / +0.098 |
| recovery / removal, `shift`, ss | >= 0 | +10.291 / +19.294 |
| recovery / removal, `shift`, ff | >= 0 | +15.590 / +19.776 |
| asynchronous pins with both checks | every pin, both modes and corners | 1,611 of 1,611 (10 used spare flops included, unused ones left out); 8 removal checks in `func` cut with their reason |
| AXI4-Lite inputs, setup ss / hold ff | 10 ns budget | +11.018 / +0.097 |
| AXI4-Lite outputs, setup ss / hold ff | 12 ns budget | +7.944 / +0.307 |
| sample inputs, setup ss / hold ff | 20 ns budget | +25.917 / +0.095 |
| `m_axis_tready`, setup ss / hold ff | 9 ns budget | +7.007 / +0.229 |
| AXI4-Stream outputs, setup ss / hold ff | 9 ns budget | +7.858 / +0.276 |
| `status_lock`, `irq`, setup ss / hold ff | 5.4 ns budget | +3.630 / +0.350 |
| scan ports, `shift` | 40% budgets | met (sign-off slack and port skew pass) |
| port registers' spread from their mean, ss | core 0.5, cfg 0.72, smp 1.5, rec 0.6, scan 1.2 | core 0.002, cfg 0.144, smp 0.007, rec 0.080, scan 0.197 (r11; the change moves no port register or clock buffer; sign-off's port skew passed in r13) |
| skew, ss: core / cfg / smp / rec | <= 0.6 | 0.346 / 0.240 / 0.067 / 0.162 |
| insertion, ss: core / cfg / smp / rec | <= 3.5; core kept <= 3.35 | 3.252 / 1.878 / 1.944 / 1.701 |
| insertion in `shift` from each mux, ss | <= 3.5 | 3.233 / 1.842 / 2.062 / 1.489 |
| `scan_clk` insertion from its port / spread over its sinks, `shift`, ss | <= 3.5, kept <= 3.4 / <= 0.6 | 3.296 / 0.373 (1.2: 3.293 / 0.369) |
| reset release, ss: core / cfg / smp / rec | core 12, others one cycle | 8.182 / 0.595 / 1.134 / 1.289 |
| stop: edges to a held clock | <= 6 | 4 (`stopreset` and `stopreset8`) |
| shortest phase after a restart | >= 45% of the period | 50.0% (RTL, clock monitors) |
| outline | die area 6.39e6 to 6.52e6 um2 | 2892.48 x 2233.12 um, 6.459e6 um2 |
| aspect | 1.3:1, wider east-west | 1.295:1 |
| starting utilization | 46% | 46% set; 47.3% after the back end (1.1: 47.1%) |
| keep-out, 250 x 200 um north-east | no cells, no met1 to met4 | met5 only (`make handoff-check`, LEF and GDS) |
| pin map | every pin as in the 1.1 table | 221 of 221 pins equal in layer, shape and position (`make handoff-check`) |
| spare cells | every register within 150 um of a complete cluster; about 1% to 2% of the placed instances | missed after the change: 89 of 1,050 spare cells in use in 12 of 70 clusters, 58 complete clusters, 2,099 registers farther than 150 um, the farthest 998.6 um (floorplan check by hand; 142.1 um in 1.2) |
| `LOST` at a `rec` reset | every packet that the reset keeps from leaving whole, counted once | exact at all 11 resets of `rec_lost` (17 of 17; 1.2 RTL: 3 of 17) |
| metal-only change | spare cells only; no cell added, removed, resized or moved; met4, via3, met5, via4 unchanged | 0 / 0 / 0 / 0 (sign-off goals); li1 to met3 changed, 133 nets rerouted; met4, via3, met5, via4 and base layers unchanged (frozen) |
| sample port after a stop and restart | sample at the 12th `smp_clk` edge taken | taken after every `smp` and `core` stop of `restart_edge`, first taken at edge 6 at the latest |
| `smp` reset alone at the eight-channel load | only packets that the rule allows are lost | 5 of 20 delivered and equal, 15 lost under the `smp` rule, sample FIFO flushed clean twice (`smp_reset8`) |
| static IR drop, VPWR / VGND | <= 3% | 0.093% / 0.103% (estimate) |
| placed instances | planned 38,000, corrected to about 53,000 at N = 16 | 55,809 with 1,050 spare cells, 89 of them in use (44,678 after synthesis of 1.2) |
| throughput | <= 16 core cycles per sample | 16.00 |
| line / branch coverage | >= 90% | 99.9% / 99.2% |
| testbench in the four-state simulator | every run passes | 13 of 13 on the patched RTL, `rec_lost` included (`make eco1-checks`), and 13 of 13 on 1.2 |
| metal density, whole block | clear area >= 40% (li1 to met4), >= 24% (met5) | highest metal 40.6% (met5), 34.4% (met2) |
| hand-off netlist against the RTL | equivalent | EQUIVALENT (`make equiv-final`) |
| mutants caught, all / control | >= 85% / >= 70% | 27 of 30 (90%) / 19 of 20 (95%); survivors 22 and 26 (21 and 25 of 1.2) also by unit benches on the 1.2 RTL |
| power, typical corner (estimate) | - | 148.9 mW: clock network 24.6, registers 41.3, combinational 5.4, SRAMs 77.6, of which leakage 0.13 |

The planned 38,000 instances were an estimate. The trial synthesis put the
psync with its CORDIC, the tracker and the FFT well above the plan, which had
not sized them, so the planned size was corrected to about 53,000 placed cells
at N = 16 add-compare-select units ([runs/r01_trial_netlist.rst](runs/r01_trial_netlist.rst)).
N = 8 cannot carry the load. Eight symbol-aligned 64-QAM channels complete 16
Viterbi blocks in one symbol, which must be decoded within about 15,000 core
cycles. At N = 8 that takes 16,384 cycles before any overhead, and 8,192 at
N = 16.

## Releases

| release | commit | sign-off runs | release note |
|---|---|---|---|
| 1.0 | 8916bab | r05 (`make signoff`), r06 (`--release`) | [doc/release_1.0.rst](doc/release_1.0.rst) |
| 1.1 | 2984720 | r09 (`make signoff`), r10 (`--release`) | [doc/release_1.1.rst](doc/release_1.1.rst) |
| 1.2 | 7640c5e | r11 (`make signoff`), r12 (`--release`) | [doc/release_1.2.rst](doc/release_1.2.rst) |
| 1.3 | 261dd80 | r13 (`make signoff`, both configurations), r14 (`--release`) | [doc/release_1.3.rst](doc/release_1.3.rst); the base layers of 1.2 with a metal change |

A release is the layout that `make signoff` builds from its commit. Later
commits of a release change documents and run records only. From 1.3 on,
`make signoff` builds release 1.2 and the metal-only change on it; a checkout
of 7640c5e lacks the limits file `signoff/flrx_eco1.limits.toml`, which the
lock of later releases holds, so its lock check fails until that file is
copied in.

## Closed and open

Release 2.0, open: the layout does not sign off yet (see the state above and
the run record r16). Done for 2.0: the locked 1.3 testbench passes on the
folded and gated RTL (19 of 19, `rec_lost` after `copyout`); the power
breakdown and gating plan with its review ([doc/power.rst](doc/power.rst),
[doc/design_review.rst](doc/design_review.rst)); bank gates through the
`clock_gate` wrapper with `scan_en` as test enable; `stream_fifo_tb` on the 1.3
rule with the new reset cases, two of them listed misses where the RTL
counts a packet that the written rule excludes (`flush end +3`, `flush end
+1 copy`), and seven bad inputs; leaf clock monitors in the stop and reset
runs; the spare summary taking -0.00 VIOLATED as below zero. The checkouts
of 7640c5e (1.2) and 261dd80 (1.3) fail the lock check against the present
lock: 7640c5e differs in `signoff/flrx_eco1.limits.toml` (missing) and
`tb/flrx_tb.sv`, 261dd80 in `tb/flrx_tb.sv`. The starting utilization of the
gated netlist at the kept 1.1 outline is 45.0% against the planned 46%.


Closed: release 1.3, the metal-only change that makes `LOST` count every
packet that a `rec` reset keeps from leaving whole, with its rule, three
readings of the plan ([doc/design_review.rst](doc/design_review.rst)), the
bench run `rec_lost` that fails on the 1.2 RTL and on a bad patch, the change
on spare cells alone with met4 and above unchanged, and both configurations
signed off from a clean checkout (r13, SIGNOFF PASS for `flrx` and
`flrx_eco1`; release bars of the change in r14); the own checks telling used
spare cells from unused ones by their connections. From earlier releases:
sign-off of release 1.2 from a clean checkout (r11, SIGNOFF PASS,
with the die-area goal, and the release bars in r12), the pin map of release
1.1 kept as a fixed table and checked pin by pin at hand-off
([doc/integration_pins.rst](doc/integration_pins.rst)), spare clusters for
metal-only changes with every register within 150 um of one
([doc/integration.rst](doc/integration.rst)), the `smp` reset alone at the
eight-channel load and the sample port's 12th-edge rule after `smp` and
`core` stops ([doc/stop_reset_restart.rst](doc/stop_reset_restart.rst)), the
`scan_clk` insertion from its port (3.293 ns at ss against 3.5 ns and the
3.4 ns kept from 1.1, spread 0.369 ns against 0.6 ns, judged by the figures
check), the `core_clk` insertion margin (0.249 ns against the 0.15 ns
asked), clock, insertion and reset figures per domain in both modes at
ss and ff ([doc/units/own_checks.rst](doc/units/own_checks.rst)), recovery and
removal on every asynchronous pin ([doc/recovery_removal.rst](doc/recovery_removal.rst)),
the stop, reset and restart runs at one channel and at the eight-channel load
([doc/stop_reset_restart.rst](doc/stop_reset_restart.rst)), the hand-off views
([doc/integration.rst](doc/integration.rst)), a catching test or a proof for
every surviving mutant ([doc/verification.rst](doc/verification.rst)), the
sample port's rule after a reset ([doc/interface.rst](doc/interface.rst)), the
testbench in the four-state simulator, and the equivalence of the hand-off
netlist.

Open:

* Release 1.3 uses 89 spare cells in 12 clusters, so the spare coverage of
  1.2 is missed: 2,099 registers, around the RS decoder and the stream FIFO,
  are farther than 150 um from a cluster with every cell unused, the farthest
  at 998.6 um. 957 spare cells remain unused.
* The worst slew of the change is at its 0.75 ns limit (sign-off's
  electrical check passes), and its repeaters were chosen from a placement
  estimate of the slew.
* The 16 used spare flops stand in no scan chain, so scan test neither loads
  nor observes them.
* `rec_lost` places its resets far from packet boundaries, at two phases
  against `core_clk`, and no `rec` reset of it meets a `core` stop, a `core`
  reset or another flush; those cases were worked in the readings of the
  plan and in short simulations of the stream FIFO, not in the bench.
  `stream_fifo_tb` is not run on the patched stream FIFO, and the stop and
  reset runs with the clock and FIFO monitors leave out `rec_lost`.
* The reset skew between the stream FIFO's request register and
  `m_axis_tvalid`, on which the count relies, is bounded only by the `rec`
  reset release figure (1.289 ns), with no limit of its own.

* The sign-off counts four surviving mutants. Mutants 21 and 25 are caught
  only by unit benches (`make -C tests/units/clocking mutant-21` and
  `mutant-25`), which the sign-off does not run, and 2 and 95 are proved to
  change no output by the project's own k-induction proofs, which it does not
  read ([doc/verification.rst](doc/verification.rst)).
* Eight branches and two lines stay unreached, listed with their reasons in
  [doc/verification.rst](doc/verification.rst).
* Metal density is checked over the whole block only (`make density`); the
  windowed and minimum densities depend on the chip's fill. The SRAMs are
  black boxes to DRC and LVS.
* The sign-off's RTL comparison leaves 362 of 33,635 compare points to random
  cycles. The project's own proof of the hand-off netlist covers them, but
  the sign-off does not read it.
* The sample port's 12th-edge rule is tested with one sample presented to
  an idle port at each restart, not a stream, after stops of one length, at
  two phases each; the margin below the 12th edge assumes that a sample
  taken at one edge is taken at every later one.
* `smp_reset8` begins its first round 13 slots after a span ends, so the
  loss of a sample taken just before the reset falls, which the `smp` rule
  does not allow, is not probed.
* The spare clusters are checked on the placement (the floorplan check, run
  by CI); on the routed layouts of r11 and of the change in r13 the same item
  was read by hand, not by `make signoff`.
* The rules for packets across a `core` or `rec` reset set no time by which a
  packet must have started, so a loss before such a round is excused by it
  ([doc/stop_reset_restart.rst](doc/stop_reset_restart.rst)). In release 1.2
  `LOST` misses the packets cut on the port and flushed whole at a `rec`
  reset; 1.3 counts them.
* The design is 55,809 placed instances, 1,050 of them spare cells, against
  the plan's 38,000.
* Throughput is exactly 16.00 core cycles per sample, with no margin.
* The gated clocks and the crossing FIFO pointers are observed only on the
  RTL; on the netlists the stop runs check the acknowledge bound, the
  counters and the packets.

RTL freeze is declared at commit fa5e3e9 (the RTL is that of commit
84f8ab2). `rtl/` has not changed since. The change of release 1.3 is the
patch `eco/rtl.patch`, which make applies to a copy in the build folder.

## Using the repository

| command | what it does |
|---|---|
| `make model` | regenerate the test cases from the reference model |
| `make bench` | the sign-off checks lock, design and bench on the RTL |
| `make place` | synthesis, floorplan, scan and placement |
| `make ci` | what CI runs (`.ci/run`) |
| `make signoff` | rebuild release 1.2 and its metal-only change (1.3) to GDS, and run the whole sign-off and the project's own checks on both |
| `make eco1-bench` | the sign-off checks lock, design and bench on the patched RTL of 1.3 |
| `make eco1-rec-lost-bad` | `rec_lost` on the 1.2 RTL and on a bad patch, both of which must fail |
| `make eco1-layout` | the metal-only change on the routed 1.2 database, with its summary |
| `make eco1-checks` | the project's own checks on the layout and RTL of 1.3 |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC views, and their check |
| `make checks` | the project's own checks on the latest layout ([doc/units/own_checks.rst](doc/units/own_checks.rst)) |
| `make recovery-removal-report` | regenerate [doc/recovery_removal.rst](doc/recovery_removal.rst) |
| `make mutant-proofs-bad` | the harness of the mutant proofs on its bad inputs: an output difference found, an induction that does not pass, a gated clock into logic refused |
| `make -C tests/units/clocking mutant-21 mutant-25` | the unit benches that catch mutants 21 and 25 |
| `make equiv-final` | prove the hand-off netlist equal to the RTL |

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
