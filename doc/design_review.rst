Design review
=============

The plan was worked through case by case against the requirements, looking
for faults that a concrete sequence of events can show. Each fault below came
with such a case. The plan and the specification carry the fixes. The last
column names the bench run (see :doc:`verification`) or the sign-off check
that covers the case.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Eight channels aligned on symbol boundaries at 64-QAM complete two
       blocks of every channel in the same symbol. With four
       add-compare-select units per step pair (N = 8) the sixteen blocks take
       16,384 cycles, while the demapper needs both partitions again after
       about 15,000, so it stalls, a window slot is freed late and samples are
       lost.
     - serious
     - N is 16 or 32. The aligned burst is the decoder's sizing case, with
       less than 400 cycles of overhead per block at N = 16. The pilot grid
       that the specification later fixed leaves 42 data subcarriers, so a
       symbol carries at most 126 pairs and completes at most one block per
       channel, and the two-block case can no longer arise at the port. The
       decoder is still sized for it.
     - run ``aligned`` (one block of every channel in one symbol), Viterbi
       unit bench (sixteen blocks at once, no overrun at N = 16)
   * - DR2
     - In that burst the decoder reads one channel's partition in
       ``deint_ram0`` while the demapper writes another channel's partition
       in the same macro, both on port 0.
     - moderate
     - The demapper writes on port 0 and the decoder reads on port 1.
     - run ``aligned``, RTL assertion on SRAM port use
   * - DR3
     - At N = 32 the block that opens codeword k+1 finishes about 32 cycles
       after codeword k and overwrites the channel's only Reed-Solomon slot
       while codeword k is still being decoded.
     - serious
     - A codeword is decoded and copied out within 600 cycles. The decoder
       starts no block 0 of a channel whose slot is still held and serves
       another channel instead.
     - run ``codeword_end``, RTL assertion on slot writes
   * - DR4
     - 50,000 core cycles hold only five symbols per channel at 625 kS/s,
       and the first byte leaves about 80,000 cycles after a frame start, so
       a stop and reset run that relocks compares nothing.
     - serious
     - Configuration is taken at frame starts and the defaults enable every
       channel, so a ``cfg`` reset keeps lock. The run carries one channel at
       the full sample rate with short frames and prints the number of
       compared packets.
     - runs ``stopreset`` and, at the eight-channel load, ``stopreset8``
   * - DR5
     - A stop freezes a port in mid-handshake while its partner keeps
       running: a read taken on the last edge never returns ``rvalid``, a
       held stream beat is taken again on every ``rec_clk`` edge, and samples
       disappear without a gap flag.
     - serious
     - Each domain has a port shell on its free-running clock that holds
       readies, responses, the stream beat and the sample register.
     - run ``stops``
   * - DR6
     - With ``core_stop_req`` high and the clock held, ``core_rst_n`` falls.
       The stop controller clears, the gate enable rises asynchronously and
       the domain runs through its reset with the request still high.
     - serious
     - The stop synchronizer, the state register and the acknowledge have no
       domain reset, so the gate enable changes only at a clock edge.
     - run ``stop_reset_order``
   * - DR7
     - A core reset flushes the recorder side while beat 5 of a committed
       packet waits on ``tready``, so ``tvalid`` falls without a handshake.
       A recorder reset during copy-out leaves the copier writing words 6 to
       12 of a packet at the start of the FIFO.
     - serious
     - After a core reset the recorder side finishes its packet, flushes and
       returns a flush-done that the core side waits for. After a recorder
       reset the copier abandons its codeword and counts it.
     - run ``copyout``
   * - DR8
     - ``cfg_rst_n`` clears the channel enables at a time unrelated to
       ``core_clk`` on paths timed as synchronous data, so core flops see the
       change in different cycles or go metastable. Core status read by the
       host during a core reset has the same fault.
     - moderate
     - Registers read across the ``cfg`` and ``core`` boundary take their
       reset synchronously from the synchronized reset.
     - sign-off crossings check, run ``reset_alone``
   * - DR9
     - A 512x32 SRAM turned by 90 degrees has its met4 supply bars running
       east-west under the east-west met5 straps, so it cannot reach the
       grid.
     - serious
     - Macros are placed R0, MX, MY or R180 only, in two rows around a
       central band.
     - sign-off grid check, floorplan check
   * - DR10
     - The stop controllers and reset synchronizers sit ahead of the root
       gate and are clocked at least 1.4 ns before the gated registers at ss,
       against 0.6 ns of skew, and at ff the reset release reaches a gated
       flop before its clock edge.
     - moderate
     - The free-running branch and the gated tree form one skew group, and
       the free branch is delayed to the gated insertion.
     - skew script, recovery and removal report
   * - DR11
     - The AXI4-Stream budget was worked out from the ``core_clk`` period,
       though the port is on ``rec_clk``.
     - moderate
     - 20 - 9 - 0.6 = 10.4 ns each way.
     - sign-off sdc and slack checks

Second review
-------------

A second reading of the plan found six more cases. SR1 to SR5 held for the
plan as first written; their fixes are in the specification and the RTL, and
each has a directed test that fails when its fault is put back. SR6 was
already handled by the design as built; its directed case was added and
passes, and the design was left alone.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR1
     - With the core running and three words in the sample FIFO, ``smp_rst_n``
       falls just before a ``core_clk`` edge. The core-side synchronizer
       asserts at once and clears the read pointer and the synchronized
       write pointer between core edges, so psync registers that are not
       reset see the empty flag and the read data change inside their setup
       window. A core reset does the same to the running stream side.
     - serious
     - Each FIFO side flushes only at its own clock edges, on a level request
       that crosses in two stages and stays until the side has flushed. The
       pointers cross in three stages, one more than the request.
     - unit bench ``sample_fifo_tb`` and ``stream_fifo_tb`` (a monitor fails
       on any change of a running side between its edges), runs
       ``reset_alone`` and ``stopreset``
   * - SR2
     - The host sets channel 0 to 64-QAM, stops ``cfg`` and pulses
       ``cfg_rst_n``. The reset synchronizer releases on the free clock
       during the stop, but the synchronously reset configuration registers
       get no gated edge, so after the restart channel 0 is still 64-QAM.
     - serious
     - The domain stays in reset, with its port closed, until two gated
       edges have passed with the reset applied, and the synchronous reset
       is asserted at an edge too.
     - unit bench ``clkctl_tb``, run ``stop_reset_order``
   * - SR3
     - A core reset ends while the stream side is holding a packet on
       ``tready``. Before the stream side flushes, ``rec_rst_n`` clears its
       record of the pending core flush, so flush-done never returns and
       the core side writes nothing again.
     - serious
     - The core side holds its flush request as a level until flush-done
       returns, and the stream side samples it after its own reset.
     - unit bench ``stream_fifo_tb``, run ``copyout``
   * - SR4
     - A retune stops ``smp_clk`` at the source with no sample lost, so no
       gap flag is set, and the psync counts the first sample of the new
       signal as the next sample of the old symbol and keeps a false lock.
     - serious
     - The first sample after every ``smp`` stop carries the gap flag.
     - unit bench ``sample_fifo_tb``, run ``gap``
   * - SR5
     - An event clear written as a one-cycle strobe stays active while
       ``cfg`` is stopped and clears a later event at once, or ends before a
       stopped core sees it, so the event returns.
     - moderate
     - Each clear is held in ``cfg`` until the core domain has taken it, and
       a cause in the same cycle wins over the clear.
     - run ``registers``
   * - SR6
     - Channels 0 and 1 are half a symbol apart with both current slots in
       ``window_ram0``. While channel 0's transform writes port 0, channel
       1's stage-one writes need the same port; if neither waits, a write is
       lost and a symbol is corrupted. Symbol-aligned tests may not show it.
     - serious
     - Already handled: a stage-one write always takes port 0, and transform
       results wait in an eight-word write queue whose space is reserved
       before each butterfly starts. The stalls are inside the FFT's budget
       of 377 cycles a job, within 688 for FFT and tracker together.
     - unit bench ``psync_fft``, stream ``staggered`` (odd channels half a
       symbol behind even ones): 500 cycles in which a stage-one write met a
       waiting result in the same slot, 4,096 bins equal to the model,
       longest job 377 cycles; the stream fails if no such cycle occurs

Review of the ``scan_clk`` pin
------------------------------

Release 1.0 missed the insertion limit of ``scan_clk`` in ``shift`` (6.330 ns
from its port at ss). For release 1.1 ``scan_clk`` moves from the north edge
to the middle of the south edge beside ``core_clk``, which changes the pin
sides of the plan, and the ``scan_clk`` feeds and the trunk clusters change
with it. The changed plan was worked through again against the requirements
and the plan's own figures, without the layout. Each case below came with its
worked figures. LR7 was already answered by the routed run of the change,
whose figures are in :doc:`units/clock_tree`.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - LR1
     - The feeds to the ``smp_clk`` and ``rec_clk`` muxes are 2.4 to 2.55 mm
       long. With a wire cut at 2.5 mm a placement that moves the ``smp``
       mux a little west takes one more repeater (0.2 to 0.5 ns), so the
       ``smp`` domain ends after the ``core_clk`` tree, up to 3.8 ns, and the
       balance can only add delay. Uncut, the slew at the mux can approach
       the 0.75 ns limit.
     - serious
     - A feed is cut only beyond 3 mm, so neither is cut. The slew at each
       mux is judged by the sign-off, and a domain that ends late loses a
       delay cell on the routed parasitics.
     - figures check (``insertion_port``, ``spread``); sign-off electrical
   * - LR2
     - Nothing judged the aim: the specification gave the insertion limit
       per domain tree, and the figures check reported the ``scan_clk``
       insertion from its port and its spread without a limit.
     - moderate
     - The specification gives 3.5 ns and 0.6 ns for ``scan_clk`` in
       ``shift``, and the figures check fails above them.
     - figures check and its bad input ``figures_slow_scan_feed.tcl``
   * - LR3
     - The feed delay of each domain was not budgeted, and the margin of the
       ``smp`` domain rests on it.
     - moderate
     - The feed, mux and tree of every domain are given per segment.
     - :doc:`units/clock_tree`, run record of release 1.1
   * - LR4
     - The generated pin map still showed ``scan_clk`` on the north edge, and
       integration had no figure for the ``scan_clk`` insertion.
     - minor
     - The pin map is generated again from the LEF of the release, and the
       insertion is given.
     - ``make handoff-check``, :doc:`integration_pins`
   * - LR5
     - The delay of a ``clkbuf_2`` cell was given as 0.17 ns in one place and
       0.21 ns in another, and the balance tolerance depends on it.
     - minor
     - Each figure is given with its load.
     - documents
   * - LR6
     - The scan port budget read "60% of 40 ns" and left out the 1.2 ns
       setup uncertainty that every other row subtracts.
     - minor
     - 40 - 16 - 1.2 = 22.8 ns each way.
     - sign-off sdc and slack checks
   * - LR7
     - The changed trunk had no routed figure, and a variant with a larger
       cluster cap gave 3.37 ns, which would leave about 0.1 ns for the
       ``core_clk`` port feed.
     - minor
     - The cap stays at 1.25 times the mean of all sinks (708).
     - figures check (``core_clk`` insertion 3.203 ns at ss)
   * - LR8
     - If the ``shift`` session gave ``scan_clk`` a port buffer like the scan
       data ports, the ``core_clk`` mux would see 0.15 to 0.25 ns more.
     - minor
     - Only ``scan_in`` and ``scan_out`` are buffered there, as the document
       now says.
     - figures check (``scan_feed`` of ``core_clk``)

Review of the LOST count (release 1.3)
--------------------------------------

Release 1.3 is a metal-only change after which a ``rec`` reset also counts in
``LOST`` the packet cut off on the port and the whole packets flushed from
the stream FIFO. The rule in :doc:`interface` (Packets counted in LOST), the
plan in :doc:`units/fifos` (Packets lost to a ``rec`` reset, Crossings) and
``eco/rtl.patch`` were worked through case by case, with pointer values and
the edges of both clocks, against the patched ``stream_fifo``,
``fifo_flush``, synchronizers, ``rs_copier``, ``axis_master``,
``core_status``, ``clkctl`` and ``flrx``. The patched stream FIFO, its two
``clkctl`` instances and the AXI4-Stream master were also run in a short
simulation with a copier model, in a testbench modelled on
``stream_fifo_tb.sv`` that counts the ``sf_lost`` pulses and the copier's own
count. That testbench is not in the repository. The simulator samples every
synchronizer at one instant, so ER1 and ER3 were shown by delaying the
port flags by 11 ns at the synchronizer inputs, which the 12 ns bound of the
constraints allows. The top-level bench and the sign-off were not run on the
patch, and none of the fixes below is in it yet.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test
   * - ER1
     - The read pointer and the two port flags cross in separate
       synchronizers and are added on the core side, but a packet boundary
       changes two or three of them at one ``rec_clk`` edge. Beat 12 of
       packet P is loaded into the output register 8.7 ns before
       ``core_clk`` edge c with ``tready`` low, and ``rec_rst_n`` falls
       13 ns after c, so the sum loaded at ``sf_abort`` comes from the
       samples of c. If ``m_axis_tlast`` reaches its first stage later than
       ``rd_gray``, c takes the new pointer (no word of P left) and the old
       ``tlast``, and ``LOST`` does not rise for a cut packet (simulated with
       ``tlast`` 11 ns late). With the pointer late instead, P is counted
       twice. When the first beat of the next packet is loaded 300 ns after
       P left whole, ``tvalid`` rises while ``tlast`` still shows the last
       beat of P, and ``LOST`` rises by 2 for one cut packet (simulated).
     - serious
     - Cross one value in place of three. The AXI4-Stream shell registers on
       ``rec_clk_free`` a 5-bit Gray count of the words taken on the port
       (the read pointer less ``m_axis_tvalid``), which moves at most one
       step an edge and is cleared with the read pointer. The core side
       subtracts its synchronized value from ``commit_ptr``. One to 13 words
       not taken are one packet and 14 to 17 are two, and
       ``u_port_valid_sync`` and ``u_port_last_sync`` are removed. The
       change takes 29 spare flops in place of 15, five of them clocked by
       ``rec_clk_free``.
     - ``stream_fifo_tb`` with an 11 ns delay at the synchronizer input of
       the port flags, and in a second run of the read pointer. Beat 12 is
       loaded under back-pressure 8.7 ns before a core edge and
       ``rec_rst_n`` falls 13 ns after it, and in a second case a first beat
       is loaded 300 ns after a whole packet with the same timing. One count
       is expected in each, and the patch gives 0 and 2.
   * - ER2
     - A ``core`` reset is followed by a ``rec`` reset before the core side
       has its answer. Packet P, the first after power-up, is stalled at
       beat 5 (``rd_bin`` 6) and ``core_rst_n`` is low for 30 ns. The core
       side then waits in flush with ``commit_ptr`` at 0 while the ``rec``
       side holds P. When ``rec_rst_n`` falls the sum is 26 words
       (0 - 6 modulo 32), and ``LOST`` rises by 2 where the rule gives 1
       (simulated). With ``rec`` stopped, one whole packet waiting
       (``rd_bin`` 13) and the same two resets, ``LOST`` rises by 2 for a
       packet that the ``core`` reset had already lost (simulated). Other
       pointer values give 0 to 3. The plan covers only the other order.
     - serious
     - Form no sum while the core side is in flush (``unsent_packets``
       gated by ``core_clear``, three spare gates). Packets counted in
       LOST then states that a ``rec`` reset before the flush of a ``core``
       reset has ended counts nothing, and that the packet which the
       ``core`` reset lets finish is lost uncounted if the ``rec`` reset
       cuts it.
     - ``stream_fifo_tb`` case of a ``rec`` reset while a ``core`` reset
       waits for the started packet, with the ``sf_lost`` pulses counted
       (0 expected after the fix), and a new case with ``rec`` stopped and
       one whole packet waiting across both resets. At the top, ``copyout``
       with ``rec_rst_n`` pulsed while the packet stalled at beat 5 still
       holds the ``core`` flush, and ``LOST`` read 40 core cycles later.
   * - ER3
     - The window leaves out the crossing delays. The constraints bound each
       ``rec`` to ``core`` crossing to 12 ns, so the sample taken at E-4 can
       show ``rec`` state up to 12 ns older. With both flags 11 ns late a
       packet whose last beat was taken 30 ns before the fall was counted,
       against the stated 24 ns (16 ns at most with no delay). That the
       sample predates the reset also needs the reset arrival plus crossing
       delay of the request to exceed that of ``m_axis_tvalid`` and
       ``rd_gray`` by less than one core period less the aperture, which
       nothing bounds. Otherwise a last beat presented is seen cleared and
       goes uncounted, or a half-cleared pointer is used. While the core
       domain is stopped the sample is that of the second-last core edge
       before the stop, so up to two packets that leave whole during a stop
       of any length are counted (simulated for one). That is not an effect
       of the asynchronous reset.
     - moderate
     - Either bound and state the window. From the fall at the pin it
       reaches back two core periods plus the delay of the slowest pointer
       or port crossing less that of the request. A maximum delay of 4 ns on
       these crossings of the stream FIFO in the ECO constraints, with its
       reason, makes it at most 28 ns, and a figures item on the ECO
       database checks the difference of reset arrival plus crossing delay
       against 8 ns. The core-stop case is stated with its count. Or remove
       the window. The taken count of ER1 is registered without a reset and
       held while the ``rec`` request is high, and the core side forms the
       sum from its sample three
       cycles after ``sf_abort`` with ``commit_ptr`` latched at
       ``sf_abort``. Only a beat taken at the ``rec_clk`` edge that meets
       the fall is then undecided, also across a core stop.
     - Unit bench sweep of the fall of ``rec_rst_n`` from 2 to 40 ns after
       the last beat is taken, with the crossings delayed to their bound,
       that reports the latest take still counted against the stated
       window. The figures item above, seen to fail on a long request
       crossing. ``stream_fifo_tb`` core stop with a packet taken whole
       during the stop and ``rec`` reset before the restart.
   * - ER4
     - The patch has no bench change (``eco/eco.mk`` applies
       ``eco/tb.patch`` only where it exists), and the bench and its
       documents keep the count of release 1.2. In ``copyout`` the packet is
       stalled at beat 0 and the next codeword is partly copied behind it
       when ``rec`` is reset, so release 1.3 counts two (the same state at
       beat 5 gave two in the simulation), and the check for exactly one
       more misses. ``end_round_group`` misses whenever a ``rec`` round
       raises ``LOST`` by more than one. :doc:`stop_reset_restart` (at most
       one more in a ``rec`` round, a count of the packet being copied only)
       and :doc:`verification` (``copyout`` adds one) give the old rule.
       On the patched RTL ``stream_fifo_tb`` would leave ``sf_lost``,
       ``port_valid`` and ``port_last`` open, and it checks no count.
     - moderate
     - An ``eco/tb.patch`` in which ``copyout`` requires two, with a further
       ``rec`` reset that cuts a packet with nothing behind it and requires
       one. ``end_round_group`` checks the accounting of :doc:`interface` in
       place of the bound of one, with ``DECODED`` equal to the packets
       delivered whole plus ``LOST`` once the output is idle, less those
       inside the window. The two documents follow, and ``stream_fifo_tb``
       counts ``sf_lost`` in every reset case.
     - ``copyout``, ``stopreset`` and ``stopreset8`` in the ECO bench, and
       ``stream_fifo_tb`` on the patched RTL.
   * - ER5
     - The port tables do not match the patch. The stream FIFO table in
       :doc:`units/fifos` lacks ``sf_lost``, ``port_valid`` and
       ``port_last``, and the copier table in :doc:`units/rs` lacks
       ``sf_lost``. There and in :doc:`specification` (Reed-Solomon to
       stream FIFO, Events to status) ``ev_lost`` is still one pulse after
       ``sf_abort`` for the packet being copied, though it is now high for
       up to three cycles in a row. The crossings table calls the port flags
       levels used only at ``sf_abort``, though they enter the sum with the
       pointer.
     - minor
     - Add the three ports and the copier input, and give ``ev_lost`` as
       one cycle for each lost packet, up to three in a row after
       ``sf_abort``.
     - The tables compared with the port lists of the patched
       ``stream_fifo`` and ``rs_copier``.

The plan and the patch were revised after this review. ER1 and ER3 are
fixed together by the second form of the ER3 fix. The ``rec`` side keeps a
5-bit Gray count of the beats taken on the port (``taken_gray``, on
``rec_clk_free``, without a reset), cleared only when it clears for a reason
other than its own request. The core side reads it through two stages in the
cycle after ``sf_abort``, when it has been stable for a full core cycle, so
no window is left but a beat at the ``rec_clk`` edge of the fall. The port
flag synchronizers and ``unsent_q`` are gone, and the word count took 24 flops.
ER2 is fixed by ``core_open_q``, which is high when the core side was out of
flush in the previous cycle and low after reset. It keeps a ``rec`` reset
that meets a flush of the core side from counting, and :doc:`interface` says
so. ER4 and ER5 are fixed in the bench
patch and the documents.

The cases below held for the patch as written, apart from the findings
above. "Simulated" means the short run described above with no crossing
delay, and "read" means worked on paper from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - case
     - result
     - checked
   * - First beat presented and not taken, nothing waiting
     - one packet counted
     - simulated
   * - Beat 5 or 7 presented, nothing waiting, also with a 2 ns reset pulse
     - one packet counted
     - simulated
   * - Last beat presented under back-pressure, with and without a whole
       packet waiting
     - one and two packets counted
     - simulated
   * - Beat 9 presented with a whole packet waiting (16 words stored)
     - two packets counted
     - simulated
   * - Beat 5 presented with the next packet partly written and the FIFO
       full
     - two packets counted, one of them by the copier
     - simulated
   * - Last beat taken 200 ns before the fall, and taken 2 to 40 ns before
       it
     - nothing counted for the first. The others were counted up to 16 ns
       before the fall, inside the stated window.
     - simulated
   * - No packet on the port and one whole waiting (``rec`` stopped)
     - one packet counted
     - simulated
   * - ``rec`` stopped with beat 5 presented, and with the last beat taken
       while stopped
     - one packet counted, and none
     - simulated
   * - Five words of a packet written, nothing else stored
     - one packet counted by the copier
     - simulated
   * - Fall of ``rec_rst_n`` at 21 offsets from -30 to +30 ns around the
       commit, and at 17 offsets from -16 to +16 ns around the read of the
       last word
     - one packet counted at every offset, by the copier when
       ``sf_abort`` came first and by the FIFO side otherwise
     - simulated
   * - Two ``rec`` resets 40 to 420 ns apart, the second during the first
       handshake and after it
     - the second adds nothing
     - simulated
   * - ``rec`` reset then ``core`` reset, before or after ``sf_abort``
     - the ``core`` reset clears ``lost_pending`` and ``LOST``, and the
       ``sf_abort`` that follows it loads the reset ``unsent_q``
     - read
   * - ``rec`` reset right after power-up
     - nothing counted
     - simulated
   * - Metastable request synchronizer, resolved either way
     - E moves by one edge and the sample still predates the fall
     - read
   * - Metastable pointer synchronizer alone, resolved either way
     - a neighbouring Gray value, inside the window (port flags in ER1)
     - read
   * - Copier ``ev_lost`` and the ``LOST`` counter in ``core_status``
     - ``ev_lost`` carries the copier's count in the cycle after
       ``sf_abort`` and the FIFO's counts in the cycles after that, one a
       cycle. ``LOST`` was complete by the 7th core edge after the fall in
       the simulation, and is by the 8th with the request metastable.
     - simulated, read
   * - ``core`` domain stopped, packet taken whole during the stop, then
       ``rec`` reset
     - counted, inside the stated window (see ER3)
     - simulated
   * - ``scan_mode`` high
     - not relevant to the count. The resets bypass the synchronizers and
       every domain runs on ``scan_clk``, and the added flops are spare
       flops, which are outside the scan chains.
     - read

Second reading of the LOST count
--------------------------------

The revised plan for release 1.3 was worked through again, case by case, with
pointer values and the edges of both clocks. It was read against the rule in
:doc:`interface` (Reset of one domain, Packets across a stop or reset, Packets
counted in LOST), the plan in :doc:`units/fifos` (Stream FIFO, Flush after a
reset, Packets lost to a ``rec`` reset, AXI4-Stream master, Crossings),
:doc:`specification` (Reed-Solomon to stream FIFO) and ``eco/rtl.patch``
applied to a copy of ``stream_fifo``, ``fifo_flush``, the synchronizers,
``rs_copier``, ``axis_master``, ``core_status``, ``reset_sync``, ``clkctl``
and ``flrx``. The patched stream FIFO, its two ``clkctl`` instances and the
AXI4-Stream master were also run in short simulations with a copier model,
in testbenches modelled on ``stream_fifo_tb.sv`` that are not in the
repository. They compare the ``sf_lost`` pulses and the copier's count with
the packets committed less the packets whose last beat the recorder took.
The simulator has no gate delays and no metastability, so the crossing and
reset delays of LR11 and LR12 were put into a copy by hand, and the
synchronizer cases were worked on paper only. The fixes proposed for LR9 to
LR11 were tried in a further copy. With them every simulated case gave the
rule's count, and ``stream_fifo_tb``, with the new ports connected, still
passed (2,147 checks, 368 packets in the simulator). The top-level bench, the
ECO bench and the sign-off were not run. The numbers continue those of the
``scan_clk`` review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test
   * - LR9
     - A ``core`` reset while the last beat of packet P is presented under
       back-pressure (``rd_bin`` 13, ``in_packet`` 0). The ``rec`` side has
       no packet to finish, so it answers at once and clears ``taken_gray``.
       The handshake ends with the beat still presented, and when the
       recorder takes it ``taken_gray`` becomes 1 while ``commit_ptr`` is 0.
       Until the next flush every count is one word off. An idle ``rec``
       reset then gives 0 - 1 = 31 words and raises ``LOST`` by 2 with
       nothing lost. The next packet with its last beat presented gives 0
       and is not counted, and that beat with a whole packet waiting gives
       13 and counts 1 for 2. A ``rec`` reset while P's last beat is still
       presented after the handshake counts 0 for a packet that the rule
       counts, because the ``core`` flush is over. All four were simulated.
     - serious
     - The ``rec`` side holds its answer to a ``core`` flush until the
       output register is empty (``hold`` = ``in_packet`` or
       ``m_axis_tvalid``), and ``rec_valid`` ignores the committed count
       while ``rec_peer_flush`` is high. ``m_axis_tvalid`` becomes an input
       of ``stream_fifo`` beside ``port_taken``, and an OR2, an AND2 and an
       inverter come from the spares. ``sf_wr_ready`` then stays low until
       the recorder takes the last beat of the started packet, and
       :doc:`interface` should say so under Reset of one domain. The LOST
       rule should add that a packet started before a ``core`` reset is lost
       uncounted if a ``rec`` reset cuts it during that flush. The reason
       now given ("its own rule already allows the loss") does not cover
       it, because the ``core`` rule says that packet is finished. With the
       fix the four cases gave 0, 1, 2 and 0, the last because that reset
       now falls inside the ``core`` flush.
     - ``stream_fifo_tb``: ``core`` reset with beat 12 presented and
       ``tready`` held low for 30 ``rec_clk`` cycles after the reset ends,
       then the beat taken. Follow it with an idle ``rec`` reset (0
       expected), a next packet cut at its last beat (1), and that packet
       with a whole one waiting (2), counting ``sf_lost``. At the top, the
       same ``core`` reset in ``copyout`` followed by an idle ``rec`` reset,
       with ``LOST`` read 40 core cycles later.
   * - LR10
     - A second ``rec`` reset that falls just after the first one's
       handshake. ``u_rec_flush.request`` falls at a ``rec_clk`` edge, but
       ``taken_gray`` is cleared only at the next edge, 20 ns later. If the
       core side has seen the request low at two of its edges in between,
       its flush ends and the second request gives a new ``sf_abort`` with
       ``core_open_q`` high. ``commit_ptr`` is 0 and ``taken_gray`` still
       holds the count from before the first reset, so ``LOST`` rises by 1
       or 2 with nothing committed or presented. Simulated with the second
       fall 16.0, 17.5 and 19.0 ns after the request fell (40 offsets from
       0.5 to 20 ns), and in 3 of 840 random pairs of resets. The same can
       happen right after the power-up flush, where ``taken_gray`` is still
       unknown (read). The plan's statement that a second reset during the
       handshake changes nothing does not hold at its end.
     - moderate
     - Clear ``taken_gray`` at the edge that ends the request:
       ``taken_clear`` = ``rec_clear`` and (not ``rec_request`` or
       ``peer_done_sync`` of ``u_rec_flush``). ``peer_done_sync`` is high
       only after the core side has answered at E, so the sample is already
       taken. The sample of any later ``sf_abort`` then comes at least one
       core period after that clear, and two with the fix of LR11.
       The statement in :doc:`units/fifos` follows.
     - ``stream_fifo_tb``: a ``rec`` reset, then a 2 ns ``rec`` reset at
       0.5 ns steps from 0.5 to 20 ns after ``u_rec_flush.request`` falls,
       at two core phases, with ``sf_lost`` counted (0 expected for the
       second). The same after power-up in the four-state run, where no
       ``sf_lost`` may be unknown.
   * - LR11
     - The claim that the sample is exact rests on delays that nothing
       bounds. ``taken_gray`` is sampled at E-1, one core period after the
       request was taken at E-2. Its last change must reach the core side
       before E-1 less setup. So the reset skew from the request flop to
       ``m_axis_tvalid``, plus the ``taken_gray`` crossing, less the request
       crossing, must stay under one core period less setup. The constraints
       bound the crossing alone to 12 ns, and no constraint or check names
       the reset paths through the set and clear arcs. With the
       ``taken_gray`` crossing at 11.9 ns and the reset reaching
       ``m_axis_tvalid`` 1 ns after the request flop, the recorder took a
       last beat at the ``rec_clk`` edge 0.9 ns after the fall at the pin.
       ``LOST`` rose by 1 for that whole packet in 6 of 144 runs (core phase
       in 0.25 ns steps, three packets) and by 0 in the others (simulated).
       The reason given for this crossing in the ECO sign-off configuration
       repeats the claim.
     - moderate
     - Load ``lost_pending`` one cycle later from a second flop after
       ``abort_q``, and hold ``commit_ptr`` while either flop is high. The
       sample is then taken at E, two core periods after the request, and
       ``taken_gray`` still cannot clear before E plus two ``rec_clk``
       periods. That covers the 12 ns crossing bound and a reset skew of up
       to about 11 ns, which the figures check should report for
       ``u_axis.m_axis_tvalid`` against ``u_stream_fifo.u_rec_flush.request``.
       The same 144 runs then all gave 0. The crossing reason and the
       timing of ``LOST`` in :doc:`interface` (LR13) follow. Sampling at E-1
       would also do with a 4 ns bound on the ``taken_gray`` crossing and
       the skew held under 7 ns.
     - Unit bench with the ``taken_gray`` crossing delayed by 11.9 ns and
       the reset of the AXI4-Stream master by 1 ns. The fall of
       ``rec_rst_n`` sweeps from 1 ns before to 1 ns after the edge that
       takes beat 12, at 48 core phases, and the count is compared with the
       recorder's takes. The figures item must be seen failing on a
       stretched reset net.
   * - LR12
     - The window is stated three ways. :doc:`interface` says a beat is
       taken at an edge before the fall of ``rec_rst_n`` and that the count
       is exact with no window of doubt. :doc:`units/fifos` leaves a doubt
       at the edge at which the reset falls. The RTL counts a beat when
       ``m_axis_tvalid`` is still high at the ``taken_gray`` flop. The reset
       reaches ``m_axis_tvalid`` through the clear arcs of the reset
       synchronizer and of ``m_axis_tvalid`` and through the reset net, a
       few ns after the pin, so at an edge in that interval the recorder
       takes the beat and ``taken_gray`` counts it. That packet leaves whole
       and is not counted, while a bench written from :doc:`interface`
       expects a count (the 138 runs of LR11 that gave 0). At the edge where
       ``m_axis_tvalid`` falls, the recorder and ``taken_gray``, which has
       no reset, can capture it differently, and one Gray bit can go
       metastable.
     - moderate
     - :doc:`interface` defines a beat as taken when ``m_axis_tvalid`` and
       ``m_axis_tready`` are high at a ``rec_clk`` edge. It states that
       ``m_axis_tvalid`` falls within a given time of the fall of
       ``rec_rst_n``, taken from the ECO database, and that a beat at the
       one edge in that interval may be counted either way. The words
       "exact, with no window of doubt" go, and :doc:`units/fifos` uses the
       same words.
     - The sweep of LR11 with the bench's own taken beats as reference.
       Outside the stated interval the count must match. Inside it 0 or 1
       is accepted and the number of each is reported.
   * - LR13
     - "``LOST`` has risen by the 8th ``core_clk`` edge after the fall"
       assumes the request reaches the core side's first stage before the
       first edge after the fall. If the fall comes just before that edge,
       the request can be taken at the second edge, or at the third if
       that stage goes metastable and resolves low. The second of two FIFO
       packets is then counted at the 9th edge. The request path from the
       pin through the set arc is not timed (see LR11).
     - minor
     - State the bound from the arrival of the request at the core side, or
       bound that path to one core period in the figures check and give
       the 9th edge, or the 10th with the fix of LR11.
     - Unit bench reading the count at every core edge after the fall, with
       the request delayed to the stated bound, at 12 core phases.
   * - LR14
     - ER5 is only partly fixed. :doc:`units/rs` says ``ev_lost`` is high
       for up to three cycles in a row after a recorder reset. It is high in
       the cycle after ``sf_abort`` for the copied packet, low in the next,
       and high in the third and fourth for the FIFO's packets. Its events
       table still gives only the copier's cause.
     - minor
     - Give the cycles of ``ev_lost`` as above, and the FIFO's packets as a
       second cause in the events table.
     - An assertion in a unit bench of the copier on the cycles of
       ``ev_lost`` after ``sf_abort``, with zero, one and two FIFO packets.
   * - LR15
     - :doc:`integration` says a spare flop used by a metal change has its
       ``RESET_B`` on the domain's synchronized reset. In the patch, 15 of
       the 24 new flops have no reset (``taken_gray`` and the ``taken``
       synchronizer). The ECO patch finder ties them high, but a flop wired as
       the document says would clear ``taken_gray`` at the fall, and every
       ``rec`` reset would count as if no beat had been taken.
     - minor
     - The document says that a register without reset has ``RESET_B``
       tied high, and names the 1.3 registers.
     - The ECO netlist check that every ``u_stream_fifo.taken_gray`` and
       ``g_taken_sync`` flop has ``RESET_B`` on the tie-high net, seen
       failing on a copy with one wired to ``rec_reset_n``.
   * - LR16
     - ER4 is only partly fixed. ``eco/tb.patch`` now changes the top-level
       bench (not read in full here), but ``stream_fifo_tb`` on the patched
       RTL leaves ``sf_lost``, ``rec_clk_free`` and ``port_taken`` open, so
       ``taken_gray`` is never clocked and no count is checked.
       :doc:`stop_reset_restart` (at most one more in a ``rec`` round) and
       :doc:`verification` (``copyout`` adds one) still give the rule of
       release 1.2.
     - minor
     - The ECO patch connects the three ports in ``stream_fifo_tb`` and adds
       the cases of LR9 to LR13. The two documents give the count of release
       1.3 for the ECO bench.
     - ``stream_fifo_tb`` on the patched RTL, seen failing on the RTL
       without the fixes of LR9 and LR10.

The patch was revised again after this reading. LR9 is fixed by clearing the
count to -1 where a beat is still presented, so that it reads 0 once that
beat is taken after the flush, which needs no change to the flush protocol.
LR11 is fixed as proposed, with ``lost_pending`` loaded two cycles after
``sf_abort`` (``abort_delay``, one more flop) and ``commit_ptr`` cleared at
that load. LR10 is fixed by the same delay rather than by the proposed clear
on the answer, which would have added an output to ``fifo_flush`` and changed
the synthesized form of its request register. A second reset is counted only
once the core side has left its flush, at least four core cycles after the
request fell, and the count is cleared at the next ``rec_clk`` edge after
that fall. LR12 and LR13 are fixed in :doc:`interface`, which now defines a
beat as taken by ``m_axis_tvalid`` and ``m_axis_tready`` at the port and gives
the 10th ``core_clk`` edge. LR14 and LR15 are fixed in :doc:`units/rs` and
:doc:`integration`. LR16 is open, because ``stream_fifo_tb`` is not run on the
patched RTL.

Both readings were worked on a count of words. Before the bench was run the
count was simplified further. The ``rec`` side now counts packets taken to
their last beat in two Gray bits, and the core side subtracts it from its
committed packet count, which it already holds, in place of subtracting a
word count from a committed word pointer. Every argument above on the clear,
the -1 for a beat still presented, the sample two cycles after ``sf_abort``
and ``core_open_q`` carries over unchanged, because a packet is committed
whole and taken in order. The change then takes 13 flops and 29 gates in
place of 25 flops and 92 gates, and the word count's path through 15 spare
clusters, which missed setup by 16 ns in a trial of the layout stage, is
gone. The simplified count was read once more below.

The cases below held for the revised patch, apart from the findings above.
"Simulated" means the short runs described above with no added delay, and
"read" means worked on paper from the RTL. The random runs made 1,200
``rec`` resets over three seeds, at random times with random ``tready``.
One in five fell while ``rec`` was stopped, one in seven while ``core`` was
stopped, and one in three was a 2 ns pulse.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - case
     - result
     - checked
   * - ER1, separate crossings of the pointer and the port flags
     - fixed. One Gray count crosses, and it held in every random run.
     - simulated, read
   * - ER2, a ``rec`` reset while the core side is in a ``core`` flush, in
       both of its cases
     - fixed. ``core_open_q`` is low, so ``abort_q`` stays low and nothing
       is counted (but see LR9 for the end of that flush)
     - read
   * - ER3, a packet taken whole during a ``core`` stop
     - fixed. ``taken_gray`` is held by the request until the core side has
       answered, and the sample comes from running core edges after the
       restart (but see LR11 and LR12 for the window)
     - simulated, read
   * - Beat 0 to 12 presented and not taken with the FIFO as full as it
       gets (16 words stored, up to 17 not taken)
     - 1 for beats 0 to 8 and 2 for beats 9 to 12, and 1 more by the copier
       where a packet was partly written
     - simulated
   * - Beat 5 presented, nothing waiting
     - 1
     - simulated
   * - Last beat taken at the edge before the fall, with and without a whole
       packet waiting
     - 1 and 0
     - read, random runs
   * - No packet on the port and one whole waiting (``rec`` stopped or the
       count not yet across)
     - 1
     - read, random runs
   * - During a copy, some words written
     - 1, by the copier. ``commit_ptr`` leaves out the uncommitted words,
       so the FIFO side does not count it again
     - simulated
   * - ``rec`` stopped with a beat presented, taken or not while stopped,
       then reset
     - ``taken_gray`` runs on ``rec_clk_free`` and the count matched
     - random runs
   * - ``core`` stopped during the ``rec`` reset
     - the count matched after the restart
     - random runs
   * - ``core`` reset before ``sf_abort``, or between ``sf_abort`` and the
       last ``sf_lost``
     - ``abort_q`` and ``lost_pending`` are cleared, ``core_open_q`` is 0
       after the reset, so the repeated ``sf_abort`` counts nothing, and
       ``LOST`` is cleared by the synchronous reset
     - read
   * - A second ``rec`` reset falling 10 to 640 ns after the first ended
     - the second added nothing, apart from the window of LR10
     - simulated
   * - Reset pulse of 2 ns
     - the reset synchronizer clears at once, so it acts as a long pulse
     - random runs
   * - Fall at 1 ns steps from 0 to 36 ns after the core edge that writes
       a last word, and after the ``rec_clk`` edge that loads a last word
       into the output register
     - every packet counted once, by the copier or by the FIFO side
     - simulated
   * - ``rec`` reset during the power-up flush
     - ``core_open_q`` is 0 from reset, so nothing is counted, and the
       flush clears ``taken_gray`` for at least two ``rec_clk`` edges
       (but see LR10 just after it)
     - read
   * - Metastable request synchronizer on the core side, resolved either way
     - E moves by one edge, and ``taken_gray`` is still held
     - read
   * - Metastable ``taken_gray`` synchronizer
     - its input is stable when the first stage samples it, given the bound
       of LR11
     - read
   * - Metastable answer synchronizer on the ``rec`` side
     - only the clear of ``taken_gray`` moves, and it comes after the
       sample
     - read
   * - Copier ``ev_lost`` and the ``LOST`` counter in ``core_status``
     - the copier's pulse and the FIFO's never meet in one cycle, and the
       counter adds one a cycle
     - read
   * - ``scan_mode`` high
     - not relevant to the count. The added flops are spares outside the
       scan chains, so the scan test does not cover them.
     - read

Reading of the packet count
---------------------------

The simplified count of release 1.3 was worked through case by case, with
pointer values and the edges of both clocks. The ``rec`` side counts packets
taken to their last beat in ``taken_gray``, and the core side subtracts that
count from ``commit_held`` two cycles after ``sf_abort``. The reading was made
against the rule in :doc:`interface` (Reset of one domain, Packets across a
stop or reset, Packets counted in LOST), the plan in :doc:`units/fifos`
(Stream FIFO, Flush after a reset, Packets lost to a ``rec`` reset,
AXI4-Stream master, Crossings), :doc:`specification` (Reed-Solomon to stream
FIFO) and ``eco/rtl.patch``. The patch was applied to a copy of
``stream_fifo``, ``fifo_flush``, the synchronizers, ``rs_copier``,
``axis_master``, ``core_status``, ``reset_sync``, ``clkctl`` and ``flrx``.
PC1 and PC2 were settled in short simulations of the patched stream FIFO, its
two ``clkctl`` instances and the AXI4-Stream master with a copier model. The
testbench was modelled on ``stream_fifo_tb.sv`` and is not in the repository.
It counts the ``sf_lost`` pulses of each reset. The simulator has no gate
delays, so the delay of the ``rec`` request into the core side's synchronizer
was set by hand to 0, 8 and 11 ns in a copy, which is inside the 12 ns bound.
The proposed fix of PC1 and PC2 was tried in a further copy. All other cases
were worked on paper. The top-level bench, the ECO bench and the sign-off
were not run. LR16 is still open, because ``stream_fifo_tb`` leaves the new
ports open.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test
   * - PC1
     - LR10 is not fixed by the later sample. A second ``rec`` reset falls
       less than one ``rec_clk`` period after ``u_rec_flush.request`` of the
       first has fallen at ``rec_clk`` edge R. The clear of ``taken_gray`` needs the request low
       at the next ``rec_clk_free`` edge, R + 20 ns, but the second reset
       has set it again before that edge, so the count keeps its value from
       before the first reset. If the core side saw the request low at two
       of its edges, it has one cycle out of flush, and the second
       ``sf_abort`` comes with ``core_open_q`` high. ``commit_held`` is then
       0, because at most one word was written, and ``LOST`` rises by 0
       minus the stale count modulo 4 with nothing lost. With one packet
       taken before the first reset it rose by 3. This was simulated for 66
       pairs of resets (second fall 2 to 23 ns after the request fell, three
       core phases). Four gave 3 with no added delay, and 10 gave 3 with the
       request delayed by 8 or 11 ns. After power-up with ``rec`` released
       200 ns before ``core``, a second fall 16 to 19 ns after the request
       fell left ``lost_pending`` unknown in the four-state simulation. The
       statements in :doc:`units/fifos` that the count has been cleared by
       then, and that a second reset during a handshake changes nothing,
       fail here.
     - serious
     - ``core_open_q`` rises only after ``core_clear`` has been low for
       three cycles in a row (two more flops and a wider AND from the
       spares). The core side then counts a second request only if the
       first was seen low at four core edges. That takes more than 24 ns
       at its source with the 12 ns crossing bound, so a ``rec_clk_free``
       edge has cleared the count. The fix also covers PC2. With it all 66
       pairs gave 0 at each delay, and after power-up nothing was unknown
       (simulated, also with four cycles). The alternative is the clear of
       LR10 at the edge that ends the request, which covers PC1 only.
       :doc:`units/fifos` states the new condition.
     - ``stream_fifo_tb``: one packet taken, an idle ``rec`` reset, then a
       2 ns ``rec`` reset 2 to 23 ns after ``u_rec_flush.request`` falls at
       three core phases, with the request crossing delayed by 0 and 11 ns.
       ``sf_lost`` is counted and 0 is expected for both resets. The same
       follows power-up with ``rec`` released 200 ns before ``core``, and no
       ``sf_lost`` may be unknown.
   * - PC2
     - The end of a ``core`` flush has an undecided interval that is not
       stated. A ``core`` reset meets the last beat of packet P presented
       under back-pressure, so the ``rec`` side answers at once and clears
       ``taken_gray`` to -1. The core side's request has fallen and
       ``u_rec_flush.done`` is still high when ``rec_rst_n`` falls. The
       reset clears ``done`` and sets ``request`` at once, but the two
       cross in separate synchronizers. If the core side sees the answer
       fall at an edge before the one at which it sees the request, it
       leaves flush for a cycle, ``core_open_q`` is high at ``sf_abort``,
       and ``LOST`` rises by 1 for P. If it sees both at one edge, nothing
       is counted. :doc:`interface` says that a ``rec`` reset during that
       flush counts nothing. Of 28 resets that fell while the answer was
       high, none counted with no added delay, 13 counted with the request
       8 ns late and 23 with it 11 ns late (simulated). A metastable first
       stage gives the same spread.
     - moderate
     - The fix of PC1, which was tried with the same delays, and no reset
       that fell during the answer counted. A reset long after the flush
       still counts P (1 at 100, 200 and 300 ns). :doc:`interface` states
       the interval in which P may be counted or not. It runs from the fall
       of the ``rec`` side's answer to three ``core_clk`` cycles plus the
       crossing and synchronizer delay after it (about 72 ns). Before that
       interval nothing is counted.
     - ``stream_fifo_tb``: a ``core`` reset with the last beat held, then a
       2 ns ``rec`` reset swept in 2 ns steps from the fall of
       ``u_core_flush.request`` to 80 ns after it, with the request crossing
       delayed by 0, 8 and 11 ns. Every reset that falls while
       ``u_rec_flush.done`` is high must give 0. Each later one is reported
       with its count and must give 1 past the stated interval.
   * - PC3
     - LR12 is only partly fixed. :doc:`interface` says that a beat at an
       edge inside the reset delay "is taken exactly when the port still
       showed" ``m_axis_tvalid`` and that the count "follows the port in
       every case". ``taken_gray`` takes ``m_axis_tvalid`` inside the block,
       while the recorder takes it at the pin after the output path, so at
       the edge where ``m_axis_tvalid`` falls the two can differ. One
       ``taken_gray`` bit can also go metastable there. The document gives
       no figure for the delay from ``rec_rst_n`` to the fall of
       ``m_axis_tvalid``.
     - minor
     - State that a beat at that one edge may be counted either way, and
       give the delay from the ECO database, as LR12 proposed.
       :doc:`units/fifos` uses the same words.
     - The sweep of LR11 and LR12, with the bench's own takes as the
       reference. Outside the stated delay the count must match, and inside
       it 0 or 1 is accepted and the number of each is reported.
   * - PC4
     - LR11 is only partly fixed. :doc:`units/fifos` says that the sample
       two cycles after the request covers the 12 ns crossing and "the
       skew" of the reset net from ``u_stream_fifo.u_rec_flush.request`` to
       ``u_axis.m_axis_tvalid``. No bound on that skew is given, and no
       figures or constraint item reports it, although LR11 asked for one.
       Its margin is one core period less setup.
     - minor
     - Add the figures item of LR11 on the ECO database, with a limit of
       11 ns, and give the limit in :doc:`units/fifos`.
     - The figures item, seen failing on a copy with a stretched reset net
       to ``u_axis.m_axis_tvalid``.
   * - PC5
     - The accounting in :doc:`interface` misses the packet that straddles
       a ``core`` reset. P is started before the ``core`` reset and is not in
       the ``DECODED`` that follows. It is either delivered whole or, after
       the flush, counted in ``LOST`` when a ``rec`` reset cuts it. Either
       way "``DECODED`` equals the packets delivered whole plus ``LOST``" is
       off by one, and only a ``rec`` reset during the flush is named as an
       exception. The reason given for counting nothing during that flush
       ("its own rule already allows the loss") does not cover P either,
       because the ``core`` rule says that P is finished (LR9).
     - minor
     - Name the straddling packet as a second exception to the sum. Give
       as the reason for counting nothing during the flush that the core
       side's committed count has been cleared, not the ``core`` rule.
     - ``copyout`` in the ECO bench with P taken whole after the ``core``
       flush, with ``DECODED``, ``LOST`` and the packets delivered read once
       the output is idle.
   * - PC6
     - The documents lag the simplified patch. :doc:`units/fifos` still
       names ``commit_ptr`` (A ``rec`` reset that meets a flush), which the
       RTL no longer has. Its table gives ``commit_held`` as held from
       ``sf_abort``, but it follows ``commit_bin`` one cycle late and holds
       for the two cycles after the edge that ends ``sf_abort``. The
       ``taken_gray`` crossing reason in ``signoff/flrx_eco1.toml`` still
       describes a count of beats read the cycle after ``sf_abort``.
     - minor
     - Use ``commit_bin``, describe ``commit_held`` as above, and give the
       crossing reason as a 2-bit Gray count of packets read two cycles
       after ``sf_abort``.
     - The port and register tables and the crossing reasons compared with
       the patched RTL.

The cases below held for the patch as written, apart from the findings
above. "Simulated" means the short runs described above with no added
delay, and "read" means worked on paper from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - case
     - result
     - checked
   * - Range of the difference, with 16 words stored and one word in the
       output register
     - a third packet would need 27 words, so the difference is 0 to 2. After
       a ``core`` flush with a beat held it is the committed count plus one,
       at most 2, because that beat blocks the port and 16 words hold one
       whole packet
     - read
   * - A beat presented at a clear of ``taken_gray``
     - always a last beat. Once ``in_packet`` is low, the last word popped
       had ``tlast``, and after the ``rec`` side's own request
       ``m_axis_tvalid`` is low. A beat taken at the clear edge gives 0 and
       one still held gives -1, which reads 0 once it is taken
     - read
   * - First beat presented and not taken, nothing waiting
     - 1
     - read
   * - Beat 5 presented, nothing waiting
     - 1
     - simulated
   * - Last beat held under back-pressure, one whole packet waiting, and
       nothing waiting
     - 2 and 1
     - simulated, read
   * - Last beat taken at the edge before the fall, with and without a
       whole packet waiting
     - 1 and 0, apart from the edge of PC3
     - read
   * - No packet on the port and one whole waiting
     - 1
     - read
   * - During a copy, some words written, and with 16 words stored
     - 1 by the copier, and ``commit_held`` leaves out the uncommitted
       words. Beat 0 presented with four words of the next packet stored
       gives 1 and 1, and beat 9 presented with a whole packet stored
       gives 2
     - read
   * - Last word written at the edge before ``sf_abort``, and in the
       ``sf_abort`` cycle
     - counted by the FIFO side in the first case and by the copier in the
       second. No word is written in the ``sf_abort`` cycle, so
       ``commit_held`` takes its last value at the edge that ends it
     - read
   * - Fall just before and just after the ``rec_clk`` edge that loads a
       last word
     - 1 either way
     - read
   * - Back-to-back packets and the ``tlast`` of a beat
     - ``packet_taken`` uses the register's ``m_axis_tlast`` before the edge
       that loads the next beat, and the count moves one step at a time
     - read
   * - Straddling packet, ``rec`` reset 100 to 300 ns after the ``core``
       flush
     - 1, as :doc:`interface` states
     - simulated
   * - ``rec`` stopped with a beat presented, taken or not during the stop,
       then reset
     - ``taken_gray`` runs on ``rec_clk_free`` and is held by the request
     - read
   * - ``core`` stopped during the ``rec`` reset
     - the sample and ``commit_held`` use running core edges after the
       restart
     - read
   * - ``core`` reset before ``sf_abort``, before ``lost_pending`` is
       loaded, or during the ``sf_lost`` pulses
     - ``abort_delay``, ``lost_pending`` and ``core_open_q`` are cleared at
       once, and ``LOST`` is cleared by the synchronous reset
     - read
   * - ``rec`` reset while the ``rec`` side finishes its packet in a ``core``
       flush
     - 0, as stated
     - read
   * - Second ``rec`` reset before the first's request falls, or more than
       one ``rec_clk`` period after it
     - 0. An answer given before the second reset ends the request, and the
       later case is cleared first
     - simulated, read
   * - Reset pulse of 2 ns
     - the reset synchronizer and ``async_rst_n_q`` clear at once
     - simulated
   * - ``rec`` reset during the power-up flush
     - 0, because ``core_open_q`` is low
     - read
   * - Metastable synchronizers, each resolved either way
     - the core side's request synchronizer moves E by one edge, and the
       ``rec`` side's synchronizers move only the clear and the answer.
       ``taken_gray`` is stable at the sample within the bound of PC4, and
       the pointer and committed count synchronizers feed only the flags.
       The core side's answer synchronizer gives PC2
     - read
   * - Copier ``ev_lost`` and the counter in ``core_status``
     - the copier's pulse comes in the cycle after ``sf_abort`` and the
       FIFO's in the fourth and fifth. The next ``sf_abort`` cannot come
       before the handshake has crossed twice, so the two never meet, and
       ``LOST`` is complete by the 10th ``core_clk`` edge
     - read
   * - ``scan_mode`` high
     - not relevant to the count. The added flops are spares outside the
       scan chains
     - read

PC1 and PC2 are fixed as proposed, in the four-cycle form: ``core_open_q`` is
now four flops, and a ``rec`` reset counts only once the core side has been out
of flush in each of the last four cycles. :doc:`interface` states the
interval in which a reset counts nothing. PC3, PC5 and PC6 are fixed in
:doc:`interface`, :doc:`units/fifos` and the crossing's reason. For PC4,
:doc:`units/fifos` bounds the skew by the ``rec`` reset release figure of the
layout checks, which is measured on every layout but is not compared with an
11 ns limit of its own. The patch then takes 16 flops and 32 gates.

Review of the clock-gating plan (release 2.0)
---------------------------------------------

Release 2.0 adds enable-based clock gates to the register banks and the SRAM
ports, on new base layers (see :doc:`power`). The plan was read afresh
against the requirements, :doc:`interface` and :doc:`power`, together with
the three SRAM wrappers, the gated RTL of commit d3967eb, ``func.sdc`` and
``shift.sdc``, and ``flow/clock_gates.tcl``, ``flow/clock_trunk.tcl`` and
``flow/cts.tcl`` as they stood then. The SRAM macro LEF and netlist were read
from the PDK. Every case was worked by hand from the code. Nothing was
simulated, synthesized or timed, so each figure below is an estimate unless
its source is named. G1 is a fault. W1 to W4 are weaknesses for which no
failing case could be shown.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test
   * - G1
     - Port 1 of the four 32x256 macros is never selected (``csb1`` tied
       high), and :doc:`power` counted its clock at no edges. The RTL
       clocked ``clk1`` from the gate of port 0, so it toggled in every
       cycle in which port 0 was selected, and the saving table was
       overstated by 1.598 mW times the summed select probabilities of the
       four macros (0.2546), about 0.41 mW. The ``clk1`` pin lies at the far
       corner of the macro, about 820 um from ``clk0`` (macro LEF). Port
       gates are split at 100 um, so each of these macros took a second copy
       of ``u_cg_port0`` and about 1 mm of clock route, only to clock a port
       that is never used.
     - minor
     - ``clk1`` of ``sram_256x32`` stays ungated (``rtl/sram_256x32.sv``).
       Behind a gate, the far pin was the latest ``core_clk`` sink of a
       trial layout at 3.37 ns, past the 3.35 ns that the figures keep
       (placement estimate, see :doc:`units/clock_tree`).
     - figures check (``insertion_kept``), power run of release 2.0
   * - W1
     - ``scan_en`` was a constant in both modes (0 in ``func.sdc``, 1 in
       ``shift.sdc``), and no capture mode was timed. Its paths to the test
       enables of the 214 bank gates and of their copies were therefore
       never timed, neither for setup before the capture edge nor for hold
       after the last shift edge. The scan enables of the flops had the same
       gap before release 2.0. A late test enable spoils a capture only, so
       the result is a test escape, not a functional fault.
     - minor
     - Closed in release 2.2. ``capture.sdc`` times ``scan_en`` from
       ``scan_clk`` with the 40% budget, to every scan enable and test
       enable, and the sign-off checks a third mode, ``capture``. The
       ``scan_en`` tree is built in four levels and left to repair on the
       final places. See the review of the capture plan below.
     - sign-off ``capture`` mode, ``capture-report``, ``scan-capture``
   * - W2
     - With the macro clock gated by its select, a port keeps ``cs``
       registered high after its last access, and its clock stays low until
       the next one. In the macro netlist the word line enable is
       ``clk_bar & cs``, so the last row accessed keeps its word line on,
       and a write port its write drivers, for the whole idle time. Without
       gating, the next deselected edge would clear ``cs``. A core stop did
       the same before release 2.0. No DC path was found in the control
       netlist, and the held write drives the value already written, so no
       wrong read could be shown. The macro is characterized only with a
       running clock, at the typical corner.
     - minor
     - None. Not simulated, and listed. A circuit simulation of one macro
       from the PDK netlist (a write, 10 us with the clock held low, then
       reads of that row and of a neighbouring row on both ports) would
       settle it.
     - none
   * - W3
     - In the plan as read, ``restore_bank_gates`` put each gate copy in
       place of a leaf of the tree builder, fed from the leaf's input, and
       only ``balance_clock_branches`` ran afterwards, which balances taps
       and not leaves. A leaf that kept ungated registers and lost its gated
       ones to a copy then had two arrival times, about 0.1 to 0.3 ns apart
       at ss (the gate against a clock buffer, from the Liberty). That is
       inside the 0.6 ns skew limit, but nothing checked it after the copies
       were made. A copy behind a trunk or tap driver added a whole gate
       delay.
     - minor
     - The ``core_clk`` tree was rebuilt so that every register lies three
       stages below its tap (spoke, bank gate or leaf buffer, register). See
       :doc:`units/clock_tree` (Bank clock gates).
     - figures check, skew of each domain
   * - W4
     - The reset term is applied unevenly. The gates of psync, of the
       Viterbi step bank and of the RS decoder have ``|| !rst_n`` in their
       enables, so that a simulation that starts in reset without an edge on
       ``rst_n`` still resets their banks. ``u_deint.u_cg_channel`` and
       ``u_eqdemap.u_cg_job`` gate banks with an asynchronous reset and have
       no such term. The case was worked through with a random start and
       ``core_rst_n`` low from time zero. In the deinterleaver
       ``pair_count``, ``block_count`` and ``dropping`` keep their start
       values, but ``count``, ``block`` and ``drop`` are taken from
       ``in_first`` at the first LLR of every job, and a block written first
       to RAM 1 is also read from RAM 1. The equalizer's job registers are
       loaded before use. No wrong output could be shown.
     - minor
     - None. The uneven rule is listed as a trap for a later bank whose
       reset value is used. In silicon these terms do nothing on banks with
       an asynchronous reset and only put the reset net on the enable paths.
     - none

The cases below were worked by hand and held for the plan as read.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - case
     - result
     - checked
   * - Enable timing at ss, with the gate up to 0.6 ns early
     - the deepest enables (psync ``u_cg_vec``, the tracker pipeline and its
       multipliers, the Chien search root, the stream FIFO words) take
       about 6 to 12 levels, roughly 3 to 5 ns, against about 10.1 ns
     - read, not timed
   * - Reset release through the ``|| !rst_n`` terms
     - about 2.4 ns of margin at ss on the path into the gate, estimated
       from the recorded core reset release, and at the release edge each
       bank behaves as without its gate
     - read, not timed
   * - Scan shift and capture
     - every gate is open in shift, a change of ``scan_en`` cannot cut a
       pulse because of the latch, and the chains are grouped through the
       bank gates as before
     - read
   * - Stop, reset and restart with the gates open or closed
     - the bank gates sit below the root gate, so a held root clock keeps
       every leaf low and a restart begins with a whole high phase
     - read
   * - Crossings
     - Gray pointers, synchronizers, flush handshakes and the ``LOST``
       count stay ungated, and a FIFO word is written at least two reader
       cycles before its pointer is seen
     - read
   * - Random start
     - every enable found comes from flops that are reset, and no gate was
       found whose enable depends on its own bank, but not every enable was
       traced
     - read
   * - Other structure
     - no gated clock reaches logic, each gated net has one driver, copies
       share the enable and test enable, and no gate has a constant enable
       apart from the port gate of G1
     - read

Review of the area plan (release 2.1)
-------------------------------------

The area plan of release 2.1 (:doc:`area`) was read afresh against the
requirements, the architecture's measure of utilization and
:doc:`specification`, with ``scripts/area_report.py``, ``make area`` and
``make area-bad``. The figures were recomputed with separate parsers of the
LEF, DEF and Verilog on the build of release 2.0, on the rebuild of 1.3 in
run r19 and on the 2.0 RTL synthesized without the keep policy, and the scan
twin of every flop was compared by instance with the scan swap. Gate slews
come from the Liberty tables of the kit at tt and ss, without wire. Nothing
was placed, timed or signed off for the review, and the crossings check was
not run on the netlist without the keep policy. AR4 and AR5 are faults of
candidates that the plan does not build.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test
   * - AR1
     - Taps are inserted with the supply grid, before scan, so the scanned
       layout ``6_scan_stitch`` holds 52,922 of them (66,216 um2). Counted
       as cells they put 2.0 at 46.27% with the spare cells, the one reading
       above 46%. The plan left taps out without a reason.
     - minor
     - :doc:`area` says that taps are out because the plan sized the core
       from cells and macros alone, with no room for taps, and gives the
       figure with taps beside it.
     - ``make area`` prints the scanned figure with and without taps
   * - AR2
     - The limit was held on the synthesized netlist with the spare cells,
       and the scanned figure was printed but not judged. Scan adds
       1,836.76 um2 in 2.0 (114 ``buf_8`` of the scan-enable tree, five
       lockup latches, eight scan-out gates). A netlist at 45.90% whose
       scan-enable tree grew by 10,000 um2 would read 46.09% scanned and
       still pass.
     - minor
     - The check holds the limit on the larger of the two figures.
     - ``make area-bad``, the scanned layout with 5,000 more scan-enable
       buffers (46.41%)
   * - AR3
     - The figures check printed the utilization after the back end
       (47.006%) in a row whose limit column gave the starting target, and
       the placer's design area with taps is 47.011%. Both round to the
       47.0% of the 2.0 record, so the source of that figure cannot be told.
     - minor
     - :doc:`area` names both. The figures check labels its figure as after
       the back end, with no limit beside it.
     - figures check output
   * - AR4
     - ``sdlclkp_2`` in place of ``sdlclkp_4``: at 38 fF and tt with
       0.12 ns input slew the table gives 0.202 ns of rise transition
       against the limit of 0.15 ns (``sdlclkp_4``: 0.126 ns). With the same
       margin it drives about 22 fF, while 16 ``sdfxtp_1`` clock pins take
       28.4 fF. At ss each gated register comes about 0.068 ns later,
       against 0.044 ns of ``scan_clk`` spread and 0.089 ns of insertion
       margin left.
     - serious (candidate)
     - Rejected. The estimate counted the four root gates as well, so it is
       623 um2 for the bank gates.
     - figures check (clock slew at tt, insertion and spread at ss) on any
       layout that tries it
   * - AR5
     - Without the keep policy 207 flops go, among them bit 4 of
       ``u_sample_fifo.rd_gray`` and ``wr_gray`` and of
       ``u_stream_fifo.rd_gray``, which merge into the binary pointers. The
       synchronizers of bit 4 would then sample registers that the crossing
       list does not name. ``window_ram1`` to ``window_ram3`` would lose
       ``read_pending`` to the one of ``window_ram0``, so one flop would
       enable capture gates about 0.9 mm apart, and ``m_axis_tlast`` would
       become an inverter of ``m_axis_tkeep[2]``. The same run also mapped
       the 121 enable flops to plain flops, so the 12,372 um2 is not due to
       the 207 flops alone. Every register of ``u_clkctl_*`` stays.
     - serious (candidate)
     - Rejected as it stands. A later attempt would keep the crossing
       sources, the wrapper registers and the port registers by a list, and
       be estimated again.
     - sign-off's crossings and register comparison on that netlist
   * - AR6
     - The adder cells that ``psync`` gained reach ``freq_next``
       (+1,974 um2) and ``acc`` (+831 um2), not the counters that the plan
       named, which use ``xor`` and ``inv`` cells. The combinational logic
       of ``psync`` grew by only 700 um2 net, so the 3,000 um2 left out the
       multiplexers that a shared adder brings back. No case was found that
       breaks the 16-cycle slot: a word is popped only in phase 0 and
       ``freq_next`` is written for one channel a slot.
     - minor
     - Estimate of 700 to 2,800 um2, based on ``freq_next`` and ``acc``.
     - synthesis of the shared form and the ``psync`` unit bench
   * - AR7
     - The 689 flops fed back through one cell include the arithmetic
       itself (39 full adders of ``acc``, 808 um2, and 83 counter cells) and
       registers that the gating keeps on the free clock, such as
       ``u_clkctl_core.async_rst_n_q``, whose hold path taken away would put
       the register that releases the core reset behind a gate enabled by
       the release logic. The hold multiplexers are mostly 395 ``a22o_1``
       (3,460 um2).
     - minor
     - Estimate of about 4,500 um2 before gates, from the multiplexers of
       gated units and the enable flops.
     - a list of the candidate registers checked against the gating rules
   * - AR8
     - :doc:`area` said that the flops fell in every unit that gained gates
       (``u_status`` gained six and kept its flops), gave -59,915 um2 for
       -59,917, gave the 2.0 repair counts for both releases and put the
       miss of the target on 1.3 where it is the layout of 1.2, which 1.3
       keeps. The README, the 2.0 release note and r17 give 47.0% as the
       starting figure.
     - minor
     - Corrected in :doc:`area`; the README of 2.1 gives the measured
       figure, and the 2.0 note and r17 carry a correction.
     - none
   * - AR9
     - When the floorplan figure differed, the script still ended with a
       PASS line and returned 1. Both bad cases grepped any FAIL line. A
       netlist with 4,000 cells written after the statement before them on
       one line read 43.50% and passed the limit, caught only by the
       floorplan comparison, which no bad input covered.
     - minor
     - One verdict line. Cells are read after a semicolon as well, and every
       instance statement must be read as a cell of the kit. Each bad case
       greps its own message.
     - ``make area-bad``, 4,000 gates of another library

The review found the recount of both netlists equal to the floorplan's
prints (531,294.55 um2 and 588,027.72 um2 of cells at their scan twins),
every flop of both netlists equal to its twin at the scan swap, the rows left
after the keep-out cut within 0.003 points of the measure, and every figure
of the tables of :doc:`area` equal to the script's output.

Findings while closing the layout of release 2.0
------------------------------------------------

These came from the checks of the trial layout r16 and of the layouts that
followed it on the way to run r17, not from a reading.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test
   * - L1
     - In ``shift`` the functional inputs were held at 0 by case analysis.
       That made the enables of some bank gates constant 0 (AXI4-Lite
       address and data registers, the sample FIFO input register), and
       OpenSTA, reading the hand-off netlist and SDC, took those gates as
       closed although their test enable is 1: 61 registers without a clock
       and 509 unconstrained endpoints in ``shift``. The sign-off's timer
       propagated the clock through the same gates.
     - major
     - The functional inputs are timed from ``scan_clk`` in ``shift``
       (``constraints/shift.sdc``), with a port budget entry in
       ``signoff/flrx.toml``.
     - ``make handoff-check`` (``read_handoff_sdc`` in both modes)
   * - L2
     - The gates of the smp side of the sample FIFO deepened the
       ``smp_clk`` tree, whose mux stood at the ``smp_clk`` port 400 um from
       the gated registers, and ``scan_clk`` reached them 3.709 ns after its
       port at ss (kept 3.4 ns).
     - major
     - The clock stage moves that mux and its root gate to the middle of the
       registers behind them (:doc:`units/clock_tree`); the gates stay.
     - figures check (``insertion_port_kept``, ``spread``)
   * - L3
     - Two bank gates with 12 and 13 registers, kept to an estimated 45 fF,
       gave 0.156 ns of clock slew at tt (limit 0.15 ns).
     - major
     - Gates are kept to 38 fF.
     - sign-off ``clocks`` (slew at tt)
   * - L4
     - The harness of the mutant proofs read the RTL without a model of
       ``clock_gate``, so its bad inputs could not run once the RTL was
       gated (CI failed on them).
     - minor
     - ``scripts/gates_to_enables.py`` turns each gate into the enable of
       its registers for the proofs.
     - ``make mutant-proofs-bad``, with a gated clock into logic refused

Findings of the stream FIFO testbench
-------------------------------------

``stream_fifo_tb`` now writes through the copier of the decoder and compares
the rise of ``LOST`` at every ``rec`` reset with the rule of :doc:`interface`
(Packets counted in LOST), which answers LR16 (commit 4aa3790). The cases
were written from the rule and not from the RTL, and :doc:`units/fifos` lists
them. Two fail on the RTL. Release 2.0 keeps the function of release 1.3, so
the RTL is kept, and both cases stay in the testbench as listed misses. ``make
-C tests/units/clocking`` passes only when exactly these two fail.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test
   * - SF1
     - ``flush end +3``. A ``rec`` reset falls three ``core_clk`` cycles
       after the core side's flush ends. The rule counts nothing before the
       core side has been out of flush for four cycles, but the RTL raises
       ``LOST`` by one through ``sf_lost``.
     - minor
     - None, open. The RTL keeps the count of release 1.3.
     - listed miss of ``stream_fifo_tb``, which must fail
   * - SF2
     - ``flush end +1 copy``. A ``rec`` reset falls one ``core_clk`` cycle
       after the flush ends, with a copy started at its end. The copier
       counts that packet in ``LOST``, which the rule excludes.
     - minor
     - None, open, as SF1.
     - listed miss of ``stream_fifo_tb``, which must fail

Review of the scan capture plan (release 2.2)
---------------------------------------------

Release 2.2 adds the ``capture`` mode, the ``scan_en`` buffer tree and hold
repair in all three modes. The plan was read afresh before the layout: the
test protocol of :doc:`specification`, ``capture.sdc`` beside the other
SDC files, the flow changes (``scan_stitch.tcl``, ``clock_gates.tcl``,
``cts.tcl``, ``cts_shift.tcl``, ``eco.tcl``, ``backend.tcl``) and
``signoff/flrx.toml``. Three cases were worked with numbers from the layout of
release 2.1 timed in ``capture`` at ss and ff, one corner a session, and from
the stitched stage of the new flow at ss. The clocking, clock tree and FIFO
pages, two of the three SRAM wrappers and the new tests were not read. No
flow stage and no sign-off was run for the review. C1 to C3 are faults, the
rest weaknesses or notes.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test
   * - C1
     - The planned tree breaks the 0.75 ns slew limit at its root and
       trunks, and was ``dont_touch``. Measured on the stitched stage in
       ``capture`` at ss: ``scan_en_root/X`` drives 0.941 pF with a slew of
       1.369 ns, the trunk inputs see 1.44 to 1.81 ns and some branch inputs
       1.07 ns. A 1440 um trunk tile takes about 3 mm of wire.
     - serious
     - The tree of the scan stage only serves placement and the area
       figures and stays ``dont_touch``. The clock stage builds it again and
       leaves it to repair, which puts repeaters on its long nets with the
       case analysis of ``scan_en`` lifted.
     - no slew violation in the stage reports of ``13_eco`` in any mode,
       sign-off ``electrical`` in ``capture``
   * - C2
     - In the plan as first written the bank gate copies joined the leaf net
       of their original. Estimated on the layout of release 2.1: the worst
       leaf would reach 135 pins, about 2.2 mm and 634 fF, and 38 of 353
       leaves would pass 300 fF.
     - serious
     - The clock stage builds the tree again after the copies are made. Its
       buffers are legalized with every other cell locked, because a first
       run that legalized everything lost 0.4 ns of ``core_clk`` setup.
     - ``capture-report`` (every enable on the tree), stage reports
   * - C3
     - The protocol gave ``scan_en`` and ``scan_in`` no lower bound. The
       SDC's minimum of 0 ns counts from the mean register arrival, 2.9 ns
       (ss) and 1.0 ns (ff) after the port edge, so a tester that moves
       ``scan_en`` at its own clock edge would be up to 3 ns earlier than the
       timed hold, and fail at both corners.
     - serious
     - The specification states the tester's times from the register edge
       and referred to the port: an input changes between 3.5 ns and 16 ns
       after the edge at the ``scan_clk`` port, and ``scan_out`` is strobed
       from 27.5 ns after its edge to the next edge. 3.5 ns lies above the
       kept limit of 3.4 ns on the ``scan_clk`` insertion from its port.
     - ``figures`` (``insertion_port`` within 3.4 ns), sign-off hold in
       ``capture``
   * - C4
     - "stable 22.8 ns before the capture edge" mixed the tester's 24 ns with
       the block's budget after the 1.2 ns uncertainty.
     - minor
     - Reworded.
     - none
   * - C5
     - The count of cells for capture alone measured nothing: the only paths
       that capture adds end on ``dont_touch`` nets, and no stage stopped on
       a scene that still failed.
     - minor
     - The final tree is free for repair, and the clock stage stops if any
       endpoint of a loaded mode still fails after repair. The count is 0 in
       the clock stage and in the ECO of the release layout, because
       ``shift`` already times every register path of capture (C11).
     - stage logs of runs r22 and r23
   * - C6
     - A ``capture`` scene loaded beside ``shift`` takes another port
       reference register than a session of ``capture`` alone, as the
       sign-off runs it. Worst port hold at ss read +0.441 ns there against
       +0.394 ns alone, so an ECO margin of 0 could leave port hold up to
       0.047 ns short.
     - minor
     - The ECO mends hold at the ends under 0.1 ns, as the clock stage does.
     - sign-off hold in ``capture``
   * - C7
     - In the ECO the ``func`` and ``capture`` scenes were loaded after the
       scan clock balancing and the limit repair had changed nets, so they
       read stale parasitics on the ``scan_clk`` feeds, which set the skew
       between domains.
     - minor
     - The ECO has three passes. Each loads all of its modes before
       anything changes, and ``capture`` has a pass of its own.
     - stage logs of runs r22 and r23
   * - C8
     - The flow document named the crossings and SRAM paths as the risk of
       capture, and a comment still called ``scan_en`` constant in both
       modes.
     - minor
     - Rewritten (:doc:`units/backend`, ``repair_limits``).
     - none
   * - C9
     - Masking every ``rd_data`` bit is broader than needed, since a
       read-capture register whose enable is loaded as 0 keeps a known value,
       and the protocol did not say that the macros are unknown outputs for
       pattern generation.
     - minor
     - The specification states both. The capture check masks by the
       propagation of X from the macro outputs, so such registers are
       compared where their enable is 0.
     - ``scan-capture``
   * - C10
     - The protocol did not say that ``scan_mode`` may change only while
       every clock is low (the clock muxes are plain multiplexers), nor give
       the chain lengths and lockup latches.
     - minor
     - Added to the specification.
     - none
   * - C11
     - With ``scan_en`` free, ``capture`` times every path that ``shift``
       times: the scan flops' checks on ``D``, ``SCD`` and ``SCE`` carry no
       condition on the scan enable in the cell library. Capture adds only
       the paths from ``scan_en``.
     - note
     - Stated in :doc:`specification` and :doc:`units/backend`.
     - none
   * - C12
     - Nine of 38 branches drove one leaf, and the root stood at the port,
       outside the rows.
     - note
     - A group of one above the leaves gets no buffer, and the root is
       placed on the core.
     - ``check_placement`` of each stage

The worked cases, on the layout of release 2.1:

* A Gray pointer bit into its first synchronizer flop across the ``core``
  and ``rec`` trees (``u_stream_fifo.commit_gray[1]`` into
  ``g_commit_sync[1].u_commit_sync.u_sync.stage1``). The rec tree reaches the
  capture flop 0.137 ns after the core leaf at ff. The hold buffer on the
  path came from the repair of ``shift``, which times the same path. Hold
  slack in ``capture`` was +0.617 ns at ss and +0.134 ns at ff, setup
  +37.1 ns and +38.3 ns. All 31 first stages had +0.119 ns or more at ff.
* ``scan_en`` to the test enable of the bank gate farthest from the port
  (``u_stream_fifo.g_memory[6].u_cg_memory.u_gate_3``, 2.8 mm). Setup
  +15.7 ns at ss and hold +1.8 ns at ff on the repair-built net of 2.1,
  about +17 ns and +1.1 ns estimated for the planned tree. The gate's latch
  holds ``GATE | SCE`` while the clock is high, so a test enable that
  changes too early or too late adds or drops one pulse for that bank and
  never glitches the clock. Setup and hold at the rising edge are the checks
  that exclude it.
* A read-capture register (``window_ram3.rd_data[6]``). In capture it takes
  the output of the read made at the last shift edge, and only where its
  enable is loaded as 1. The read started at the capture edge gives data
  after the falling edge, which no later edge takes through ``D``. Setup
  +17.6 ns and hold +20.3 ns at ss, +18.1 ns and +20.3 ns at ff (typical
  macro view with the 10% derate, so estimates).


Review of the 100 MHz plan (release 3.0)
----------------------------------------

This review covers the timing-closure plan for the 100 MHz grade (core_clk
10 ns, cfg_clk 20 ns). The 10 ns trial layout (re-synthesized netlist) and
the 2.2 layout (run r23) were timed in ``func`` at ss with the slow
parasitics, CORE_PERIOD_NS=10.0, propagated clocks and recovery checks on. The
timing survey was run again on the 10 ns trial layout. The RTL of ``psync``
and ``cordic`` was read for the frequency update schedule.

Not run in this review: ``shift`` and ``capture`` modes, hold at ff, the
12 ns grade, and any sign-off run. The 32-buffer reset path of run r23 in
``shift`` is quoted from the plan and was not timed again.

The survey of the 10 ns trial layout gave 26,539 endpoints, none failing,
WNS +0.559 ns (``u_tracker.lag1[5]`` to ``u_tracker.doppler_class[0]``) and
1,197 endpoints within 1.5 ns, of which 268 lie between +0.5 and +1.0 ns.

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 45 10 40

   * - No.
     - What was seen
     - Severity
     - What should be done
   * - F1
     - The core reset distribution is a chain, not a tree, on both layouts.
       On the 10 ns trial layout 172 repeaters carry the synchronizer output
       to 1,508 ``RESET_B`` pins in up to 22 repeater levels (mean 15.4). On
       the 2.2 layout (run r23) 158 repeaters reach 1,555 pins in up to 16
       levels (mean 12.0). A tree of fanout 10 would need four levels. The
       worst trial path has 21 repeaters after the scan mux. The first 15
       drive one to three loads each, and the last six are ``buf_2`` and
       ``inv_4`` cells in series that each drive 9 to 16 loads and the next
       repeater. Recovery slack fell from +3.19 ns on the 2.2 layout to
       +1.72 ns on the trial layout.
     - serious
     - Build the planned tree of item 5 in the clock stage. Run a trial
       layout with it, then count levels and repeaters per level from the
       synchronizer and time recovery and the gate enables at ss. Also time
       the ``core_rst_n`` port path in ``shift``, which was 9.62 ns on run
       r23 against a 10 ns bound.
   * - F2
     - The same chain drives the ``!rst_n`` term of the bank-gate enables.
       That term sets the worst ``core_clk`` gate check of the design.
       ``u_psync.g_oscillator[2].u_cg_freq.u_gate_4/GATE`` has +1.354 ns on
       the trial layout and ``u_gate_3`` +1.30 ns on the 2.2 layout. The
       survey files these endpoints as "between units" and reports 0 gate
       enables and 0 recovery endpoints within 1.5 ns. So the survey
       understates both classes.
     - minor
     - Class endpoints on a ``GATE`` pin as gate enables, whatever the
       startpoint, and class paths from a reset synchronizer as reset paths.
   * - F3
     - The phase-8 fallback for the ``psync`` frequency update does not
       shorten the timed path. A held angle register feeding
       ``freq_next[c] <= freq[c] + angle`` at phase 8 still puts the whole
       16-bit ripple add in one cycle. The worst path on the trial layout
       starts at ``freq[c][0]`` and not at ``out_z``, so a register on the
       angle does not touch it. The held register is also redundant. The
       vectoring result reaches ``out_z`` for phase 7 and stays there until
       the rotation result replaces it after phase 2 of the next slot.
     - serious
     - Make the fallback a real pipeline stage. Add the low byte and
       register its carry at phase 7, then add the high byte at phase 8.
       Check it with the simulator regression and an equivalence check at
       the sample level, and keep the assertion that a new frequency is ready
       before the sample that takes it. Time the two half-adds on a trial
       layout before the release layout, not after a miss.
   * - F4
     - The "no pipeline" decision rests on a margin the plan overstates. The
       plan quotes +0.81 ns for the frequency update on the trial layout.
       This review measured +0.587 ns at ``freq_next[2][14]`` (from
       ``freq[2][0]``) and +0.62 ns for the worst path from ``out_z``. Six
       ``fa_2`` carries take 0.72 to 0.80 ns each, and the ``sdfrtp_1``
       capture flop needs 0.67 ns of setup. On the 2.2 layout the same
       endpoint fails by 1.03 ns.
     - minor
     - Quote the measured margin. Decide the pipeline of F3 on the margin at
       the release layout, with a threshold stated in advance.
   * - F5
     - Item 5 states the reset requirement as "release within one core
       cycle, 10 ns at ss". The checks that decide it are the recovery check
       at each flop and the gate-enable setup at each bank gate. Both include
       clock skew, 0.31 ns of recovery time and 0.48 ns of gate setup. On the
       trial layout the release reaches the last ``RESET_B`` 7.12 ns after
       the synchronizer output changes, 10.88 ns after the clock source
       edge.
     - minor
     - State the requirement as non-negative recovery and gate-enable slack
       at ss, and report both.
   * - F6
     - SRAM read into the capture register has +2.11 ns or more on the trial
       layout and +2.57 ns or more on the 2.2 layout. The figures use the
       typical macro views, so they are estimates.
     - note
     - No change. Keep the figures marked as estimates.
   * - F7
     - The AXI4-Lite outputs have +5.30 ns and the status outputs +2.63 ns
       on the trial layout.
     - note
     - No change.

Case a, the ``psync`` frequency update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``freq_next[c]`` is clocked by ``u_cg_freq_next``, which is enabled at
``PH_DONE`` (phase 7) for the channel of a valid result. The shared cordic has
a start-to-output latency of 18 cycles. It is
started at phases 1 (rotate), 4 (twiddle) and 5 (vector). So ``out_z`` holds
the vectoring angle from phase 7 until the rotation result replaces it after
phase 2 of the next slot. ``freq[c]`` changes only after phase 1, and
``result_chan``, ``result_index`` and ``result_valid`` change only at the end
of phase 8. ``freq_next`` is read only through ``freq_now`` at phase 1. An
update moved to phase 8 is therefore correct against the 16-cycle schedule,
with or without a held angle. ``freq_pending`` and ``freq_index`` may stay at
phase 7. A split add across phases 7 and 8 is correct for the same reasons.

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst ``freq_next`` endpoint
     - Startpoint
     - Slack (ns)
   * - 10 ns trial layout
     - ``u_psync.freq_next[2][14]``
     - ``u_psync.freq[2][0]``
     - +0.587
   * - 10 ns trial layout
     - ``u_psync.freq_next[1][15]``
     - ``u_psync.u_cordic.out_z``
     - +0.62
   * - 2.2 layout (run r23)
     - ``u_psync.freq_next[6][14]``
     - ``u_psync.u_cordic.out_z[1]``
     - -1.03

The worst path on the trial layout launches at 2.97 ns and leaves the flop at
3.81 ns. Data arrives at 11.21 ns against a required time of 11.79 ns. That
required time is the capture clock at 12.57 ns, less 0.30 ns of uncertainty
and 0.67 ns of setup, plus 0.19 ns of reconvergence credit.

Case b, a bank-gate enable
~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst ``core_clk`` gate check was taken as the case. A search for the gate
farthest from its leaves by distance was not made. The gate's ``CLK`` comes
straight from a trunk spoke. The flops it feeds see the clock after the gate,
and on the paths timed here the gate added 0.29 to 0.44 ns. So the enable has
that much less time than a register at the leaves would have.

.. list-table::
   :header-rows: 1

   * - Layout
     - Gate
     - Enable term
     - Gate ``CLK`` (ns)
     - Arrival (ns)
     - Slack (ns)
   * - 10 ns trial layout
     - ``u_psync.g_oscillator[2].u_cg_freq.u_gate_4``
     - ``!rst_n`` from ``u_clkctl_core.async_rst_n_q``, 20 cells
     - 12.265
     - 10.168
     - +1.354
   * - 2.2 layout (run r23)
     - ``u_psync.g_oscillator[2].u_cg_freq.u_gate_3``
     - ``!rst_n``, same source
     - not recorded
     - 10.23
     - +1.30

The worst ``cfg_clk`` gate check is ``u_regs.u_cg_wr_data.u_gate_1`` at
+7.44 ns, from ``s_axil_wvalid``.

Case c, the core reset release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_clkctl_core.async_rst_n_q`` is clocked on the free-running branch
(``CLK`` at 3.077 ns) and its ``Q`` changes at 3.762 ns. The release passes
the scan mux ``_039071_`` and 21 repeaters to ``u_psync.acc[7][10]/RESET_B``
at 10.882 ns. The required time is 12.605 ns, so the slack is +1.724 ns.

.. list-table::
   :header-rows: 1

   * - Stages after the scan mux (trial layout)
     - Repeaters
     - Loads per stage
   * - 1 to 15
     - ``rebuffer6628`` to ``load_slew12434``
     - 1 to 3
   * - 16 to 21
     - ``rebuffer6608`` (``inv_4``), then five ``buf_2``
     - 16, 10, 10, 11, 10, 9

.. list-table::
   :header-rows: 1

   * - Layout
     - Repeaters in the net
     - ``RESET_B`` pins reached
     - Deepest level
     - Mean level
     - Single-load repeaters
     - Recovery slack (ns)
   * - 10 ns trial layout
     - 172
     - 1,508
     - 22
     - 15.4
     - 20, at most 5 in series
     - +1.724
   * - 2.2 layout (run r23)
     - 158
     - 1,555
     - 16
     - 12.0
     - 8, at most 2 in series
     - +3.19

Levels were counted through buffers, inverters and multiplexers from the
synchronizer output. Pins behind other logic, such as the gate-enable terms,
are not in the ``RESET_B`` count. The distribution is a chain. Leaves sit 5
to 22 levels deep, and the deep stages are repeaters in series, each driving
about ten leaves and the next repeater. Single-load repeaters are few, so the
chain is one of loaded repeaters rather than a string of bare ones.

Case d, SRAM read into the capture register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro gives data after the falling edge (5.0 ns). It has the low phase,
less its own delay, to reach the capture flop at the next rising edge.

.. list-table::
   :header-rows: 1

   * - Macro
     - Capture endpoint (trial layout)
     - Slack trial (ns)
     - Slack 2.2 (ns)
   * - ``window_ram0``
     - ``rd_data[18]``
     - +2.11
     - +2.57
   * - ``window_ram1``
     - ``rd_data[14]``
     - +2.82
     - +2.91
   * - ``window_ram2``
     - ``rd_data[5]``
     - +3.07
     - +3.29
   * - ``window_ram3``
     - ``rd_data[23]``
     - +3.29
     - +3.24
   * - ``deint_ram0``
     - ``rd_data[3]``
     - +3.31
     - +3.15
   * - ``deint_ram1``
     - ``rd_data[4]``
     - +3.27
     - +3.55

On ``deint_ram0`` the macro clock falls at 7.90 ns, ``dout1[3]`` changes at
8.32 ns and the data reaches the flop at 8.81 ns. The capture clock rises at
12.64 ns. ``psync_ram``, ``rs_ram`` and the two ``survivor_ram`` macros gave
no path through ``dout1``, and their ``dout0`` was not timed. All figures use
the typical macro views and are estimates.

Case e, AXI4-Lite outputs at 20 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst output
     - Startpoint
     - Arrival (ns)
     - Required (ns)
     - Slack (ns)
   * - 10 ns trial layout
     - ``s_axil_awready``
     - ``u_clkctl_cfg.sync_rst_n_q``
     - 4.009
     - 9.313
     - +5.304
   * - 2.2 layout (run r23)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - +4.814

The required time is the 20 ns edge with the mean clock arrival (1.913 ns),
less 0.60 ns of uncertainty and the 12 ns output delay. The path leaves its
flop 2.23 ns after that flop's clock and passes six cells. The worst status
output is ``status_lock[1]`` at +2.63 ns on the trial layout and
``status_lock[3]`` at +1.94 ns on the 2.2 layout.

Response
~~~~~~~~

=======  ==========================================================================
finding  what was done
=======  ==========================================================================
F1       The core reset is built as a planned tree (an inverter at the
         synchronizer's mux, then root, trunk, branch and leaf buffers), kept
         out of repair. The third trial layout of run r25, with the tree
         built before placement, released the reset 3.64 ns after the
         synchronizer over four buffer levels, with recovery at +5.136 ns and
         the worst gate enable at +2.373 ns. That layout put ``scan_clk``
         3.496 ns from its port (kept 3.4), because the tree held through
         placement moved the smp registers apart and their branch took a
         fourth level (run r26). The release flow builds the tree in the clock
         stage instead, after taking out placement's repeaters. The release
         record gives its figures, ``shift`` included.
F2       ``scripts/timing_survey.py`` read instance names with escaped brackets
         and missed the masters of bank gates inside generate blocks. It now
         reads them unescaped, and run r25 files the ten reset-driven enables
         as gate enables.
F3       The fallback in the specification is the split add: the low byte and
         its carry registered at phase 7, the high byte added at phase 8.
F4       The margin is quoted as measured (+0.559 ns on the third trial). The
         split add is taken if the release layout leaves the frequency update
         below +0.3 ns at ss, a threshold fixed before that layout.
F5       The reset requirement is judged by the recovery check at every flop and
         the enable check at every bank gate, at ss, beside the release time.
F6, F7   No change.
=======  ==========================================================================

Review of the testbench at both grades (release 3.1)
----------------------------------------------------

The testbench of release 3.0 was set up at 12 ns, and four of its runs
missed at 10 ns. Release 3.1 bounds the waits that the sample stream paces
in ns, shortens the case of ``stopreset`` to four frames and moves each of
its ``rec`` rounds into the first frame of the round, defines phase B of
``rec_lost`` from the period, and lets ``restart_edge`` restart ``smp_clk``
at its source where the slip of 6 ps a cycle at 10 ns cannot bring a phase.
This review, made apart from the writing of the change, read the diff of
``tb/flrx_tb.sv``, the case generator, the case and the check targets
against release 3.0 (commit b2ded48), ran the clock monitor build of that
diff at both periods, and added two faults to a copy of the RTL to test the
schedule. The review worked four cases at 10 ns.

=============================  ===========  ==================================================
case at 10 ns                  verdict      what the runs showed
=============================  ===========  ==================================================
``restart_edge``, ``core``     right        every wait takes its first edge inside the window
stop with a reset at phases                 and keeps the phase up to the 12th edge; the
0 and 8 ns, ``smp`` probes at               first sample is taken at edge 4 after both
0 and 6 ns                                  ``core`` resets, 2 after the ``smp`` stops and 6
                                            after the ``smp`` resets
``rec_lost`` at phase B        right        every fall 8.50 ns after a ``core_clk`` edge and
                                            at least 1.84 ns from a ``rec_clk`` edge;
                                            ``LOST`` rose as expected at 11 of 11 resets
``smp_reset8`` round 1         right        the held packet finished at slot 7,897, ``GAPS``
                                            2 and ``LOST`` 0 after the round, 366,135 cycles
                                            against 408,000
``stopreset``, last restart    wrong        the run ended about 200 cycles after the last
and end against 50,000                      restart, with the stream unfinished (R1, R2)
=============================  ===========  ==================================================

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 50 10 35

   * - No.
     - What was seen
     - Severity
     - What should be done
   * - R1
     - With four frames the last round of ``stopreset`` loses the last
       packet under its rule, so the run settled as soon as the ``smp``
       round ended and required nothing after the last restart. A fault
       that takes no sample after the second ``core`` reset passed at both
       grades, and the five-frame schedule of release 3.0 caught it.
     - serious
     - After the run settles, require channel 0 to lock again on the
       closing sync symbols and ``GAPS`` to read 1.
   * - R2
     - Each ``rec`` round now comes before the ``core`` round of its round,
       whose rule excuses every packet not yet started whose span has
       ended. A ``rec`` reset that also flushes the sample FIFO
       (``stopreset_rec_flush.patch``) still failed the run, but only on
       the held packet, and the packet-rule miss that the bad-input target
       reads no longer came.
     - serious
     - Read ``GAPS`` on either side of each ``rec`` round, as
       ``stopreset8`` does, and point the bad-input target at that miss.
   * - R3
     - ``stopreset`` now ends at another time, so the second power-on reset
       of the sign-off entry ``stopreset`` then ``stopreset8`` falls at
       another phase, and at 12 ns that ``stopreset8`` gives other cycles
       (305,386 against 305,388) and one request a slot later. Packet
       outcomes and figures are the same.
     - serious by the 12 ns rule
     - State it in the run record.
   * - R4
     - At 10 ns each ``core`` probe of ``restart_edge`` begins with a retune,
       so the run stops ``smp`` 75 times against 38 at 12 ns.
     - minor
     - Document the extra stops as part of the method at 10 ns.
   * - R5
     - At 10 ns every restart put the edge 0.25 ns into the 2.006 ns window,
       where at 12 ns the edges fall anywhere in it, and both ``core`` reset
       phases gave edge 4.
     - note
     - Step the start across the window, or say that only its start is
       probed.
   * - R6
     - Nine of the ten bad inputs of the clock monitor build ran at 12 ns
       only, although the 10 ns runs of the same build take seconds.
     - minor
     - Run every bad input at both periods.
   * - R7
     - The documents did not yet state R1 to R4.
     - minor
     - Bring them up to date.
   * - R8
     - The pending rows of gatesim, coverage and mutants were removed before
       a run showed them passing at 10 ns.
     - note
     - Remove them only after such a run.
   * - R9
     - ``gap``, ``stops``, ``stop_reset_order`` and ``registers`` read the
       regenerated samples of ``stopreset``. Their figures at 12 ns are
       those of release 3.0.
     - note
     - Mention it in the run record.
   * - R10
     - The four-state bench names its 12 ns logs with the period and the
       clock monitor build does not.
     - note
     - None needed.

Response
~~~~~~~~

=======  ==========================================================================
finding  what was done
=======  ==========================================================================
R1       ``stopreset`` waits, once settled, for channel 0 to lock again, which
         must come before cycle 49,600, and then reads ``GAPS`` at 1. The
         release 3.1 runs relocked at cycle 37,907 (slot 2,265 of 2,267) at
         12 ns and 45,453 (slot 2,264) at 10 ns. The fault of the review is
         the new bad input ``stopreset_dead_after_reset.patch``. On it the
         run misses at both periods: ``channel 0 not locked again after the
         last round by cycle 49600`` and ``GAPS`` 0. A relock shows the sync
         search working after the last restart, which is less than a decoded
         packet.
R2       ``stopreset`` reads ``GAPS`` before each ``rec`` round and after its
         end and misses on a change. On ``stopreset_rec_flush.patch`` both
         rounds miss at both periods (``GAPS went from 1 to 2``), and the
         bad-input target reads that line from the runs at 12 and 10 ns.
R3       Stated in the release run record with the chained figures of the
         release run. The runs alone are unchanged at 12 ns.
R4       The run prints how often it restarted the source (74 times at
         10 ns, none at 12 ns), and :doc:`stop_reset_restart` gives the
         stops of both grades.
R5       The restarts put the edge 0.1, 0.5, 0.9 and 1.3 ns into the window
         in turn. The first edges taken after the ``core`` stops that fill the
         FIFO are then 7 and 5, and after the ``core`` resets 4 and 4.
R6       Every bad input of the clock monitor build now runs at both periods,
         and the target reads each miss from the logs of both. Each of the
         eight others missed at 10 ns as at 12 ns. Two patterns of the target
         no longer matched what the runs print and were corrected (run record
         r29).
R7       :doc:`stop_reset_restart`, :doc:`verification` and the case list
         give the schedule, the checks and the figures of both grades.
R8       The full sign-off of both grades (run r29) ran gatesim, coverage and
         mutants at 10 ns before the release.
R9       Stated in the release run record.
R10      No change.
=======  ==========================================================================

Review of the repairs of release 3.2
------------------------------------

Release 3.2 repairs five faults seen at the ports: a minimum power for the
psync's detector, a wider window for a late S2 fall timed from the start of
the high run, the channel enable taken at an accepted S2, the reads of the
core registers masked during a core reset, and, for the frame that closes a
transmission, a pilot test in the tracker and a test of the power of the
symbol after every S2 in the psync. This review, made apart from the writing
of the change, read the diff of the RTL, the model and the interface against
release 3.1 (commit df199a4) at commit f8452bb, and ran the bit-accurate model
on frames of its own. It ran no RTL simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 50 10 35

   * - No.
     - What was seen
     - Severity
     - What should be done
   * - Q1
     - The tracker's pilot test took real frames as absent under fading,
       because it judged ``lag1`` against the pilot energy of the first data
       symbol alone. With Rician fading at K = 3 dB and doppler 0.08 (the
       fading of channel 5 of ``corners``), QPSK at 30 dB, 11 of 474 frames
       of 24 seeds were lost whole (457 correct packets against 468 without
       the test), and with Rayleigh fading 71 of 464.
     - serious
     - Drop the test, since the psync's quiet-symbol rule already handles
       silence and noise well under the signal, or keep it only as a second
       condition.
   * - Q2
     - A burst in place of data symbol 1 made the pilot test lose a frame
       whose first data symbol has pilots, and the interface and the
       tracker page described the test differently.
     - moderate
     - Reword both, or follow Q1.
   * - Q3
     - The lock-loss samples after a closing S2 that the interface gives
       (75, and ``75 (D + 2) + 32``) hold for an S2 timed by its high run.
       At 10 dB the quiet drop came at samples 70 to 77, since an S2 timed by
       its fall places the frame up to four samples early (a fall taken at
       position 72 to 74 of the S2) or late by the fall's delay. The psync
       page said a locked channel is at most one sample ahead.
     - minor
     - State the spread.
   * - Q4
     - The read mask follows the core reset asynchronously, and every bit of
       the read data register samples it on its own, so a read executed at
       the ``cfg_clk`` edge of the fall can return any mix of old bits and
       zeros, where the interface said the value before the reset.
     - minor
     - Say that each bit may read as before or as zero.

Response
~~~~~~~~

=======  ==========================================================================
finding  what was done
=======  ==========================================================================
Q1       The tracker's test was taken out (commit afa3fdb reverts b5b86c8), and
         the tracker is that of release 3.1. ``tail_zero``, ``tail_noise20``
         and ``tail_noise40`` give one packet each in the model chain and in
         the testbench at both grades with the psync's rule alone. Input
         within about 17 dB of the signal after a closing S2 keeps the lock
         and is decoded as a frame, which the interface states.
Q2       Gone with Q1.
Q3       The interface and the psync page give the spread and the count ahead.
Q4       The interface says so.
=======  ==========================================================================

Review of the repairs of release 3.3
------------------------------------

Release 3.3 moves the psync's power floor from every high sample to the mean
of the 16 samples that arm the detector, and measures data symbols 0 and 1
after every S2 against 3/8 of that mean. This review, made apart from the
writing of the change, read the diff of the RTL, the model and the pages at
commit 73f6fcd, ran the bit-accurate model on streams of its own, and ran the
psync unit bench in Verilator with a further comparison of ``arming``,
``reference``, ``loud_count`` and ``faint`` on all eight channels after every
decision, on the committed case and on nine streams of 32,000 words with gap
words at the arming and fall samples and at the ends of symbols 0 and 1,
weak S2, noise, fading and random disables. The RTL and the model agreed on
all of them. It did not run the top-level testbench, synthesis or timing.

.. list-table::
   :header-rows: 1
   :widths: 5 50 10 35

   * - No.
     - What was seen
     - Severity
     - What should be done
   * - R1
     - With the lock held through symbol 1, a new transmission whose S1
       fills the counted samples of symbol 1 keeps the lock, its S2 comes
       outside the window, and its first frame is lost with one packet of
       ``tuser`` 1. At 30 dB that happened for gaps of up to 134 samples after
       the previous closing S2, against about 60 with the rule of release
       3.2; at 15 dB release 3.2 lost the first frame at every gap tried.
     - serious
     - State the least gap and test it, or accept a fall after a quiet
       symbol 0 as a new lock.
   * - R2
     - The flop counts of the frame, compare and magnitude banks on the psync
       page and its bits per channel predate the change, and the unit was not
       synthesized again.
     - minor
     - Update the counts, and synthesize and time the new adder.
   * - R3
     - The widths of ``arming`` (24 bits), ``reference`` (23 bits) and the
       saturation of ``loud_count`` are enough for the largest ``R``.
     - note
     - None.
   * - R4
     - Gaps under about 60 samples lose the next transmission's first frame
       with the rule of release 3.2 and with the change alike.
     - note
     - State it with R1.

Response
~~~~~~~~

=======  ==========================================================================
finding  what was done
=======  ==========================================================================
R1       A channel whose symbol 0 after an S2 was quiet takes a later fall as a
         new lock when its arming mean reaches the reference (commit 5d4e644).
         The model chain delivers every frame from a gap of 60 samples at
         30 dB and 65 at 15 dB, the interface gives the gap, and channel 1 of
         the unit stimulus carries a second transmission 100 samples after
         its closing S2, which ``before_new_transmission`` fails on.
R2       The counts are those of the RTL now. The layout's synthesis and the
         sign-off's timing of both grades cover the new logic; the unit alone
         was not synthesized again, which the psync page says.
R3       None.
R4       The interface states the gap of about 65 samples.
=======  ==========================================================================

Review of the repairs of release 3.4
------------------------------------

Release 3.4 asks a new frame, a first lock or a new lock of a locked channel
outside its window, for a keep run of 32 samples before its fall, and lets a
locked channel take such a fall as a new transmission at any symbol when its
summed correlation lies within 45 degrees of zero phase. This review, made
apart from the writing of the change, read the diff of the RTL and the model
at commit ffa8132 with the draft pages, ran the bit-accurate model and the
model chain on streams of its own (frequency steps between two transmissions,
frame lengths 2 and 3, tones, DC offsets, clipped full-scale noise, 10 dB)
and reduced runs of the new scripts. It did not run the RTL, the top-level
testbench, ``noise_lock.py``, ``quiet_symbol.py`` or ``weak_lanes.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 50 10 35

   * - No.
     - What was seen
     - Severity
     - What should be done
   * - R1
     - A second transmission 0.26 spacing or more off the first is turned
       down on phase. Its S1 keeps the old lock for gaps under about 134
       samples, the old frame runs to its missed S2 with one packet of
       ``tuser`` 1, and the first frame of the new transmission is lost
       (16-QAM, 20 dB, gaps 0, 28 and 98).
     - serious
     - Widen the phase test, which must still turn down the burst at 180
       degrees, or state the loss.
   * - R2
     - Noise with a DC offset of about its rms or more locks and gives
       packets (Gaussian noise of 24 LSB rms with 24 LSB of DC: 14 locks and
       9 packets in 30,000 samples; 0.7 times the rms gave none). A DC offset
       is periodic to the detector.
     - serious if the channelizer leaves DC
     - Limit the statement to zero-mean noise and state the DC case.
   * - R3
     - At 10 dB the fall of a frame's own S2 came at positions 69 to 71 of
       the S2 by the frame's count in about 3% of the S2, before the window.
       It is taken as a new lock, the S2 completes no symbol, and the
       codeword that ends in the last data symbol is lost. Over 400 codewords
       at 10 dB the change lost 36 with 19 other packets, where release 3.3
       lost 84 with 78.
     - moderate
     - State it, or take such a fall as a confirmation.
   * - R4
     - The result of ``noise_lock.py`` was a placeholder in the draft page.
     - minor
     - Run it and give its result.
   * - R5
     - The pages claimed delivery after any gap from runs with one frequency,
       no noise or 20 dB and 13 data symbols, and gave the rate of noise locks
       from two events as a single figure. A tone as strong as the data on an
       even subcarrier can restart a frame.
     - minor
     - Qualify the claims.

Response
~~~~~~~~

=======  ==========================================================================
finding  what was done
=======  ==========================================================================
R1       The phase test asks for a positive real part of the correlation, 90
         degrees either way, which passes a transmitter within half a spacing
         (commit 8fba1e3). The review's runs deliver every frame up to 0.48
         spacing either way, and fail as before at 0.55. The interface and the
         psync page state the loss beyond half a spacing.
R2       The interface and the psync page speak of zero-mean noise and state
         that noise with a DC offset of about its rms or more can lock. Left
         open, since the channelizer is taken to remove DC.
R3       Stated as a limit of the psync page and in the README. Left open.
R4       ``noise_lock.py`` ran on 2.2 x 10^8 samples and its result is on the
         psync page.
R5       The pages give the gaps, levels and noise of ``next_transmission.py``,
         the 10 dB case, the rate as an order of magnitude with its interval,
         and the tone.
=======  ==========================================================================

Review of the repairs of release 3.5
------------------------------------

Release 3.5 counts the samples of the detector's keep run that reach 7/8,
lets a locked channel take only a solid fall outside its window as a new
frame, and holds a new frame from the tracker until the FFT's guard test has
passed on data symbols 0 and 1. This review, made apart from the writing of
the change, read the RTL and the model at commit 3fa2ca8, where a solid first
lock was not held and a solid fall within 14 degrees of 180 was turned down
wherever it came, and ran the model, the model chain and a bench of its own
for ``fft.sv`` on streams of its own (frequency steps up to 0.99 spacing,
noise through a low-pass filter, tones, DC, fading at 10 to 20 dB, the
verdict logic at its threshold). It did not simulate the new paths of
``psync.sv``, nor the repository's benches.

.. list-table::
   :header-rows: 1
   :widths: 5 50 10 35

   * - No.
     - What was seen
     - Severity
     - What should be done
   * - R1
     - A new transmission 0.93 to 0.99 spacing from the channel's frequency
       correlates within 14 degrees of 180 and is turned down as a burst. Its
       S1 keeps the old lock, the old frame gives a packet with ``tuser``
       set, and the first frame is lost (refused at 13 or 14 of 14 gaps from
       0 to 130 samples, at 400 and 32 LSB, without noise and at 20 dB; 21
       extra packets and 21 of 90 codewords lost in 40 runs of the chain at
       0.95).
     - serious
     - Tell a burst from such a transmission by more than its phase, or
       state the loss.
   * - R2
     - Noise whose guard subcarriers are weaker than its used ones passes the
       guard test. Gaussian noise through a 63-tap low-pass filter cut at 26
       spacings gave 8 falls with the keep run in 1.43 x 10^9 samples, and 4
       of 5 of them, run through the model chain, gave frames and packets
       with ``tuser`` set. The float guard test passed 92% of such symbols at
       a cut of 26 spacings, 55% at 27 and 8% at 28.
     - serious for a channelizer that filters inside the guard band
     - A test that shaped noise does not pass, such as one on the pilots, or
       state the limit.
   * - R3
     - The guard test drops first frames under fading, 1.0% (K = 3 dB) and
       2.2% (Rayleigh) of first S2 at 20 dB and 5% to 10% at 10 dB, with
       offsets up to 0.75 spacing; without fading 0.25% at 10 dB and none
       from 16 dB.
     - moderate, outside the stated conditions
     - State it.
   * - R4
     - A new transmission on a locked channel at 13 dB is turned down when
       its S2 is not solid, 7 of 61 gaps at the same frequency, which the
       phase rule of release 3.4 took.
     - minor, outside the stated conditions
     - State it.
   * - R5
     - DC or a tone at twice the noise's rms gives solid falls, whose frames
       were not held and gave 30 to 53 packets in 60,000 samples.
     - moderate
     - Hold solid frames too.
   * - R6
     - No solid fall of white noise in 1.02 x 10^10 samples (the highest
       strong count of a fall with the keep run was 1 of 24).
     - none
     - None.
   * - R7
     - The verdict logic of ``fft.sv`` matched the model on 1,200 windows of
       the review's bench, 45 of them within 0.05% of the threshold, but no
       bench of the repository compares the verdict.
     - minor
     - Compare the verdict in the psync and FFT unit bench.
   * - R8
     - By reading: a stale verdict cannot match the probe slots, and the
       verdict of symbol 1 comes within the cycle budget, well before the
       decision at symbol 2. A verdict within three cycles of the decision
       would be missed, which the budget rules out.
     - none
     - None.
   * - R9
     - ``first_lock.py`` ended its trials before the guard test, and
       ``min_power.py`` and ``quiet_symbol.py`` look for lock events only.
       The pages did not say that ``LOCK`` rises 220 samples after a
       provisional S2.
     - minor
     - Follow the frame to its verdict, and state the delay.

Response
~~~~~~~~

=======  ==========================================================================
finding  what was done
=======  ==========================================================================
R1       A solid fall within 7 degrees of 180 is turned down only where it comes
         on the frame's symbol grid, at positions 0 to 8 or 72 to 74, where a
         burst's fall comes (commit b6e8f11). In ``next_transmission.py`` every
         codeword of a step up to 0.9 spacing came at every gap, and at a step
         of 0.97 the S2 was taken for a burst in 39 of 1,830 runs, at gaps of
         0, 5 and 70 to 80 samples. The rest of that loss is stated.
R2       Left open. The interface, the psync page and the README state that
         such noise and a tone on a used subcarrier can give packets.
R3       Stated on the psync page and in the interface with the figures of
         ``first_lock.py``.
R4       Stated on the psync page and in the interface.
R5       Every new frame is held until the guard test, solid or not (commit
         e7b07d3). DC lies in a guard bin: in a probe of the model with noise
         of 200 LSB rms and DC of 150 to 1,000 LSB (10^5 samples) the channel
         started 95 frames, 11 of them on solid falls, and dropped every one
         without a data symbol. A tone on a
         used subcarrier passes the test and stays open (R2).
R6       Agrees with ``detector_rate.py`` on 2.5 x 10^10 samples.
R7       The psync and FFT unit bench compares the verdict of every job with
         the model (commit f898f80), and failed at the first job of every
         stream with the verdict inverted in the RTL.
R8       No change.
R9       ``first_lock.py`` follows every first S2 to its verdict (commit
         0102015). ``min_power.py`` and ``quiet_symbol.py`` were not run
         again, and their tables on the psync page are those of release 3.4.
         The interface and the psync page state the delay of ``LOCK``.
=======  ==========================================================================
