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
