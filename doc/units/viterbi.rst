Deinterleaver and Viterbi decoder
=================================

The deinterleaver (``deint``, instance ``u_deint``) writes the soft pairs of
each channel into a ping-pong partition of ``deint_ram0`` or ``deint_ram1``
in trellis order and queues every full partition. The Viterbi decoder
(``viterbi``, instance ``u_viterbi``) takes the queued partitions in round
robin, runs the K = 7 trellis with ``ACS_UNITS`` add-compare-select units,
keeps the decisions in ``survivor_ram0`` and ``survivor_ram1`` and traces each
block back from state 0 into 15 bytes for the Reed-Solomon decoder. Both run
on the gated ``core_clk`` with the synchronized core reset.

=======================  ===========================================================
module                   function
=======================  ===========================================================
``deint``                pair and block counters, partition writes, queue, overrun
``viterbi``              block arbiter, pair fetch, branch costs, path metrics, survivor writes
``viterbi_acs``          one butterfly: two add-compare-select operations
``viterbi_traceback``    survivor reads, path state, bytes and block done
=======================  ===========================================================

Deinterleaver
-------------

Partitions
~~~~~~~~~~

Channel ``c`` owns addresses ``c*128`` to ``c*128 + 127`` in both SRAMs, one
partition in each. The pair counter ``j`` of the channel counts the pairs of
the block being received, and pair ``j`` belongs to trellis step
``bitrev7(j)``, so it is written at address ``{c, bitrev7(j)}`` through port 0.
The decoder then reads steps 0 to 127 at ascending addresses through port 1.

When pair 127 is written, the partition is full. It joins the queue with its
block index (0 to 3, the block's place in the codeword) and the channel's next
block goes to the other SRAM. The inputs are registered once and the SRAM
write is registered again, so a pair reaches the macro two cycles after
``llr_valid``.

Queue
~~~~~

The queue holds up to two full partitions a channel. The older one is
presented to the decoder on ``part_ready[c]``, ``part_ram[c]`` and
``part_block[2c+1:2c]``. A ``part_take`` pulse moves the presented partition
of ``part_take_chan`` into the reading state, and ``part_release`` frees it
once its last pair has been read. At most one partition is in the reading
state.

Frame starts and overruns
~~~~~~~~~~~~~~~~~~~~~~~~~

``llr_first`` clears the channel's pair counter and block index before its
pair is taken. A partial block is then overwritten in place and never queued.

A block is accepted or refused at its first pair. If the partition it needs
is queued or being read, ``ev_overrun`` pulses once and all 128 pairs of the
block are dropped, so the next block stays aligned. The refused block still
advances the block index, which keeps the later blocks of the codeword at
their positions. The channel keeps the same partition for its next block.

Ports
~~~~~

====================  ===  =====  =====================================================
port                  dir  width  meaning
====================  ===  =====  =====================================================
``clk``               in   1      gated ``core_clk``
``rst_n``             in   1      synchronized core reset, active low
``llr_valid``         in   1      a pair is presented
``llr_chan``          in   3      its channel
``llr_pair``          in   8      {c1[3:0], c0[3:0]}
``llr_first``         in   1      first pair of a frame
``dram_wr_en``        out  2      write enable of ``deint_ram1``, ``deint_ram0`` (registered)
``dram_wr_addr``      out  10     {chan, bitrev7(j)} (registered)
``dram_wr_data``      out  8      the pair (registered)
``part_ready``        out  8      the channel has a full partition queued
``part_ram``          out  8      SRAM of that partition
``part_block``        out  16     its block index, two bits a channel
``part_take``         in   1      pulse: the decoder takes the presented partition
``part_take_chan``    in   3      of this channel
``part_release``      in   1      pulse: the partition being read is free
``ev_overrun``        out  1      pulse: a block was refused (registered)
====================  ===  =====  =====================================================

Viterbi decoder
---------------

Step schedule
~~~~~~~~~~~~~

A trellis step takes G = 64 / ``ACS_UNITS`` cycles, called phases. The
``ACS_UNITS`` units form ``ACS_UNITS``/2 butterflies. In phase ``p``,
butterfly ``j`` handles ``k = p*ACS_UNITS/2 + j``: it reads the metrics of
states ``2k`` and ``2k+1`` and writes states ``k`` (input bit 0) and
``k + 32`` (input bit 1). The phase counter runs freely, so a block that is
ready when the previous one has fetched its last pair follows it without a
gap.

One pair is fetched a step. The read is registered in the phase (G - 4) mod G,
its data arrives in the wrapper's capture register in phase G - 1, and the
branch costs and the step's index are loaded at the end of that phase. A step
without a fetched pair is idle and writes nothing.

Branch costs
~~~~~~~~~~~~

A label {c0, c1} costs the magnitudes of the two soft values whose sign
disagrees with it, so a cost is 0 to 16 (0 to 14 for values within -7 to +7).
Minimizing this cost gives the same path and the same ties as maximizing the
correlation. For every label the unit also registers an offset, the cost of
the inverted label less the cost of this one, plus one. The offsets reduce to
``±llr0 ± llr1 + 1`` and are computed directly from the pair.

Path metrics
~~~~~~~~~~~~

Path metrics are 8 bits and wrap. Once every state is reachable, the spread of
the metrics is at most 6 x 16 = 96, and two candidates differ by at most
96 + 16 = 112 < 128, so the sign bit of their 8-bit difference is the
decision. The difference is formed as ``odd + ~even + offset`` in one
three-input sum. A decision of 1 takes the odd predecessor, and a tie keeps
the even one.

A block starts in state 0. In its first step every metric is read as zero,
and in its first six steps every decision is forced to 0, because the odd
predecessors are not yet reachable. The metrics carry no reset and no
normalization.

The new metric of a state ``k`` below 32 is written straight back in its
phase, because the group that held it has already been read. The new metric
of ``k + 32`` is read in a later phase of the same step, so in phases 0 to
G - 2 it goes into one of 32 - ``ACS_UNITS``/2 staging registers, which are
copied at the end of the last phase. The metric registers are therefore
64 + 32 - ``ACS_UNITS``/2 words (88 at 16 units).

Survivor memory
~~~~~~~~~~~~~~~

Each block writes one survivor SRAM and the next block the other. A step
takes two words, and the decision of state ``s`` is kept at:

==============  ====================================
item            value
==============  ====================================
address         ``{step[6:0], s[4]}``
bit             ``{s[5], s[3:0]}``
==============  ====================================

The even word is complete after phase G/2 - 1 and is written in phase G/2.
The odd word is written in phase 0 of the following step, from the same
decision register, so at 32 units a survivor port writes every cycle.
``surv_wmask`` is constant 4'hf.

Traceback and output
~~~~~~~~~~~~~~~~~~~~

At the end of step 127 the block is handed to the traceback, which waits one
cycle for the last odd word and then reads one word a cycle, step 127 down to
step 0, from the SRAM just written. The next block writes the other SRAM
meanwhile. The read for step ``t - 2`` is issued while the data of step ``t``
arrives, and its word is ``s_t[2]``, which is known without the decision. The
decision ``d`` of state ``s`` at step ``t`` gives the state before it,
``{s[4:0], d}``, and ``s[5]`` is the decoded bit of step ``t``.

Bits of steps 120 to 127 (the tail) are dropped. Every eighth bit completes a
byte, first bit in bit 7, which is presented with ``dec_valid`` and
``dec_pos = 15*block + byte``. The bytes of a block therefore leave in
descending position, byte 14 first, one every eight cycles. ``dec_done`` with
the channel and block follows in the cycle after byte 0.

Block scheduling
~~~~~~~~~~~~~~~~

The arbiter registers the ready channels, then picks the first one at or after
the channel that follows the last one taken. A channel whose presented block
has index 0 is not ready while ``rs_slot_held`` is high for it or while any
block of the channel is in the fetch, add-compare-select or traceback stage.
The held bit is looked at again in the cycle of the take. The Reed-Solomon
decoder must raise ``rs_slot_held[c]`` no later than the cycle after
``dec_done`` for the block 3 that completes a codeword, as it does, because the
channel stops counting as busy in the cycle after ``dec_done``.

Ports
~~~~~

====================  ===  =====  =====================================================
port                  dir  width  meaning
====================  ===  =====  =====================================================
``clk``               in   1      gated ``core_clk``
``rst_n``             in   1      synchronized core reset, active low
``part_ready``        in   8      from ``deint``
``part_ram``          in   8      from ``deint``
``part_block``        in   16     from ``deint``
``part_take``         out  1      pulse: a partition is taken (registered)
``part_take_chan``    out  3      its channel (registered)
``part_release``      out  1      pulse: the last pair of the partition has been read (registered)
``dram_rd_en``        out  2      read enable of ``deint_ram1``, ``deint_ram0`` port 1 (registered)
``dram_rd_addr``      out  10     {chan, step} (registered)
``dram_rd_data0``     in   8      capture register of ``deint_ram0``
``dram_rd_data1``     in   8      capture register of ``deint_ram1``
``surv_en``           out  2      enable of ``survivor_ram1``, ``survivor_ram0``
``surv_we``           out  2      write of ``survivor_ram1``, ``survivor_ram0``
``surv_wmask``        out  4      constant 4'hf
``surv_addr0``        out  8      address of ``survivor_ram0``
``surv_addr1``        out  8      address of ``survivor_ram1``
``surv_wdata``        out  32     decision word, shared
``surv_rdata0``       in   32     capture register of ``survivor_ram0``
``surv_rdata1``       in   32     capture register of ``survivor_ram1``
``rs_slot_held``      in   8      the channel's Reed-Solomon slot is held
``dec_valid``         out  1      a decoded byte is presented (registered)
``dec_chan``          out  3      its channel
``dec_pos``           out  6      15*block + byte, 0 to 59 (registered)
``dec_byte``          out  8      the byte, first decoded bit in bit 7 (registered)
``dec_done``          out  1      all 15 bytes of the block have been given (registered)
``dec_done_chan``     out  3      channel of that block
``dec_done_block``    out  2      block index
====================  ===  =====  =====================================================

The survivor outputs are decoded from registers through a few gates. Each
SRAM has its own address and write enable, because one SRAM is written while
the other is read in the same cycle.

Sizes and margins
-----------------

=============================================  ==========  ==========  =========================================
figure                                         16 units    32 units    basis
=============================================  ==========  ==========  =========================================
cycles a step                                  4           2           64 / ``ACS_UNITS``
cycles a block, blocks back to back            512         256         measured, take to take
overhead a block, blocks back to back          0           0           measured, limit 400 at 16 units
take to ``dec_done``, single block             647         391         measured
traceback, start to ``dec_done``               133         133         one step a cycle, 5 cycles of latency
sixteen queued blocks (sizing case)            8,192       4,096       against about 15,000 available
longest full partition to ``dec_done``         7,196       3,100       measured in the unit test burst
metric registers (8 bits)                      88          80          64 + 32 - ``ACS_UNITS``/2
=============================================  ==========  ==========  =========================================

The traceback takes 133 cycles a block against 256 for the trellis at 32
units, so a block never waits for it. At 8 units a block takes 1,024 cycles
and the sizing case needs 16,384, which is more than it has.

Synthesis of each unit alone for the slow corner (ss, 100 C, 1.60 V) at
12.0 ns, with estimated wires, gives the cell counts below. They are
estimates before layout. A build for speed of the decoder at 16 units closes
at about 5.5 ns, with the path from the group select through a butterfly to a
metric register among the longest.

==============================  =======  =========  ==================
unit                            cells    registers  slack at 12.0 ns
==============================  =======  =========  ==================
``viterbi``, 8 units            3,623    1,000      met
``viterbi``, 16 units           4,017    963        met
``viterbi``, 32 units           4,604    896        met
``deint``                       667      175        1.07 ns
==============================  =======  =========  ==================

Clock gates
-----------

The path metrics are gated by phase: the gate of phase ``p`` opens in the
valid steps of that phase and clocks the metrics, decisions and staged values
of its group, and the gate of phase 3 also clocks the upper half
(``metric[32..63]``). The deinterleaver's counters and queue share one gate,
enabled by ``in_valid``. Its flops have an asynchronous reset that is not in
the enable. See :doc:`../power` for the load of each gate. Every gate takes
``scan_en`` as its test enable, which opens it during scan shift.

=======================================  ==============================  ============
instance                                 enable                          flops
=======================================  ==============================  ============
``u_deint.u_cg_channel``                 ``in_valid``                    120
``u_viterbi.g_phase[0..3].u_cg_metric``  ``step_valid`` in phase p       3 x 144, 336
``u_viterbi.u_cg_branch``                ``step_load``                   44
``u_viterbi.u_cg_dram_rd_addr``          ``fetch_slot``                  10
``u_viterbi.u_cg_step``                  ``step_load``, or reset         20
``u_viterbi.u_traceback.u_cg_byte``      ``arriving`` and not ``start``  21
=======================================  ==============================  ============

Assertions
----------

========================  ============  ==========================================================
name                      module        property
========================  ============  ==========================================================
``write_free``            ``deint``     an accepted pair never goes to a queued or read partition
``one_write``             ``deint``     never both SRAMs written in one cycle
``take_queued``           ``deint``     a take finds a queued partition
``hand_over_idle``        ``viterbi``   a block is handed only to an idle traceback
``survivor_port_shared``  ``viterbi``   a survivor port never has a write and a read in one cycle
========================  ============  ==========================================================

Verification
------------

``model/deint.py`` and ``model/viterbi.py`` are the bit-accurate models. They
use the same address mapping, 8-bit wrapping metrics, forced first steps and
tie rule as the RTL. ``python3 model/viterbi.py --check`` decodes 40 clean
blocks and compares 20 blocks of random soft values, -8 included, with an
unbounded decoder. ``python3 model/viterbi.py --case viterbi_unit`` writes the
unit case into ``tests/cases/viterbi_unit/``.

``python3 tests/units/viterbi/run.py`` runs the model check, confirms that the
committed case is what the model writes, and runs ``tb_viterbi`` at 16 and 32
units. The testbench drives ``deint`` and ``viterbi`` with the SRAM wrappers and
their behavioural macros, emulates the Reed-Solomon slot (held for 600 cycles
after block 3), and checks every byte and block done of each channel in order
against the model. It also fails on a block 0 taken while the previous
codeword of the channel is decoding or its slot is held, on a wrong overrun
count, and on an unknown control output or presented byte.

The case contains three parts:

* Eight symbol-aligned channels at 64-QAM for ten symbols of 144 pairs, one
  symbol every 9,600 cycles, with a frame start in the last symbol that cuts a
  partial block. Channels 0 to 3 are clean, channels 4 to 7 carry noise, and a
  third of channel 7's blocks are random values from -8 to +7.
* Channel 5 sends three blocks back to back, so the third is refused, then a
  fourth after 6,000 cycles.
* Channel 2 sends a codeword and the first block of the next, which is full
  while block 3 is still decoding and must wait for the slot.

=============================  ============  ============
result                         16 units      32 units
=============================  ============  ============
blocks decoded                 96            96
bytes and block done checked   1,536         1,536
blocks decoded with errors     36            36
overruns (expected 1)          1             1
mismatches                     0             0
=============================  ============  ============

The testbench was seen to fail on a block index that a frame start did not
clear, on a changed expected byte, on ties resolved to the odd predecessor in
one of the two comparisons, on
each half of the block 0 rule removed, and, in the four-state simulator, on
metrics not cleared in the first step. It passes in Verilator and in the
four-state simulator, and at 32 units also with the decoder's registers
started at random values (two seeds).

Not covered: 8 units in the unit test (the sizing case overruns there, as
expected), the decoder's timing after layout, and the full receiver, where
the top-level testbench runs these units with the others.
