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
       less than 400 cycles of overhead per block at N = 16.
     - run ``aligned``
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
     - run ``stopreset``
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
     - run ``stream_resets``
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
