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

**Release 3.5** mends three faults of the preamble synchronizer and lays the
block out again ([doc/release_3.5.rst](doc/release_3.5.rst)). The detector
counts the samples of its keep run that reach a ratio of 7/8, and an S2 is
solid when 24 of them precede its fall. A locked channel takes only a solid
fall outside its window as a new frame, so its own data symbols no longer
restart it, and takes it at any frequency step but where a burst on odd
subcarriers would come. Every new frame is held from the tracker until the
FFT finds its data symbols 0 and 1 nearly empty in their guard subcarriers,
which white noise of any level passes about once in 1.8 x 10^5 symbols, and
a first S2 that is not solid raises `LOCK` only then. Each fault has runs of the testbench that
failed on release 3.4 and pass now. Noise shaped in the guard band stays
open (below). Run r44 ([runs/r44_release_3_5.rst](runs/r44_release_3_5.rst))
rebuilt commit 3066e17 from an empty build folder with
`make signoff SIGNOFF_FLAGS=--record` in 4,252 s, and exited 0:

* **83.3 MHz (`signoff/flrx.toml`): SIGNOFF PASS, 29 checks passed** (r44).
* **100 MHz (`signoff/flrx_100mhz.toml`): SIGNOFF PASS, 29 checks passed** (r44).
* **The project's own checks pass**, the starting utilization (45.97% against 46.00%) and the kept insertion margins included.
* **Release bar (`--release`) on the same build**: r45 `flrx` SIGNOFF PASS, 30 checks with the record check (19 of 19 figures within their bounds); r46 `flrx_100mhz` SIGNOFF PASS, 30 checks, record 19 of 19.


The recovery and removal page, the capture simulation, the hand-off check of
both grades, the clock monitors and the equivalence of the hand-off netlist
with the RTL pass in the same run, and the picture above is of its layout.

Every figure below comes from run r44 on commit 3066e17 (layout commit
3066e17), from the sign-off of the grade named or from the project's checks
on the same layout. Timing, power and IR drop through the SRAMs are
estimates, because the SRAMs have typical-only views; SRAM power is their
Liberty part plus 4.0 mW per macro stated outside it. Times are in ns.
Per-domain clock, reset, port budget and `scan_en` figures, the capture
simulation and the area come from `make checks`, whose constraints are those
of the 100 MHz grade unless the row says otherwise.

| target | 83.3 MHz limit | 83.3 MHz measured | 100 MHz limit | 100 MHz measured |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (r44) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (r44) |
| power, typical corner, workload (estimate) | <= 126 mW | 80.68 mW: clock network 20.21, registers 5.53, combinational 5.22, SRAMs 49.72 | <= 126 mW | 87.01 mW: clock network 24.03, registers 6.26, combinational 5.67, SRAMs 51.05 |
| clock network plus registers | <= 43 mW | 25.74 mW | <= 43 mW | 30.29 mW |
| setup, `func`, ss / tt / ff | >= 0 at 12 ns | +2.543 / +4.267 / +4.601 | >= 0 at 10 ns | +0.603 / +2.926 / +3.395 |
| hold and removal, `func`, ss / tt / ff | >= 0 | +0.356 / +0.173 / +0.096 | >= 0 | +0.356 / +0.173 / +0.096 |
| setup, `shift` and `capture`, ss / tt / ff | >= 0 at 40 ns | +10.743 / +14.509 / +16.003 | >= 0 at 40 ns | +10.743 / +14.509 / +16.003 |
| hold, `shift` and `capture`, ss / tt / ff | >= 0 | +0.367 / +0.168 / +0.081 | >= 0 | +0.367 / +0.168 / +0.081 |
| `scan_en` to the 11,664 scan enables, setup ss / hold ff | 40% budget | as 100 MHz | 40% budget | +14.414 / +0.542 (`make capture-report`) |
| `scan_en` to the 2,267 test enables of bank gates and copies, setup ss / hold ff | 40% budget | as 100 MHz | 40% budget | +14.350 / +0.851; 0 enable pins off the tree |
| hold cells that capture alone needs | counted | as 100 MHz | counted | two `clkbuf_1` (7.51 um2) on port paths; none across domains, at the SRAMs or within a domain |
| capture cycle on the hand-off netlist (`make scan-capture`) | every known bit as predicted | as 100 MHz | as 83.3 MHz | 32 patterns, 0 mismatches, 11,558 of 11,664 positions at both values |
| recovery, `func`, ss / ff | >= 0 | worst +6.691 / +9.910; 2,216 of 2,216 asynchronous pins | >= 0 | worst +4.751 / +7.970; 2,216 of 2,216 asynchronous pins ([doc/recovery_removal.rst](doc/recovery_removal.rst)) |
| removal, `func`, ss / ff | >= 0 | worst +0.368 / +0.104; 2,208 of 2,216, 8 cut with their reason | >= 0 | the same |
| AXI4-Lite inputs, setup ss / hold ff | 10 ns budget | not measured at 12 ns; the 10 ns figure bounds it | 10 ns budget, 9.4 inside | +7.173 / +0.170 |
| AXI4-Lite outputs, setup ss / hold ff | 12 ns budget | not measured at 12 ns; the 10 ns figure bounds it | 12 ns budget, 7.4 inside | +4.692 / +0.236 |
| sample inputs, setup ss / hold ff | 20 ns budget | +25.161 / +0.198 | 20 ns budget | +25.161 / +0.198 |
| `m_axis_tready`, setup ss / hold ff | 9 ns budget | +7.782 / +0.235 | 9 ns budget | +7.782 / +0.235 |
| AXI4-Stream outputs, setup ss / hold ff | 9 ns budget | +8.551 / +0.285 | 9 ns budget | +8.551 / +0.285 |
| `status_lock`, `irq`, setup ss / hold ff | 5.4 ns budget | not measured at 12 ns; the 10 ns figure bounds it | 5.4 ns budget, 4.3 inside | +1.391 / +0.266 |
| port registers' spread from their mean (sign-off's port skew) | per domain | 0.325 | per domain | 0.325 |
| skew, ss: core / cfg / smp / rec | <= 0.6 | 0.442 / 0.171 / 0.347 / 0.200 | <= 0.6 | the same layout and trees |
| insertion, ss: core / cfg / smp / rec | <= 3.5; core kept <= 3.35 | 3.281 / 2.020 / 2.569 / 1.569 | the same | the same |
| `scan_clk` from its port / spread, `shift`, ss | <= 3.5, kept <= 3.4 / <= 0.6 | 3.332 / 0.502 | the same | the same |
| clock slew at tt (sign-off) | <= 150 ps | 136.1 ps | <= 150 ps | 136.1 ps |
| core reset release at ss | 12 ns | 4.143 | 10 ns | 4.143 (planned tree) |
| reset release at ss: cfg / smp / rec | one cycle | 0.796 / 1.257 / 0.907 | one cycle | the same |
| stop: edges to a held clock | <= 6 | 4 (`stopreset`, `stopreset8` at 12 ns) | <= 6 | 4 (`stopreset`, `stopreset8` at 10 ns) |
| shortest phase after a restart, root and every gated leaf | >= 45% | 50.0% (RTL clock monitors at 12 ns, 249 bank gates, 0 misses) | >= 45% | 50.0% (RTL clock monitors at 10 ns, 249 bank gates, 0 misses) |
| outline, aspect | die 6.39e6 to 6.52e6 um2, 1.3:1 | 2892.48 x 2233.12 um (6.459e6 um2), 1.295:1, that of 1.1 | the same | the same |
| starting utilization | <= 46.00% | 45.97% on the scanned netlist with the 1,080 spare cells (`make area`); 47.64% after the back end | the same | the same |
| pin map | as the 1.1 table | 221 of 221 pins (`make handoff-check`) | the same | the same |
| every register in a scan chain | all | 8 chains; scan shift simulated on the netlist (`SCAN PASS`) | the same | the same |
| static IR drop, worst rail | <= 3% | 0.173% (estimate) | <= 3% | 0.208% (estimate) |
| placed instances | planned about 53,000 | 60,990 with 1,080 spare cells (48,749 logic cells after synthesis, 11,664 registers) | the same | the same |
| throughput | <= 16 core cycles per sample | 16.00 | <= 16 | 16.00 |
| line / branch coverage | >= 90% | 99.9% / 99.2% at 12 ns | >= 90% | 99.9% / 99.2% at 10 ns |
| mutants caught, all / control | >= 85% / >= 70% | 86.7% / 100% at 12 ns; the four survivors are caught by unit benches | >= 85% / >= 70% | 86.7% / 100% at 10 ns, the same four survivors |
| hand-off netlist against the RTL | equivalent | proved by the chain of `make equiv-synth` and the sign-off's `equiv` (6 of 6) | the same | the same netlist, `equiv` 6 of 6 |
| metal density, whole block | clear >= 40% (li1 to met4), >= 24% (met5) | highest metal 40.6% (met5), 34.2% (met2) | the same | the same |

The planned 38,000 instances were an estimate. The trial synthesis put the
psync with its CORDIC, the tracker and the FFT well above the plan, which had
not sized them, so the planned size was corrected to about 53,000 placed cells
at N = 16 add-compare-select units ([runs/r01_trial_netlist.rst](runs/r01_trial_netlist.rst)).
N = 8 cannot carry the load. Eight symbol-aligned 64-QAM channels complete 16
Viterbi blocks in one symbol, which must be decoded within about 15,000 core
cycles. At N = 8 that takes 16,384 cycles before any overhead, and 8,192 at
N = 16. Release 3.5 places 60,990 instances, the clock gates and their copies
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
| 3.2 | 32f1f3f | r33 (`make signoff`, both grades, exit 1 on the `scan_clk` kept margin) | [doc/release_3.2.rst](doc/release_3.2.rst); new base layers with the repairs of five faults, a core trunk of 22 taps and the recovery and removal report of the layout; not signed off by the project's own rule |
| 3.3 | bde5c36 | r35 (`make signoff`, both grades, exit 0), r36 and r37 (`--release`, each grade) | [doc/release_3.3.rst](doc/release_3.3.rst); new base layers with the repairs of two faults of the preamble synchronizer and the core reset root among its trunks |
| 3.4 | 1faf1eb | r40 (`make signoff`, both grades, exit 0), r41 (`--release`, 83.3 MHz) | [doc/release_3.4.rst](doc/release_3.4.rst); new base layers with the mends of two faults of the preamble synchronizer and a scan_clk feed that starts the smp feed at the port |
| 3.5 | 3066e17 | r44 (`make signoff`, both grades, exit 0), r45 and r46 (`--release`, each grade) | [doc/release_3.5.rst](doc/release_3.5.rst); new base layers with the mends of three faults of the preamble synchronizer and the FFT's guard test |

A release is the layout that `make signoff` builds from its commit. Later
commits of a release change documents and run records only. At the head,
`make signoff` builds release 3.5 and signs off both of its configurations.
The scripts of the metal-only change of release 1.3 (`eco/`, and
`tools/eco_hooks.tcl`) stay in the tree, outside the build and CI; they run
at commit 261dd80. Release 3.4 is rebuilt from commit 1faf1eb, release 3.3 from bde5c36, release 3.2 from 32f1f3f, release 3.1
from 55f8f5b, release 3.0
from 1c8c34a and 2.2 from 9cf4b91, whose flows build them unchanged; their
lock checks were not run again against the present lock in this release.
`runs/signoff.csv` holds the figures recorded by r44 for `flrx` and
`flrx_100mhz` and, from r13, those of the configuration `flrx_eco1` of 1.3,
which the head no longer has.

## Closed and open

Closed in release 3.5: three faults of the preamble synchronizer seen at the
ports. The detector counts the samples of its keep run that reach 7/8, and a
fall is solid with 24 of them. A locked channel takes only a solid fall
outside its window as a new frame, so the frame's own data symbols no longer
restart it (`own_data_qam16`, `own_data_qam64`; in a rendering of the
detector no fall of data was solid in 1.2 x 10^10 samples of frames). Every
new frame is held from the tracker until the FFT finds its data symbols 0
and 1 nearly empty in their guard subcarriers, and a frame started by a fall
that is not solid raises `LOCK` only then, so white noise of any level and
distribution on an enabled channel gives no packet and no count
(`noise_lcg_a`, `noise_lcg_b`, `noise_lcg_c`, `noise_lcg_a64`; in the model
and its rendering no fall of noise was solid in 2.5 x 10^10 samples, white
noise passes the guard test about once in 1.8 x 10^5 symbols, and a frame
needs two passes). A new transmission is taken at its first S2 at any step
up to about 0.96 spacing and at larger steps except where its S2 falls on
the old frame's symbol grid (`step29_qam64`). Each of these runs failed on
release 3.4 (run record r44).

Closed in release 3.4: two faults of the preamble synchronizer seen at the
ports. A fall of the S2 detector starts a frame, as a first lock or as a new
lock of a locked channel, only after 32 samples in a row that held the keep
ratio. Zero-mean noise of any level and distribution on an enabled channel
gives no packet and no count (`noise_alone`, and in the model no lock in
2.2 x 10^8 samples of Gaussian and uniform noise from the arming floor to
full scale). A locked channel takes a fall outside its window as the S2 of a
new transmission, at any symbol and level, when its correlation has a
positive real part, so a transmission within half a spacing of the last one
that follows a closing S2 after any gap is delivered whole with no other
packet (`next98_qam16`, `next28_qam64`, and in the model chain every gap from
0 to 300 samples at 32 to 400 LSB). Each of these runs failed on release 3.3
(run record r40). The feed of `scan_clk` starts the `smp` feed at the port,
and the `scan_clk` margin that the figures check keeps is met (3.323 ns
against 3.4).

Closed in release 3.3: two faults of the preamble synchronizer seen at the
ports. After every S2 the psync compares data symbols 0 and 1 with 3/8 of the
mean power of the S2's 16 arming samples, so after the S1 and S2 that close a
transmission, silence and noise 10 dB or more under the signal, the
transmission's own noise included, drop the lock at the 150th sample and give
no packet (`tail_awgn15`, `tail_awgn10`). The detector's power floor applies
to that arming mean instead of to every high sample, so a weak S2 is timed as
a strong one and every frame is delivered from a data-symbol rms of 32 LSB
without noise and with noise 20 dB or more under the signal (`weak40`,
`weak36_qam64`, `weak36_qam16`). Each of these runs failed on release 3.2
(run record r35). The root of the planned
core reset tree sits among its trunks, and the `scan_clk` margin that the
figures check keeps is met (3.318 ns against 3.4).

Closed in release 3.2: a transmission after silence no longer loses its
first frame, an S2 whose fall comes up to 30 samples late keeps its frame's
timing, the channel enable is taken at an accepted S2, and the reads of
`LOCK`, `EVENTS`, `IRQ_STATUS` and the counters are zero through the whole
core reset, also while `core_clk` is stopped. The recovery and removal report
is generated by `make signoff` from the handed-over layout for both grades
and names the layout's commit, which `make recovery-removal-commit` checks.
The interface states the outcomes and boundaries that it left open or stated
wrongly, and the stream FIFO unit bench expects the window of the RTL.

Closed in release 3.1: the testbench runs at both grades, with every wait
that the sample stream paces bounded in ns, and both grades were signed off
on the layout of release 3.0 (run r29).

Open:

* Fault 2 of release 3.4 is mended for white noise only. Noise whose guard
  subcarriers are weaker than its used ones, as a channelizer filter that cuts
  within about three subcarriers of the band edge leaves it, passes the FFT's
  guard test, and in the review's probe (noise through a 63-tap low-pass cut
  at 26 spacings) 4 of 5 falls with the keep run gave frames and packets with
  `tuser` set. A tone on a used subcarrier passes the test as well. Noise with
  a DC offset of about its rms or more gives solid falls that raise `LOCK`
  for 220 samples, and no packet.
* A new transmission 0.96 spacing or more off a locked channel's frequency
  whose S2 falls on the old frame's symbol grid is taken for a burst; if its
  S1 keeps the old lock, its first frame is lost with a packet of `tuser`
  set. `tests/units/psync/next_transmission.py` fails on it at a step of 0.97
  (39 of 1,830 runs, at gaps of 0, 5 and 70 to 80 samples). A locked channel
  also turns down a new transmission whose first S2 is not solid, which is
  about half of them at 12 dB and most at 10 dB.
* One first frame of `next_transmission.py` (16-QAM, -0.4 spacing, 200 LSB,
  20 dB, gap 250) is not decoded by the bit-accurate model chain, which
  delivers its two codewords with `tuser` set, while the floating-point
  receiver decodes it with no error. Every S2 of the run is taken in place,
  and the model of release 3.4 does the same, so the miss lies in the chain
  after the psync. It was not looked into further, and the script fails on it.
* The guard test drops first frames whose data symbols 0 and 1 lie in a deep
  fade: 0.9% (K = 3 dB) and 4.6% (Rayleigh) of the first S2 at 20 dB, 8% to
  16% at 10 dB, and 0.4% at 10 dB without fading. The keep run turns down
  about 5% of first S2 at 10 dB (15% to 17% with fading at a doppler of 0.08
  spacing). Such a transmission locks at a later S2.
* At 10 dB a locked channel misses about 1 S2 in 28 from 30 LSB in the model
  chain, and loses the frame after it, against 1 in 120 with the rule of
  release 3.4, which took a fall just before the window as a new lock. A
  fall of the frame's own S2 just before its window is ignored when it is
  not solid and taken as a new frame when it is, which loses the codeword
  that ends in the last data symbol.
* A provisional first frame raises `LOCK` 220 samples after its S2, at the
  end of stage one of symbol 2.
* The quiet-symbol rule drops a real frame whose channel fades by about 9 dB
  between its S2 and the two symbols after it. In the model that was, with
  the frames that the guard test drops after such a loss, 31 of 17,808 S2
  taken (0.17%) under flat Rician fading at K = 3 dB and 55 of 17,469 (0.31%)
  under Rayleigh fading, at a doppler of 0.08 spacing and 20 dB or more, and
  none without fading. Fading at that doppler is that of channel 5 of
  `workload`.
* Noise less than 10 dB under the signal after a closing S2 can keep the
  lock (2 of 329 closing S2 at 8 dB, 1 of 83 at 6 dB, in the model), and
  the channel then tracks and decodes one more frame.
* Without noise no S2 under a data-symbol rms of about 27 LSB is taken, and
  between 27 and 30 LSB a locked channel can miss an S2 and lose its frame.
* The lock-loss samples after a closing S2 hold for an S2 timed by its high
  run; an S2 timed by its fall at low SNR moves them by a few samples.
* The sign-off's clock skew figure is 0.645 ns, a figure with no limit of
  its own; every domain's skew is 0.442 ns at most.
* The capture mode alone needs two hold cells on port paths (`clkbuf_1`,
  7.51 um2 in all); the cells that only one mode needs are counted, not
  limited.
* The setup slack of the 100 MHz grade is +0.603 ns at ss, against +0.907 in
  release 3.4, and the starting utilization 45.97% against the 46.00% that
  the core is sized for, with the 0.17 points that the guard test and the
  strong count add.
* The tables of `min_power.py`, `quiet_symbol.py`, `weak_lanes.py` and the
  other scripts of the psync page were run on the model of this release;
  the psync and FFT units were not synthesized alone for the pages, whose
  trial figures are those of earlier versions.
* A read executed at the `cfg_clk` edge at which `core_rst_n` falls may
  return any mix of old bits and zeros.
* The running-clock half of `reset_reads` did not fail on release 3.1,
  whose registers had already cleared when the read data was taken.
* The recovery and removal page says that `make signoff` writes it with
  `make recovery-removal-report`, where it calls the page step of that
  target.
* The `--release` runs of the sign-off were not made for 3.2 nor for the
  100 MHz grade of 3.4.
* `stopreset`, shortened to fit 50,000 core cycles at 10 ns, requires a
  relock after its last round, not a decoded packet, and at 10 ns
  `restart_edge` restarts `smp_clk` at its source, as in release 3.1.
* The `smp_clk` pin drives the wire to its mux without a buffer beside the
  port ([doc/integration.rst](doc/integration.rst)).
* The integration notes' tables of models, equivalence and clock insertion
  cite runs r27 and r29 (releases 3.0 and 3.1) and were not renewed for the
  layouts of 3.2 to 3.5; the views themselves are those of run r44.
* At-speed (transition) capture on the functional clocks is not provided.
  The capture is a stuck-at capture at 25 MHz on `scan_clk`.
* Kept from release 2.2: the capture simulation runs with unit delays on one
  capture pulse, and CI does not run it; the sign-off's `rtl` check leaves
  335 compare points to random cycles, proved by the equivalence chain, and
  `make equiv-final` was not run on releases 3.3 to 3.5; the four survivors of the
  testbench's mutants, the same at both grades, are caught only by unit
  benches.

Open since earlier releases:

* The 46% of the plan was reported for 1.2 and 1.3 as their figure, and 47.0%
  for 2.0, where both were figures of something else. At the floorplan's
  measure the netlist of 1.2, which 1.3 keeps, lay at 46.13%, above the
  target. Those releases stay as signed off.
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
* The design is 60,134 placed instances, 1,050 of them spare cells, against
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
side of the sample FIFO gated again). Releases 3.2 to 3.5 change it.

## Using the repository

| command | what it does |
|---|---|
| `make model` | regenerate the test cases from the reference model |
| `make bench` | the sign-off checks lock, design and bench on the RTL, for both grades |
| `make place` | synthesis, floorplan, scan and placement |
| `make ci` | what CI runs (`.ci/run`) |
| `make signoff` | rebuild release 3.5 to GDS, sign off both grades one after the other, and run the project's own checks, which write [doc/recovery_removal.rst](doc/recovery_removal.rst), and the first link of the equivalence chain |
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
