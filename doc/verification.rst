Verification
============

The top-level testbench ``flrx_tb`` drives ``flrx`` only at its ports and
checks it against :doc:`interface` and the cases of :doc:`units/cases`. It was
written from those documents and not from the RTL. The design instance is
``dut`` and keeps its default ``ACS_UNITS``. The bench runs in Verilator
(``--binary --timing``) and in the four-state simulator with the same sources:
``tb/flrx_tb.sv``, ``tb/axil_checker.sv``, ``tb/axis_checker.sv``,
``tb/stop_checker.sv``, the SRAM models in ``tb/models/`` and the kit's cell
models (``primitives.v`` and ``sky130_fd_sc_hd.v`` with ``FUNCTIONAL``). Each
run is chosen by ``+test=NAME`` and reads its case from ``tests/cases/`` with
``$readmemh``. It passes when its last line is ``BENCH PASS``.

Clocks and drive timing
-----------------------

==============  ==============================================================
clock           bench source
==============  ==============================================================
``core_clk``    ``+period_ns`` (12.0 ns by default, 10.0 ns for the 100 MHz
                grade), first rising edge at 2 ns
``cfg_clk``     ``core_clk`` divided by two in the same process, so both rising
                edges fall in one time step
``smp_clk``     50.006 ns, first rising edge at 7.3 ns
``rec_clk``     19.998 ns, first rising edge at 4.1 ns
``scan_clk``    held low; ``scan_mode``, ``scan_en`` and ``scan_in`` are 0
==============  ==============================================================

The small offsets of ``smp_clk`` and ``rec_clk`` make their phase drift
against ``core_clk``, so the crossings see every phase within a run. At
12 ns ``smp_clk`` moves by 2.006 ns against ``core_clk`` in each of its
cycles and ``rec_clk`` by 4.002 ns. At 10 ns both periods are close to whole
multiples of the ``core_clk`` period, so ``smp_clk`` moves by only 6 ps a
cycle and ``rec_clk`` by 2 ps. A phase then comes round about every 1,700
``smp_clk`` cycles and every 5,000 ``rec_clk`` cycles.

Every periodic input changes 1 ns after the edge of its clock and every output
is sampled at the edge. Inputs are not changed at the edge itself because a
flop behind a clock gate would then see the new value in Verilator. Stop
requests and resets change between edges at offsets that vary from call to
call. The power-on reset falls at 0.5 ns, so that every asynchronous reset
sees an edge, and is held for eight ``smp_clk`` cycles.

Stimulus and packet comparison
------------------------------

The sample driver presents slot ``j`` of ``samples.hex`` in ``smp_clk``
cycle ``4j``. The stream continues while a domain is stopped or in reset,
exactly as a channelizer would, so those samples are lost. Two further modes
exist: a pause, in which no slot is presented and none is lost, and a flood
of one sample every ``smp_clk`` cycle for the throughput figure.
``config.hex`` is written before the first slot and again after every
``cfg`` reset.

``m_axis_tready`` is held high, toggled pseudo-randomly (three cycles in
four), held low, or dropped on a chosen beat of the next packet. A received
packet is compared with ``expected.hex`` as follows:

* Channels are compared separately, because only the order within one
  channel is specified.
* In a run that may lose packets, a packet of channel ``c`` is accepted only
  if it equals the expected packet of ``c`` whose sequence number has the low
  byte found in byte 1, searching from the one after the last accepted
  packet. Sequence numbers of a channel therefore increase, and a packet that
  matches nothing is a miss.
* In a run that may not lose packets, each packet must equal the next
  expected packet of its channel, and every expected packet must arrive.
* ``tuser`` of the last beat must equal bit 3 of the header. Bits 31:16 of
  word 12 are not compared.
* A packet cut off by a ``rec`` reset is discarded.

Checks in every run
-------------------

========================  =======================================================
checker                   rule
========================  =======================================================
``axil_checker``          ``awvalid``, ``wvalid`` and ``arvalid`` are held with
                          stable payload until ready; ``bvalid`` and ``rvalid``
                          are held with stable response until taken; address
                          and data of a write are taken independently, neither
                          again before the write response; no read taken while
                          part of a write is held, and no write part while a
                          read is open; no response without its request; the
                          readies do not change between one edge and the next;
                          readies and responses low during a ``cfg`` reset; no
                          ready and no new response while ``cfg_stop_req`` and
                          ``cfg_stop_ack`` are both high
``axis_checker``          ``tvalid`` is held with the beat unchanged until
                          ``tready``; every packet has 13 beats, ``tkeep`` is
                          4'b1111 on beats 0 to 11 and 4'b0011 on beat 12,
                          ``tlast`` is on beat 12 alone and ``tid`` is constant;
                          ``tvalid`` is low during a ``rec`` reset; no new beat
                          is presented while ``rec_stop_req`` and
                          ``rec_stop_ack`` are both high
``stop_checker`` (four)   ``*_stop_ack`` is high within 8 cycles of its clock
                          after the request is first seen, stays high while the
                          request is high (through resets too), falls within 8
                          cycles of the request falling and never rises without
                          a request
status monitor            ``status_lock`` and ``irq`` hold while ``core`` is
                          stopped, unless ``core_rst_n`` is asserted;
                          ``scan_out`` is zero
unknown values            after power-on reset, every output that qualifies a
                          transfer, and every payload while it is valid, is
                          known (four-state simulator only)
``check_irq``             ``irq`` equals the OR of ``IRQ_STATUS``, and
                          ``IRQ_STATUS`` equals ``EVENTS`` and ``IRQ_ENABLE``,
                          on two equal reads; called at the end of every run
                          and after each event
========================  =======================================================

The limit of 8 cycles is the six cycles of the interface plus two for the
synchronizer that brings the request in and the register that drives the
acknowledge. A domain counts as held while its request and its acknowledge
are both high. The interface does not order the restart of the clock and
the fall of the acknowledge, so a ready or a beat between the two is not a
miss. The
readies are sampled 0.5 ns after each ``cfg_clk`` edge, before the bench
moves its valids, and must be unchanged at the next edge, so a ready that
follows a valid in the same cycle is a miss. A watchdog ends a run once its
``core_clk`` cycles reach 4.8 ms (18 ms for ``workload``), and that counts as
a miss.

The samples keep their pace in ns at any ``core_clk`` period. A bound on a
wait that the stream paces (lock, packets, the watchdog and the bounds of
``stopreset8``, ``smp_reset8`` and ``rec_lost``) is therefore written in ns
and counted in cycles of the run's period. Each is the bound of earlier
releases in cycles times 12 ns, so at 12 ns it is the same number of cycles
as before.

================================================  ============  ==========  ==========
bound                                             ns            cycles at   cycles at
                                                                12 ns       10 ns
================================================  ============  ==========  ==========
watchdog, ``workload``                            18,000,000    1,500,000   1,800,000
watchdog, every other run                         4,800,000     400,000     480,000
``stopreset8``, ``smp_reset8`` and ``rec_lost``   4,080,000     340,000     408,000
================================================  ============  ==========  ==========

Other bounds stay in core cycles at both periods, among them the 50,000
cycles of ``stopreset``.

Throughput
----------

The sample port has no ready, so the rate at which the core takes samples is
measured through ``GAPS``. At the end of ``workload`` the bench presents a
sample in every ``smp_clk`` cycle, 3.8 times the rate at which the core takes
them at 12 ns and 3.2 times at 10 ns. After 2,000 cycles the sample FIFO is
full, every sample that it accepts follows a dropped one and carries the gap
flag, and ``GAPS`` therefore counts the samples taken. ``GAPS`` is read back
to back until it changes, which marks the start of a window of about 32,000
core cycles, and again at its end. The figure is the window length divided by
the increase of ``GAPS``. Each end of the window is known within one read
(about eight core cycles), so the figure is good to about 0.01. The run prints
``FIGURE cycles_per_sample`` to two decimals and misses if the printed value
is above 16.00. A design that takes exactly one sample every 16 cycles reads
between 15.99 and 16.01 from run to run, so the check judges the printed
value, which is also what the sign-off goal reads. It also prints
``FIGURE traffic_end_ns``, the end of the compared traffic, which can bound
the activity window for power.

Runs
----

=====================  ==============  ===========================================================  ==========
run                    case            drives and checks                                            covers
=====================  ==============  ===========================================================  ==========
``workload``           workload        eight channels, random ``tready``; every packet in order,     throughput
                                       ``DECODED``, ``FAILED``, no drop, no loss, one gap (the
                                       first sample); then the throughput figure
``stopreset``          stopreset       each domain stopped, reset and restarted twice within         DR4
                                       50,000 core cycles at either period: in frames 1 and 3
                                       ``rec`` and then ``cfg`` (with the configuration written
                                       again) in the data, then ``core`` and ``smp`` together
                                       while the frame's packet is held at beat 5; ``GAPS``
                                       unchanged across each ``rec`` round; packets 0 and 2
                                       must arrive, 1 and 3 may be lost; after the last round
                                       channel 0 locks again on the closing synchronization
                                       symbols and ``GAPS`` reads 1
``stopreset8``         stopreset8      eight channels from QPSK to 64-QAM, random ``tready``; each   DR4
                                       domain stopped, reset and restarted twice, and a ``core``
                                       stop that fills the sample FIFO; ``GAPS`` and ``LOST``
                                       after each round; every packet delivered and equal, cut
                                       with its taken beats equal, or lost as a rule allows;
                                       runs after ``stopreset`` in the same simulation (see
                                       :doc:`stop_reset_restart`)
``smp_reset8``         stopreset8      the load of ``stopreset8``; ``smp`` reset alone twice while    DR4
                                       ``core``, ``cfg`` and ``rec`` run; ``GAPS`` one up and
                                       ``LOST`` and ``DECODED`` kept after each round; the
                                       one-sided flush of the sample FIFO seen by the FIFO
                                       monitor where it is bound; every packet delivered and
                                       equal or lost as the ``smp`` rule allows, the lost ones
                                       named; runs after ``stop_reset_order`` in the same
                                       simulation
``reset_alone``        resets          each reset alone in mid-traffic (``cfg``, ``rec`` while a     DR8
                                       packet is in progress, ``smp``, ``core``), then in the
                                       first cycle a write and a read of ``IRQ_ENABLE`` together
                                       and ``tready`` high, with a sample after ``cfg`` and
                                       ``rec``; the write is taken within six ``cfg`` cycles
                                       (exactly five after the ``cfg`` reset) and the read
                                       returns its value; ``CHCFG`` returns to 0x00001001 after
                                       ``cfg``, which drops no lock; across the ``smp`` and
                                       ``core`` resets no sample from the fall of the reset input,
                                       then one sampled at the 12th ``smp_clk`` edge after its
                                       rise and none for 24 cycles, while the slots are skipped;
                                       ``GAPS`` must then have risen by one (to 1 after ``core``),
                                       and is still one up after ``smp`` once lock drops;
                                       ``LOCK`` and ``DECODED`` read zero during ``core`` reset;
                                       output resumes
``aligned``            aligned         eight symbol-aligned channels at 64-QAM; every packet,        DR1, DR2
                                       no drop, no loss, one gap
``codeword_end``       codeword_end    one channel at full rate through symbols that end and         DR3
                                       open codewords; every packet, no drop, no loss
``rs_errors``          rs_errors       five corrupted bytes corrected, six uncorrectable with         RS
                                       ``tuser``, and a noisy lane at 10 dB and CFO +0.25 whose
                                       packets come from the bit-accurate chain; ``EVENTS[1]``
                                       set and cleared
``pair``               pair            channels 2 and 5 alternating at 2.5 MS/s, with empty         stream
                                       slots; every packet, no drop, no loss, one gap
``corners``            corners         four channels in turn, described below; every packet, no     mutant 22
                                       drop, no loss, one gap; the lock of channel 3 falls while
                                       its stream goes on and rises again at its next frame, seen
                                       on ``status_lock``, ``LOCK`` and ``EVENTS[0]``;
                                       ``EVENTS[1]`` set; runs after ``codeword_end`` in the
                                       same simulation
``stops``              stopreset       ``cfg`` stop requested at twelve offsets across a read and     DR5
                                       a write, each completing once with the right value; a
                                       response presented before the stop and taken while held;
                                       ``rec`` stop with beat 5 stalled, taken while held, then no
                                       beat until restart; a 120-cycle ``core`` stop loses no
                                       sample; an ``smp`` stop in the stream adds one gap and
                                       drops lock
``stop_reset_order``   stopreset       in every domain a stop then a reset while held, and a          DR6, DR7
                                       reset then a stop during it; ``smp`` and ``rec`` also with
                                       their source clock stopped while held and reset; ``CHCFG``
                                       defaults after a ``cfg`` reset while stopped; ``core`` and
                                       ``rec`` resets in three orders; output resumes
``copyout``            resets          ``core`` reset while a packet is stalled at beat 5, after      DR7
                                       which that packet completes and matches; ``rec`` reset
                                       while the next codeword waits behind a stalled packet
                                       adds two to ``LOST``, one for the stalled packet and one
                                       for the codeword being copied; output resumes
``rec_lost``           stopreset8      the load of ``stopreset8``; eleven ``rec`` resets with a       LOST
                                       whole packet behind the port, a whole packet and the port
                                       idle, a copy in progress, an early cut, the last beat
                                       presented, and a cut with a whole packet and a copy
                                       behind, at two phases; ``LOST`` checked exactly after
                                       each, ``DECODED`` equal to the packets delivered whole
                                       plus ``LOST`` at the end; runs after ``copyout`` in the
                                       same simulation
``gap``                stopreset       an ``smp`` stop with the stream paused (no sample lost)        gap
                                       adds one gap, sets ``EVENTS[2]`` and ``EVENTS[0]`` and
                                       drops lock; a 600-cycle ``core`` stop overflows the FIFO
                                       and adds one gap; ``irq`` follows ``EVENTS[2]``
``restart_edge``       resets          ``smp`` stop, ``smp`` stop with a reset while held,           interface
                                       ``core`` stop that overfills the sample FIFO and ``core``
                                       stop with a reset while held, each at two phases of the
                                       clocks; one sample at the 12th ``smp_clk`` edge after the
                                       acknowledge falls must be taken (``GAPS`` one up), then
                                       earlier edges until one is dropped; runs after ``gap``
                                       in the same simulation
``backpressure``       aligned         ``tready`` low until ``DROPPED`` rises; ``EVENTS[3]`` and      drop
                                       ``irq``; the queued packets then match in order
``registers``          stopreset       reset values, bits 1:0 of the address ignored, SLVERR and      interface
                                       zero for unmapped addresses with no effect, read-only
                                       writes ignored, byte strobes, address and data in either
                                       order, a read presented with a write or behind half of
                                       one returns the written value; traffic with no packet
                                       lost across a ``cfg`` reset alone; a write of 0 to
                                       ``EVENTS`` clears nothing; a clear
                                       written while ``core`` is stopped, and one accepted as
                                       ``cfg`` stops (six offsets), each acts exactly once;
                                       ``CHCFG`` defaults after a ``cfg`` reset while stopped
``lead_zero``          lead_zero       channel 0 at full rate after 100 samples of zeros; both      psync
                                       packets with ``tuser`` clear, ``DECODED``, ``FAILED`` 0,
                                       no drop, no loss, one gap
``lead_noise``         lead_noise      the same after 100 samples of uniform noise of +-4 LSB       psync
``tail_zero``          tail_zero       channel 0 at full rate, one frame and the closing            psync
                                       synchronization symbols, then 900 samples of zeros; one
                                       packet, ``LOCK[0]`` low at the end of the stream, and
                                       50 us later ``DECODED`` 1, ``FAILED`` 0, ``EVENTS[1]``
                                       and ``EVENTS[3]`` clear with ``IRQ_ENABLE`` at 0xA,
                                       and ``irq`` low once ``EVENTS[0]`` and ``EVENTS[2]``
                                       are cleared
``tail_noise20``       tail_noise20    the same with uniform noise of +-20 LSB in the tail           psync
``tail_noise40``       tail_noise40    the same with uniform noise of +-40 LSB in the tail           psync
``tail_awgn15``        tail_awgn15     channel 0 at full rate, two QPSK frames at 15 dB and the     psync
                                       closing synchronization symbols, then 1,275 more samples
                                       of the same noise, with ``IRQ_ENABLE`` at 0xF; both
                                       packets and the checks of ``tail_zero``, with ``DECODED`` 2
``tail_awgn10``        tail_awgn10     the same at 10 dB                                            psync
``late_first``         late_first      channel 0 at full rate, three frames, the high run of the      psync
                                       detector ending 17 samples into data symbol 0 at the first
                                       S2; every packet, no drop, no loss, one gap
``late_locked``        late_locked     the same with the run ending 15 samples into data symbol 0    psync
                                       at the S2 of frame 1, while the channel is locked
``weak40``             weak40          channel 0 at full rate without noise, two QPSK frames at a   psync
                                       data-symbol rms of 40 LSB; every packet with ``tuser``
                                       clear, ``DECODED``, ``FAILED`` 0, no drop, no loss, one gap
``weak36_qam64``       weak36_qam64    the same with four 64-QAM frames at 36 LSB                   psync
``weak36_qam16``       weak36_qam16    the same with four 16-QAM frames at 36 LSB                   psync
``disable``            disable         channel 2 at full rate; ``CHCFG[2]`` written with enable 0    interface
                                       at sample 160 of frame 0, 800 of frame 2 and 1200 of frame
                                       4, and with enable 1 again at sample 400 of the frame
                                       that follows; the lock holds to the next S2, is low 150
                                       samples after its start and stays low while the channel
                                       is disabled; the packets of frames 0, 2 and 4 and no others
``noise_alone``        noise_alone     channel 3 at full rate with 12,000 samples of uniform noise   psync
                                       of +-64 LSB and no transmission, ``IRQ_ENABLE`` at 0; no
                                       packet, ``LOCK[3]`` low at the end of the stream, and 50 us
                                       later ``DECODED`` and ``FAILED`` 0 and ``EVENTS[1]`` and
                                       ``EVENTS[3]`` clear
``next98_qam16``       next98_qam16    channel 3 at full rate, one 16-QAM frame and its closing      psync
                                       synchronization symbols, 98 zero samples, then two frames
                                       at half the level; every packet in order with ``tuser``
                                       clear, ``DECODED`` 3, ``FAILED`` 0, no drop, no loss, one
                                       gap
``next28_qam64``       next28_qam64    the same with two transmissions of two 64-QAM frames, the     psync
                                       second 28 samples after the first one's closing S2
``own_data_qam16``     own_data_qam16  channel 3 alone at full rate, four 16-QAM frames of one      psync
                                       codeword without noise, whose data symbols give a fall
                                       with a keep run of 32 in frame 1, and the closing
                                       synchronization symbols, then 300 zero samples, with
                                       ``IRQ_ENABLE`` at 0; every packet in order with ``tuser``
                                       clear, ``LOCK[3]`` low at the end of the stream, and 50 us
                                       later ``DECODED`` 4, ``FAILED`` 0 and ``EVENTS[1]`` and
                                       ``EVENTS[3]`` clear
``own_data_qam64``     own_data_qam64  the same with three 64-QAM frames and ``DECODED`` 3          psync
``noise_lcg_a``        noise_lcg_a     channel 3 at full rate with 2,000 samples of uniform noise   psync
                                       of +-24 LSB that give a fall with a keep run of 32 at
                                       sample 403, and the checks of ``noise_alone``
``noise_lcg_b``        noise_lcg_b     the same with 5,200 samples and such a fall at sample 3,599  psync
``noise_lcg_c``        noise_lcg_c     the same with 7,200 samples of +-32 LSB and such a fall at   psync
                                       sample 5,612
``noise_lcg_a64``      noise_lcg_a64   the noise of ``noise_lcg_a`` with channel 3 set to 64-QAM    psync
                                       and a frame length of 5
``step29_qam64``       step29_qam64    channel 3 alone at full rate, two transmissions of two       psync
                                       64-QAM frames without noise, at +0.4 and -0.4 spacing, the
                                       second 29 samples after the first one's closing S2; every
                                       packet in order with ``tuser`` clear, ``DECODED`` 4,
                                       ``FAILED`` 0, no drop, no loss, one gap
``reset_reads``        reset_reads     channel 6 at full rate; after the first packet (``LOCK``,      interface
                                       ``EVENTS`` 0x5, ``DECODED`` 1, ``GAPS`` 1) a ``core``
                                       reset asserted while ``core`` is stopped, with ``LOCK``,
                                       ``EVENTS``, ``IRQ_STATUS`` and the six counters read 1 us
                                       later; after the lock on the closing synchronization
                                       symbols a ``core`` reset with the clock running, falling
                                       after the ``core_clk`` edge in the middle of a ``cfg_clk``
                                       cycle, with the same reads taken from the second
                                       ``cfg_clk`` edge after the fall; every read zero with OKAY
=====================  ==============  ===========================================================  ==========

``rec`` reset during copy-out assumes that the copier writes words as the
stream FIFO frees them, which ``sf_wr_ready`` in :doc:`specification` implies.
The case of ``stopreset`` holds four frames with one packet each, and each of
the two ``core`` and ``smp`` rounds loses the packet whose last data symbols
need the next frame's synchronization symbols. A fifth frame would not fit the
50,000-cycle limit at 10 ns, since the frames keep their length in ns. No
packet is therefore decoded after the last round, and the lock on the closing
synchronization symbols is what shows that the receiver takes samples again
(see :doc:`stop_reset_restart`).

Sign-off takes at most twelve runs, so ``corners`` follows ``codeword_end`` in
one simulation, chosen by ``+test=codeword_end +then=corners``, and in the
same way ``stopreset8`` follows ``stopreset``, ``smp_reset8`` follows
``stop_reset_order`` and ``rec_lost`` follows ``copyout``. Several runs can
follow, joined by ``+``: ``lead_zero``, ``lead_noise``, ``noise_lcg_c`` and
``noise_lcg_a64`` follow ``aligned``
(``+test=aligned +then=lead_zero+lead_noise+noise_lcg_c+noise_lcg_a64``),
``tail_zero``, ``tail_noise20``, ``tail_noise40`` and ``own_data_qam16``
follow ``rs_errors``, ``late_first``, ``late_locked``, ``weak36_qam16``,
``next28_qam64`` and ``step29_qam64`` follow ``stops``, ``disable`` follows
``backpressure``, ``reset_reads``, ``tail_awgn15``, ``tail_awgn10``,
``noise_lcg_a`` and ``noise_lcg_b`` follow ``reset_alone``, ``restart_edge``
and ``noise_alone`` follow ``gap``, and ``weak40``, ``weak36_qam64``,
``next98_qam16`` and ``own_data_qam64`` follow ``registers``. Once a run has
made its checks, the bench applies another power-on reset, loads the next
run's case, releases a stream that the run left withheld and counts its cycles
and packets from zero, and the watchdog limit applies to each case on its own.

The case ``corners`` gathers conditions that no other case produces. Its four
channels take the slots in turn, 1.25 MS/s each.

* Channel 6 carries 64-QAM at a CFO of -0.75 spacing, so the summed
  correlation at its first S2 has both parts negative. A wrong frequency
  estimate there spoils the packets of its first frame. Codeword 1 has bytes
  20 to 29 changed by a multiple of (x - a^0)...(x - a^8), which leaves the
  first nine syndromes zero and gives a locator of length ten, so the
  codeword is sent as received with ``tuser`` set. Codeword 3 has bytes 0, 31
  and 59 changed and is corrected, which puts a root at the last position of
  the Chien search.
* Channel 3 is configured with modulation 3 and sent as QPSK at a CFO of
  +0.75 spacing. Its second frame carries S1 in place of S2. The lock falls
  13 samples into the symbol after the missing S2, the codeword of that frame
  is lost, and the third frame locks again. The model requires exactly one
  loss of lock on this channel and none on the others.
* Channel 0 carries 64-QAM at 40 dB. Data symbol 2 of its first frame is
  replaced by a symbol with no pilots and four strong subcarriers, one in each
  quadrant. Equalized with the gain of its neighbours, this symbol takes the
  demapper's shift clamp and the upper and lower clamps of both parts, and it
  puts data symbols 0 and 2 into Doppler class 3 with three and four taps.
  The lane is sent 1.3 times stronger than the others, because in the model
  the gain taken from the neighbours of that symbol stays inside the energy
  range at 1.0 and 1.15 times, and the energy clamp is then not reached.
  Its packets come from the bit-accurate chain, and codeword 0 is
  uncorrectable.
* Channel 5 carries 64-QAM at 25 dB with Rician fading at a Doppler of 0.08
  spacing and a K-factor of 3 dB. Five of its symbols are equalized in
  Doppler class 3, and every codeword decodes in both receivers of the model.

The read of the first access after a reset is presented with the write, and
the interface lets it wait until the write is done, so the cycle counts apply
to the write. The cycles are counted from the first ``cfg_clk`` edge after the
reset input rises, at which the write is presented. A ``cfg`` reset ends at
the fifth edge, where the readies rise, so the write must be taken at the
sixth edge, 5 cycles after the first. Every strict run (``workload``,
``aligned``, ``codeword_end``, ``rs_errors``, ``pair``, ``corners`` and the
runs added after them, from ``lead_zero`` to ``step29_qam64``) also compares
``DECODED``, ``CORRECTED`` and ``FAILED`` with ``counters.hex`` of its case.
After a reset of another domain the ``cfg`` port is not reset, and the limit
of six cycles is kept as a bound.

The noisy lane of ``rs_errors`` and the uncorrectable codeword of channel 0
in ``corners`` are the only inputs on which a small change of a soft value
reaches the packets. In the clean cases the Reed-Solomon code corrects the
few bits that such a change moves, so a fault in the datapath arithmetic can
pass every other run.

Coverage and mutants
--------------------

Sign-off measures line and branch coverage over all bench runs, counting each
module once however many instances it has. It also runs the bench against
mutants of the RTL, and a mutant counts as caught when a run fails or hangs.
The figures below compare run r04 (commit fa5e3e9) with run r05 (commit
8916bab), whose bench has ``corners`` and the reworked ``stopreset``. Both
use the exclusions listed below. Before the exclusions, at
commit 1a506df, lines stood at 98.7 % (2,204 of 2,232) and branches at 96.9 %
(1,093 of 1,128).

================  ==============================================  ==============================================
measure           run r04                                         run r05
================  ==============================================  ==============================================
lines             99.0 % (2,201 of 2,223)                         99.9 % (2,221 of 2,223)
branches          97.8 % (1,088 of 1,112)                         99.3 % (1,104 of 1,112)
mutants           26 of 30 caught, and 1 more proved equivalent   27 of 30 caught, and 1 more proved equivalent
control mutants   18 of 20 caught                                 19 of 20 caught
================  ==============================================  ==============================================

``corners`` reaches 16 of the points that r04 left: both arms of
``cordic.sv:70``, ``psync.sv:549``, ``psync.sv:596`` and ``psync.sv:781``,
``rs_sequencer.sv:242`` and ``rs_chien_forney.sv:121``, the clamps of
``eqdemap.sv:98``, ``164``, ``165`` and the upper one of ``166``, and Doppler
class 3 in ``tracker.sv:645``, ``659`` and ``660``. Every point that the
coverage run with ``corners`` left uncovered, and every exclusion, is listed
below, at its line in the present RTL. The coverage report of run r44 leaves
eight points unreached, each of them in the table. A point is excluded only where no legal
input sequence in functional mode can reach it, and the exclusions are kept in
``signoff/flrx.toml``. An exclusion matches the text of a whole line, so two
points that cannot be reached are kept in the count, because an exclusion for
them would also remove points that can be reached. Every point marked "not
reached" is a miss of the bench. The figures count only the top-level bench,
so a point that a unit bench reaches stays unreached in them.

==============================  =================  ============================================================
place                           kind               answer
==============================  =================  ============================================================
``rtl/clkctl.sv:109``           cond_then          Excluded, because ``scan_mode`` is held at 0 in functional
                                                   mode and only scan shift uses this arm. The select of the
                                                   asynchronous reset is the ``reset_mux`` cell, which has no
                                                   point.
``rtl/deint.sv:67``             cond_then          Not reached. Both partitions of a channel must be full at
                                                   once, and the decoder is sized (DR1) so that legal input at
                                                   the ports may never do this. A bench of ``deint`` alone that
                                                   withholds ``part_take`` across two blocks of one channel
                                                   would reach it.
``rtl/deint.sv:142``            else               Reached, but it is no longer the point that was listed. The
                                                   close of a refused block (an overrun) was a branch of its
                                                   own at line 138 of commit 8916bab. The queue now takes a
                                                   block only on ``closing && !drop``, so that close falls in
                                                   the else of this line, which every pair that does not close
                                                   a block also takes. Whether the bench closes a refused block
                                                   is no longer measured.
``rtl/eqdemap.sv:96``           cond_then          Excluded, because ``eqd_mod`` is the tracker's ``job_mod``,
                                                   which is reset to 0 and loaded only through its own clamp of
                                                   3 to 0.
``rtl/eqdemap.sv:228``          cond_then (lower)  Unreachable, kept. The energy is zero-extended and never
                                                   negative, so ``norm_energy`` never takes ``NORM_MIN``.
                                                   ``make -C tests/units/eqdemap norm-energy-proof`` proves it
                                                   by k-induction (depth 12) in SymbiYosys on ``eqdemap`` with
                                                   free inputs from reset, and shows the upper clamp of the
                                                   same line reached. With the energy sign-extended
                                                   (``tests/cases/eqdemap_energy_signed.patch``) the proof
                                                   fails (``norm-energy-proof-bad``). It is not excluded
                                                   because an exclusion matches the whole line and would hide
                                                   the upper clamp as well.
``rtl/reset_sync.sv:21``        cond_then          Excluded, as ``clkctl.sv:109``.
``rtl/rs_berlekamp.sv:78``      case               Excluded, because ``state`` is reset to IDLE and only
                                                   assigned its six named codes.
``rtl/rs_chien_forney.sv:131``  case               Excluded, because ``state`` only holds IDLE, SCAN or FORNEY.
``rtl/rs_sequencer.sv:274``     else               Not reached. A correction read must be refused because a
                                                   decoded byte takes the port in the same cycle. With
                                                   ``ACS_UNITS`` at 16 a codeword seems to be corrected and
                                                   copied between two of the decoder's byte bursts, so this may
                                                   be unreachable in this build, which has not been proved. A
                                                   build with 32 units, whose blocks take half as long, could
                                                   reach it.
``rtl/rs_sequencer.sv:284``     else               Not reached. The same for a correction write.
``rtl/rs_sequencer.sv:309``     else               Not reached. The same for a copy read.
``rtl/rs_sequencer.sv:319``     else               Not reached. The same for a copy write.
``rtl/rs_sequencer.sv:336``     case               Excluded, because ``state`` is reset to IDLE and only
                                                   assigned its seven named codes.
``rtl/stream_fifo.sv:240``      cond_then          Not reached by the top-level bench, which never holds a beat
                                                   on the port (``m_axis_tready`` low) while the ``rec`` side
                                                   clears ``taken_gray``, that is while it answers a ``core``
                                                   flush or after its own request has ended. The stream FIFO
                                                   unit bench reaches it 16 times in Verilator's coverage
                                                   (``make -C tests/units/clocking taken-held-coverage``), and
                                                   catches the bad copy ``no_held_beat``, which leaves this arm
                                                   out. It stays unreached in the sign-off's figure.
``rtl/tracker.sv:197``          cond_then          Excluded, because ``trk_eq_mod`` carries the modulation that
                                                   the psync took through its own clamp (``psync.sv:781``) and
                                                   is never 3.
``rtl/tracker.sv:245``          case               Unreachable, kept. ``state`` only holds its five named
                                                   codes, but the text of the line (``default: begin``) also
                                                   matches six covered lines of the module.
``rtl/tracker_phasor.sv:83``    case               Excluded, because the table is only read at positions 0 to
                                                   64.
==============================  =================  ============================================================

The second ``case`` of the state in ``rs_berlekamp`` (line 182 of commit
8916bab) and in ``rs_chien_forney`` (line 164) went with the clock gating of
release 2.0 (commit d3967eb), which moved their datapath registers into gated
banks, and their exclusions went with them.

Six mutants survived run r04. In run r05 the bench catches two of them
(22 by ``corners``, 93 by the AXI4-Lite checker), and the sign-off still
counts 2, 21, 25 and 95 as survivors. Of these, 21 and 25 are caught by the
unit benches in ``tests/units/clocking/``, which the sign-off does not run:
21 by the ``clkctl`` bench and 25 by the flush handshake checker of the
sample FIFO bench. 2 and 95 are proved to change no output by the project's
own proofs, which the sign-off does not read. The top-level bench cannot
catch 25, because it also runs on the gate netlist and so holds no checks
inside the design, and the interface leaves the edge at which a flush ends
free within its bound.

======  ==============================  ==========================================  ==============================
mutant  change                          why no run catches it                       test that would catch it
======  ==============================  ==========================================  ==============================
2       ``rs_decoder.sv:66``, bit 2 of  The inverted output also feeds the hold     Proved to change no output.
        ``blocks_seen`` for channel 5   path, so the bit toggles in every cycle in  ``make mutant-2-proof`` proves
        inverted at the flop output     which channel 5 is not written. It is read  by k-induction in SymbiYosys
                                        only at a block done of channel 5. Block    that no output of ``viterbi``
                                        dones come in one phase of the decoder's    and ``rs_decoder``, wired as
                                        four-cycle step, so every read falls an     in ``flrx``, differs in any
                                        even number of cycles after the last write  cycle from reset (PASS in
                                        and returns the right value.                1,055 s). It rests on a
                                                                                    separate proof that block
                                                                                    dones fall only in phase 0.
                                                                                    The equivalence checker gave
                                                                                    no answer on it.
21      ``clkctl.sv:78`` in             The count jumps from 0 to 2, so a ``rec``   Caught by the ``clkctl`` unit
        ``u_clkctl_rec``, bit 0 of      reset taken while stopped ends after two    bench, whose case
        ``reset_edges`` inverted at     gated edges instead of three. No ``rec``    ``stopped_reset`` requires two
        the adder                       port shows the release to the cycle,        whole gated cycles in reset
                                        because output resumes only after the       before the release. The mutant
                                        flush handshake with the core domain.       releases at the second gated
                                                                                    edge (``make -C
                                                                                    tests/units/clocking
                                                                                    mutant-21``). The sign-off's
                                                                                    bench still cannot see it.
22      ``cordic.sv:66``, the value     Before ``corners`` no run vectored a        Caught by ``corners`` in the
        after ``if (!load_x[20])``      correlation with both parts negative,       mutant run of r05. Packets 0
        stuck at 0 in the logic of x,   which is the miss at ``cordic.sv:70``       and 2 of channel 6 arrive
        which blocks the load of x in   (else).                                     with ``tuser`` set, packet 1
        vectoring when x and y are                                                  with wrong data, and
        both negative                                                               ``FAILED`` reads 4 against 2.
25      ``fifo_flush.sv:39``, ``done``  ``done`` follows the core's flush request   Caught by the ``sample_fifo``
        of                              one cycle late, so without its reset it     unit bench, whose flush
        ``u_sample_fifo.u_smp_flush``   stays high through an ``smp`` reset. When   handshake checker requires
        not reset                       ``core`` is released while ``smp`` is       ``done`` to be low while its
                                        still in reset, the core side ends its      side is in reset, and a request
                                        request on that stale answer, and the       to fall only on an answer given
                                        flush on the ``smp`` side ends one edge     after the answering side's
                                        sooner. No packet or counter changes.       latest reset. Both fail at
                                                                                    power-up and in each case with
                                                                                    ``smp`` reset while it answers
                                                                                    and ``core`` released first,
                                                                                    where the first sample is taken
                                                                                    at the 9th ``smp_clk`` edge
                                                                                    after the later reset input
                                                                                    rises instead of the 10th
                                                                                    (``make -C tests/units/clocking
                                                                                    mutant-25``). The sign-off's
                                                                                    bench still cannot see it.
93      ``clkctl.sv:106`` in            ``running`` then falls with the gate        Caught by the AXI4-Lite
        ``u_clkctl_cfg``,               enable, one ``cfg_clk`` edge later, and     checker, which now requires
        ``~stop_sync`` stuck at 1 in    the readies stay high for one more edge     the readies to be low at the
        ``running``                     after a stop request is synchronized.       ``cfg_clk`` edge before the
                                                                                    one at which ``cfg_stop_ack``
                                                                                    rises, as the interface now
                                                                                    states. The sign-off's
                                                                                    mutant run caught it in
                                                                                    ``stop_reset_order``.
95      ``psync.sv:279``, ``in_gap``    ``in_gap`` then toggles in every cycle      Proved to change no output.
        inverted in its hold path       without a pop. It is read only in the       ``make mutant-95-proof`` proves
                                        cycle after a pop, when it has just been    by k-induction that no output
                                        loaded, or into the context of a slot       of ``psync`` differs in any
                                        without a sample, whose results are         cycle from reset (PASS in
                                        discarded.                                  1,137 s). The equivalence
                                                                                    checker gave no answer on it.
======  ==============================  ==========================================  ==============================

Release 2.0 holds ``blocks_seen`` and ``in_gap`` with clock gates and has no
hold path for them, so mutants 2 and 95 as drawn above can no longer be made,
and their proofs (``make mutant-2-proof`` and ``mutant-95-proof``) were
retired with their patches and invariants. The harness stays for the next
proof, with its bad inputs (``make mutant-proofs-bad``): a mutant that changes
an output must give a trace in which an output differs, and the induction must
not pass it. The proofs take one solver step as one clock cycle, so the
harness reads each ``clock_gate`` as a black box and turns it into the enable
of the registers behind it (``scripts/gates_to_enables.py``), which refuses a
gated clock that reaches anything but a register's or a gate's clock pin
(``tests/cases/gated_clock_into_logic.sv``).

The draw of release 2.0 (sign-off's default seed, the locked bench alone)
catches 26 of 30 mutants over all modules (24 caught, 2 hung) and 20 of 20 in
control logic (18 caught, 2 hung; mutant 101, an enable term of a clock gate,
set aside by the sign-off's rule and redrawn). Mutant 0 is proved to change
no output. The four survivors are listed with the test that would catch them.
The first two are least significant bits of the datapath that the
synchronizer's thresholds and the decoders absorb, so the locked bench does
not see them at the ports. Unit benches, which the sign-off does not run,
catch all four.

======  ==============================================  ==========================================
mutant  change                                          test that would catch it
======  ==============================================  ==========================================
2       ``psync.sv:630``, ``corr_im[100]`` bit 0 stuck  the ``psync`` unit bench (``make -C
        at 0                                            tests/units/psync mutant-2``), which
                                                        compares ``corr_re``, ``corr_im`` and
                                                        ``power`` with the model at every update.
                                                        Only channel 4 fails, first at update 276
                                                        (``corr_im`` 222852 against 222853). The
                                                        sign-off does not run it.
18      ``tracker_vector.sv:61``, ``y[0]`` inverted     the ``tracker_vector`` unit bench (``make
                                                        -C tests/units/tracker_vector
                                                        mutant-18``), which compares the angle of
                                                        4,724 vectors exactly. 841 of 7,873 checks
                                                        fail, the first on (1, 0). The sign-off
                                                        does not run it.
26      ``clkctl.sv:78``, ``reset_edges[0]`` inverted   the ``clkctl`` unit bench
        in the count of ``rec`` reset edges             (``make -C tests/units/clocking
                                                        mutant-21``), which the sign-off does not run
29      ``fifo_flush.sv:39``, ``done`` of the smp       the sample FIFO unit bench (``make -C
        flush never reset                               tests/units/clocking mutant-25``), which the
                                                        sign-off does not run
======  ==============================================  ==========================================

Commit 2abc08e, which took the clock gates off the smp side of the sample
FIFO for a while (see :doc:`power`), drew a fifth survivor there, mutant 13:
bit 14 of ``memory[14]`` (a bit of a sample's I value) stuck at 1, so the
sign-off counted 25 of 30, under its bar. With the gates back the draw holds
another mutant at that place. The locked bench does not see a stuck bit in a
sample word at the ports, because the decoders absorb it. The sample FIFO
unit bench now compares every word taken with the word put in, and its data
case requires every bit of every entry to be seen at 0 and at 1 (see
:doc:`units/fifos`). ``make -C tests/units/clocking mutant-13`` makes bit 14
of entry 14 read as 1, and both checks fail in both simulators, the first on
a walking one taken as ``0004800`` where ``0000800`` was put in. The sign-off
does not run this bench.

Not checked by the bench
------------------------

The bench cannot reach inside the design, so the assertions asked for by DR2
(no SRAM port driven by two units in a cycle) and DR3 (no write to a held
codeword slot) must be in the RTL. This bench only sees their effect on the
packets. The 45% minimum pulse width after a restart is not visible at the
ports. It is checked on the RTL at the root gates and at every bank gate by
the monitors of ``make stopreset-clocks``, at 12 ns and at 10 ns (see
:doc:`stop_reset_restart`).
Register bits outside the fields, which read as zero and ignore writes, are
not checked by this bench. The case where an event's cause falls in the cycle in which its
clear is taken, and the loss of a pending clear on a ``cfg`` reset, cannot be
timed from the ports. DR8 to DR11 are timing and layout faults and are
covered by sign-off, not by this bench.

Bad inputs
----------

Each check of the bench and of the project is seen to fail on inputs made to
break it. The bad inputs are in ``tests/cases``, and :doc:`units/own_checks`
describes each target.

* ``make rec-lost-bad`` runs ``rec_lost`` on the RTL with
  ``rec_lost/uncounted_cut.patch``, which counts a cut packet as taken, at
  12 ns and at 10 ns (see :doc:`stop_reset_restart`).
* ``make -C tests/units/clocking stream-fifo-bad`` runs ``stream_fifo_tb`` on
  seven bad copies of the stream FIFO (see :doc:`units/fifos`).
* ``make stopreset-clocks-bad`` runs the stop and reset build on patched
  copies of the RTL, among them ``stopreset_logic_gate.patch``, a clock gate
  made of logic that the leaf clock monitors must catch,
  ``stopreset_rec_flush.patch``, a ``rec`` reset that also flushes the sample
  FIFO, and ``stopreset_dead_after_reset.patch``, a sample port that takes
  nothing after the second ``core`` reset of ``stopreset`` (see
  :doc:`stop_reset_restart`).
* ``make figures-bad`` includes ``figures_gated_flop_lost.tcl``, a bank gate
  taken off its tree.
* ``make spare-summary-bad`` and ``make power-breakdown-bad`` show the spare
  stage summary failing on a slack printed as -0.00 and the power breakdown
  failing on a truncated table.

* ``make -C tests/units/psync mutant-2``, ``make -C tests/units/tracker_vector
  mutant-18`` and ``make -C tests/units/clocking mutant-13`` run the unit
  benches on copies of the RTL with the mutants named in Coverage and
  mutants, and pass only when each bench fails on its copy.
* ``make -C tests/units/eqdemap`` includes ``norm-energy-proof-bad``, the
  proof of the clamp of ``norm_energy`` on a copy whose energy is
  sign-extended.
* ``make area-bad`` shows the area check failing for each of its reasons
  (see :doc:`area`), and ``make equiv-synth-bad`` shows the first link of the
  equivalence chain finding a swapped gate.

``make ci`` runs ``rec-lost-bad``, ``stream-fifo-bad``,
``power-breakdown-bad``, ``area-bad``, ``equiv-synth-bad``,
``recovery-removal-commit-bad`` and the unit mutant targets. ``figures-bad``
needs a layout database and is run with ``stopreset-clocks-bad`` by ``make
checks-bad``.

Results
-------

The table below predates release 1.2. Every run in it was built on the RTL
of that time and run in Verilator as sign-off builds it, and the fifteen runs
passed. The runs added since (``smp_reset8``, ``restart_edge`` and
``rec_lost``) are reported in :doc:`stop_reset_restart`. Sign-off runs the
twelve entries of ``design.json``, of which ``codeword_end`` is followed by
``corners`` and ``stopreset`` by ``stopreset8``, and does not list ``pair``.
Its bench group
passed with them in run r09 (191 s with the build, 15.5 s of simulation).
``make bench-four-state`` runs the twelve and ``pair`` in the four-state
simulator, at 12 ns and again at 10 ns. All thirteen passed in r09 at 12 ns,
and all 26 runs passed in run r29 (release 3.1).
``FIGURE cycles_per_sample`` is 16.00 and ``FIGURE traffic_end_ns`` is 3,937.
The wall time is the Verilator run alone, without the build. The cycles of
``corners`` are those of the sign-off run, where it follows ``codeword_end``,
and its wall time was measured in a run of ``+test=corners`` alone. The two
cases together took 2.5 s in sign-off.

=====================  ==========  ========  =======  ==========
run                    core        packets   skipped  wall time
                       cycles      compared           (s)
=====================  ==========  ========  =======  ==========
``workload``           362,307     31        0        3.5
``stopreset``          48,085      3         2        0.5
``stopreset8``         305,388     15        5        3.4
``reset_alone``        48,171      2         3        0.5
``aligned``            137,293     16        0        1.5
``codeword_end``       41,933      6         0        0.4
``rs_errors``          82,899      12        0        1.0
``pair``               45,539      4         0        0.4
``corners``            238,622     20        0        2.0
``stops``              30,549      2         1        0.3
``stop_reset_order``   21,827      1         1        0.4
``copyout``            48,217      2         3        0.5
``gap``                30,594      1         2        0.6
``backpressure``       135,049     4         0        1.5
``registers``          34,701      3         0        0.6
=====================  ==========  ========  =======  ==========

In run r29 (release 3.1) the four-state simulator gave at 12 ns the cycles
and packets of the table for every run but two. The case of ``stopreset``
now holds four frames, and that run ended at 37,971 cycles with 2 packets
compared and 1 skipped. ``stopreset8``, which follows it, ended at 305,378
cycles with the same packets. At 10 ns ``FIGURE cycles_per_sample`` is 16.00
and ``FIGURE traffic_end_ns`` is 3,934. Sign-off ran the twelve entries at
the period of its grade in r29, and every entry ended in ``BENCH PASS`` at
12 ns for the 83.3 MHz grade and at 10 ns for the 100 MHz grade, with the
cycles of the four-state runs. The cycles of every run at both periods are
given in :doc:`stop_reset_restart`.

With the runs from ``own_data_qam16`` to ``step29_qam64`` the twelve entries
took 97 s of simulation at 12 ns and 112 s at 10 ns in sign-off, against 77 s
before them. Run from the same build four at a time, no entry took more than
10 s.

The first access after the ``cfg`` reset of ``reset_alone`` is taken after
5 ``cfg`` cycles, and after 1 cycle for the other domains. The same 5 cycles
were measured with the release of ``cfg_rst_n`` moved in 2 ns steps across a
whole ``cfg_clk`` period, on a copy of the bench that is not kept.

The misses seen on the RTL as first integrated are listed below with the side
that was at fault.

=====================================================  ========  ====================================================
miss                                                   fault     outcome
=====================================================  ========  ====================================================
no lock on the full-rate cases, wrong and              RTL       ``CHCFG[c]`` drove the configuration of channel
uncorrectable packets in ``workload``                            ``c`` XOR 4; the register decode was corrected
``awready`` and ``wready`` not taken in one cycle      bench     the interface now takes them independently
a ready high while ``cfg_stop_ack`` was high after     bench     the interface does not order restart and
the request fell                                                 acknowledge; the rule needs both high
first access after a ``cfg`` reset taken after 7       RTL       the RTL release was shortened by two edges, and
cycles against the bench's 6                                     the interface now gives the fifth edge
``GAPS`` read before a gap was counted                 bench     ``registers`` now waits for ``GAPS`` to change
unknown data in the first packet of every channel      RTL       unknown ``llr_pair`` at 84.59 us in
(four-state)                                                     ``codeword_end``; the tracker no longer reads the
                                                                 unwritten slot of ``s - 3``
packets 0, 1, 2 and 4 of channel 1 in ``rs_errors``    RTL       an out-of-range pair select in the psync's
differ from the model, on the RTL as read by the                 vectoring scale read x, which that reading took
mutant check                                                     as 1; the level is now zero-extended to 16 bits
=====================================================  ========  ====================================================

Equivalence
-----------

The hand-off netlist is proved equal to the RTL by a chain of two complete
proofs. Each link compares in functional mode, with ``scan_en`` and
``scan_mode`` held at 0, and takes the ten SRAMs as boxes compared at their
pins.

====  ==========================  ===============================================  ====================================
link  compares                    proves                                           bad input
====  ==========================  ===============================================  ====================================
1     the synthesized netlist     every output and every register's next state     ``make equiv-synth-bad``: the gate
      (``build/flrx/synth.v``,    equal to the RTL's, from a start state of the    behind ``s_axil_awready`` swapped,
      the sign-off's              RTL that matches the netlist's; registers need   found not equivalent
      ``files.synth``) with the   not pair one to one. ``make equiv-synth`` runs
      RTL                         it, in ``make signoff`` and in CI
2     the hand-off netlist with   register by register, with each register's       none of the project's, because the
      the synthesized netlist     clock, edge, reset and set; clock gates and      check is the sign-off's own
                                  their copies are proved as enables, and any
                                  undecided point fails. The sign-off's
                                  ``equiv`` check runs it
====  ==========================  ===============================================  ====================================

The hand-off netlist (``flrx.v``) is written from ``13_eco``, the database
whose DEF the sign-off reads, so link 2 compares the netlist that is handed
off. ``make equiv`` proves the placed netlist, with its scan chains, against
the RTL in the same way as link 1.

The direct comparison of the hand-off netlist with the RTL (``make
equiv-final``) gave no answer on release 2.0 (run r17), because the 1,919
copies of the bank gates had no partner in the RTL; release 2.2 has 1,834
such copies, and the comparison was not run on it. It is kept as a target
and is not part of ``make signoff``. The sign-off's ``rtl`` check leaves 332
of its compare points to random cycles in run r23 (333 in r20); the chain
proves those points through the synthesized netlist.
