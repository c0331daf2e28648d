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
flag synchronizers and ``unsent_q`` are gone, and the patch takes 24 flops.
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
